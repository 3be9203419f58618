# Minke-VXU view reading check

source [file join [file dirname [info script]] .. flow lib.tcl]

# View targets
set target(corners) {slow typical fast}
set target(modes) {func shift}
set target(obstruction_layers) {M1 M2 M3 M4 M5 M6 M7}
set target(signal_layers) {M1 M2 M3 M4 M5 M6 M7}
set target(supply_layer) M9
set target(empty_cells) [list $macro_name]

set failures 0
proc verdict {name passed detail} {
    global failures
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
    flush stdout
    if {!$passed} {
        incr failures
    }
}

proc figure {name detail} {
    puts "FIGURE $name: $detail"
    flush stdout
}

proc finish {} {
    global failures read_views unread_views
    puts "views read: [expr {[llength $read_views] ? [join $read_views {, }] : "none"}]"
    puts "views not read: [expr {[llength $unread_views] ? [join $unread_views {, }] : "none"}]"
    puts "VIEWS [expr {$failures ? "FAIL ($failures failed)" : "PASS"}]"
    exit [expr {$failures > 0}]
}

proc sample {items} {
    expr {[llength $items] ? " ([join [lrange $items 0 4] {, }][expr {[llength $items] > 5 ? ", ..." : ""}])" : ""}
}

# Run a read and fail on any error or warning it logs
# The kit's own Liberty warnings are silenced by the platform's suppression list before the first read.
set read_views {}
set unread_views {}
proc read_view {name path command} {
    global read_views unread_views
    if {![file isfile $path]} {
        verdict "read $name" 0 "$path does not exist"
        lappend unread_views $name
        return 0
    }
    utl::teeStringBegin
    set failed [catch {uplevel #0 $command} message]
    set log [utl::teeStringEnd]
    set problems [regexp -all -inline -line {^\[?(?:WARNING|ERROR).*$} $log]
    if {$failed} {
        lappend problems $message
    }
    set passed [expr {![llength $problems]}]
    verdict "read $name" $passed [expr {$passed ? $path : "$path: [lindex $problems 0] ([llength $problems] problems)"}]
    lappend [expr {$passed ? "read_views" : "unread_views"}] $name
    return $passed
}

# Locate the views
set views_dir [file normalize [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]]
set view(lef) [file normalize [expr {[info exists ::env(VIEWS_LEF)] ? $::env(VIEWS_LEF) : "$views_dir/$design.lef"}]]
set view(gds) $views_dir/$design.gds
set view(netlist) $views_dir/$design.v
foreach corner $target(corners) {
    set view(liberty,$corner) $views_dir/${design}_$corner.lib
    set view(spef,$corner) $views_dir/${design}_$corner.spef
}
foreach mode $target(modes) {
    set view(sdc,$mode) $views_dir/${design}_$mode.sdc
}
puts "view check: $views_dir"
puts "view check: abstract $view(lef)"
set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl

# Read the kit
# Read every corner's libraries without define_corners, since OpenROAD 26Q2 crashes when define_corners meets the
# modes that the constraints are read into. Each corner's libraries and SPEF are joined in a scene further down.
set kit_read [expr {![catch {
    read_layouts
    read_lef $platform_dir/lef/asap7sc7p5t_28_${repair_flavor}_1x_220121a.lef
    foreach corner $target(corners) {
        set kit_libs($corner) [concat $cell_libs($corner) [flavor_libs $repair_flavor [dict get $corner_tags $corner]]]
        foreach lib $kit_libs($corner) {
            read_liberty $lib
        }
        lappend kit_libs($corner) $macro_lib
    }
    read_liberty $macro_lib
} message]}]
verdict "kit views" $kit_read [expr {$kit_read ? "tech, cell and SRAM LEFs and Liberty files at [join $target(corners) {, }]" : $message}]
if {!$kit_read} {
    finish
}

# Read the abstract
set master NULL
if {[read_view LEF $view(lef) {read_lef $view(lef)}]} {
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        verdict "LEF macro" 0 "$view(lef) has no macro $design"
    }
}

# Sort the LEF pins and obstructions
set lef_pins {}
set supply_pins {}
set signal_layers {}
set obstruction_layers {}
if {$master ne "NULL"} {
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    foreach mterm [$master getMTerms] {
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                    lappend layers [$layer getName]
                }
            }
        }
        set layers [lsort -unique $layers]
        if {[$mterm getSigType] in {POWER GROUND}} {
            dict set supply_pins [$mterm getName] [list [$mterm getSigType] $layers]
        } else {
            dict set lef_pins [$mterm getName] [list [$mterm getIoType] $layers]
            lappend signal_layers {*}$layers
        }
    }
    foreach box [$master getObstructions] {
        lappend obstruction_layers [[$box getTechLayer] getName]
    }
    set signal_layers [lsort -unique $signal_layers]
    set obstruction_layers [lsort -unique $obstruction_layers]
    set lef_size [list [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]]
    figure "LEF macro" "$design, [join $lef_size { x }] um, [dict size $lef_pins] signal pins"

    # Check the obstructions
    set outside [lmap layer $obstruction_layers {expr {$layer in $target(obstruction_layers) ? [continue] : $layer}}]
    set missing [lmap layer $target(obstruction_layers) {expr {$layer in $obstruction_layers ? [continue] : $layer}}]
    verdict "obstruction layers" [expr {![llength $outside] && ![llength $missing]}] \
        "found on [expr {[llength $obstruction_layers] ? [join $obstruction_layers {, }] : "no layer"}], outside M1 to M7:\
            [expr {[llength $outside] ? [join $outside {, }] : "none"}], missing:\
            [expr {[llength $missing] ? [join $missing {, }] : "none"}]"

    # Check the signal pin layers
    set bare [dict keys [dict filter $lef_pins script {name entry} {expr {![llength [lindex $entry 1]]}}]]
    set high [lmap layer $signal_layers {expr {$layer in $target(signal_layers) ? [continue] : $layer}}]
    verdict "signal pin layers" [expr {[dict size $lef_pins] && ![llength $bare] && ![llength $high]}] \
        "found on [join $signal_layers {, }], [llength $bare] pins without a layer[sample $bare],\
            above M7: [expr {[llength $high] ? [join $high {, }] : "none"}]"

    # Check the supply pins
    foreach {net use} {VDD POWER VSS GROUND} {
        if {![dict exists $supply_pins $net]} {
            verdict "$net pin" 0 "no $net pin of use $use"
            continue
        }
        lassign [dict get $supply_pins $net] found_use layers
        verdict "$net pin" [expr {$found_use eq $use && $target(supply_layer) in $layers}] \
            "use $found_use, on [expr {[llength $layers] ? [join $layers {, }] : "no layer"}]"
    }
}

# Read the timing views
set liberty_cells {}
foreach corner $target(corners) {
    set path $view(liberty,$corner)
    if {![read_view "Liberty $corner" $path {read_liberty $path}]} continue
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    verdict "Liberty $corner cell" [expr {[llength $cell] == 1}] "${design}_$corner/$design"
    if {[llength $cell]} {
        dict set liberty_cells $corner [lsort [lmap pin [get_lib_pins -quiet ${design}_$corner/$design/*] {
            get_name $pin
        }]]
    }

    # Check the estimate mark and report the insertion delay
    set source [open $path]
    set text [read $source]
    close $source
    set mark [lindex [split $text \n] 0]
    verdict "Liberty $corner estimate mark" [regexp {^/\*.*Estimate.*\*/$} $mark] $mark
    set insertion {}
    regexp {pin\("clk"\) \{(.*?)\n    \}} $text -> clock_pin
    foreach side {min max} {
        set pattern [string map [list SIDE $side] {SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
        if {[info exists clock_pin] && [regexp $pattern $clock_pin -> rise]} {
            lappend insertion $side [format %.1f $rise]
        }
    }
    unset -nocomplain clock_pin
    verdict "Liberty $corner clock insertion" [expr {[llength $insertion] == 4}] \
        "clk rise [expr {[llength $insertion] ? [join $insertion { }] : "not found"}] ps"
}

# Read and link the netlist
set linked [read_view "netlist" $view(netlist) {
    read_verilog $view(netlist)
    link_design $design
}]
set ports {}
if {$linked} {
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        dict set ports [$bterm getName] [$bterm getIoType]
    }
    figure "netlist" "[llength [$block getInsts]] instances, [dict size $ports] ports"
}

# Match the ports
if {$linked && $master ne "NULL"} {
    set absent [lmap name [dict keys $ports] {expr {[dict exists $lef_pins $name] ? [continue] : $name}}]
    set extra [lmap name [dict keys $lef_pins] {expr {[dict exists $ports $name] ? [continue] : $name}}]
    set turned [lmap name [dict keys $ports] {
        expr {[dict exists $lef_pins $name] && [lindex [dict get $lef_pins $name] 0] ne [dict get $ports $name] ? $name : [continue]}
    }]
    verdict "LEF pins of the ports" [expr {![llength $absent] && ![llength $extra] && ![llength $turned]}] \
        "[dict size $ports] ports, [llength $absent] without a LEF pin[sample $absent],\
            [llength $extra] LEF pins without a port[sample $extra], [llength $turned] of another direction[sample $turned]"
}
if {$linked} {
    set buses {}
    foreach name [dict keys $ports] {
        if {[regsub {\[\d+\]$} $name "" bus]} {
            dict set buses $bus 1
        }
    }
    dict for {corner pins} $liberty_cells {
        set absent [lmap name [dict keys $ports] {expr {$name in $pins ? [continue] : $name}}]
        set extra [lmap pin $pins {expr {[dict exists $ports $pin] || [dict exists $buses $pin] || $pin in {VDD VSS} ? [continue] : $pin}}]
        verdict "Liberty $corner pins of the ports" [expr {![llength $absent] && ![llength $extra]}] \
            "[dict size $ports] ports, [llength $absent] without a Liberty pin[sample $absent],\
                [llength $extra] Liberty pins without a port[sample $extra]"
    }
}

# Read the parasitics
set spef_read {}
foreach corner $target(corners) {
    set path $view(spef,$corner)
    if {!$linked} {
        verdict "read SPEF $corner" 0 "no linked netlist to read it onto"
        lappend unread_views "SPEF $corner"
    } elseif {[read_view "SPEF $corner" $path {read_spef -name $corner $path}]} {
        lappend spef_read $corner
    }
}

# Join corners and modes in scenes
# The budgets refer to the register nearest the mean clock arrival, which is picked on the propagated tree when the
# SDC is read, so the scenes come first.
if {$linked} {
    foreach mode $target(modes) {
        set_mode $mode
        foreach corner $target(corners) {
            set spef [expr {$corner in $spef_read ? [list -spef $corner] : {}}]
            define_scene ${mode}_$corner -mode $mode -liberty $kit_libs($corner) {*}$spef
        }
    }
    figure "scenes" [join [get_scenes *] {, }]
}

# Read the constraints of both modes
set ::clock_tree_built 1
foreach mode $target(modes) {
    set path $view(sdc,$mode)
    if {!$linked} {
        verdict "read SDC $mode" 0 "no linked netlist to read it onto"
        lappend unread_views "SDC $mode"
        continue
    }
    if {[read_view "SDC $mode" $path {read_sdc -mode $mode $path}]} {
        set_mode $mode
        figure "SDC $mode" "clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
    }
}

# Read the layout with KLayout
# The SRAM has no GDS in the kit, so its cell stays empty and is the only empty cell allowed.
if {![file isfile $view(gds)]} {
    verdict "read GDS" 0 "$view(gds) does not exist"
    lappend unread_views GDS
} else {
    set script [file tempfile script_path read_gds.py]
    puts $script {
import os
import klayout.db as db
layout = db.Layout()
layout.read(os.environ["VIEWS_GDS"])
tops = layout.top_cells()
print("cells", layout.cells())
print("tops", " ".join(cell.name for cell in tops))
print("empty", " ".join(cell.name for cell in layout.each_cell() if cell.is_empty()))
if tops:
    print("size", tops[0].dbbox().width(), tops[0].dbbox().height())
}
    close $script
    set ::env(VIEWS_GDS) $view(gds)
    if {[info exists ::env(PYTHON_EXE)]} {
        set command [list $::env(PYTHON_EXE) $script_path]
    } else {
        set command [list klayout -zz -r $script_path]
    }
    set failed [catch {exec {*}$command 2>@1} output]
    file delete $script_path
    set gds_read [expr {!$failed && [regexp -line {^cells (\d+)$} $output -> cell_count] &&
        [regexp -line {^tops ?(.*)$} $output -> tops] && [regexp -line {^empty ?(.*)$} $output -> empty]}]
    set last [lindex [split [string trim [string map {"child process exited abnormally" ""} $output]] \n] end]
    verdict "read GDS" $gds_read [expr {$gds_read ? $view(gds) : "$view(gds): $last"}]
    lappend [expr {$gds_read ? "read_views" : "unread_views"}] GDS
    if {$gds_read} {
        figure "GDS cells" "$cell_count cells, top cell $tops, empty [expr {[llength $empty] ? $empty : "none"}]"
        verdict "GDS top cell" [expr {$tops eq $design}] "[llength $tops] top cells: $tops"
        verdict "GDS empty cells" [expr {[lsort $empty] eq [lsort $target(empty_cells)]}] \
            "[expr {[llength $empty] ? $empty : "none"}] (expected $target(empty_cells), which the kit has no GDS for)"
        if {$master ne "NULL" && [regexp -line {^size (\S+) (\S+)$} $output -> width height]} {
            verdict "GDS outline" [expr {abs($width - [lindex $lef_size 0]) < 0.001 && abs($height - [lindex $lef_size 1]) < 0.001}] \
                "[format {%.3f x %.3f} $width $height] um, LEF size [join $lef_size { x }] um"
        }
    }
}

finish
