# Minke-VXU floorplan

source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] scan.tcl]
set_thread_count $threads

# Read the netlist
read_layouts
read_libraries slow
read_verilog $build_dir/1_synth.v
link_design $design

# Insert scan flops
replace_scan_flops

# Size the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros [macro_instances]
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set cell_area [std_cell_area]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]
set pair_width [expr {2 * $macro_width + $macro_channel}]
set macro_row_length [expr {[llength $macros] / 2 * $pair_width}]

set site_width [expr {[[find_site $site] getWidth] / double($dbu)}]
set row_height [expr {[[find_site $site] getHeight] / double($dbu)}]
set core_width [expr {[lindex $frozen_core 0] * $site_width}]
set core_height [expr {[lindex $frozen_core 1] * $row_height}]
set aspect [expr {$core_width / $core_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, aspect %.2f, starting utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $aspect [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
if {$aspect < [lindex $aspect_limits 0] || $aspect > [lindex $aspect_limits 1]} {
    error "floorplan: aspect $aspect outside $aspect_limits"
}

# Record the starting cell area for the floorplan check
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area

# Create rows and tracks
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Place the macro row
# Pair k holds banks k and 4+k. Way 0 is mirrored so that both pin edges face the channel between them,
# and the pairs abut back to back, where the macros have no pins.
set end_strip [expr {floor(($core_width - $macro_row_length) / 2 * 1000) / 1000}]
foreach inst $macros {
    set bank [bank_number $inst]
    set way [expr {$bank / 4}]
    set sub_block [expr {$bank % 4}]
    set x [expr {$core_left + $end_strip + $sub_block * $pair_width + $way * ($macro_width + $macro_channel)}]
    place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation [expr {$way ? "R0" : "MY"}]
    $inst setPlacementStatus FIRM
}
puts [format "floorplan: macro row %.2f um, end strips %.2f um" $macro_row_length $end_strip]

# Keep cells off the pin edges
# An odb halo applies to both sides of a macro, so the rows are cut here on the pin edge alone.
proc cut_rows_across {x_low x_high y_low y_high} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y_low || [$box yMin] >= $y_high || [$box xMax] <= $x_low || [$box xMin] >= $x_high} continue
        set site [$row getSite]
        set step [$row getSpacing]
        set west_sites [expr {max(0, ($x_low - [$box xMin]) / $step)}]
        set east_start [expr {[$box xMin] + (($x_high - [$box xMin] + $step - 1) / $step) * $step}]
        set east_sites [expr {max(0, ([$box xMax] - $east_start) / $step)}]
        set name [$row getName]
        set orient [$row getOrient]
        set direction [$row getDirection]
        odb::dbRow_destroy $row
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_w $site [$box xMin] [$box yMin] $orient $direction $west_sites $step
        }
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_e $site $east_start [$box yMin] $orient $direction $east_sites $step
        }
    }
}

set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        cut_rows_across [$box xMax] [expr {[$box xMax] + $halo}] [$box yMin] [$box yMax]
    } else {
        cut_rows_across [expr {[$box xMin] - $halo}] [$box xMin] [$box yMin] [$box yMax]
    }
}

# Clear the end strips beside the macro row
# The strips beside the row hold no cells. Pins there run north to the logic band, and the array buses
# run in the band and drop into the channels, because over the macros only M6 runs east to west.
set row_top [expr {$core_bottom + $macro_height}]
set row_top_dbu [expr {round($row_top * $dbu)}]
set row_west_dbu [expr {round(($core_left + $end_strip) * $dbu)}]
set row_east_dbu [expr {round(($core_left + $end_strip + $macro_row_length) * $dbu)}]
cut_rows_across [expr {round($core_left * $dbu)}] $row_west_dbu [expr {round($core_bottom * $dbu)}] $row_top_dbu
cut_rows_across $row_east_dbu [expr {round($core_right * $dbu)}] [expr {round($core_bottom * $dbu)}] $row_top_dbu

# Cut rows and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x 0 -halo_width_y 0

# Place pins
# Each edge takes its ports bus by bus, bits in order, evenly spread and snapped to the pin layer's tracks.
set placed_ports {}
proc ordered_ports {patterns} {
    set ports {}
    foreach pattern $patterns {
        set buses {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {![string match $pattern $name] || [$bterm getSigType] in {POWER GROUND}} continue
            if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
                set bus $name
                set bit 0
            }
            dict lappend buses $bus [list $bit $name]
        }
        dict for {bus bits} $buses {
            foreach bit [lsort -integer -index 0 $bits] {
                if {[lindex $bit 1] ni $ports && [lindex $bit 1] ni $::placed_ports} {
                    lappend ports [lindex $bit 1]
                }
            }
        }
    }
    return $ports
}

proc place_edge {side patterns from to} {
    global pin_layer dbu
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set layer_name [expr {$side eq "north" ? $pin_layer(vertical) : $pin_layer(horizontal)}]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set track_pitch [expr {[$layer getPitch] / double($dbu)}]
    set track_offset [expr {[$layer getOffset] / double($dbu)}]
    set ports [ordered_ports $patterns]
    set pitch [expr {($to - $from) / [llength $ports]}]
    if {abs($pitch) < 2 * $track_pitch} {
        error "pins: [llength $ports] ports do not fit the $side edge"
    }
    set length [expr {10 * $track_pitch}]
    set width [expr {[$layer getWidth] / double($dbu)}]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $pitch}]
        set along [expr {round(($along - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
        switch $side {
            west  { set location [list [expr {[$die xMin] / double($dbu)}] $along]; set size [list $length $width] }
            east  { set location [list [expr {[$die xMax] / double($dbu)}] $along]; set size [list $length $width] }
            north { set location [list $along [expr {[$die yMax] / double($dbu)}]]; set size [list $width $length] }
        }
        place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
        lappend ::placed_ports $port
        incr index
    }
    puts [format "pins: %d on the %s edge at %.3f um" [llength $ports] $side [expr {abs($pitch)}]]
}

# West runs north to south (issue, result, gather write-back), so the gather pins sit beside the west strip.
place_edge west [dict get $pin_sides west] $core_top $core_bottom
# The east edge puts the load and eviction data beside the band, where their registers sit, and the
# requests below them.
place_edge east [dict get $pin_sides east_band] $core_top $row_top
place_edge east [dict get $pin_sides east] $row_top $core_bottom
set north_from [expr {$core_left + 0.2 * $core_width}]
set north_to [expr {$core_left + 0.8 * $core_width}]
place_edge north [dict get $pin_sides north] $north_from $north_to

# Spread the ties
# One tie low for each SI pin, beside its flop, so that no tie net spans the block.
repair_tie_fanout -separation 0.5 [get_lib_pins */$tie_low/L]
repair_tie_fanout -separation 0.5 [get_lib_pins */$tie_high/H]

save_stage 2_floorplan
report_design_area
