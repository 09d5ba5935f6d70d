# ============================================================================
# settings.tcl: implementation settings by stage of the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set design_top        rooibos_bdp
set thread_count      8

# A derivative layout, named by LAYOUT_VARIANT, builds under build/NAME and
# takes the settings of flow/NAME.tcl after these.
set layout_variant    [expr {[info exists ::env(LAYOUT_VARIANT)] ? $::env(LAYOUT_VARIANT) : ""}]
set build_dir         [expr {$layout_variant eq "" ? "build" : "build/$layout_variant"}]
if {[info exists ::env(LAYOUT_BUILD)]} {
    set build_dir $::env(LAYOUT_BUILD)
}

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
# The cell views are the ones that sign-off reads for ihp-sg13g2, so that the
# layout and its judge agree on every pin, obstruction and table. Both memory
# views come from the kit's SRAM folder: the platform's copy of the 64x64
# Liberty gives the A_DOUT pins a max_capacitance of 6.4e-14 pF (a unit
# slip), which no load can meet.
set platform_dir      $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir          $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef          $platform_dir/lef/sg13g2_tech.lef
set cell_lef          $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib_slow     $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib_fast     $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set rc_script         $platform_dir/setRC.tcl

set ring_macro        RM_IHPSG13_2P_512x32_c2_bm_bist
set hist_macro        RM_IHPSG13_1P_64x64_c2_bm_bist
set macro_lefs [list \
    $sram_dir/lef/$ring_macro.lef \
    $sram_dir/lef/$hist_macro.lef]
set macro_libs_slow [list \
    $sram_dir/lib/${ring_macro}_slow_1p08V_125C.lib \
    $sram_dir/lib/${hist_macro}_slow_1p08V_125C.lib]

# ----------------------------------------------------------------------------
# Cells kept out
# ----------------------------------------------------------------------------
# Clock gates come only from the RTL's bdp_clock_gate. Latches, three-state
# drivers, the 2x reset flop and the probe cell are never used, and fill and
# decap cells are placed by the routing stage alone.
set layout_dont_use {
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_dlh*
    sg13g2_dll*
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_antennanp
    sg13g2_fill_*
    sg13g2_decap_*
}

# Synthesis maps to plain flops only: scan flops come from the swap after
# the floorplan.
set synth_dont_use [concat $layout_dont_use sg13g2_sdf*]

set tie_high_cell     {sg13g2_tiehi L_HI}
set tie_low_cell      {sg13g2_tielo L_LO}
set port_buffer_cell  sg13g2_buf_2

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set site_name         CoreSite
set site_width        0.48
set row_height        3.78
set target_util       0.53
set util_tolerance    0.005
set aspect_width      1.5

# Release 1.2's core, 4200 sites by 356 rows (2016.00 x 1345.68 um), so that
# the block keeps that release's outline, pins and supply straps. The
# utilization check still holds the netlist to the target.
set core_sites        4200
set core_rows         356

# 10.08 um is a whole number of Metal1..Metal5 track pitches both ways
# (21 x 0.48 and 24 x 0.42), so tracks, sites and rows start in step.
set core_margin       10.08

# Tracks: 0.48 um in x and 0.42 um in y on Metal1 to Metal5 match the cell
# pins; the kit's stock tracks miss them.
set track_x_pitch     0.48
set track_y_pitch     0.42
set signal_layers     {Metal1 Metal2 Metal3 Metal4 Metal5}
set min_signal_layer  Metal2
set max_signal_layer  Metal5

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Distances in um, measured from the core edges and between macro edges.
# The history row lies south of the ring rows, facing the south band.
set macro_arrangement history_south
set ring_channel      450.0
set ring_column_gap   60.0
set hist_column_gap   40.0
set hist_edge_gap     ""
set hist_ring_gap     30.0

# Hard halo around every macro, then soft blockages over the pin-less gaps.
set macro_halo        2.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_hor_layer     Metal3
set pin_ver_layer     Metal2
set pin_corner_gap    40.0
set clock_pin_span    60.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width        0.44
set strap_m5_width    2.0
set strap_m5_pitch    30.0
set strap_m5_offset   5.0
set strap_tm1_width   4.0
set strap_tm1_pitch   80.0
set strap_tm1_offset  20.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Plain flop to scan flop; SCD takes the chain and SCE the shift enable.
set scan_swap {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_chain_count  8
set scan_cfg_chain    0
set scan_cfg_clock    cfg_clk
set scan_core_clock   core_clk
set reset_ports       {core_rst_n cfg_rst_n}

# Chains follow the flops in a serpentine over horizontal bands of this
# height, so that each link is a short hop to a neighbour.
set scan_band_height  40.0
set scan_enable_port  scan_en
set scan_in_port      scan_in
set scan_out_port     scan_out

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# One cluster at each point of a 9 x 6 grid (224 um pitch both ways) that
# falls on a logic region: 39 clusters, of which the 8 in the west and east
# strips outside the channel hold no register (flow/spares.tcl). Each
# cluster stands in two rows, the register and the large cells in the lower
# one, and its inputs are tied to its own tie cells, at most eight pins to a
# tie cell.
set spare_columns     9
set spare_rows        6
set spare_prefix      spare_
set spare_clearance   4.0

# The mouths of the channels between macros carry the routes between the
# south band and the channel and are the most crowded gcells of the block,
# so no cluster stands within this distance of them.
set spare_channel_clearance 40.0
set spare_tie_fanout  8
set spare_cluster {
    {sg13g2_sdfrbpq_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_4 sg13g2_nand4_1 sg13g2_nor4_1}
    {sg13g2_tielo sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_1 sg13g2_tielo sg13g2_nand2_1 sg13g2_nand3_1
     sg13g2_tielo sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_tielo sg13g2_nor3_1 sg13g2_a21oi_1
     sg13g2_tielo sg13g2_o21ai_1 sg13g2_buf_2 sg13g2_antennanp sg13g2_tiehi}
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 holds on clock nets too, so no tree cell
# drives more than 8 sinks. The tree builder spends all the skew it is
# allowed, and the memory capture registers end up to that bound after their
# memory clock pins, so the bound is set well below the local goal of 0.2 ns
# (0.15 ns left one ring port at 0.219 ns).
set cts_cluster_size  8
set cts_max_skew      0.10

# A sink cluster spans at most 120 um and no tree wire runs over 600 um
# between cells. Without them the tree hung sinks from both sides of a
# memory on one net, which the router took 2.6 mm round the macros, and the
# slow corner saw 0.59 ns of clock slew with the fill. A span of 300 um
# kept the slew too, but its extra levels took the insertion delay to 3.2 ns.
set cts_cluster_span  120
set cts_wire_span     600

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density     0.62
set place_seed        1
set max_fanout        8

# Global-route capacity cut by layer, for the congestion estimate. Crowding
# Metal2 slows the detailed router most, so it gets the deepest cut.
set grt_adjustment {
    Metal2 0.65
    Metal3 0.50
    Metal4 0.15
    Metal5 0.15
}


# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Setup slack to keep when cell area is taken back on the global routes,
# after their repair; empty leaves the repaired cells as they are.
set recover_setup_margin ""

# Clock-net transition above which an ECO round upsizes the driver, kept
# under the 0.3 ns limit because the fill adds load after the last round
set eco_clock_slew_limit 0.27

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
set fill_rules        flow/fill_rules.json

# ----------------------------------------------------------------------------
# Derivative
# ----------------------------------------------------------------------------
if {$layout_variant ne ""} {
    source flow/$layout_variant.tcl
}
