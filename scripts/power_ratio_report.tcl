# Power of one activity window

source [file join [file dirname [info script]] .. flow lib.tcl]

# Read the views at the typical corner
foreach lef $::env(POWER_LEF) {
    read_lef $lef
}
source $platform_dir/liberty_suppressions.tcl
foreach lib $::env(POWER_LIBERTY) {
    read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $design

# Propagate the clocks once a tree is built
# Before the tree, the clock port drives every clock gate, macro and ungated register directly,
# which is far more than 64 pins. After it, the port drives the root buffer.
set clock_loads [llength [[[[ord::get_db_block] findBTerm clk] getNet] getITerms]]
set ::clock_tree_built [expr {$clock_loads < 64}]
puts "power ratio: clk drives $clock_loads pins, [expr {$::clock_tree_built ? {propagated} : {ideal}}] clocks"
read_constraints func

# Read the parasitics
# A pin that the SPEF names but the netlist lacks means that the two views differ, so stop.
utl::teeStringBegin
read_spef $::env(POWER_SPEF)
set spef_log [utl::teeStringEnd]
set mismatches [regexp -all -line {^\[WARNING STA-\d+\].*not found} $spef_log]
if {$mismatches > 0} {
    error "the SPEF names $mismatches or more pins or nets that the netlist lacks"
}

# Annotate the window
# Inputs that the VCD misses are held still instead of taking the default activity of 0.1 per clock.
set_power_activity -input -activity 0 -duty 0
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# Report
report_activity_annotation -report_unannotated > $::env(POWER_ANNOTATION)
report_power -format json -digits 6 > $::env(POWER_JSON)
report_power
