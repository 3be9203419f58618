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
# A changed net is timed on its placement estimate until the extraction after the route. Repair is not
# pushed past the limits: with 20% slew and 20 ps setup margins (run eco-4) it buffered 547 nets, many of
# them between channels, whose new routes detoured around the macros and left 1,390 ps of slew and
# -439.6 ps of setup after extraction.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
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
save_stage ${eco_output}_placed
