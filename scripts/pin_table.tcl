# Minke-VXU pin table

source [file join [file dirname [info script]] .. flow lib.tcl]

proc stop {message} {
    puts "pin table: $message"
    puts "PIN TABLE FAIL"
    exit 1
}

# Open the routed stage
set stage [expr {[info exists ::env(PIN_TABLE_STAGE)] ? $::env(PIN_TABLE_STAGE) : "8_final"}]
if {![file isfile $build_dir/$stage.odb]} {
    stop "$build_dir/$stage.odb does not exist"
}
puts "pin table: reading $build_dir/$stage.odb"
open_stage $stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts [format "pin table: die %.3f x %.3f um" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

# Find the edge of each signal port
# A pin shape must touch exactly one die edge. Positions run along the edge from the die's south-west corner.
set rows {}
set supplies {}
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies $bterm
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        stop "$name has no pin shape"
    }
    set edges {}
    set layers {}
    set positions {}
    foreach pin $pins {
        if {[$pin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            stop "$name is not placed"
        }
        foreach box [$pin getBoxes] {
            set touching {}
            if {[$box xMin] == [$die xMin]} { lappend touching west }
            if {[$box xMax] == [$die xMax]} { lappend touching east }
            if {[$box yMax] == [$die yMax]} { lappend touching north }
            if {[$box yMin] == [$die yMin]} { lappend touching south }
            if {[llength $touching] != 1} {
                stop [format "%s cannot be placed on an edge: shape at (%.3f, %.3f) touches %s" $name \
                    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                    [expr {[llength $touching] ? [join $touching " and "] : "no die edge"}]]
            }
            set edge [lindex $touching 0]
            if {$edge in {west east}} {
                set along [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
            } else {
                set along [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
            }
            dict set edges $edge 1
            dict set layers [[$box getTechLayer] getName] 1
            lappend positions [expr {$along / $dbu}]
        }
    }
    if {[dict size $edges] != 1} {
        stop "$name has shapes on the [join [dict keys $edges] { and }] edges"
    }
    if {![regexp {^(.*)\[(\d+)\]$} $name -> group bit]} {
        set group $name
        set bit ""
    }
    set direction [dict get {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
    lappend rows [list $group $bit $direction [dict keys $edges] [dict keys $layers] \
        [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]]
    incr checked
}
puts "pin table: $checked signal ports placed on an edge, [llength $supplies] supply ports"
if {!$checked} {
    stop "no signal port in $stage"
}

# Gather the ports into groups
set groups {}
foreach row $rows {
    lassign $row group bit direction edge layers low high
    set key $group,$edge
    if {![dict exists $groups $key]} {
        dict set groups $key [dict create group $group edge $edge count 0 bits {} directions {} layers {} \
            low $low high $high]
    }
    set info [dict get $groups $key]
    dict incr info count
    if {$bit ne ""} {
        dict lappend info bits $bit
    }
    if {$direction ni [dict get $info directions]} {
        dict lappend info directions $direction
    }
    foreach layer $layers {
        if {$layer ni [dict get $info layers]} {
            dict lappend info layers $layer
        }
    }
    dict set info low [expr {min([dict get $info low], $low)}]
    dict set info high [expr {max([dict get $info high], $high)}]
    dict set groups $key $info
}
puts "pin table: [dict size $groups] port groups"

# Label each group
set table {}
set edge_order {west north east south}
dict for {key info} $groups {
    set bits [lsort -integer [dict get $info bits]]
    set label [dict get $info group]
    if {[llength $bits]} {
        set msb [lindex $bits end]
        set lsb [lindex $bits 0]
        if {$msb - $lsb + 1 == [llength $bits]} {
            append label "\[$msb:$lsb\]"
        } else {
            append label " ([llength $bits] bits)"
        }
    }
    set edge [dict get $info edge]
    set low [dict get $info low]
    set high [dict get $info high]
    if {$low == $high} {
        set range [format "%.3f" $low]
    } else {
        set range [format "%.3f to %.3f" $low $high]
    }
    # West and east pins run from north to south, so those edges list the highest position first.
    set order [expr {$edge in {west east} ? -$high : $low}]
    lappend table [list [lsearch $edge_order $edge] $order "``$label``" [join [dict get $info directions] /] \
        [dict get $info count] $edge [join [dict get $info layers] ", "] $range]
}
set table [lsort -index 0 -integer [lsort -index 1 -real $table]]

# Describe the supply ports
set supply_table {}
foreach bterm $supplies {
    set boxes {}
    foreach pin [$bterm getBPins] {
        lappend boxes {*}[$pin getBoxes]
    }
    if {![llength $boxes]} {
        stop "supply [$bterm getName] has no pin shape"
    }
    set layers {}
    set widths {}
    set runs {}
    set centres {}
    foreach box $boxes {
        dict set layers [[$box getTechLayer] getName] 1
        dict set widths [format "%.3f" [expr {min([$box getDX], [$box getDY]) / double($dbu)}]] 1
        if {[$box getDY] > [$box getDX]} {
            dict set runs "north to south" 1
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        } else {
            dict set runs "east to west" 1
            lappend centres [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
    }
    if {[dict size $runs] != 1} {
        stop "supply [$bterm getName] has straps in both directions"
    }
    set run [lindex [dict keys $runs] 0]
    set axis [expr {$run eq "north to south" ? "x" : "y"}]
    lappend supply_table [list "``[$bterm getName]``" [join [dict keys $layers] ", "] [llength $boxes] \
        [join [dict keys $widths] ", "] $run \
        [format "%s = %.3f to %.3f" $axis [tcl::mathfunc::min {*}$centres] [tcl::mathfunc::max {*}$centres]]]
}

# Write a simple reStructuredText table
proc rst_table {headings rows} {
    set widths {}
    foreach heading $headings {
        lappend widths [string length $heading]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach row [concat [list $headings] [list {}] $rows] {
        if {![llength $row]} {
            lappend lines $rule
            continue
        }
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format "%-*s" $width $cell]
        }
        lappend lines [string trimright [join $cells "  "]]
    }
    lappend lines $rule
    return [join $lines \n]
}

set pin_rows [lmap row $table {lrange $row 2 end}]
set output [rst_table {"Port group" "Dir" "Pins" "Edge" "Layer" "Position (um)"} $pin_rows]
append output \n\n [rst_table {"Supply" "Layer" "Straps" "Width (um)" "Runs" "Strap centres (um)"} $supply_table]
puts "pin table: [llength $pin_rows] rows from $stage.odb"
# Print line by line, since one long puts can come out garbled in the log.
puts ""
foreach line [split $output \n] {
    puts $line
}
puts ""
if {[info exists ::env(PIN_TABLE_OUT)]} {
    set file [open $::env(PIN_TABLE_OUT) w]
    puts $file $output
    close $file
    puts "pin table: wrote $::env(PIN_TABLE_OUT)"
}
puts "PIN TABLE PASS"
