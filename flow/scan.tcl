# Minke-VXU scan insertion

# Swap every flop for its scan twin, with SE on scan_en and SI tied low until the chains are stitched.
proc replace_scan_flops {} {
    global scan_twins tie_low
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]

    # Create the SI tie
    set tie_net [odb::dbNet_create $block scan_si_tie]
    set tie [odb::dbInst_create $block [$db findMaster $tie_low] scan_si_tie_cell]
    [$tie findITerm L] connect $tie_net

    # Swap flops
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $scan_twins $master]} continue
        set twin [$db findMaster [dict get $scan_twins $master]]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set scan_flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $enable
        [$scan_flop findITerm SI] connect $tie_net
        incr swapped
    }
    puts "scan: replaced $swapped flops by their scan twins"
    return $swapped
}
