# Minke-VXU cell check

source [file join [file dirname [info script]] .. flow lib.tcl]

# Cell targets
set target(slvt_share) 0.25
set target(aspect) {1.5 2.0}
set target(utilization) 0.46

set failures 0
proc verdict {name passed detail} {
    global failures
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
    if {!$passed} {
        incr failures
    }
}

proc figure {name detail} {
    puts "FIGURE $name: $detail"
}

proc finish {} {
    global failures
    puts "CELLS [expr {$failures ? "FAIL ($failures failed)" : "PASS"}]"
    exit [expr {$failures > 0}]
}

# Read the database
set database [file normalize [expr {[info exists ::env(CELLS_DB)] ? $::env(CELLS_DB) : "$build_dir/8_final.odb"}]]
puts "cell check: $database"
if {![file isfile $database]} {
    verdict "database" 0 "$database does not exist"
    finish
}
read_db $database
if {[info exists ::env(CELLS_CASE)]} {
    puts "cell check: applying [file tail $::env(CELLS_CASE)]"
    source $::env(CELLS_CASE)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]

# Sort the instances
# Fill and decap cells are CORE SPACER in the kit's LEF and taps are CORE WELLTAP. They are left out of the
# count, while tie cells are counted, because they sit in the netlist like any other logic cell.
set counted 0
set ties 0
set slvt 0
set slvt_ties 0
set flavors {}
set unknown {}
set cell_area 0.0
set slvt_area 0.0
set macro_area 0.0
set left_out 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
        incr left_out
        continue
    }
    incr counted
    set cell_area [expr {$cell_area + $area}]
    set tie [expr {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}}]
    incr ties $tie
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} {
        lappend unknown $name
        continue
    }
    dict incr flavors $flavor
    if {$flavor eq "SL"} {
        incr slvt
        incr slvt_ties $tie
        set slvt_area [expr {$slvt_area + $area}]
    }
}
puts "cell check: $counted cells counted ($ties of them tie cells), $left_out fill, decap and tap cells left out"

# SLVT share
if {!$counted} {
    verdict "SLVT share" 0 "no standard cell found"
} else {
    set share [expr {double($slvt) / $counted}]
    verdict "SLVT share" [expr {$share <= $target(slvt_share) && ![llength $unknown]}] \
        [format "%d of %d cells (%.1f%%, limit %.0f%%), %d without a flavor suffix %s" $slvt $counted [expr {100 * $share}] \
            [expr {100 * $target(slvt_share)}] [llength $unknown] [lrange [lsort -unique $unknown] 0 2]]
    figure "flavors" [join [lmap {flavor count} $flavors {format "%s %d" $flavor $count}] ", "]
    if {$counted > $ties} {
        figure "SLVT share without tie cells" [format "%.1f%%" [expr {100.0 * ($slvt - $slvt_ties) / ($counted - $ties)}]]
    }
    figure "SLVT area share" [format "%.1f%% of %.0f um2" [expr {100 * $slvt_area / $cell_area}] $cell_area]
}

# Outline
set aspect [expr {$core_width / $core_height}]
verdict "aspect" [expr {$aspect >= [lindex $target(aspect) 0] && $aspect <= [lindex $target(aspect) 1]}] \
    [format "core %.2f x %.2f um, %.3f (limits %s to %s)" $core_width $core_height $aspect {*}$target(aspect)]

# Utilization
set core_area [expr {$core_width * $core_height}]
set start_property [odb::dbDoubleProperty_find $block floorplan_cell_area]
if {$start_property eq "NULL"} {
    verdict "starting utilization" 0 "the block has no floorplan_cell_area property"
} else {
    set start [expr {([$start_property getValue] + $macro_area) / $core_area}]
    verdict "starting utilization" [expr {abs($start - $target(utilization)) <= 0.005}] \
        [format "%.1f%% (%.0f um2 of synthesized cells and %.0f um2 of macros, target %.0f%%)" [expr {100 * $start}] \
            [$start_property getValue] $macro_area [expr {100 * $target(utilization)}]]
}
figure "final utilization" [format "%.1f%% (%.0f um2 of counted cells and %.0f um2 of macros in %.0f um2 of core)" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

finish
