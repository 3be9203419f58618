# Minke-VXU flow settings

set design minke_vxu
set root [file normalize [file join [file dirname [info script]] ..]]
set platform_dir [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]
set build_dir [file normalize [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root/build/$design"}]]
set report_dir $build_dir/reports
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Libraries
# LVT is the base flavor. SLVT joins only in timing repair after the clock tree.
set vt_flavors {L}
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor $vt_flavors {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_name fakeram_256x128
set macro_lef $platform_dir/lef/$macro_name.lef
set macro_lib $lib_dir/$macro_name.lib

proc flavor_libs {flavor tag} {
    global lib_dir
    set vt [dict get {L LVT R RVT SL SLVT} $flavor]
    list $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}

set corner_tags {slow SS fast FF typical TT}
foreach {corner tag} $corner_tags {
    set cell_libs($corner) {}
    foreach flavor $vt_flavors {
        lappend cell_libs($corner) {*}[flavor_libs $flavor $tag]
    }
}
set repair_flavor SL

# Cells
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set site asap7sc7p5t
set tie_low TIELOx1_ASAP7_75t_L
set tie_high TIEHIx1_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set port_buffer BUFx4_ASAP7_75t_L
set small_buffer BUFx2_ASAP7_75t_L
set scan_twins {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# Constraints
set sdc(func) $root/constraints/minke_vxu_func.sdc
set sdc(shift) $root/constraints/minke_vxu_shift.sdc

# Floorplan
set utilization 0.46
set aspect_ratio 1.7
# Core outline frozen at RTL freeze, where 46% starting utilization gave 4977 sites by 585 rows.
set frozen_core {4977 585}
set aspect_limits {1.5 2.0}
# The core margin is a whole number of rows and of M4 tracks, so that the macro pins land on track.
set core_margin 2.16
set macro_channel 20.0
set macro_halo 2.0
set end_strip_min 20.0
set pin_sides {
    west  {iss_* wb_* gwb_*}
    east_band {lsu_*_ready lsu_ld_rvalid lsu_ld_rdata* lsu_ev_rvalid lsu_ev_rdata*}
    east  {lsu_gth_* lsu_fill_* lsu_drn_* lsu_ld_* lsu_ev_*}
    north {scan_in* rst_n scan_en apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*
           clk apb_prdata* apb_pready apb_pslverr scan_out*}
}
set pin_layer(horizontal) M4
set pin_layer(vertical) M5

# Power grid
set supply_pin_layer M9

# Routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set clock_wire_layer M5
set routing_adjustment 0.25

# Placement
set place_density 0.62
