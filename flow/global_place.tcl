# Minke-VXU global placement

source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] scan.tcl]
open_stage 3_pdn
read_constraints func
set_parasitics
set_routing
set_cell_usage

# Check constraints
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks]} {
    error "constraints: check_setup found unconstrained or unclocked logic"
}

# Place
# Timing-driven weighting keeps the SRAM address paths and the port registers short,
# and routability inflation spreads the crossbar and scan network where they meet.
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# Stitch scan chains
stitch_scan_chains 16
global_connect
save_stage 4_gpl
