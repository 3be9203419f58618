# Minke-VXU derates, ports and crossings

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its own arcs carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Reference clocks
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

proc edge_ports {direction patterns} {
    get_ports -filter "direction == $direction" $patterns
}

# West edge: issue, result and gather write-back
set west_inputs [edge_ports input {iss_* wb_* gwb_*}]
set west_outputs [edge_ports output {iss_* wb_* gwb_*}]
set_input_delay {*}$core_clock -max $budget(west_in) $west_inputs
set_input_delay {*}$core_clock -min 0 $west_inputs
set_output_delay {*}$core_clock -max $budget(west_out) $west_outputs
set_output_delay {*}$core_clock -min 0 $west_outputs

# East edge: load-store unit
set east_inputs [edge_ports input lsu_*]
set east_outputs [edge_ports output lsu_*]
set_input_delay {*}$core_clock -max $budget(east_in) $east_inputs
set_input_delay {*}$core_clock -min 0 $east_inputs
set_output_delay {*}$core_clock -max $budget(east_out) $east_outputs
set_output_delay {*}$core_clock -min 0 $east_outputs

# North edge: APB and the APB scan chain
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[16]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[16]}]
set_input_delay {*}$apb_clock -max $budget(apb) $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max $budget(apb) $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# North edge: core reset, scan enable and the core scan chains
set core_inputs {rst_n scan_en}
set core_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_inputs "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
set core_inputs [get_ports $core_inputs]
set core_outputs [get_ports $core_outputs]
set_input_delay {*}$core_clock -max $budget(north_core) $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $budget(north_core) $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Clock domain crossings
# Bound the paths from clk to pclk to one core period. Every crossing is a synchronizer input or handshake
# data held steady until its synchronized request arrives, so only its length matters, not the clock phase.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# Drop hold from clk to pclk. The clocks have no phase relation, and the synchronizers and the held data
# leave nothing for a hold check to protect.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Bound the paths from pclk to clk to one core period, for the same reason as the other direction.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Drop hold from pclk to clk. The clocks have no phase relation.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
