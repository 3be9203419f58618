# Minke-VXU clock tree check

source [file join [file dirname [info script]] .. flow lib.tcl]

# Clock tree targets
set target(port_clock) clk
# Insertion delay and register spread at SS, from the hold and crossbar budgets of the plan
set target(insertion) 400.0
set target(spread) 100.0
set target(verdict_corner) slow
set target(corners) {slow fast}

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

set database [file normalize [expr {[info exists ::env(CLOCK_TREE_DB)] ? $::env(CLOCK_TREE_DB) : "$build_dir/8_final.odb"}]]

# Run each corner in a session of its own
# With several corners loaded, OpenSTA mixes their clock latencies, so every corner gets a fresh openroad.
if {![info exists ::env(CLOCK_TREE_CORNER)]} {
    puts "clock tree check: $database"
    if {![file isfile $database]} {
        verdict "database" 0 "$database does not exist"
    } else {
        foreach corner $target(corners) {
            puts "clock tree check: starting the $corner corner"
            set ::env(CLOCK_TREE_CORNER) $corner
            set session [open "|[list [info nameofexecutable] -no_init -no_splash -exit [file normalize [info script]]] 2>@1"]
            set finished 0
            while {[gets $session line] >= 0} {
                puts $line
                flush stdout
                if {[string match "FAIL *" $line]} {
                    incr failures
                }
                if {[string match "clock tree check: $corner corner finished*" $line]} {
                    set finished 1
                }
            }
            catch {close $session}
            if {!$finished} {
                verdict "$corner session" 0 "openroad stopped before the last item"
            }
        }
        unset ::env(CLOCK_TREE_CORNER)
    }
    puts "CLOCK TREE [expr {$failures ? "FAIL ($failures failed)" : "PASS"}]"
    exit [expr {$failures > 0}]
}

# Read the database at one corner
# Flush each line, so that the corner's progress shows while it runs.
fconfigure stdout -buffering line
set corner $::env(CLOCK_TREE_CORNER)
set_thread_count $threads
read_libraries $corner
read_db $database
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_$repair_flavor] ne "NULL"} {
    add_repair_flavor $corner
}
puts "clock tree check: $corner corner, [file tail $database]"
if {[info exists ::env(CLOCK_TREE_CASE)]} {
    puts "clock tree check: applying [file tail $::env(CLOCK_TREE_CASE)]"
    source $::env(CLOCK_TREE_CASE)
}
set block [ord::get_db_block]

# Constrain with propagated clocks
set ::clock_tree_built 1
read_constraints func

# Choose the parasitics
# A routed database is timed on sign-off's extraction, or else on the flow's own beside the database.
# Run release-1 measured its port registers on placement estimates once, because neither was looked for.
set spef_variable CLOCK_TREE_SPEF_[string toupper $corner]
set extracted $root/build/signoff/$design/parasitics/[dict get $corner_tags $corner].spef
set stage_spef [file rootname $database].spef
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env($spef_variable)]} {
    set spef [file normalize $::env($spef_variable)]
} elseif {$routed && [file isfile $extracted]} {
    set spef $extracted
} elseif {$routed} {
    set spef $stage_spef
} else {
    set spef ""
}

# Read or estimate the parasitics
if {$spef eq ""} {
    set_parasitics
    estimate_parasitics -placement
    figure "$corner parasitics" "placement estimates (the database is not routed)"
} elseif {![file isfile $spef]} {
    verdict "$corner parasitics" 0 "$spef does not exist"
    puts "clock tree check: $corner corner finished, $failures failed"
    exit 1
} else {
    utl::teeStringBegin
    read_spef $spef
    set spef_log [utl::teeStringEnd]
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set annotation [utl::redirectStringEnd]

    # Count unannotated drivers that have loads
    # Ports that are not read and the tree's dummy loads have no net to annotate, so they are left out.
    set unannotated {}
    foreach name [split $annotation \n] {
        set name [string trim $name]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        set term [expr {$pin ne "" ? [sta::sta_to_db_pin $pin] : [$block findBTerm $name]}]
        set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
        if {$net eq "NULL"} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                incr loads
            }
        }
        if {$loads} {
            lappend unannotated $name
        }
    }
    set spef_problems [regexp -all -line {^\[?(WARNING|ERROR)} $spef_log]
    verdict "$corner parasitics" [expr {!$spef_problems && ![llength $unannotated]}] \
        "[file tail $spef], $spef_problems warnings, [llength $unannotated] loaded drivers unannotated [lrange $unannotated 0 2]"
}

# Find the edge that triggers a cell
# The clock-to-output arc of each register or macro cell names it, and the answer is kept per cell.
proc active_edge {pin} {
    global active_edges
    set cell [get_property [$pin instance] ref_name]
    if {![info exists active_edges($cell)]} {
        set active_edges($cell) ""
        set edges [[lindex [$pin vertices] 0] out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
                set active_edges($cell) [[lindex [$edge timing_arcs] 0] from_edge_name]
            }
        }
        $edges finish
    }
    return $active_edges($cell)
}

# Count buffer levels from the clock port down to a net
# Clock gates pass the clock on without adding a level, and any other driver ends the trace.
proc tree_depth {net} {
    global tree_depths
    if {[info exists tree_depths($net)]} {
        return $tree_depths($net)
    }
    set depth ""
    if {[llength [$net getBTerms]]} {
        set depth 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set above [tree_depth [[$inst findITerm A] getNet]]
            if {$above ne ""} {
                set depth [expr {$above + 1}]
            }
        } elseif {[string match ICG* $master]} {
            set depth [tree_depth [[$inst findITerm CLK] getNet]]
        }
    }
    set tree_depths($net) $depth
    return $depth
}

# Summarize arrival times in ps
proc spread {times} {
    set total 0.0
    foreach time $times {
        set total [expr {$total + $time}]
    }
    list [tcl::mathfunc::min {*}$times] [expr {$total / [llength $times]}] [tcl::mathfunc::max {*}$times]
}

proc arrival_text {times} {
    lassign [spread $times] low mean high
    format "%d pins, %.1f / %.1f / %.1f ps (min / mean / max), skew %.1f ps" [llength $times] $low $mean $high [expr {$high - $low}]
}

# Measure every register and macro clock pin
# The arrival is taken midway between the early and the late arrival of the pin's active edge.
set macro_count [llength [macro_instances]]
set macro_banks {}
set clock_pins [all_registers -clock_pins]
puts "clock tree check: measuring [llength $clock_pins] clock pins"
set arrival {}
set clock_of {}
set sinks {}
set unclocked {}
foreach pin $clock_pins {
    set name [get_full_name [$pin instance]]
    set clocks [get_property $pin clocks]
    set edge [active_edge $pin]
    if {[llength $clocks] != 1 || $edge eq ""} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set clock [get_name [lindex $clocks 0]]
    set db_inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$db_inst getMaster] isBlock]} {
        dict set macro_banks $name [bank_number $db_inst]
    }
    dict set clock_of $name $clock
    dict set arrival $name [expr {([get_property $pin arrival_min_$edge] + [get_property $pin arrival_max_$edge]) / 2.0}]
    dict lappend sinks $clock,[expr {[dict exists $macro_banks $name] ? "macros" : "registers"}] $name
    set depth [tree_depth [odb::dbITerm_getNet [sta::sta_to_db_pin $pin]]]
    dict lappend sinks $clock,depths [expr {$depth eq "" ? "none" : $depth}]
}
verdict "$corner clock reach" [expr {[llength $clock_pins] && ![llength $unclocked]}] \
    [expr {[llength $unclocked] ? "[llength $unclocked] pins with no clock or several [lrange $unclocked 0 2]" \
        : "[llength $clock_pins] register and macro clock pins, each with one clock"}]
set clocked_macros [dict size $macro_banks]
verdict "$corner macro clocks" [expr {$macro_count && $clocked_macros == $macro_count}] \
    "$clocked_macros of $macro_count $macro_name clock pins clocked"

# Find the port registers of each clock
# A register counts when its data path starts at an input or ends at an output that is timed against its own
# clock. Crossings are bounded without clock latency, so their registers are left out. Tracing only enabled arcs
# keeps the scan enable, which is held by case analysis, from reaching every flop.
set port_ends {}
foreach port [all_inputs -no_clocks] {
    foreach clock [get_property [sta::find_port_pins_matching [get_full_name $port] 0 0] clock_domains] {
        dict lappend port_ends [get_name $clock],inputs $port
    }
}
set outputs [all_outputs]
foreach path_end [find_timing_paths -to $outputs -group_path_count [llength $outputs] -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict lappend port_ends [get_name [$path_end target_clk]],outputs [$path_end pin]
}
set port_registers {}
dict for {key ports} $port_ends {
    lassign [split $key ,] clock direction
    if {$direction eq "inputs"} {
        set pins [get_fanout -from $ports -endpoints_only -flat -trace_arcs enabled]
    } else {
        set pins [get_fanin -to $ports -startpoints_only -flat -trace_arcs enabled]
    }
    foreach pin $pins {
        set name [get_full_name [$pin instance]]
        if {[dict exists $clock_of $name] && [dict get $clock_of $name] eq $clock && ![dict exists $macro_banks $name]} {
            dict set port_registers $name 1
        }
    }
}

# Report each clock
foreach clock [lmap object [all_clocks] {get_name $object}] {
    set registers [expr {[dict exists $sinks $clock,registers] ? [dict get $sinks $clock,registers] : {}}]
    set macros [expr {[dict exists $sinks $clock,macros] ? [dict get $sinks $clock,macros] : {}}]
    if {![llength $registers]} {
        verdict "$corner $clock registers" 0 "no register is clocked by $clock"
        continue
    }
    set register_times [lmap name $registers {dict get $arrival $name}]
    set all_times [concat $register_times [lmap name $macros {dict get $arrival $name}]]
    set depths [dict get $sinks $clock,depths]
    set traced [lsearch -all -inline -not -exact $depths none]
    if {[llength $traced]} {
        figure "$corner $clock tree" [format "%d to %d buffer levels, %d sinks not traced to the port" \
            [tcl::mathfunc::min {*}$traced] [tcl::mathfunc::max {*}$traced] [expr {[llength $depths] - [llength $traced]}]]
    } else {
        figure "$corner $clock tree" "no sink traced to the port"
    }
    lassign [spread $all_times] earliest average latest
    set latest_name ""
    foreach name [concat $registers $macros] {
        if {[dict get $arrival $name] == $latest} {
            set latest_name $name
        }
    }
    lassign [spread $register_times] register_low register_mean register_high
    if {$clock eq $target(port_clock) && $corner eq $target(verdict_corner)} {
        verdict "$corner $clock insertion" [expr {$latest <= $target(insertion)}] \
            "[arrival_text $all_times], latest $latest_name (limit $target(insertion) ps)"
        verdict "$corner $clock register spread" [expr {$register_high - $register_low <= $target(spread)}] \
            "[arrival_text $register_times] (limit $target(spread) ps)"
    } else {
        figure "$corner $clock insertion" [arrival_text $all_times]
        figure "$corner $clock registers" [arrival_text $register_times]
    }
    if {[llength $macros]} {
        figure "$corner $clock macros" [arrival_text [lmap name $macros {dict get $arrival $name}]]
    }

    # Compare the port registers with the mean of every register
    # Sign-off judges this skew, so it is a figure here.
    set ports {}
    foreach name $registers {
        if {[dict exists $port_registers $name]} {
            lappend ports $name
        }
    }
    if {![llength $ports]} {
        figure "$corner $clock port registers" "no register of $clock is on a port path"
        continue
    }
    set worst ""
    set worst_offset -1
    foreach name $ports {
        set offset [expr {[dict get $arrival $name] - $register_mean}]
        if {abs($offset) > $worst_offset} {
            set worst_offset [expr {abs($offset)}]
            set worst [format "%s %+.1f ps" $name $offset]
        }
    }
    figure "$corner $clock port registers" [format "%d registers against the mean of every register, %.1f ps, farthest %s" \
        [llength $ports] $register_mean $worst]
}

# Compare each macro with its bank's read register
# The read register is found as the registers that capture the macro's read data.
foreach {name bank} [lsort -stride 2 -index 1 -integer $macro_banks] {
    if {![dict exists $arrival $name]} continue
    set outputs [get_pins -quiet $name/rd_out*]
    set captures {}
    if {[llength $outputs]} {
        set captures [get_fanout -from $outputs -endpoints_only -flat -trace_arcs enabled]
    }
    set readers {}
    foreach pin $captures {
        set reader [get_full_name [$pin instance]]
        if {[dict exists $arrival $reader] && ![dict exists $macro_banks $reader]} {
            dict set readers $reader 1
        }
    }
    if {![dict size $readers]} {
        verdict "$corner bank $bank read register" 0 "no register captures the read data of $name"
        continue
    }
    lassign [spread [lmap reader [dict keys $readers] {dict get $arrival $reader}]] low mean high
    set macro_time [dict get $arrival $name]
    figure "$corner bank $bank clock" [format "macro %.1f ps, %d read register flops %.1f to %.1f ps, macro %+.1f ps against their mean" \
        $macro_time [dict size $readers] $low $high [expr {$macro_time - $mean}]]
}

puts "clock tree check: $corner corner finished, [expr {$failures ? "$failures failed" : "all passed"}]"
exit [expr {$failures > 0}]
