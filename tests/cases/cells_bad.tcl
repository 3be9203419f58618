# Cell faults for the check

# Load the SLVT views unless the database already holds them
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

# Swap every third LVT logic cell to its SLVT twin
set fault_index 0
set fault_swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regsub {_L$} [$master getName] _SL twin_name]} continue
    if {[incr fault_index] % 3} continue
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr fault_swapped
    }
}
puts "cell fault: swapped $fault_swapped cells to SLVT"
