# Minke-VXU clock tree

source [file join [file dirname [info script]] lib.tcl]
open_stage 5_place {slow fast}
read_constraints func
set_parasitics
set_routing
set_cell_usage

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_buffer BUFx12_ASAP7_75t_L

# Find the centre of the logic band
set band_bottom [$core yMin]
foreach macro [macro_instances] {
    set band_bottom [expr {max($band_bottom, [[$macro getBBox] yMax])}]
}
set root_x [expr {([$core xMin] + [$core xMax]) / 2}]
set root_y [expr {($band_bottom + [$core yMax]) / 2}]
puts [format "clock: root at (%.2f, %.2f) um" [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]

# Take the macros off the clock net
# The tree builder gives macros a tree of their own, which clocks them well before the registers that drive them.
# They join the register tree after it is built, on the clock net of their bank's ungated registers.
set clock_net [[$block findBTerm clk] getNet]
foreach macro [macro_instances] {
    [$macro findITerm clk] disconnect
}

# Insert the root buffer
set root_net [odb::dbNet_create $block clk_root]
$root_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
}
set root [odb::dbInst_create $block [$db findMaster $clock_buffer] clock_root_buffer]
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $root_net
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED

# Size the clock gates
# Every gate becomes an ICGx4. Its clock pin has the same capacitance as the ICGx1 of the wrapper, and it
# drives a gated net of up to 36 fF, where the ICGx1 gave 465 ps of slew in the routed design.
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
set sized_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
        $inst swapMaster $gate_master
        incr sized_gates
    }
}
puts "clock: $sized_gates gates sized to ICGx4"

# Registered enable test: no input port in the fan-in of a clock gate's enable, up to the registers
proc enable_from_registers {gate} {
    set pending [list [[$gate findITerm ENA] getNet]]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] || [string match TIE* $master]} continue
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend pending [$input getNet]
                }
            }
        }
    }
    return 1
}

# Move the stage gates to the root
# Gates with registered enables and large fanout sit beside the root buffer, so that the long branches
# to their registers are gated too. Gates whose enable comes from a port stay beside their registers,
# and so do the bank read gates, whose clock pin also clocks the bank's macro.
set placed_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm CLK] getNet] ne $root_net} continue
    if {[string match *u_read_gate* [$inst getName]]} continue
    set sinks [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    if {$sinks < 64 || ![enable_from_registers $inst]} continue
    set column [expr {$placed_gates % 4}]
    set row [expr {$placed_gates / 4}]
    set x [expr {$root_x + round((($column - 1.5) * 3.0) * $dbu)}]
    set y [expr {$root_y + round((($row % 2 ? 1 : -1) * (1 + $row / 2) * 0.27 * 2) * $dbu)}]
    $inst setLocation $x $y
    puts "clock: [$inst getName] placed at the root, $sinks sinks"
    incr placed_gates
}
puts "clock: $placed_gates gates at the root"
detailed_placement

# Build the tree
# The clock wires are estimated on M5, and a single strong buffer keeps insertion delay low.
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable \
    -repair_clock_nets -apply_ndr none -balance_levels

# Hang the macros on the tree
# Each macro takes the clock of its bank's read register gate, beside it, through a chain of buffers
# that brings its clock arrival to the registers' mean. The registers that drive the macro inputs then
# meet it at the same edge, instead of about 250 ps after it.
set read_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_read_gate* [$inst getName]]} {
        dict set read_gates [bank_number $inst] $inst
    }
}
set delay_buffer BUFx4_ASAP7_75t_L
set macro_pins {}
foreach macro [macro_instances] {
    set bank [bank_number $macro]
    if {![dict exists $read_gates $bank]} {
        error "clock: no read register gate for bank $bank"
    }
    [$macro findITerm clk] connect [[[dict get $read_gates $bank] findITerm CLK] getNet]
    lappend macro_pins [$macro findITerm clk]
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

proc clock_arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

# Mean clock arrival at the clk registers
set arrivals {}
foreach pin [get_pins */CLK] {
    set cell [get_cells -of_objects $pin]
    if {[string match SDFH* [get_property $cell ref_name]]} {
        set time [get_property $pin arrival_max_rise]
        if {$time > 200} {
            lappend arrivals $time
        }
    }
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "clock: register mean arrival %.1f ps over %d registers" $target [llength $arrivals]]

# Add buffers in front of each macro clock pin until it reaches the mean
foreach iterm $macro_pins {
    set macro [$iterm getInst]
    set bank [bank_number $macro]
    set pin_box [$iterm getBBox]
    set pin_name "[$macro getName]/clk"
    set stages 0
    while {1} {
        set arrival [clock_arrival $pin_name]
        if {$arrival >= $target - 12 || $stages >= 16} break
        set net [odb::dbNet_create $block "bank_${bank}_macro_clk_$stages"]
        $net setSigType CLOCK
        set buffer [odb::dbInst_create $block [$db findMaster $delay_buffer] "bank_${bank}_macro_clock_delay_$stages"]
        [$buffer findITerm A] connect [$iterm getNet]
        $iterm disconnect
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 270 * $stages}]
        $buffer setPlacementStatus PLACED
        incr stages
        estimate_parasitics -placement
    }
    puts [format "clock: bank %d macro at %.1f ps after %d delay buffers" $bank $arrival $stages]
}
detailed_placement

check_placement -verbose
global_connect
save_stage 6_tree

# Report the tree
estimate_parasitics -placement
report_clock_skew
