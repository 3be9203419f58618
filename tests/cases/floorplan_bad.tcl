# Floorplan faults for the check

# Turn a way 0 macro so that its pins face away from the channel
foreach inst [macro_instances] {
    if {[bank_number $inst] == 0} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}

# Move an issue pin to the east edge
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name iss_valid -layer M4 -location [list [expr {[$die xMax] / 1000.0}] 10.0] \
    -pin_size {0.48 0.024} -force_to_die_boundary

# Let signals onto a power layer
set signal_layers {M2 M8}

# Cut scan chain 5 after its first flop
set cut_net [[[ord::get_db_block] findBTerm "scan_in\[5\]"] getNet]
foreach iterm [$cut_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        set cut_flop [$iterm getInst]
    }
}
foreach iterm [[[$cut_flop findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        set cut_load $iterm
    }
}
$cut_load disconnect
