# Clock tree faults for the check

# Find the register that captures an issue operand bit
foreach pin [get_fanout -from [get_ports {iss_src_a[0]}] -endpoints_only -flat -trace_arcs all] {
    if {[get_property $pin lib_pin_name] eq "D"} {
        set fault_endpoint $pin
        break
    }
}
set fault_flop [sta::sta_to_db_inst [$fault_endpoint instance]]
puts "clock tree fault: delaying the clock of [$fault_flop getName]"

# Put eight buffers in front of its clock pin
set fault_block [ord::get_db_block]
set fault_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set fault_pin [$fault_flop findITerm CLK]
set fault_net [$fault_pin getNet]
$fault_pin disconnect
for {set stage 0} {$stage < 8} {incr stage} {
    set buffer [odb::dbInst_create $fault_block $fault_buffer clock_fault_buffer_$stage]
    $buffer setLocation {*}[$fault_flop getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $fault_net
    set fault_net [odb::dbNet_create $fault_block clock_fault_net_$stage]
    [$buffer findITerm Y] connect $fault_net
}
$fault_pin connect $fault_net
