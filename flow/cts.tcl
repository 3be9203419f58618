# Minke-VXU clock tree

source [file join [file dirname [info script]] lib.tcl]
open_stage 5_place {slow fast}
read_constraints func
set_parasitics
set_routing
set_cell_usage

# Build the tree
# The clock wires are estimated on M5, and a single strong buffer keeps insertion delay low.
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement

# Constrain again with the tree built
# Port budgets then count from the registers' mean clock arrival, which needs the tree.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# Add SLVT for repair
# It joins only after the tree, so that the clock buffers stay LVT.
add_repair_flavor {slow fast}

# Repair setup, then hold at both corners
# Hold is repaired with scan enable free, so that the shift paths from QN to SI are covered too.
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_connect
save_stage 6_cts
