# Implementation settings of sfu, by stage

set design sfu
set root [file normalize [file join [file dirname [info script]] ..]]
set build [file join $root build flow]
if {[info exists ::env(FLOW_BUILD)]} {
    set build [file normalize $::env(FLOW_BUILD)]
}
set platform [file join $::env(FLOW_HOME) platforms asap7]

# libraries: slow corner, all three thresholds
set vts {L R SL}
set lib_dir [file join $platform lib NLDM]
set std_libs {}
foreach vt $vts {
    lappend std_libs \
        [file join $lib_dir asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib] \
        [file join $lib_dir asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz] \
        [file join $lib_dir asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz] \
        [file join $lib_dir asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz] \
        [file join $lib_dir asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz]
}
# fast corner for hold; the macros have one typical view, which serves both corners
set fast_libs [lmap lib $std_libs { string map {_SS_ _FF_} $lib }]

set macro_masters {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64}
set macro_libs [lmap master $macro_masters { file join $build lib $master.lib }]

set tech_lef [file join $platform lef asap7_tech_1x_201209.lef]
set cell_lefs [lmap vt $vts { file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_lefs [lmap master $macro_masters { file join $platform lef $master.lef }]

# cells kept out of synthesis and repair: the kit's slow and congested sizes, scan flops
# and clock gates, which only the flow places, and DFFHQx4, which has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# constraints by mode; the first is the main one
set modes {func capture bist shift}
set sdc_files {}
foreach mode $modes {
    dict set sdc_files $mode [file join $root constraints ${design}_$mode.sdc]
}

# floorplan
set utilization 0.62
set aspect [expr {4.0 / 3.0}]
# The outline is fixed since the RTL freeze: 62% utilization of the frozen netlist's cells,
# scan flops counted at their scan twins' size, and macros gives 950 rows of 0.27 um and
# 6,333 sites of 0.054 um, a core of 341.982 x 256.500 um.
set core_rows 950
set core_sites 6333
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set macro_halo 2.0
set window_gap 1.0
set bank_channel 14.0
# placement blockages over the intake channel's part of the southwest zone: their reach
# from the corner (Manhattan), band height and options
set zone_blockage_radius 48.0
set zone_band 5.0
set zone_blockage {-soft}

# routing
# The router's own wires start at M2: its M1 wires merge with the cells' M1 pins and leave
# them wider than the V0 cuts beneath, which the kit's V0-to-M1 width rule forbids. Cells keep
# their pins and wiring on M1, so signals stay on M1 to M7.
set signal_layers M2-M7
set clock_layers M4-M7

# power grid: bumps on a 50 um checkerboard with 16 um pads on M9
set bump_pitch 50.0
set bump_size 16.0

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# scan: the TAP, the clock controller and the reset synchronizer stay out of the chains
set unscanned {u_tap. u_occ. u_rst_sync.}
set scan_chains 16
set lockup_latch DLLx1_ASAP7_75t_L

# placement
set place_density 0.70

# clock tree: SLVT buffers, clock wires priced as M5, skew kept under the 60 ps limit
# with room for routing
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_port_buffer BUFx4f_ASAP7_75t_SL
set clock_wire_layer M5
set clock_max_skew 25
set macro_clock_pins {clk rclk wclk}
set macro_clock_buffer BUFx12f_ASAP7_75t_SL

# Cells that the netlist puts on the clock path get faster ones before the tree: the
# controller's gate and OR at the root took 64 ps and the nested gates 30 to 37 ps each.
set clock_gate_cells {
    ICGx1_ASAP7_75t_R ICGx4_ASAP7_75t_SL
    ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_SL
}
set clock_root_cells {
    u_occ.u_root_or OR2x6_ASAP7_75t_SL
}

# hold repair aims a little past zero at both corners
set hold_margin 5

# global routing: capacity held back on the crowded lower layers
set layer_adjustments {M1 0.5 M2 0.4 M3 0.3 M4 0.2 M5 0.2 M6 0.15 M7 0.15}

# fill: plain fillers of every threshold, because each gap takes the implant of its
# neighbours, and no decap cells, which can break spacing to wires once routed
set fill_cells [concat {*}[lmap vt $vts { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
set physical_cells [concat $fill_cells $tap_cell]

# stream: cell layouts of the kit; the SRAM macros have none and keep their outline only
set cell_gds [lmap vt $vts { file join $platform gds asap7sc7p5t_28_${vt}_220121a.gds }]
set layout_tech [file join $platform KLayout asap7.lyt]
set outline_only {fake.*}
