# Minke-VXU congestion map

source [file join [file dirname [info script]] lib.tcl]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_grt"}]
open_stage $stage
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Tiles of 4 um
set tile [expr {4 * $dbu}]
set columns [expr {([$die dx] + $tile - 1) / $tile}]
set rows [expr {([$die dy] + $tile - 1) / $tile}]

# Collect the signal layers by direction
set first_level [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set last_level [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set tracks {HORIZONTAL {} VERTICAL {}}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set level [$layer getRoutingLevel]
    if {$level < $first_level || $level > $last_level} continue
    dict set tracks [$layer getDirection] [$layer getName] [expr {double($tile) / [$layer getPitch]}]
}

# Remove the tracks that the macros block
# A tile over a macro loses each layer that the macro's LEF obstructs.
set blocked {}
foreach macro [macro_instances] {
    set box [$macro getBBox]
    set layers {}
    foreach obstruction [[$macro getMaster] getObstructions] {
        lappend layers [[$obstruction getTechLayer] getName]
    }
    for {set column [expr {[$box xMin] / $tile}]} {$column < [$box xMax] / $tile} {incr column} {
        for {set row [expr {[$box yMin] / $tile}]} {$row < [$box yMax] / $tile} {incr row} {
            dict set blocked $column,$row [lsort -unique $layers]
        }
    }
}

# Add up the guides by tile and direction
# Demand is the length of guide along the layer's direction, in tile lengths, so one straight route
# across a tile counts as one track.
array set demand {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        set direction [$layer getDirection]
        if {![dict exists $tracks $direction [$layer getName]]} continue
        set box [$guide getBox]
        for {set column [expr {[$box xMin] / $tile}]} {$column <= ([$box xMax] - 1) / $tile} {incr column} {
            for {set row [expr {[$box yMin] / $tile}]} {$row <= ([$box yMax] - 1) / $tile} {incr row} {
                if {$direction eq "HORIZONTAL"} {
                    set low [expr {max([$box xMin], $column * $tile)}]
                    set high [expr {min([$box xMax], ($column + 1) * $tile)}]
                } else {
                    set low [expr {max([$box yMin], $row * $tile)}]
                    set high [expr {min([$box yMax], ($row + 1) * $tile)}]
                }
                set key $direction,$column,$row
                if {![info exists demand($key)]} {
                    set demand($key) 0.0
                }
                set demand($key) [expr {$demand($key) + double($high - $low) / $tile}]
            }
        }
    }
}

# Write the map
file mkdir $report_dir
set map [open $report_dir/$stage.congestion.csv w]
puts $map "column,row,horizontal_use,vertical_use"
set peak {HORIZONTAL 0 VERTICAL 0}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set uses {}
        foreach direction {HORIZONTAL VERTICAL} {
            set capacity 0.0
            dict for {layer count} [dict get $tracks $direction] {
                if {[dict exists $blocked $column,$row] && $layer in [dict get $blocked $column,$row]} continue
                set capacity [expr {$capacity + $count}]
            }
            set used [expr {[info exists demand($direction,$column,$row)] ? $demand($direction,$column,$row) : 0.0}]
            set use [expr {$capacity > 0 ? $used / $capacity : ($used > 0 ? 9.99 : 0.0)}]
            lappend uses [format %.3f $use]
            if {$use > [dict get $peak $direction]} {
                dict set peak $direction $use
            }
        }
        puts $map "$column,$row,[join $uses ,]"
    }
}
close $map
puts [format "congestion: %d x %d tiles of 4 um, peak use %.2f horizontal, %.2f vertical" $columns $rows \
    [dict get $peak HORIZONTAL] [dict get $peak VERTICAL]]
