# Minke-VXU hand-off views

source [file join [file dirname [info script]] lib.tcl]
set final $::env(FINAL)
set views_dir $build_dir/views
file mkdir $views_dir
set_thread_count $threads

# Abstract
# The bloated abstract covers M8 and M9 as well, which hides the supply pins under an obstruction. The
# obstructions are cut back to M1 to M7, and the M8 straps join the supply pins so that no metal is hidden.
if {$::env(VIEW) eq "abstract"} {
    read_db $build_dir/$final.odb
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
    set strap_layer M8

    # Collect the supply straps
    foreach net {VDD VSS} {
        set straps($net) {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $strap_layer} continue
                set corners [lmap coordinate [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] {
                    expr {$coordinate / double($dbu)}
                }]
                lappend straps($net) "        RECT  [join $corners] ;"
            }
        }
        if {![llength $straps($net)]} {
            error "no $net straps on $strap_layer"
        }
    }

    # Write the bloated abstract
    set bloated $views_dir/${design}_bloated.lef
    write_abstract_lef -bloat_occupied_layers $bloated
    set source [open $bloated]
    set lines [split [read -nonewline $source] \n]
    close $source
    file delete $bloated

    # Trim the obstructions and add the straps
    set kept {}
    set dropped {}
    set section ""
    set keep_layer 1
    foreach line $lines {
        regexp {^  PIN (\S+)$} $line -> section
        if {$line eq "  OBS"} {
            set section OBS
        }
        if {$section in {VDD VSS} && $line eq "    END"} {
            lappend kept "      LAYER $strap_layer ;" {*}$straps($section)
        }
        if {$section eq "OBS" && [regexp {^    LAYER (\S+) ;$} $line -> layer]} {
            set keep_layer [expr {$layer in $obstruction_layers}]
            if {!$keep_layer} {
                lappend dropped $layer
            }
        }
        if {$section eq "OBS" && !$keep_layer && [string match "    *" $line]} continue
        if {[string match "  END*" $line]} {
            set section ""
        }
        lappend kept $line
    }
    set target [open $views_dir/$design.lef w]
    puts $target [join $kept \n]
    close $target
    puts "views: wrote $design.lef, obstructions dropped on [join $dropped {, }], $strap_layer straps added to VDD and VSS"
    exit
}

# Constraints of one mode
# The port budgets refer to a register that the SDC picks from the routed clock tree with a helper of
# the sign-off install, so each mode is written out resolved, as plain SDC, at the slow corner.
if {$::env(VIEW) eq "sdc"} {
    set mode $::env(MODE)
    read_libraries slow
    read_db $build_dir/$final.odb
    add_repair_flavor slow
    read_spef $build_dir/$final.spef
    set ::clock_tree_built 1
    read_constraints $mode
    write_sdc $views_dir/${design}_$mode.sdc
    puts "views: wrote ${design}_$mode.sdc"
    exit
}

# Timing views
set corner $::env(CORNER)
read_libraries $corner
read_db $build_dir/$final.odb
add_repair_flavor $corner

# Extract
# Extraction leaves the timer on ideal wires, so the SPEF is read back before the model is written.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/${design}_$corner.spef
read_spef $views_dir/${design}_$corner.spef

# Read the constraints on extracted wires
# The port budgets refer to the register nearest the mean clock arrival, which is picked when the SDC is read.
set ::clock_tree_built 1
read_constraints func

# Drop the clock ports' drivers
# A driving cell on a clock port would count its delay into every arc of the view.
set_input_transition 0 [get_ports {clk apb_pclk}]

# Write the timing model
# Each corner takes a session of its own, since a session with several corners gives every view the slow clock-to-output.
set liberty $views_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $liberty

# Mark the model as an estimate
# The SRAM has a typical timing view only, which the session of every corner uses.
set source [open $liberty]
set text [read $source]
close $source
set target [open $liberty w]
puts $target "/* Estimate: timing through the $macro_name macros uses their typical view at the $corner corner. */"
puts -nonewline $target $text
close $target
puts "views: wrote ${design}_$corner.lib and ${design}_$corner.spef"
