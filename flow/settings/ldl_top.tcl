# ==============================================================================
# ldl_top.tcl : flow settings of the engine top level
# ==============================================================================

set design_top           ldl_top
# The lanes hold the SRAM macros, so synthesis needs their cells too
set design_macros        {fakeram_256x128}
# The lanes' timing views, by name and build folder
set design_blocks        {ldl_lane build/ldl_lane}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The lanes are hardened partitions and stay black boxes here
set synth_period_ps      1050
set synth_flavors        {R L}
set synth_dont_use       {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_R}
set synth_blackboxes     {ldl_lane}
set synth_gate_min_flops 4

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The lanes stand in one column, lane 0 at the north, with the distributor in
# a west strip, the merge in an east strip and the register file in a band
# north of lane 0. floorplan_top.tcl sizes each region from its share of the
# cell area (flops by unit, each at the size of its scan twin):
#   strip width   share x A x 1.12 / (0.55 x column height), or the wire floor
#   wire floor    nets on the lane pins of one half column / 32 tracks per um
#   band height   share x A x 1.12 / (0.55 x core width), at least one channel
# The top's 17,100 cells take about 2,730 um2 with scan flops, so the cell
# terms give strips of a few um and the wire floor decides both strips. Its
# track figure is half of the vertical tracks on M3, M5 and M7 (28, 21 and
# 16 a um), leaving the rest to pin access, the power straps and the clock.
set floor_lane_master    ldl_lane
set floor_utilization    0.55
set floor_growth         0.12
set floor_tracks_per_um  32.0
set floor_margin         2.160
set floor_site           asap7sc7p5t
set floor_tracks         $kit_dir/openRoad/make_tracks.tcl

# Units by instance name, and the region that each one fills
set floor_west_units     {u_distributor u_regs u_clk_reset_sync reset_trunk lane_reset distributor_reset regs_reset}
set floor_east_units     {u_merge u_order_fifo order_reset merge_reset}
set floor_band_units     {u_apb u_pclk_reset_sync}

# Lane 7 is flush with the south core edge. Channels are cut to the largest
# multiple of the row and M4 grid below the bound, so that every lane's pins
# stay on the top's tracks.
set floor_channel_max    12.0
set floor_lane_halo_x    2.160
set floor_lane_halo_y    1.080
set floor_row_min_width  14.0

# Channels are kept for routing and the clock entry of each lane. Soft
# blockages keep global placement out of them, while clock and repair
# buffers may still be legalized there.
set floor_channel_soft   1

set floor_tap_cell       TAPCELL_ASAP7_75t_R
set floor_tap_distance   25

# Pins: estimator and detector streams at the middle of their edges over
# this length, north pins over the lane column either side of clk, which
# stands over the lanes' clk pins
set pins_west            {est_valid est_ready est_kind est_last est_rb est_tag est_data}
set pins_east            {det_valid det_ready det_last det_err det_tag det_data}
set pins_north_west      {scan_en scan_in scan_out rst_n}
set pins_north_east      {presetn pclk psel penable pwrite paddr pwdata pready pslverr prdata}
set pins_north           [concat $pins_north_west clk $pins_north_east]
set pins_stream_span     120.0
set pins_clock_gap       5.400
set pins_layer_side      M4
set pins_layer_north     M5
set pins_length          0.200

set scan_enable_port     scan_en

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# Rails and M5 and M6 straps as in the lane fill the strips, channels and
# band. M7 runs over the whole die and meets the lanes' M6 pins. M8 and M9
# carry the top grid, and the M9 straps are the supply pins.
#
# The top grid may drop 1.5% of the supply (10.5 mV at TT). A resistor model
# of VDD from the M9 straps down to the lane pins, with 171 mW a lane drawn
# evenly along its pins (TT, 20% input activity, placed lane without a clock
# tree), gives these worst drops:
#   M8 and M9 pitch   16.2 and 21.6 um    5.3 mV   0.76%
#                     32.4 and 32.4 um   16.2 mV   2.31%
# Most of the drop is in M7 between M8 straps, so the M8 pitch is kept short.
# The budget is reached at about 330 mW a lane.
set pdn_rail_width       0.018
set pdn_m5_width         0.120
set pdn_m5_spacing       0.072
set pdn_m5_pitch         5.400
set pdn_m6_width         0.288
set pdn_m6_spacing       0.096
set pdn_m6_pitch         5.400
set pdn_m6_offset        2.700
set pdn_m7_width         0.544
set pdn_m7_spacing       0.544
set pdn_m7_pitch         10.800
set pdn_m8_width         1.600
set pdn_m8_spacing       1.600
set pdn_m8_pitch         16.200
set pdn_m9_width         1.600
set pdn_m9_spacing       1.600
set pdn_m9_pitch         21.600
set pdn_pin_layer        M9
set pdn_lane_layers      {M1 M2 M3 M4 M5 M6}

# Via pitches that the rule deck accepts above M6
set pdn_m6_m7_cut_pitch  {0.34 0.08}
set pdn_m8_m9_cut_pitch  0.114

# The clock trunk drops to each lane's clk pin on M7 and M5, so no strap of
# those layers may come closer than this to the pin's x
set pdn_clock_clearance  1.080

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_flavors        {R L SL}
set place_dont_use       {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_R *_ASAP7_75t_SL}
set place_signal_layers  M2-M7
set place_clock_layers   M4-M7
# The strips are mostly empty, so the density bounds only the clusters at the
# stream pins and at the lane pins
set place_density        0.55
set place_routability    1
set place_max_fanout     24
set place_padding        1
set place_setup_target   -53
set scan_in_port         scan_in
set scan_out_port        scan_out
# Chains 0 to 31 run through the lanes, four each
set scan_first_chain     32
set scan_chains          4
set scan_out_gate        AND2x2_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------
# The lanes' clock pins get their own branches, ahead of the top's registers
# by the lanes' insertion delay at FF (174 ps, registers' mean early arrival
# in the lane's tree run), so that the lanes' flops and the top's come out
# together. The stock tree, which balances the lanes by their timing views,
# spread the top's registers over 1.3 ns.
set cts_flavors          {R L SL}
set cts_branch_macros    {ldl_lane}
set cts_branch_clock     clk
set cts_macro_clock_pin  clk
# Each lane's pin has its own leaf buffer and tap, near the lane
set cts_macro_trunk_buffer {}
set cts_macro_leaf_buffer  BUFx12_ASAP7_75t_L
set cts_macro_lead_ps    174.0
set cts_macro_lead_tolerance_ps 15.0
set cts_macro_branch_ps  20.0
set cts_macro_distance_ps_per_um 1.0
set cts_dont_use         {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_R}
set cts_root_buffer      BUFx12_ASAP7_75t_L
set cts_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_setup_margin     25.0
set cts_hold_margin      8.0
set cts_hold_buffer_percent 10
set cts_hold_cells       {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
set route_signal_layers  M2-M7
set route_clock_layers   M4-M7
set route_adjustments    {M2-M7 0.25}
set route_macro_extension 2
set route_congestion_iterations 50
set route_antenna_iterations 5
set route_antenna_margin 30
set route_antenna_rounds 3
set route_end_iteration  64

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------
# Each flavor's own fill, since a gap between two cells of one flavor
# continues their implant
set finish_fill_cells    {}
foreach flavor {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend finish_fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
