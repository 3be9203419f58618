# Minke-VXU global routing and repair

source [file join [file dirname [info script]] lib.tcl]
set grt_input [expr {[info exists ::env(GRT_INPUT)] ? $::env(GRT_INPUT) : "6_cts"}]
open_stage $grt_input {slow fast}
set_parasitics
set_routing
set_cell_usage
file mkdir $report_dir

# Route globally and count overflow
# The router writes its congestion report only when some gcell overflows.
proc route_globally {stage args} {
    global report_dir
    file delete $report_dir/$stage.congestion.rpt
    global_route {*}$args -congestion_report_file $report_dir/$stage.congestion.rpt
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

# Route globally and keep the first result
# GRT_INPUT=7_repair continues from the last saved database instead.
if {$grt_input eq "6_cts"} {
    route_globally 7_grt -congestion_iterations 50 -allow_congestion
    check_placement -verbose
    save_stage 7_grt
} else {
    route_globally 7_repair_again -congestion_iterations 50 -allow_congestion
}

# Constrain on the routed clock
# The port budgets count from the register nearest the mean clock arrival when the constraints are read,
# and that reference can't be moved later in the session. Read before any wire was estimated, it was a
# register 19 ps ahead of the routed mean at FF, and hold repair gave every west input that much more delay.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints func
if {$grt_input eq "6_cts"} {
    report_routed_timing 7_grt
}

# Repair on the global routes
# The first route overflows over the macros, where M6 alone runs east to west and keeps 1 to 6 tracks
# a gcell beside its straps, and its extra iterations send many array nets up into the band and back
# (run route-10). The repairs below run on those routes. Each move reroutes only its own nets, and
# legalization then moves few cells, so that incremental routing follows only their nets. A fresh
# route after a repair undid it in runs route-5 and route-7.
# Scan enable is free for the design repair, as in placement and after the tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
route_globally 7_design_repair -end_incremental
estimate_parasitics -global_routing
puts [format "global route: design repair ends at %.1f ps" [sta::worst_slack -max]]

# Repair setup at every violating endpoint
# Hold is left to the ECO, on extracted parasitics, since the macro address pins read up to 75 ps
# worse on global routes than on placement.
repair_timing -setup -repair_tns 100
global_route -start_incremental
detailed_placement
route_globally 7_repair -end_incremental
check_placement -verbose
global_connect
report_routed_timing 7_repair
set worst [sta::worst_slack -max]
save_stage 7_repair

# Record the setup slack that detailed routing starts from
set gate [open $report_dir/7_repair.gate.txt w]
puts $gate [format "worst_setup_ps %.1f" $worst]
close $gate
