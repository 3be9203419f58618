# Minke-VXU detailed routing

source [file join [file dirname [info script]] lib.tcl]
open_stage 7_repair
set_routing
file mkdir $report_dir

# Start only with setup within the 30 ps uncertainty at SS on global-route parasitics
set gate [open $report_dir/7_repair.gate.txt]
regexp {worst_setup_ps (\S+)} [read $gate] -> worst
close $gate
if {$worst < -30.0} {
    error "detailed route: setup $worst ps after global-route repair, beyond the uncertainty"
}
puts "detailed route: starting from $worst ps of setup slack"

# Fill and decap ahead of detailed routing, so that the router sees them
# Each flavor needs its own fill, so that the implant next to an SLVT cell continues.
set fill_cells {}
foreach flavor [concat $vt_flavors [list $repair_flavor]] {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
}
filler_placement $fill_cells
global_connect

# Route in detail
detailed_route -output_drc $report_dir/7_route.drc.rpt -verbose 1

# Check antennas
check_antennas -report_file $report_dir/7_route.antenna.rpt
check_placement -verbose
save_stage 7_route
