# Minke-VXU timing repair after the clock tree

source [file join [file dirname [info script]] lib.tcl]
open_stage 6_tree {slow fast}
set_parasitics
set_routing
set_cell_usage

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

# Report
report_worst_slack -max
report_tns
report_worst_slack -min
