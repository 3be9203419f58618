# Minke-VXU detailed routing

source [file join [file dirname [info script]] lib.tcl]
open_stage 7_grt
set_routing
file mkdir $report_dir

# Fill and decap ahead of detailed routing, so that the router sees them
filler_placement [list DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
    DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L]
global_connect

# Route in detail
detailed_route -output_drc $report_dir/7_route.drc.rpt -verbose 1

# Check antennas
check_antennas -report_file $report_dir/7_route.antenna.rpt
check_placement -verbose
save_stage 7_route
