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

# Route globally and keep the first result
# GRT_INPUT=7_repair continues from the last saved database instead, and GRT_ROUNDS sets the rounds.
if {$grt_input eq "6_cts"} {
    route_globally 7_grt
    check_placement -verbose
    save_stage 7_grt
} else {
    route_globally 7_repair_again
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

# Repair on the global routes, then route globally afresh, until setup is within the uncertainty
# Nets that the router takes around the macros are longer than placement estimates them. Inside
# global-route parasitics every timing move reroutes the design once, which took over ten minutes
# for the first of 504 endpoints, so setup and hold are repaired over a SPEF of the routes, one file
# per corner, where a net that a move changes falls back to its placement estimate. Each round
# therefore leaves some error, which the next round's routes show.
# Scan enable is free for the design repair and for hold, as in placement and after the tree.
set limit -30.0
# The rounds are off by default, and hold is then left to the ECO. In runs route-5 and route-7 a
# fresh route ended worse than the round before it (-269.5 against -232.7 ps, and -320.2 against
# -196.6 ps), while the final repair below alone took route-7's first route to -51.7 ps (run route-8).
# GRT_ROUNDS=3 brings the rounds back.
set rounds [expr {[info exists ::env(GRT_ROUNDS)] ? $::env(GRT_ROUNDS) : 0}]
for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -global_routing
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]

    estimate_parasitics -global_routing -spef_file $build_dir/7_grt.repair.spef
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/7_grt.repair_$corner.spef
    }
    repair_timing -setup -repair_tns 100
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin 10
    set_case_analysis 0 [get_ports scan_en]
    detailed_placement
    check_placement -verbose
    global_connect

    route_globally 7_repair
    report_routed_timing 7_repair
    set worst [sta::worst_slack -max]
    puts [format "global route: repair round %d ends at %.1f ps" $round $worst]
    if {$worst >= $limit} break
}

# Repair the worst paths on the routes themselves
# The rounds above leave about 40 to 140 ps, which changes from one fresh route to the next. Here each
# move reroutes only its own nets, and the worst path alone is repaired, which takes a few minutes.
# Legalization then moves few cells, and incremental routing follows only their nets.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 0
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
report_routed_timing 7_repair
set worst [sta::worst_slack -max]
save_stage 7_repair

# Record the setup slack that detailed routing starts from
set gate [open $report_dir/7_repair.gate.txt w]
puts $gate [format "worst_setup_ps %.1f" $worst]
close $gate
