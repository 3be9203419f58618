# Power run views from a database

source [file join [file dirname [info script]] .. flow lib.tcl]

# Open the snapshot
read_libraries typical
read_db $::env(POWER_DB)
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_$repair_flavor] ne "NULL"} {
    add_repair_flavor typical
}

# Write the netlist
write_verilog $::env(POWER_NETLIST_OUT)
puts "power ratio: wrote $::env(POWER_NETLIST_OUT)"

# Estimate the wires from placement
if {[info exists ::env(POWER_SPEF_OUT)]} {
    read_constraints func
    set_parasitics
    estimate_parasitics -placement -spef_file $::env(POWER_SPEF_OUT)
    puts "power ratio: wrote $::env(POWER_SPEF_OUT)"
}
