# Minke-VXU scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Hold scan enable high so that every flop shifts from SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Port budgets
foreach group {west_in west_out east_in east_out apb north_core} {
    set budget($group) 2000
}
source [file join [file dirname [info script]] minke_vxu_ports.tcl]
