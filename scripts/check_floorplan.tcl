# Minke-VXU floorplan check

source [file join [file dirname [info script]] .. flow lib.tcl]
source [file join [file dirname [info script]] .. flow scan.tcl]

# Floorplan targets
set target(utilization) 0.46
set target(aspect) {1.5 2.0}
set target(macros) 8
set target(channel) 20.0
set target(halo) 2.0
set target(end_strip) 20.0
set target(top_signal_layer) M7
set target(supply_layer) M9
set target(sides) {
    west  {iss_ wb_ gwb_}
    east  {lsu_}
    north {apb_ clk rst_n scan_en scan_in scan_out}
}
set target(side_layer) {west M4 east M4 north M5}

set failures 0
proc verdict {name passed detail} {
    global failures
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
    if {!$passed} {
        incr failures
    }
}

proc close_to {a b {tolerance 0.0015}} {
    expr {abs($a - $b) <= $tolerance}
}

# Read the placed database
set database [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/5_place.odb"}]
read_db $database
puts "floorplan check: $database"
if {[info exists ::env(FLOORPLAN_CASE)]} {
    puts "floorplan check: applying [file tail $::env(FLOORPLAN_CASE)]"
    source $::env(FLOORPLAN_CASE)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]

# Flow settings
verdict "setting utilization" [close_to $utilization $target(utilization) 1e-9] "$utilization"
verdict "setting aspect" [expr {[lindex $aspect_limits 0] >= [lindex $target(aspect) 0] && [lindex $aspect_limits 1] <= [lindex $target(aspect) 1]}] "$aspect_limits"
verdict "setting channel" [close_to $macro_channel $target(channel) 1e-9] "$macro_channel um"
verdict "setting halo" [close_to $macro_halo $target(halo) 1e-9] "$macro_halo um"
verdict "setting end strip" [expr {$end_strip_min >= $target(end_strip)}] "$end_strip_min um"
set top_signal [[$tech findLayer $target(top_signal_layer)] getRoutingLevel]
set top_setting [expr {max([[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel], [[$tech findLayer [lindex $clock_layers 1]] getRoutingLevel])}]
verdict "setting routing layers" [expr {$top_setting <= $top_signal}] "signals $signal_layers, clocks $clock_layers"
verdict "setting supply pins" [expr {$supply_pin_layer eq $target(supply_layer)}] "$supply_pin_layer"

# Outline and utilization
set aspect [expr {$core_width / $core_height}]
verdict "aspect" [expr {$aspect >= [lindex $target(aspect) 0] && $aspect <= [lindex $target(aspect) 1]}] \
    [format "core %.2f x %.2f um, %.2f" $core_width $core_height $aspect]
set cell_area 0.0
set macro_area 0.0
set tap_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        incr tap_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {$core_width * $core_height}]
set placed [expr {($cell_area + $macro_area) / $core_area}]
set start_property [odb::dbDoubleProperty_find $block floorplan_cell_area]
if {$start_property eq "NULL"} {
    verdict "starting utilization" 0 "the floorplan recorded no cell area"
} else {
    set start [expr {([$start_property getValue] + $macro_area) / $core_area}]
    verdict "starting utilization" [close_to $start $target(utilization) 0.005] [format "%.1f%% from synthesis with scan flops" [expr {100 * $start}]]
}
verdict "placed utilization" [expr {$placed <= $target(utilization) + 0.1}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, %d taps left out)" [expr {100 * $placed}] $cell_area $macro_area $tap_count]

# Macro row
set macros {}
foreach inst [macro_instances] {
    lappend macros [list [bank_number $inst] $inst]
}
set macros [lsort -integer -index 0 $macros]
verdict "macro count" [expr {[llength $macros] == $target(macros)}] "[llength $macros] $macro_name"
set grid [$tech getManufacturingGrid]
foreach entry $macros {
    lassign $entry bank inst
    set way [expr {$bank / 4}]
    set box [$inst getBBox]
    set wanted [expr {$way ? "R0" : "MY"}]
    set status [$inst getPlacementStatus]
    verdict "bank $bank placement" [expr {$status in {FIRM FIXED LOCKED} && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 \
        && [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
        [format "%s at (%.3f, %.3f)" $status [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
    verdict "bank $bank orientation" [expr {[$inst getOrient] eq $wanted}] "[$inst getOrient], way $way wants $wanted"
    verdict "bank $bank on the south edge" [expr {[$box yMin] == [$core yMin]}] \
        [format "%.3f um above the core edge" [expr {([$box yMin] - [$core yMin]) / $dbu}]]

    # Pins face the channel, with the clock at the top of the pin edge
    set clock_pin [[$inst findITerm clk] getBBox]
    set pin_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
    set facing [expr {$way ? abs($pin_x - [$box xMin]) < $dbu : abs($pin_x - [$box xMax]) < $dbu}]
    verdict "bank $bank pin edge" [expr {$facing && [$clock_pin yMin] > ([$box yMin] + [$box yMax]) / 2}] \
        [expr {$facing ? "faces the channel" : "faces away from the channel"}]
}

# Pairs, channels and end strips
set macro_width [expr {[[[lindex $macros 0 1] getMaster] getWidth] / $dbu}]
foreach sub_block {0 1 2 3} {
    set west [[lindex $macros $sub_block 1] getBBox]
    set east [[lindex $macros [expr {$sub_block + 4}] 1] getBBox]
    set channel [expr {([$east xMin] - [$west xMax]) / $dbu}]
    verdict "pair $sub_block channel" [close_to $channel $target(channel)] [format "%.3f um" $channel]
    if {$sub_block < 3} {
        set next [[lindex $macros [expr {$sub_block + 1}] 1] getBBox]
        verdict "pair $sub_block abutment" [expr {[$next xMin] == [$east xMax]}] \
            [format "%.3f um to the next pair" [expr {([$next xMin] - [$east xMax]) / $dbu}]]
    }
}
set west_strip [expr {([[[lindex $macros 0 1] getBBox] xMin] - [$core xMin]) / $dbu}]
set east_strip [expr {([$core xMax] - [[[lindex $macros 7 1] getBBox] xMax]) / $dbu}]
verdict "end strips" [expr {$west_strip >= $target(end_strip) && $east_strip >= $target(end_strip)}] \
    [format "west %.2f um, east %.2f um" $west_strip $east_strip]

# Keep-outs: rows stop the halo short of every pin edge
set halo [expr {round($target(halo) * $dbu)}]
foreach entry $macros {
    lassign $entry bank inst
    set box [$inst getBBox]
    set pin_edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    set nearest ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} continue
        set gap [expr {[$inst getOrient] eq "MY" ? [$row_box xMin] - $pin_edge : $pin_edge - [$row_box xMax]}]
        if {$gap >= 0 && ($nearest eq "" || $gap < $nearest)} {
            set nearest $gap
        }
    }
    verdict "bank $bank pin-edge halo" [expr {$nearest ne "" && $nearest >= $halo && $nearest < $halo + 2 * [[find_site $site] getWidth]}] \
        [expr {$nearest eq "" ? "no rows beside the pins" : [format "rows start %.3f um from the pins" [expr {$nearest / $dbu}]]}]
}
# End strips beside the row: no rows, so the pin nets there run north to the band
foreach {bank side} {0 west 7 east} {
    set box [[lindex $macros $bank 1] getBBox]
    set strip_rows 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} continue
        if {$side eq "west" ? [$row_box xMin] < [$box xMin] : [$row_box xMax] > [$box xMax]} {
            incr strip_rows
        }
    }
    verdict "$side strip beside the row" [expr {$strip_rows == 0}] "$strip_rows rows beside bank $bank"
}

# Array buses: below the band, cells sit only in the channels
set row_top [[[lindex $macros 0 1] getBBox] yMax]
set channels {}
foreach sub_block {0 1 2 3} {
    lappend channels [list [[[lindex $macros $sub_block 1] getBBox] xMax] [[[lindex $macros [expr {$sub_block + 4}] 1] getBBox] xMin]]
}
set outside {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box yMin] >= $row_top} continue
    set inside 0
    foreach channel $channels {
        if {[$box xMin] >= [lindex $channel 0] && [$box xMax] <= [lindex $channel 1]} {
            set inside 1
        }
    }
    if {!$inside} {
        lappend outside [$inst getName]
    }
}
verdict "cells beside the macros" [expr {![llength $outside]}] \
    [expr {[llength $outside] ? "[llength $outside] outside the channels: [lrange $outside 0 2]" : "every cell below the band is in a channel"}]

# Pin sides, layers and bus order
set edge_pins {west {} east {} north {} south {}}
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted ""
    dict for {side prefixes} $target(sides) {
        foreach prefix $prefixes {
            if {[string match $prefix* $name]} {
                set wanted $side
            }
        }
    }
    set pin [lindex [$bterm getBPins] 0]
    set pin_box [lindex [$pin getBoxes] 0]
    set layer [[$pin_box getTechLayer] getName]
    if {[$pin_box xMin] == [$die xMin]} {
        set side west
        set position [$pin_box yMin]
    } elseif {[$pin_box xMax] == [$die xMax]} {
        set side east
        set position [$pin_box yMin]
    } elseif {[$pin_box yMax] == [$die yMax]} {
        set side north
        set position [$pin_box xMin]
    } else {
        set side south
        set position [$pin_box xMin]
    }
    if {$side ne $wanted || $layer ne [dict get $target(side_layer) $wanted]} {
        lappend misplaced "$name ($side, $layer)"
    }
    dict lappend edge_pins $side [list $position [regsub {\[\d+\]$} $name ""]]
}
verdict "pin sides" [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] misplaced: [lrange $misplaced 0 4]" : "every signal pin on its edge and layer"}]
set split {}
dict for {side pins} $edge_pins {
    set seen {}
    set previous ""
    foreach pin [lsort -integer -index 0 $pins] {
        set bus [lindex $pin 1]
        if {$bus ne $previous && [dict exists $seen $bus]} {
            lappend split $bus
        }
        dict set seen $bus 1
        set previous $bus
    }
}
verdict "bus order" [expr {![llength $split]}] \
    [expr {[llength $split] ? "split buses: [lsort -unique $split]" : "every bus contiguous"}]

# Routing layers and supply pins
set top_block [$tech findRoutingLayer [$block getMaxRoutingLayer]]
verdict "routing layers" [expr {[$block getMaxRoutingLayer] <= $top_signal}] \
    "signals up to [expr {$top_block eq "NULL" ? "unset" : [$top_block getName]}]"
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set layers {}
    if {$bterm ne "NULL"} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    set layers [lsort -unique $layers]
    verdict "$net pins" [expr {$layers eq $target(supply_layer)}] [expr {[llength $layers] ? "on $layers" : "none"}]
}
set high_signals 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
                incr high_signals
            }
        }
    }
}
verdict "power-only layers" [expr {$high_signals == 0}] "$high_signals signal shapes above $target(top_signal_layer)"

# Scan chains
# Each chain is traced from its scan input through SI and QN to its scan output, across buffers.
proc scan_loads {net chain} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
            lappend loads [list out ""]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend loads [list flop $inst]
        } elseif {[regexp {^(BUF|HB)} $master] && [$iterm isInputSignal]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend loads {*}[scan_loads $output $chain]
            }
        }
    }
    return $loads
}

proc next_scan_stage {net chain} {
    set loads [scan_loads $net $chain]
    if {[llength $loads] != 1} {
        return [list error "[llength $loads] scan loads behind [$net getName]"]
    }
    return [lindex $loads 0]
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
# Scan enable and the nets that buffers drive from it
proc buffered_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend nets {*}[buffered_nets $output]
            }
        }
    }
    return $nets
}
set enable_nets [buffered_nets [[$block findBTerm scan_en] getNet]]
set chained {}
set core_lengths {}
for {set chain 0} {$chain < 17} {incr chain} {
    set clock [expr {$chain < 16 ? "clk" : "apb_pclk"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set problem ""
    set last ""
    while {$problem eq ""} {
        if {$net eq "NULL"} {
            set problem "the chain is open"
            break
        }
        lassign [next_scan_stage $net $chain] kind inst
        if {$kind eq "out"} break
        if {$kind eq "error"} {
            set problem $inst
            break
        }
        if {[dict exists $chained [$inst getName]]} {
            set problem "[$inst getName] is on two chains"
            break
        }
        dict set chained [$inst getName] $chain
        if {[clock_source [$inst findITerm CLK]] ne $clock} {
            set problem "[$inst getName] is not clocked by $clock"
        }
        if {[[$inst findITerm SE] getNet] ni $enable_nets} {
            set problem "[$inst getName] has SE off scan_en"
        }
        set last [$inst getName]
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    if {$problem eq "" && [string match *_sync.meta* $last]} {
        set problem "it ends on the synchronizer stage $last"
    }
    verdict "scan chain $chain" [expr {$problem eq "" && $length > 0}] \
        [expr {$problem eq "" ? "$length flops on $clock, ends on $last" : "$problem after $length flops"}]
    if {$chain < 16} {
        lappend core_lengths $length
    }
}
set core_lengths [lsort -integer $core_lengths]
verdict "scan chain balance" [expr {[lindex $core_lengths end] - [lindex $core_lengths 0] <= 1}] \
    "core chains hold [lindex $core_lengths 0] to [lindex $core_lengths end] flops"
verdict "scan coverage" [expr {[dict size $chained] == $scan_flops && $scan_flops > 0}] \
    "[dict size $chained] of $scan_flops scan flops on a chain"
set free_gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ni $enable_nets} {
        incr free_gates
    }
}
verdict "clock gate test enable" [expr {$free_gates == 0}] "$free_gates clock gates with SE off scan_en"

puts "floorplan check: [expr {$failures ? "$failures failed" : "all passed"}]"
if {$failures} {
    exit 1
}
