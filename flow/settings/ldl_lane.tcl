# ==============================================================================
# ldl_lane.tcl : flow settings of the lane partition
# ==============================================================================

set design_top           ldl_lane
set design_macros        {fakeram_256x128}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
set synth_period_ps      1050
set synth_flavors        {R L}
set synth_dont_use       {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_R}
set synth_blackboxes     {}
set synth_gate_min_flops 4

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The core is sized from the synthesized netlist by floorplan.tcl:
#   standard cells after synthesis, with scan flops      A
#   on the routed lane, with taps and all buffers        A x 1.12
#   macros (4 x 16.72 x 84 um)                           5,618 um2
#   core                                                 (1.12 A + 5,618) / 0.54, at 2:1
# The first placed lane (82,462 cells, A = 11,117 um2) grew 4.7% through
# placement, taps 1.1% and port buffers 0.3% of it. Clock tree, hold and
# timing repair take it to about 12%. That lane gives (12,451 + 5,618) / 0.54
# = 33,460 um2, so 258.2 x 129.6 um, and 51.6% after placement.
set floor_utilization    0.54
set floor_aspect         2.0
set floor_growth         0.12
# The outline joined the limits at the RTL freeze (die 235.49 x 120.42 um,
# the die area goal) and the top's lane column is built on it, so the core
# keeps those rows and sites. The repaired column loop has about 9% more
# cells, which raise the routed utilization from 54% to about 57%.
set floor_rows           430
set floor_sites          4281
# A margin of 2.16 um puts the macro pins, flush with the south core edge, on M4 tracks
set floor_margin         2.160
set floor_site           asap7sc7p5t
set floor_tracks         $kit_dir/openRoad/make_tracks.tcl

# Macro columns from west to east, one back-to-back pair each. The pins of an
# R0 macro face west and those of an MY macro face east.
set floor_staging_width  60.0
set floor_array_width    80.0
set floor_macro_pairs    {{u_cov0 R0 u_fac0 MY} {u_fac1 R0 u_cov1 MY}}
set floor_macro_halo     2.0
set floor_row_min_width  14.0

set floor_tap_cell       TAPCELL_ASAP7_75t_R
set floor_tap_distance   25

# Pins, in order from north to south on the west and east edges
set pins_west {
  rst_n
  in_valid in_kind in_last in_rb in_tag in_data in_credit
  dbg_req dbg_store dbg_rb dbg_word dbg_ack dbg_rdata dbg_flags
  stat_tone stat_cov stat_cov_fault stat_unloaded stat_faulty stat_overflow
  scan_en scan_in scan_out
}
set pins_east            {out_valid out_last out_tag out_err out_data out_ready}
set pins_north           {clk}
set pins_layer_side      M4
set pins_layer_north     M5
set pins_length          0.200

set scan_enable_port     scan_en

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# M5 straps at 5.4 um put three on each 16.72 um macro, where they meet the
# macro's M4 supply bars. M6 straps every 20 rows are the lane's supply pins,
# which the top's M7 straps cross.
set pdn_rail_width       0.018
set pdn_m5_width         0.120
set pdn_m5_spacing       0.072
set pdn_m5_pitch         5.400
set pdn_m5_offset        1.080
set pdn_m6_width         0.288
set pdn_m6_spacing       0.096
set pdn_m6_pitch         5.400
set pdn_m6_offset        2.700
set pdn_pin_layer        M6
set pdn_macro_halo       2.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_flavors        {R L SL}
# SLVT is kept for timing repair after the clock tree
set place_dont_use       {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_R *_ASAP7_75t_SL}
set place_signal_layers  M2-M6
set place_clock_layers   M4-M6
set place_density        0.62
set place_routability    1
# Scan enable reaches 11,000 pins. Without a fanout bound, repair drives such
# nets through long chains of load buffers.
set place_max_fanout     24
set place_padding        1
set place_setup_target   -53
set scan_in_port         scan_in
set scan_out_port        scan_out
set scan_first_chain     0
set scan_chains          4
set scan_out_gate        AND2x2_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------
# LVT clock buffers keep the insertion delay near 300 ps at SS. SLVT is free
# from here on, for setup repair.
set cts_flavors          {R L SL}
set cts_dont_use         {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_R}
set cts_root_buffer      BUFx12_ASAP7_75t_L
set cts_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_branch_macros    {fakeram_256x128}
set cts_branch_clock     clk
set cts_macro_clock_pin  clk
set cts_macro_trunk_buffer BUFx12_ASAP7_75t_L
set cts_macro_leaf_buffer  BUFx8_ASAP7_75t_L
# The trunk sits between the two macro pairs and reaches the far leaves over
# about 75 um. With no repeater, run R1 read 64.6 ps at clk_macro_leaf0/A at
# SS after extraction, where placement parasitics had stayed under 50 ps.
set cts_macro_leaf_repeater BUFx8_ASAP7_75t_L
# Lead of the macro clock at FF, and the branch's own delay there
set cts_macro_lead_ps    75.0
set cts_macro_lead_tolerance_ps 10.0
set cts_macro_branch_ps  40.0
set cts_macro_distance_ps_per_um 0.5
# Clock slew repair after the tree (cts.tcl): nets over the target at SS
# with placement parasitics, 10 ps under the 60 ps limit for routing, get
# repeaters every step toward far sinks or a larger driver. In run L1 the
# worst clock pin, 138 ps at SS, lay 118 um from its BUFx8 driver.
set cts_slew_target_ps   50.0
set cts_slew_step_um     40.0
set cts_slew_rounds      4
set cts_slew_repeater    BUFx8_ASAP7_75t_L
set cts_slew_gate_sizes  {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
set cts_slew_buffer_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_setup_margin     25.0
# Flat timing reads hold inside a block 4 to 6 ps worse than the block alone
set cts_hold_margin      8.0
set cts_hold_buffer_percent 10
set cts_hold_cells       {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# Repeater chains whose port registers come out this far behind the port
# registers' mean at SS are shortened before hold repair (clock_lib.tcl).
# Shortened on the routed lane at 40 ps, run L7 left 2 port registers 54.2 ps
# behind the mean at sign-off, against the 52.5 ps limit.
set cts_chain_late_ps    30.0
# The reset and the scan enable are left out; the scan inputs count, as at
# sign-off.
set cts_chain_skipped_ports {rst_n scan_en}
# A clock gate whose port registers' mean lies further than this off the
# mean of all port registers at SS takes a new tap on the tree (cts.tcl).
# Run R3's gates of the output and staging registers lay 80 to 100 ps late.
set cts_gate_tolerance_ps 10.0

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
set route_signal_layers  M2-M6
set route_clock_layers   M4-M6
# Capacity held back per layer. With 0.25 on every layer run L7's global
# route loaded M2 to 40% and M5 to 7%, and its detailed route met 18,397
# violations in the first pass and took 6,560 s. Held back more on M2 and
# M3, the same placement put M2 at 49% and M5 at 12% of the smaller
# capacity, with the same wire length and slack (run L8's trial at global
# route).
set route_adjustments    {M2 0.6 M3 0.45 M4-M6 0.15}
# Hold margin of the repair at global route. Run L8's routed hold came out
# up to 16.8 ps under the global-route estimate (10% of endpoints more than
# 3.8 ps under), so a margin of 8 ps left -0.3 ps and 146 hold buffers, and
# with them a second detailed route, to the ECO stage. At 18 ps the stage
# adds 3,114 hold buffers (165 at 8 ps) and setup falls from +25.1 to
# +12.7 ps, which flavor swaps mend without a route.
set route_hold_margin    18.0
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

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# Input slews at which the timing views time the input checks: the top's
# limit at every lane pin for setup, a sharp edge for hold. Each lane input is
# driven by a top register in the strip beside the lane.
set views_input_slew_ps  {80.0 10.0}

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------
# Chains still this far behind the mean once routed get faster repeaters of
# the same outline, and hold is repaired after them
set eco_chain_late_ps    40.0
set eco_chain_skipped_ports $cts_chain_skipped_ports
set eco_repair_hold      1

# ------------------------------------------------------------------------------
# Floorplan targets, held by check_floorplan.tcl
# ------------------------------------------------------------------------------
set target_util_pct      {50.0 58.0}
set target_aspect        {1.8 2.2}
