# Minke-VXU timing ECO on the routed database

source [file join [file dirname [info script]] lib.tcl]
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "8_final"}]
open_stage $eco_input {slow fast}
set ::clock_tree_built 1
read_constraints func
set_parasitics
set_routing
set_cell_usage
set block [ord::get_db_block]

# Read the extracted parasitics for each corner
# The kit has one set of extraction rules, so both corners take the final stage's extraction. The
# placement estimate underneath is what a net that a move changes falls back to.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$eco_input.spef
}
report_worst_slack -max
report_worst_slack -min

# Record every cell before the changes
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

# Repair slew, capacitance, setup and hold
# Scan enable is free for the design repair and for hold, as before routing.
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]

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

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $report_dir/9_eco.drc.rpt -verbose 1

# Fill again
set fill_cells {}
foreach flavor [concat $vt_flavors [list $repair_flavor]] {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 9_eco
