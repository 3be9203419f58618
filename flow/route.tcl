# Minke-VXU routing

source [file join [file dirname [info script]] lib.tcl]
open_stage 6_cts {slow fast}
set ::clock_tree_built 1
read_constraints func
set_parasitics
set_routing

# Route globally
global_route -congestion_report_file $report_dir/7_route.congestion.rpt
estimate_parasitics -global_routing

# Repair on global routes
global_route -start_incremental
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental

# Fill and decap ahead of detailed routing, so that the router sees them
filler_placement [list DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
    DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L]
global_connect

# Route in detail
detailed_route -output_drc $report_dir/7_route.drc.rpt -verbose 1
check_placement -verbose
save_stage 7_route
