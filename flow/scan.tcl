# Minke-VXU scan insertion

# Swap every flop for its scan twin, with SE on scan_en and SI tied low until the chains are stitched.
proc replace_scan_flops {} {
    global scan_twins tie_low
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]

    # Create the SI tie
    set tie_net [odb::dbNet_create $block scan_si_tie]
    set tie [odb::dbInst_create $block [$db findMaster $tie_low] scan_si_tie_cell]
    [$tie findITerm L] connect $tie_net

    # Swap flops
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $scan_twins $master]} continue
        set twin [$db findMaster [dict get $scan_twins $master]]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set scan_flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $enable
        [$scan_flop findITerm SI] connect $tie_net
        incr swapped
    }
    puts "scan: replaced $swapped flops by their scan twins"
    return $swapped
}

# Clock port behind a clock pin, traced back through clock gates and buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set next [$inst findITerm $input]
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

proc instance_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order the flops of one clock branch as a serpentine over columns of their bounding box
proc branch_order {flops} {
    set flops [lsort -integer -index 1 $flops]
    set columns [expr {max(1, round(sqrt([llength $flops]) / 4.0))}]
    set per_column [expr {int(ceil([llength $flops] / double($columns)))}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set members [lrange $flops [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
        if {$column % 2} {
            lappend order {*}[lsort -integer -index 2 $members]
        } else {
            lappend order {*}[lsort -integer -decreasing -index 2 $members]
        }
    }
    return $order
}

# Order a chain by nearest neighbour from a start point
proc nearest_order {flops x y} {
    set order {}
    while {[llength $flops]} {
        set best 0
        set best_distance ""
        set index 0
        foreach flop $flops {
            set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $flops $best]
        lappend order $flop
        set flops [lreplace $flops $best $best]
        lassign $flop inst x y
    }
    return $order
}

# Remove constant drivers that feed nothing
proc remove_idle_ties {} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        set output [lindex [$inst getITerms] 0]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
    }
    return $removed
}

# Stitch the scan chains by clock branch and location
# Chains 0 to 15 take the clk flops branch by branch from west to east, chain 16 the pclk flops.
# A chain never ends on a synchronizer's first stage, since its output would then leave the block unsynchronized.
proc stitch_scan_chains {core_chains} {
    global small_buffer report_dir
    set db [ord::get_db]
    set block [ord::get_db_block]

    # Sort flops by clock
    set core_flops {}
    set apb_flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [instance_centre $inst] x y
        switch [clock_source [$inst findITerm CLK]] {
            clk { lappend core_flops [list $inst $x $y] }
            apb_pclk { lappend apb_flops [list $inst $x $y] }
            default { error "scan: no clock port behind [$inst getName]" }
        }
    }

    # Group the core flops by clock branch
    # Flops of one gated net follow one another, so that a chain crosses from one branch to another only a
    # few times, and the skew between branches puts few hold misses on the SI pins.
    set branches {}
    foreach flop $core_flops {
        dict lappend branches [[[lindex $flop 0] findITerm CLK] getNet] $flop
    }
    set branch_list {}
    dict for {net flops} $branches {
        set x_sum 0
        foreach flop $flops {
            incr x_sum [lindex $flop 1]
        }
        lappend branch_list [list [expr {$x_sum / [llength $flops]}] [branch_order $flops]]
    }
    set sequence {}
    foreach branch [lsort -integer -index 0 $branch_list] {
        lappend sequence {*}[lindex $branch 1]
    }
    puts "scan: [dict size $branches] clock branches on clk"

    # Cut the sequence into chains of equal count, branches ordered from west to east
    set chains {}
    set count [llength $sequence]
    set start 0
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set length [expr {$count / $core_chains + ($chain < $count % $core_chains ? 1 : 0)}]
        lappend chains [lrange $sequence $start [expr {$start + $length - 1}]]
        incr start $length
    }

    # Order the APB chain from its scan input
    set pin [[lindex [[$block findBTerm "scan_in\[$core_chains\]"] getBPins] 0] getBBox]
    lappend chains [nearest_order $apb_flops [$pin xMin] [$pin yMin]]

    # Keep synchronizer first stages off the chain ends
    set ordered {}
    foreach flops $chains {
        set last [expr {[llength $flops] - 1}]
        set end $last
        while {$end > 0 && [string match *_sync.meta* [[lindex $flops $end 0] getName]]} {
            incr end -1
        }
        if {$end < $last} {
            set flops [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]
        }
        lappend ordered $flops
    }

    # Connect each chain from scan_in through SI and QN to scan_out
    file mkdir $report_dir
    set report [open $report_dir/scan_chains.tsv w]
    puts $report "chain\tclock\tposition\tinstance"
    set chain 0
    foreach flops $ordered {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set clock [expr {$chain < $core_chains ? "clk" : "pclk"}]
        set position 0
        foreach flop $flops {
            set inst [lindex $flop 0]
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_link_${chain}_$position"]
                $output connect $net
            }
            puts $report "$chain\t$clock\t$position\t[$inst getName]"
            incr position
        }

        # Replace the constant driver of scan_out by a buffer from the last flop
        set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        set buffer [odb::dbInst_create $block [$db findMaster $small_buffer] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out_net
        set last [lindex $flops end 0]
        $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
        $buffer setPlacementStatus PLACED
        puts "scan: chain $chain on $clock, [llength $flops] flops"
        incr chain
    }
    close $report
    puts "scan: removed [remove_idle_ties] idle tie cells"
}
