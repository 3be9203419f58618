# Minke-VXU timing ECO on the routed database

source [file join [file dirname [info script]] lib.tcl]
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "8_final"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "9_eco"}]
open_stage $eco_input {slow fast}
set ::clock_tree_built 1
read_constraints func
set_parasitics
set_routing
set_cell_usage
set block [ord::get_db_block]

# Record every cell before the changes
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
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
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$eco_input.spef
}
report_worst_slack -max
report_worst_slack -min

# Repair slew, capacitance, setup and hold
# A changed net is timed on its placement estimate until the next extraction. The estimate runs straight
# over the macro row, while the route climbs out of the channels into the logic band, and in run release-1
# the worst path ended 25 ps below its estimate and 198 pins over the slew limit. Each round therefore
# repairs to a margin, and the next round starts from the extraction of this one.
set setup_margin 20
set hold_margin 10
set slew_margin 20
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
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

# Find the signal nets that a router report names
proc violating_nets {report} {
    set block [ord::get_db_block]
    set nets {}
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {![regexp {srcs:(.*)} $line -> sources]} continue
        foreach source [split [string trim $sources] " "] {
            if {![regexp {^net:(.+)$} $source -> name]} continue
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets $name $net
            }
        }
    }
    close $channel
    return [dict values $nets]
}

# Route the changed nets
# The router can stop in its repair passes on a pin without an access point (DRT-1231) whose net the ECO
# did not touch. That net is then unrouted as well and the route run again. The router also keeps the
# existing wires of untouched nets, and in run release-1 it held 294 violations against them for 60 passes,
# so the nets on both sides of every violation left are unrouted and routed again on their guides.
set previous ""
for {set attempt 1} {1} {incr attempt} {
    set drc_report $report_dir/$eco_output.drc.$attempt.rpt
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {$failed} {
        if {$attempt >= 6 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin]} {
            error "eco: detailed route stopped: $message"
        }
        set net [[$block findITerm $pin] getNet]
        if {[$net getWire] eq "NULL"} {
            error "eco: detailed route stopped at $pin, whose net has no wire left to remove"
        }
        odb::dbWire_destroy [$net getWire]
        puts "eco: route attempt $attempt stopped at $pin, so [$net getName] is routed again"
        continue
    }
    set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
    if {![llength $counts]} {
        error "eco: the router printed no violation count"
    }
    set remaining [lindex $counts end]
    if {$remaining == 0} break

    # Stop when routing the named nets again changes nothing
    # In run eco-3 three attempts in a row ended at the same 804 violations, so the cause is not in those wires.
    set violating [violating_nets $drc_report]
    if {$attempt >= 6 || ![llength $violating] || $remaining eq $previous} {
        save_stage ${eco_output}_failed
        error "eco: $remaining router violations on [llength $violating] signal nets after $attempt attempts ($drc_report)"
    }
    set previous $remaining
    foreach net $violating {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: route attempt $attempt left $remaining violations on [llength $violating] nets, which are routed again"
}
puts "eco: routed in $attempt attempts"
save_stage $eco_output

# Extract for the next round
# The database is saved first, since extraction drops the router's patches.
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$eco_output.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$eco_output.spef
}
utl::teeFileBegin $report_dir/$eco_output.timing.txt
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
utl::teeFileEnd
