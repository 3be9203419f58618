# Minke-VXU global routing

source [file join [file dirname [info script]] lib.tcl]
open_stage 6_cts {slow fast}
set ::clock_tree_built 1
read_constraints func
set_parasitics
set_routing
set_cell_usage
file mkdir $report_dir

# Route globally
file delete $report_dir/7_grt.congestion.rpt
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $report_dir/7_grt.congestion.rpt

# Count overflow
# The router writes the report only when some gcell overflows.
set overflow 0
set gcells 0
if {[file exists $report_dir/7_grt.congestion.rpt]} {
    set congestion [open $report_dir/7_grt.congestion.rpt]
    foreach {match value} [regexp -all -inline {overflow:(\d+)} [read $congestion]] {
        incr overflow $value
        incr gcells
    }
    close $congestion
}
puts "congestion: overflow $overflow in $gcells gcells"

# Stop on overflow
# Detailed routing of an overflowed design does not converge, so the stage keeps its database under another name.
if {$overflow > 0} {
    save_stage 7_grt_overflow
    error "global route: overflow $overflow in $gcells gcells"
}

# Save the routed guides
# Repair is left to the clock tree stage before and the ECO after. Run inside incremental routing,
# repair_design rerouted the whole design for each repeater and did not finish in 15 minutes.
check_placement -verbose
save_stage 7_grt

# Report
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout
