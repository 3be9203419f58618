# Minke-VXU stage reports

source [file join [file dirname [info script]] lib.tcl]
set stage $::env(STAGE)
open_stage $stage
read_constraints func
set_parasitics
set_routing
estimate_parasitics -placement
file mkdir $report_dir
set prefix $report_dir/$stage

# Path groups for reporting
set macro_pins {address {} data {} output {}}
foreach inst [macro_instances] {
    set cell [get_cells [$inst getName]]
    dict lappend macro_pins address {*}[get_pins -of_objects $cell -filter "name =~ addr_in*"] \
        {*}[get_pins -of_objects $cell -filter "name == ce_in"] {*}[get_pins -of_objects $cell -filter "name == we_in"]
    dict lappend macro_pins data {*}[get_pins -of_objects $cell -filter "name =~ wd_in*"]
    dict lappend macro_pins output {*}[get_pins -of_objects $cell -filter "name =~ rd_out*"]
}
group_path -name sram_address -to [dict get $macro_pins address]
group_path -name sram_data -to [dict get $macro_pins data]
group_path -name sram_read -from [dict get $macro_pins output]
group_path -name port_in -from [all_inputs -no_clocks]
group_path -name port_out -to [all_outputs]

# Summary
utl::teeFileBegin $prefix.timing.txt
puts "$stage: func at the slow corner, placement parasitics, ideal clocks"
report_worst_slack -max
report_tns
report_worst_slack -min
puts "setup violations: [sta::endpoint_violation_count max]"
report_checks -path_delay max -group_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
utl::teeFileEnd

# Worst paths
utl::redirectFileBegin $prefix.paths.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap input_pins fanout} -digits 1
utl::redirectFileEnd

# SRAM address and data inputs
utl::teeFileBegin $prefix.sram.txt
foreach class {address data} {
    report_checks -to [dict get $macro_pins $class] -path_delay max -group_path_count 8 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -format end
}
report_checks -to [dict get $macro_pins address] -path_delay max -fields {slew cap fanout} -digits 1
utl::teeFileEnd

# Load and eviction data outputs
utl::teeFileBegin $prefix.lsu_out.txt
foreach bus {lsu_ld_rdata lsu_ev_rdata} {
    report_checks -to [get_ports "$bus\[*\]"] -path_delay max -group_path_count 4 -endpoint_path_count 1 -format end
    report_checks -to [get_ports "$bus\[*\]"] -path_delay max -fields {slew cap fanout} -digits 1
}
utl::teeFileEnd

# Congestion
# Ten rerouting rounds are enough for an estimate, and keep a congested run short.
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $prefix.congestion.rpt
set congestion [open $prefix.congestion.rpt]
set overflow 0
set gcells 0
foreach {match value} [regexp -all -inline {overflow:(\d+)} [read $congestion]] {
    incr overflow $value
    incr gcells
}
close $congestion
set summary [open $prefix.congestion.txt w]
puts $summary "global route after 10 rounds: overflow $overflow in $gcells gcells"
close $summary
puts "congestion: overflow $overflow in $gcells gcells"

# Picture
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $prefix.png
puts "report: wrote $prefix.*"
