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

# Cut scan chain 5 after its first flop, which may sit behind a port buffer
set cut_net [[[ord::get_db_block] findBTerm "scan_in\[5\]"] getNet]
while {![info exists cut_flop]} {
    set next_net ""
    foreach iterm [$cut_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set cut_flop [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            set next_net [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    set cut_net $next_net
}
foreach iterm [[[$cut_flop findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        set cut_load $iterm
    }
}
$cut_load disconnect

# Put a row and a cell in the east strip beside the macro row
set block [ord::get_db_block]
set last_bank [lindex [lsort -command {apply {{a b} {expr {[bank_number $a] - [bank_number $b]}}}} [macro_instances]] end]
set strip_x [expr {[[$last_bank getBBox] xMax] + 1080}]
set strip_y [expr {[[$last_bank getBBox] yMin] + 10800}]
set any_row [lindex [$block getRows] 0]
odb::dbRow_create $block strip_row [$any_row getSite] $strip_x $strip_y R0 HORIZONTAL 40 [$any_row getSpacing]
foreach inst [$block getInsts] {
    if {[string match *u_lsu_ports* [$inst getName]] && [[$inst getMaster] getName] ne "TAPCELL_ASAP7_75t_L"} {
        $inst setLocation $strip_x $strip_y
        break
    }
}
