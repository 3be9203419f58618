# Minke-VXU timing ECO on the routed database

source [file join [file dirname [info script]] lib.tcl]
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "8_final"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "9_eco"}]
set eco_timing [expr {[info exists ::env(ECO_TIMING)] ? $::env(ECO_TIMING) : 1}]
set eco_split [expr {[info exists ::env(ECO_SPLIT)] ? $::env(ECO_SPLIT) : 1}]
open_stage $eco_input {slow fast}
set_parasitics
set_routing
set_cell_usage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Record every cell before the changes
# A threshold-voltage swap keeps the cell's footprint and pins, so its wires stay as they are.
proc cell_state {inst} {
    regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] "" footprint
    list $footprint {*}[$inst getLocation] [$inst getOrient]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

# Free the fill and start incremental routing
# Both edit the database, so they come before the parasitics are read, which they would invalidate.
remove_fillers
global_route -start_incremental

# Read the extracted parasitics for each corner
# The kit has one set of extraction rules, so both corners take the final stage's extraction. The
# placement estimate underneath is what a net that a move changes falls back to.
proc read_extraction {} {
    global build_dir eco_input
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/$eco_input.spef
    }
}

estimate_parasitics -placement
read_extraction

# Read the constraints on the extracted clock arrivals
# The port budgets count from the register nearest the mean clock arrival, which is chosen when the
# constraints are read. Read ahead of the extraction, they took a register 25 ps later than sign-off's
# (run eco-15), so the repair worked to other port budgets than sign-off's.
set ::clock_tree_built 1
read_constraints func
report_worst_slack -max
report_worst_slack -min

# Split clock nets whose far sinks see slow edges
# A clock leaf net is split just above the clock slew limit, since its slow edge also makes its registers
# late. A clock net that feeds only buffers and gates is split only where its wire delay is larger than a
# repeater's: the long gated nets from the root gates to their subtrees made the gather queue registers
# 78 ps late at SS (run release-2). The far sinks move to a copy of the driver halfway to it, or among
# them where halfway lies on a macro, or else beside the macros, because the legalizer would otherwise put
# it back beside the driver. Macro clock nets are left as they are, since their delay chains set the
# macros' arrival, and so are the nets of copies from an earlier round: in run eco-7 a second repeater in
# series made the APB request synchronizer 26 ps later and the worst port register at SS (79.0 ps from
# the mean). Data nets are not split: in run eco-6 their repeaters' input wires, routed through the foot
# of the band, reached 571 ps of slew and setup fell to -168 ps.
proc pin_slew {pin} {
    set slew 0
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {$value ne "" && $value > $slew} {
            set slew $value
        }
    }
    return $slew
}

proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc split_limit {sinks} {
    set leaf 0
    foreach iterm $sinks {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            return ""
        }
        if {[string match SDFH* [$master getName]]} {
            set leaf 1
        }
    }
    expr {$leaf ? 65 : 120}
}

set macro_halo [expr {2 * $dbu}]
proc on_macro {x y} {
    global macro_halo
    foreach macro [macro_instances] {
        set box [$macro getBBox]
        if {$x > [$box xMin] - $macro_halo && $x < [$box xMax] + $macro_halo &&
            $y > [$box yMin] - $macro_halo && $y < [$box yMax] + $macro_halo} {
            return 1
        }
    }
    return 0
}

# Keep the sinks around the slowest one
# Slow sinks that lie in different directions put a repeater halfway between them, which is beside the
# driver: in run eco-7 the far half of the ungated root net (the APB synchronizer 108 um to the north-east
# and registers 25 um to the west) got a repeater 2 um from its driver. When the slow sinks spread over
# more than 50 um, only those within 25 um of the slowest one move.
proc slowest_cluster {sinks} {
    global dbu
    set slowest ""
    set worst -1
    foreach iterm $sinks {
        set slew [pin_slew [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
        if {$slew > $worst} {
            set worst $slew
            set slowest $iterm
        }
    }
    lassign [box_centre [[$slowest getInst] getBBox]] slowest_x slowest_y
    set cluster {}
    foreach iterm $sinks {
        lassign [box_centre [[$iterm getInst] getBBox]] x y
        if {abs($x - $slowest_x) + abs($y - $slowest_y) <= 25 * $dbu} {
            lappend cluster $iterm
        }
    }
    return $cluster
}

proc sink_spread {sinks} {
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [box_centre [[$iterm getInst] getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc inside_core {x y} {
    set core [[ord::get_db_block] getCoreArea]
    expr {$x > [$core xMin] && $x < [$core xMax] && $y > [$core yMin] && $y < [$core yMax]}
}

# Move a point off the macros to the nearest free side
proc off_macro {x y} {
    global macro_halo
    set best ""
    foreach macro [macro_instances] {
        set box [$macro getBBox]
        foreach candidate [list \
            [list [expr {[$box xMin] - $macro_halo - 1}] $y] [list [expr {[$box xMax] + $macro_halo + 1}] $y] \
            [list $x [expr {[$box yMin] - $macro_halo - 1}]] [list $x [expr {[$box yMax] + $macro_halo + 1}]]] {
            lassign $candidate candidate_x candidate_y
            if {[on_macro $candidate_x $candidate_y] || ![inside_core $candidate_x $candidate_y]} continue
            set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $candidate_x $candidate_y]
            }
        }
    }
    lrange $best 1 2
}

# Find the register clock pins below a clock net
proc subtree_registers {net} {
    set registers {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} continue
            if {[regexp {^(BUF|ICG)} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers $iterm
            }
        }
    }
    return $registers
}

proc clock_arrival {iterm} {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

# Take the mean clock arrival of the core registers
# Sign-off holds every port register to 50 ps of this mean.
set arrivals [lmap iterm [subtree_registers [[$block findBTerm clk] getNet]] {clock_arrival $iterm}]
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
puts [format "eco: %d core register clock pins, mean arrival %.1f ps" [llength $arrivals] $register_mean]

set splits {}
foreach net [expr {$eco_split ? [$block getNets] : {}}] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    if {$driver eq "" || ![llength $sinks] || [string match eco_clock_* [[$driver getInst] getName]]} continue
    set limit [split_limit $sinks]
    if {$limit eq ""} continue
    set slow {}
    set worst 0
    foreach iterm $sinks {
        set slew [pin_slew [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
        set worst [expr {max($worst, $slew)}]
        if {$slew > 0.8 * $limit} {
            lappend slow $iterm
        }
    }
    if {$worst <= $limit} continue

    # Keep the nearer half on the driver when every sink is slow
    # A buffer or a clock gate whose nearest sink is more than 20 um away moves itself with its last
    # cluster instead: a gather lane buffer 40 um from every register kept five of them over the clock
    # slew limit in run eco-18. A buffer among its sinks stays, since moved halfway toward its own driver
    # it left 17 queue control registers of the root net over the limit (run eco-21).
    set all_slow [expr {[llength $slow] == [llength $sinks]}]
    set movable [regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]
    if {$movable && [llength $sinks] > 1} {
        lassign [box_centre [[$driver getInst] getBBox]] driver_x driver_y
        set nearest ""
        foreach iterm $sinks {
            lassign [box_centre [[$iterm getInst] getBBox]] x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        set movable [expr {$nearest > 20 * $dbu}]
    }
    if {$all_slow && [llength $sinks] > 1 && !$movable} {
        lassign [box_centre [[$driver getInst] getBBox]] driver_x driver_y
        set by_distance {}
        foreach iterm $sinks {
            lassign [box_centre [[$iterm getInst] getBBox]] x y
            lappend by_distance [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm]
        }
        set by_distance [lsort -real -index 0 $by_distance]
        set slow [lmap entry [lrange $by_distance [expr {[llength $sinks] / 2}] end] {lindex $entry 1}]
        set all_slow 0
    }

    # Move every cluster of slow sinks
    # In run eco-15 only the slowest cluster moved, so the second round split a gather lane net again and
    # repaired hold on its estimated arrivals, which missed by 3.4 ps at FF. Each cluster now moves in the
    # first round, to a copy of a buffer or a clock gate, so that no register gets a stage more.
    set copy [regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]
    while {[llength $slow]} {
        set cluster [expr {[sink_spread $slow] > 50 * $dbu ? [slowest_cluster $slow] : $slow}]
        set rest {}
        foreach iterm $slow {
            if {$iterm ni $cluster} {
                lappend rest $iterm
            }
        }
        lappend splits [list $net $driver $cluster $worst $copy [expr {$all_slow && ![llength $rest]}]]
        set slow $rest
    }
}

# Delay the early port registers
# Sign-off holds every port register to 50 ps of the mean of every register, and the splits above only
# make registers earlier. In run release-6 the registers of one drain buffer slot, on a leaf gate beside
# the east pins, reached their clock 57.0 ps ahead of the mean at SS. The early port registers of each
# clock net move behind a repeater among them, which adds its own delay and no long wire. Nets that a
# split changed are left, since their arrivals are not known until they are routed.
set early_limit -40
set clk_registers {}
foreach iterm [subtree_registers [[$block findBTerm clk] getNet]] {
    dict set clk_registers [[$iterm getInst] getName] $iterm
}
set port_pins {}
foreach port [all_inputs -no_clocks] {
    lappend port_pins {*}[get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
}
foreach port [all_outputs] {
    lappend port_pins {*}[get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
}
set split_nets [lmap split $splits {lindex $split 0}]
set early_groups {}
foreach pin $port_pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || ![dict exists $clk_registers [$inst getName]]} continue
    set iterm [dict get $clk_registers [$inst getName]]
    set net [$iterm getNet]
    if {$net in $split_nets} continue
    set offset [expr {[clock_arrival $iterm] - $register_mean}]
    if {$offset >= $early_limit} continue
    dict set early_groups [$net getName] [$inst getName] [list $iterm $offset]
}
set split_count 0
set copy_count 0
set moved_nets {}
foreach split $splits {
    lassign $split net driver slow worst copy whole
    set original [$driver getInst]
    set output_pin [[$driver getMTerm] getName]

    # Move a clock gate only when none of its registers is early
    # A gate moved toward its subtree takes a repeater's delay and most of its input wire off every register
    # below it. In run eco-18 the gather queue's output gate moved so, and a gather write-back register
    # that had been 34 ps ahead of the mean of every register ended 65.3 ps ahead of it.
    if {$copy && $whole && [string match ICG* [[$original getMaster] getName]]} {
        set earliest [tcl::mathfunc::min {*}[lmap iterm [subtree_registers $net] {clock_arrival $iterm}]]
        if {$earliest - $register_mean < -10} {
            puts [format "eco: %s keeps its place, its earliest register is %+.1f ps from the mean" \
                [$original getName] [expr {$earliest - $register_mean}]]
            set copy 0
        }
    }
    if {$copy} {
        set clock_pin [expr {[string match ICG* [[$original getMaster] getName]] ? "CLK" : "A"}]
        set parent [[$original findITerm $clock_pin] getNet]
        foreach iterm [$parent getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
    }
    lassign [box_centre [[$driver getInst] getBBox]] driver_x driver_y
    set sink_x 0
    set sink_y 0
    set load_pins {}
    foreach iterm $slow {
        lassign [box_centre [[$iterm getInst] getBBox]] x y
        set sink_x [expr {$sink_x + $x / double([llength $slow])}]
        set sink_y [expr {$sink_y + $y / double([llength $slow])}]
        lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set x [expr {($driver_x + $sink_x) / 2.0}]
    set y [expr {($driver_y + $sink_y) / 2.0}]
    if {[on_macro $x $y]} {
        set x $sink_x
        set y $sink_y
    }
    if {[on_macro $x $y]} {
        lassign [off_macro $x $y] x y
    }
    if {$x eq ""} {
        puts "eco: [$net getName] left as it is, since no point beside the macros is free"
        continue
    }

    # Copy the driver for a cluster instead of adding a repeater in series
    # The copy hangs on the driver's clock input net, halfway between that net's driver and the cluster,
    # and a clock gate's copy shares its enables, so the cluster keeps its number of stages. In run eco-11 a
    # repeater in series made the APB synchronizer 15 ps later than in eco-9.
    # Move the driver itself when every sink goes
    # Every clock gate drives a single buffer, the first of its subtree, so a copy would leave the gate
    # unloaded. In run eco-15 a repeater in series on a gather queue entry's gate net made its port register
    # 52.7 ps later than their mean.
    if {$copy && $whole} {
        $original setLocation [expr {int($x)}] [expr {int($y)}]
        puts [format "eco: moved %s for %s (%.0f ps), %d sinks, to (%.1f, %.1f)" [$original getName] \
            [$net getName] $worst [llength $slow] [expr {$x / $dbu}] [expr {$y / $dbu}]]
        incr split_count
        continue
    }
    if {$copy} {
        set name "eco_clock_copy_$copy_count"
        incr copy_count
        set copy_inst [odb::dbInst_create $block [$original getMaster] $name]
        set copy_net [odb::dbNet_create $block ${name}_net]
        $copy_net setSigType CLOCK
        $copy_inst setLocation [expr {int($x)}] [expr {int($y)}]
        $copy_inst setPlacementStatus PLACED
        foreach iterm [$original getITerms] {
            set input_net [$iterm getNet]
            if {[$iterm getIoType] eq "INPUT" && $input_net ne "NULL" && [$input_net getSigType] ni {POWER GROUND}} {
                [$copy_inst findITerm [[$iterm getMTerm] getName]] connect $input_net
            }
        }
        [$copy_inst findITerm $output_pin] connect $copy_net
        foreach iterm $slow {
            $iterm disconnect
            $iterm connect $copy_net
        }
        lappend moved_nets $net
        puts [format "eco: copied %s for %s (%.0f ps), %d sinks to %s at (%.1f, %.1f)" [$original getName] \
            [$net getName] $worst [llength $slow] $name [expr {$x / $dbu}] [expr {$y / $dbu}]]
        incr split_count
        continue
    }
    set name "eco_clock_repeater_$split_count"
    set repeater [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $load_pins \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name $name -net_name ${name}_net]]
    [[$repeater findITerm Y] getNet] setSigType CLOCK
    puts [format "eco: split %s (%.0f ps), %d sinks to %s at (%.1f, %.1f)" [$net getName] $worst \
        [llength $load_pins] [$repeater getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
    incr split_count
}
puts "eco: $split_count clock nets split"

set early_repeaters 0
foreach {net_name members} [expr {$eco_split ? $early_groups : {}}] {
    set load_pins {}
    set x 0
    set y 0
    set earliest 0
    dict for {inst_name member} $members {
        lassign $member iterm offset
        lassign [box_centre [[$iterm getInst] getBBox]] sink_x sink_y
        set x [expr {$x + $sink_x / double([dict size $members])}]
        set y [expr {$y + $sink_y / double([dict size $members])}]
        set earliest [expr {min($earliest, $offset)}]
        lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    if {[on_macro $x $y]} {
        lassign [off_macro $x $y] x y
    }
    if {$x eq ""} continue
    set name "eco_clock_delay_$early_repeaters"
    set repeater [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $load_pins \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name $name -net_name ${name}_net]]
    [[$repeater findITerm Y] getNet] setSigType CLOCK
    puts [format "eco: %d port registers of %s, earliest %+.1f ps from the mean, behind %s at (%.1f, %.1f)" \
        [llength $load_pins] $net_name $earliest $name [expr {$x / $dbu}] [expr {$y / $dbu}]]
    incr early_repeaters
}
puts "eco: $early_repeaters repeaters for early port registers"

# Size up the drivers of nets over the slew limit
# These nets run from one channel to another through the foot of the band, at two to three times their
# half perimeter, and repair_design leaves them, because it buffers a net by its placement length. Their
# drivers take the strongest SLVT cell of their function on the extracted load, in the last round only.
proc iterm_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc on_scan_enable {net} {
    for {set level 0} {$level < 16} {incr level} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_en"} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

set transition_limit 320
set upsized 0
foreach net [expr {$eco_timing ? [$block getNets] : {}}] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set driver ""
    set worst 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            set worst [expr {max($worst, [pin_slew [iterm_pin $iterm]])}]
        }
    }
    if {$driver eq "" || $worst <= $transition_limit} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_} $master -> function]} continue
    foreach size {12f 12 8 6f 5 4 3 2 1} {
        set stronger [[ord::get_db] findMaster ${function}x${size}_ASAP7_75t_$repair_flavor]
        if {$stronger ne "NULL"} break
    }
    foreach pattern $dont_use_cells {
        if {$stronger ne "NULL" && [string match $pattern [$stronger getName]]} {
            set stronger NULL
        }
    }
    if {$stronger eq "NULL" || [$stronger getName] eq $master} continue
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$stronger getName]] 0]
    puts [format "eco: %s (%.0f ps) driven by %s %s now %s" [$net getName] $worst [$inst getName] $master [$stronger getName]]
    incr upsized
}
puts "eco: $upsized drivers sized up for slew"

# Give each channel its own copy of a broadcast buffer
# A buffer that drives loads in several channels of the macro row, at the same height in each, reached
# 390 to 583 ps of slew on up to 133 um of wire that climbs over the macros (run eco-19). Its loads are
# grouped where they lie more than 20 um apart in x, every group but the nearest takes a copy of the
# buffer among its loads on the buffer's input net, and that net's driver is sized up like the rest.
# A net whose buffer is driven by a logic gate is left, since that gate's strongest cell (AOI21x1) would
# then drive the longer input net.
proc strongest_cell {master} {
    global repair_flavor dont_use_cells
    if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_} $master -> function]} {
        return ""
    }
    foreach size {12f 12 8 6f 5 4 3 2 1} {
        set stronger [[ord::get_db] findMaster ${function}x${size}_ASAP7_75t_$repair_flavor]
        if {$stronger ne "NULL"} break
    }
    foreach pattern $dont_use_cells {
        if {$stronger ne "NULL" && [string match $pattern [$stronger getName]]} {
            return ""
        }
    }
    expr {$stronger eq "NULL" || [$stronger getName] eq $master ? "" : [$stronger getName]}
}

set broadcast_copies 0
foreach net [expr {$eco_timing ? [$block getNets] : {}}] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set driver ""
    set worst 0
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend sinks $iterm
            set worst [expr {max($worst, [pin_slew [iterm_pin $iterm]])}]
        }
    }
    if {$driver eq "" || $worst <= $transition_limit || [llength $sinks] < 2} continue
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]] || [on_scan_enable $net]} continue

    # Group the loads by x
    set by_x [lsort -real -index 0 [lmap iterm $sinks {list [lindex [box_centre [[$iterm getInst] getBBox]] 0] $iterm}]]
    set groups {}
    set group {}
    set last_x ""
    foreach entry $by_x {
        lassign $entry x iterm
        if {$last_x ne "" && $x - $last_x > 20 * $dbu} {
            lappend groups $group
            set group {}
        }
        lappend group $iterm
        set last_x $x
    }
    lappend groups $group
    if {[llength $groups] < 2} continue

    # Keep the group nearest the buffer
    lassign [box_centre [$buffer getBBox]] buffer_x buffer_y
    set nearest ""
    set nearest_distance ""
    foreach group $groups {
        foreach iterm $group {
            lassign [box_centre [[$iterm getInst] getBBox]] x y
            set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
            if {$nearest_distance eq "" || $distance < $nearest_distance} {
                set nearest_distance $distance
                set nearest $group
            }
        }
    }
    # Copy only behind a buffer or an inverter, which can be sized up to drive the longer input net
    set input_net [[$buffer findITerm A] getNet]
    set upstream_cell ""
    foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set upstream_cell [[[$iterm getInst] getMaster] getName]
        }
    }
    if {![regexp {^(BUF|INV)} $upstream_cell]} continue
    foreach group $groups {
        if {$group eq $nearest} continue
        set x 0
        set y 0
        foreach iterm $group {
            lassign [box_centre [[$iterm getInst] getBBox]] sink_x sink_y
            set x [expr {$x + $sink_x / double([llength $group])}]
            set y [expr {$y + $sink_y / double([llength $group])}]
        }
        if {[on_macro $x $y]} {
            lassign [off_macro $x $y] x y
        }
        if {$x eq ""} continue
        set name "eco_broadcast_copy_$broadcast_copies"
        incr broadcast_copies
        set copy_inst [odb::dbInst_create $block [$buffer getMaster] $name]
        set copy_net [odb::dbNet_create $block ${name}_net]
        $copy_inst setLocation [expr {int($x)}] [expr {int($y)}]
        $copy_inst setPlacementStatus PLACED
        [$copy_inst findITerm A] connect $input_net
        [$copy_inst findITerm Y] connect $copy_net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $copy_net
        }
        lappend moved_nets $net
        puts [format "eco: copied %s for %s (%.0f ps), %d loads to %s at (%.1f, %.1f)" [$buffer getName] \
            [$net getName] $worst [llength $group] $name [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }

    # Size up the input net's driver
    foreach iterm [$input_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set upstream [$iterm getInst]
        set stronger [strongest_cell [[$upstream getMaster] getName]]
        if {$stronger ne ""} {
            replace_cell [get_cells [$upstream getName]] [lindex [get_lib_cells */$stronger] 0]
            puts "eco: [$input_net getName] driven by [$upstream getName] now $stronger"
        }
    }
}
puts "eco: $broadcast_copies broadcast buffers copied"
incr upsized $broadcast_copies

# Estimate the parasitics again after the edits
# Cells moved, copied or swapped outside the resizer leave nets whose parasitics it counts as invalid,
# and it then refuses to start (EST-0104). The extraction is read over the new estimate once more, so
# only the new nets stay on their estimates.
if {$split_count || $early_repeaters || $upsized} {
    estimate_parasitics -placement
    read_extraction
}

# Put a repeater halfway along each net that stays over the slew limit
# Sizing the driver and copying broadcast buffers left 11 nets over the limit at SS in run eco-23. Their
# routes climb from one channel to the foot of the band and come down into another, at two to three
# times their half perimeter, so halfway along that path lies at the band's foot or in a channel, where a
# repeater splits the wire's delay in two. In run eco-6 repeaters halfway along the straight line landed
# beside the macros, and their input wires were slower still.
set row_top 0
foreach macro [macro_instances] {
    set row_top [expr {max($row_top, [[$macro getBBox] yMax] + $macro_halo)}]
}

proc macro_between {x1 x2} {
    foreach macro [macro_instances] {
        set box [$macro getBBox]
        if {[$box xMin] >= min($x1, $x2) && [$box xMax] <= max($x1, $x2)} {
            return 1
        }
    }
    return 0
}

proc route_path {driver_x driver_y x y} {
    global row_top
    if {$driver_y < $row_top && $y < $row_top && [macro_between $driver_x $x]} {
        return [list [list $driver_x $driver_y] [list $driver_x $row_top] [list $x $row_top] [list $x $y]]
    }
    list [list $driver_x $driver_y] [list $x $driver_y] [list $x $y]
}

proc path_length {path} {
    set length 0
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    return $length
}

proc path_point {path distance} {
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        lassign $from x1 y1
        lassign $to x2 y2
        set step [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        if {$distance <= $step} {
            set fraction [expr {$step > 0 ? $distance / double($step) : 0}]
            return [list [expr {$x1 + $fraction * ($x2 - $x1)}] [expr {$y1 + $fraction * ($y2 - $y1)}]]
        }
        set distance [expr {$distance - $step}]
    }
    lindex $path end
}

# Take the nets over their drivers' capacitance limit as well
# A logic gate at its strongest cell can stay over its capacitance limit with its slew below the limit.
# In run release-6 an AOI21x1 drove 24.37 fF (limit 23.04 fF) into two buffers 46 um away, and no step
# repaired it, since repair_design buffers a net by its placement length. Halfway along its path a
# repeater takes half of the wire off the gate.
proc capacitance_violators {} {
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators
    set report [sta::redirect_string_end]
    set pins {}
    foreach line [split $report "\n"] {
        if {![string match *VIOLATED* $line]} continue
        set pin [get_pins -quiet [lindex [regexp -all -inline {\S+} $line] 0]]
        if {$pin ne ""} {
            lappend pins [get_full_name $pin]
        }
    }
    return [lsort -unique $pins]
}

set over_capacitance [expr {$eco_timing ? [capacitance_violators] : {}}]
puts "eco: [llength $over_capacitance] driver pins over a capacitance limit: $over_capacitance"

set slew_repeaters 0
foreach net [expr {$eco_timing ? [$block getNets] : {}}] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]] || $net in $moved_nets} continue
    set driver ""
    set worst 0
    set worst_iterm ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend sinks $iterm
            set slew [pin_slew [iterm_pin $iterm]]
            if {$slew > $worst} {
                set worst $slew
                set worst_iterm $iterm
            }
        }
    }
    if {$driver eq ""} continue
    if {$worst <= $transition_limit && [get_full_name [iterm_pin $driver]] ni $over_capacitance} continue
    lassign [box_centre [[$driver getInst] getBBox]] driver_x driver_y
    lassign [box_centre [[$worst_iterm getInst] getBBox]] worst_x worst_y
    set path [route_path $driver_x $driver_y $worst_x $worst_y]
    set half [expr {[path_length $path] / 2.0}]
    lassign [path_point $path $half] x y
    if {[on_macro $x $y]} {
        lassign [off_macro $x $y] x y
    }
    if {$x eq ""} continue
    set load_pins {}
    foreach iterm $sinks {
        lassign [box_centre [[$iterm getInst] getBBox]] sink_x sink_y
        if {[path_length [route_path $driver_x $driver_y $sink_x $sink_y]] > $half} {
            lappend load_pins [iterm_pin $iterm]
        }
    }
    set name "eco_slew_repeater_$slew_repeaters"
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_$repair_flavor -load_pins $load_pins \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name $name -net_name ${name}_net
    puts [format "eco: %s (%.0f ps, %.0f um along its path) has %d of %d sinks behind %s at (%.1f, %.1f)" \
        [$net getName] $worst [expr {2 * $half / $dbu}] [llength $load_pins] [llength $sinks] $name \
        [expr {$x / $dbu}] [expr {$y / $dbu}]]
    incr slew_repeaters
}
puts "eco: $slew_repeaters repeaters on nets over the slew or capacitance limit"

# Repair slew, capacitance, setup and hold
# A changed net is timed on its placement estimate until the extraction after the route. Slew is not
# repaired past its limit: with a 20% slew margin beside a 20 ps setup margin (run eco-4) the repair
# buffered 547 nets, many of them between channels, whose new routes detoured around the macros and
# left 1,390 ps of slew and -439.6 ps of setup after extraction.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair timing in the last round only
# The first round changes clock nets, whose new arrivals are only estimated until they are routed.
# The repair times every net that it touches on its placement estimate, also when the net keeps its
# wire, and the nets on the failing paths extract at two to three times that estimate. Setup is
# therefore repaired to 20 ps above its target, and after each pass the extraction is read again, so
# that only new nets stay on their estimates, and the repair goes on from the paths that it shows. On
# eco-14's input one pass estimated +20.1 ps, the extraction read again gave -22.6 ps, and the route
# gave -20.5 ps. Buffers are not removed, since the net that joins two routed ones would be timed on its
# estimate until the next extraction.
if {$eco_timing} {
    for {set pass 1} {$pass <= 4} {incr pass} {
        repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_buffer_removal
        read_extraction
        set worst [sta::worst_slack -max]
        puts [format "eco: setup pass %d leaves %.1f ps on the extraction" $pass $worst]
        if {$worst >= 0} break
    }

    # Repair hold to 4 ps above its target
    # Sign-off reads about 2 ps less hold at FF than this estimate. A larger margin puts a hold buffer
    # ahead of most issue registers beside the west pins, where the rows are 70 to 80% full and the
    # route does not converge.
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin 4
    set_case_analysis 0 [get_ports scan_en]
    read_extraction
}
report_worst_slack -max
report_worst_slack -min

# Legalize only the new and resized cells
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Unroute every net whose pins changed or moved
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net $moved_nets {
    dict set changed [$net getName] $net
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $changed] nets to route again"

# Fill the gaps again ahead of routing, as the first route had it
global_route -end_incremental
set fill_cells {}
foreach flavor [concat $vt_flavors [list $repair_flavor]] {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage ${eco_output}_placed
