# Minke-VXU global routing and repair

source [file join [file dirname [info script]] lib.tcl]
open_stage 6_cts {slow fast}
set ::clock_tree_built 1
read_constraints func
set_parasitics
set_routing
set_cell_usage
file mkdir $report_dir

# Route globally and count overflow
# The router writes its congestion report only when some gcell overflows.
proc route_globally {stage} {
    global report_dir
    file delete $report_dir/$stage.congestion.rpt
    global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $report_dir/$stage.congestion.rpt
    set overflow 0
    set gcells 0
    if {[file exists $report_dir/$stage.congestion.rpt]} {
        set congestion [open $report_dir/$stage.congestion.rpt]
        foreach {match value} [regexp -all -inline {overflow:(\d+)} [read $congestion]] {
            incr overflow $value
            incr gcells
        }
        close $congestion
    }
    puts "congestion: $stage overflow $overflow in $gcells gcells"

    # Detailed routing of an overflowed design does not converge, so the stage keeps its database under another name.
    if {$overflow > 0} {
        save_stage ${stage}_overflow
        error "global route: overflow $overflow in $gcells gcells"
    }
}

proc report_routed_timing {stage} {
    global report_dir
    estimate_parasitics -global_routing
    utl::teeFileBegin $report_dir/$stage.timing.txt
    puts "$stage: func, global-route parasitics, propagated clocks"
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    puts "setup violations: [sta::endpoint_violation_count max]"
    report_check_types -max_slew -max_capacitance -max_fanout
    report_checks -path_delay max -group_path_count 5 -format end
    report_design_area
    utl::teeFileEnd
}

route_globally 7_grt
check_placement -verbose
save_stage 7_grt
report_routed_timing 7_grt

# Repair slew and capacitance on the global-route parasitics
# Nets that the router takes around the macros are longer than placement estimates them.
# Scan enable is free for the design repair and for hold, as in placement and after the tree.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair setup and hold on a SPEF of the global routes
# Inside global-route parasitics every timing move reroutes the design once, which took over
# ten minutes for the first of 504 endpoints. The routes of the repaired netlist are written once
# as SPEF, one file per corner, and read over placement estimates, so that a net a move changes falls
# back to its estimate.
estimate_parasitics -global_routing -spef_file $build_dir/7_grt.repair.spef
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/7_grt.repair_$corner.spef
}
report_worst_slack -max
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_connect

# Route globally afresh on the repaired placement
route_globally 7_repair
save_stage 7_repair
report_routed_timing 7_repair

# Record the setup slack that detailed routing starts from
set gate [open $report_dir/7_repair.gate.txt w]
puts $gate [format "worst_setup_ps %.1f" [sta::worst_slack -max]]
close $gate
