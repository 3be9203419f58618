# Minke-VXU timing ECO on the routed database

source [file join [file dirname [info script]] lib.tcl]
open_stage [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "8_final"}] {slow fast}
set ::clock_tree_built 1
read_constraints func
set_parasitics
set_routing

# Read extracted parasitics for each corner
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}

# Repair and reroute the changed nets
remove_fillers
global_route -start_incremental
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental
detailed_route -output_drc $report_dir/9_eco.drc.rpt -verbose 1
filler_placement [list DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
    DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L]
global_connect
save_stage 9_eco
