# Minke-VXU functional mode

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Hold scan enable low so that every flop captures D and every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# Port budgets
set budget(west_in) 400
set budget(west_out) 400
set budget(east_in) 500
set budget(east_out) 450
set budget(apb) 4500
set budget(north_core) 500
source [file join [file dirname [info script]] minke_vxu_ports.tcl]
