# Minke-VXU flow procedures

source [file join [file dirname [info script]] setup.tcl]

proc read_libraries {corners} {
    global macro_lib cell_libs platform_dir
    source $platform_dir/liberty_suppressions.tcl
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach lib [concat $cell_libs($corner) [list $macro_lib]] {
            read_liberty {*}$corner_args $lib
        }
    }
}

proc read_layouts {} {
    global tech_lef cell_lefs macro_lef
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $macro_lef
}

# Add the SLVT views to a session. The database keeps their LEF once a stage has saved it.
proc add_repair_flavor {corners} {
    global platform_dir repair_flavor corner_tags lib_dir
    if {[[ord::get_db] findMaster INVx1_ASAP7_75t_$repair_flavor] eq "NULL"} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${repair_flavor}_1x_220121a.lef
    }
    foreach corner $corners {
        set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach lib [flavor_libs $repair_flavor [dict get $corner_tags $corner]] {
            read_liberty {*}$corner_args $lib
        }
    }
}

proc open_stage {name {corners slow}} {
    global build_dir threads repair_flavor
    set_thread_count $threads
    read_libraries $corners
    read_db $build_dir/$name.odb
    if {[[ord::get_db] findMaster INVx1_ASAP7_75t_$repair_flavor] ne "NULL"} {
        add_repair_flavor $corners
    }
    puts "stage: opened $name.odb"
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    puts "stage: wrote $name.odb"
}

# Fail on any warning while the constraints are read, so that a name that matches nothing stops the flow.
proc read_constraints {mode} {
    global sdc
    utl::teeStringBegin
    read_sdc $sdc($mode)
    set log [utl::teeStringEnd]
    if {[regexp -line {^\[?(WARNING|ERROR).*$} $log problem]} {
        error "constraints for $mode: $problem"
    }
    puts "constraints: read $mode"
}

proc set_parasitics {} {
    global platform_dir clock_wire_layer
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    set_wire_rc -clock -layer $clock_wire_layer
}

proc set_routing {} {
    global signal_layers clock_layers routing_adjustment
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
}

proc set_cell_usage {} {
    global dont_use_cells
    set_dont_use $dont_use_cells
}

proc macro_instances {} {
    global macro_name
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $macro_name} {
            lappend found $inst
        }
    }
    return $found
}

# Bank b is 4 x way + sub-block. The number is read from the bank's instance name (u_bank_3 or g_bank[3]).
proc bank_number {inst} {
    if {![regexp {bank(?:_|\\?\[)(\d+)} [$inst getName] -> bank]} {
        error "no bank number in [$inst getName]"
    }
    return $bank
}

proc find_site {name} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $name]
        if {$site ne "NULL"} {
            return $site
        }
    }
    error "no site $name"
}

proc std_cell_area {} {
    set block [ord::get_db_block]
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    return [expr {$area / double([$block getDbUnitsPerMicron]) ** 2}]
}
