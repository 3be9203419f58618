# Power of one activity window at one corner

source [file join [file dirname [info script]] .. flow lib.tcl]

# Read the views at the corner of the run
foreach lef $::env(POWER_LEF) {
    read_lef $lef
}
source $platform_dir/liberty_suppressions.tcl
foreach lib $::env(POWER_LIBERTY) {
    read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $design
puts "power ratio: corner $::env(POWER_CORNER)"

# Propagate the clocks once a tree is built
# Before the tree, the clock port drives every clock gate, macro and ungated register directly,
# which is far more than 64 pins. After it, the port drives the root buffer.
set clock_loads [llength [[[[ord::get_db_block] findBTerm clk] getNet] getITerms]]
set ::clock_tree_built [expr {$clock_loads < 64}]
puts "power ratio: clk drives $clock_loads pins, [expr {$::clock_tree_built ? {propagated} : {ideal}}] clocks"
read_constraints func

# Read the parasitics
# A pin that the SPEF names but the netlist lacks means that the two views differ, so stop.
utl::teeStringBegin
read_spef $::env(POWER_SPEF)
set spef_log [utl::teeStringEnd]
set mismatches [regexp -all -line {^\[WARNING STA-\d+\].*not found} $spef_log]
if {$mismatches > 0} {
    error "the SPEF names $mismatches or more pins or nets that the netlist lacks"
}

# Annotate the window
# Inputs that the VCD misses are held still instead of taking the default activity of 0.1 per clock.
set_power_activity -input -activity 0 -duty 0
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# Report the design and each instance
report_activity_annotation -report_unannotated > $::env(POWER_ANNOTATION)
report_power -format json -digits 6 > $::env(POWER_JSON)
report_power -instances [get_cells *] -format json -digits 6 > $::env(POWER_INSTANCES)
report_power

# Write the cell table for the breakdown
# Each instance takes the group that report_power gives it. In that order, macros, cells whose every
# output is on a clock network and cells with flops or latches have their own groups. Densities are
# in transitions per second.
proc pin_activity {pin} {
    set activity [get_property $pin activity]
    if {[llength $activity] < 2} {
        error "no activity on [get_full_name $pin]"
    }
    return [lrange $activity 0 1]
}

if {[info exists ::env(POWER_CELLS)]} {
    set registers [dict create]
    foreach inst [all_registers -cells] {
        dict set registers [get_full_name $inst] 1
    }
    set table [open $::env(POWER_CELLS) w]
    puts $table "# name\tmaster\tgroup\tclock_density\toutput_density\tenable_duty\tpin:direction:net ..."
    set counted 0
    foreach inst [get_cells *] {
        set name [get_full_name $inst]
        set master [get_property $inst ref_name]
        set pins {}
        set clocked 1
        set clock_density -
        set output_density -
        set enable_duty -
        set iter [$inst pin_iterator]
        while {[$iter has_next]} {
            set pin [$iter next]
            set net [$pin net]
            set net_name [expr {$net eq "NULL" ? "-" : [get_full_name $net]}]
            set port [get_name [$pin port]]
            set is_clock [sta::is_clock $pin]
            if {[$pin is_driver]} {
                set direction o
                if {!$is_clock} {
                    set clocked 0
                }
            } else {
                set direction [expr {$is_clock ? "c" : "i"}]
            }
            lappend pins "$port:$direction:$net_name"
            if {$direction eq "c" || $direction eq "o"} {
                set pins_activity($direction,$port) $pin
            }
            if {$port eq "ENA"} {
                set enable_pin $pin
            }
        }
        $iter finish
        if {[$inst liberty_cell] eq "NULL"} {
            set group none
        } elseif {[get_property $inst is_macro] || [get_property $inst is_memory]} {
            set group macro
        } elseif {$clocked} {
            set group clock
        } elseif {[dict exists $registers $name]} {
            set group register
        } else {
            set group logic
        }
        # Record the activity of clock cells and registers
        if {$group eq "clock" || $group eq "register"} {
            foreach key [array names pins_activity] {
                lassign [pin_activity $pins_activity($key)] density duty
                if {[string match c,* $key]} {
                    if {$clock_density eq "-" || $density > $clock_density} {
                        set clock_density $density
                    }
                } elseif {$output_density eq "-" || $density > $output_density} {
                    set output_density $density
                }
            }
            if {[info exists enable_pin] && [get_property $inst is_clock_gate]} {
                set enable_duty [lindex [pin_activity $enable_pin] 1]
            }
        }
        array unset pins_activity
        unset -nocomplain enable_pin
        puts $table [join [concat [list $name $master $group $clock_density $output_density $enable_duty] $pins] \t]
        incr counted
    }
    close $table
    puts "power ratio: wrote the cell table of $counted instances"
}
