# Minke-VXU placement repair and legalization

source [file join [file dirname [info script]] lib.tcl]
open_stage 4_gpl
read_constraints func
set_parasitics
set_routing
set_cell_usage

# Buffer ports and repair slew, capacitance and long wires
# Scan enable is freed for this step only, since the resizer leaves a constant net unbuffered.
unset_case_analysis [get_ports scan_en]
buffer_ports -buffer_cell $port_buffer
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
save_stage 5_place
