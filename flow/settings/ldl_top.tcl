# ==============================================================================
# ldl_top.tcl : flow settings of the engine top level
# ==============================================================================

set design_top           ldl_top
# The lanes hold the SRAM macros, so synthesis needs their cells too
set design_macros        {fakeram_256x128}
# The lanes' timing views, by name and build folder
# LANE_VIEWS names another folder of lane views for a trial run
set design_blocks        [list ldl_lane [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "build/ldl_lane"}]]

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The lanes are hardened partitions and stay black boxes here
set synth_period_ps      1050
set synth_flavors        {R L}
set synth_dont_use       {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_R}
set synth_blackboxes     {ldl_lane}
# No clock gates at the top. Its 4,700 flops lie along the whole column, and
# in run T2 the tree builder clocked the 24 gated groups 450 ps ahead of the
# free registers, so that the gates' enables missed by up to 397 ps. The top's
# designed tree (cts.tcl, top tree) has a branch for each strip beside each
# lane and none for a gate. The registers' enables become multiplexers.
set synth_gate_min_flops 0

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The lanes stand in one column, lane 0 at the north, with the distributor in
# a west strip, the merge in an east strip and the register file in a band
# north of lane 0. floorplan_top.tcl sizes each region from its share of the
# cell area (flops by unit, each at the size of its scan twin):
#   strip width   share x A x 1.12 / (0.55 x cluster height) + wire floor
#   wire floor    nets on the lane pins of one half column / 32 tracks per um
#   band height   share x A x 1.12 / (0.55 x core width), at least one channel
# The track figure is half of the vertical tracks on M3, M5 and M7 (28, 21
# and 16 a um), leaving the rest to pin access, the power straps and the
# clock. In run T2 the strips were the wire floor alone (17.3 and 18.5 um),
# and global route overflowed in the west strip from 550 to 750 um, where
# the distributor's cells gathered at the estimator pins and filled the
# strip. The cells now stand beside the wires over a cluster height of twice
# the stream pins' span.
set floor_lane_master    ldl_lane
set floor_utilization    0.55
set floor_growth         0.12
set floor_tracks_per_um  32.0
set floor_cluster_height 240.0
set floor_margin         2.160
set floor_site           asap7sc7p5t
set floor_tracks         $kit_dir/openRoad/make_tracks.tcl

# Units by instance name, and the region that each one fills
set floor_west_units     {u_distributor u_regs u_clk_reset_sync reset_trunk lane_reset distributor_reset regs_reset}
set floor_east_units     {u_merge u_order_fifo order_reset merge_reset}
set floor_band_units     {u_apb u_pclk_reset_sync}
# The lane stages of the distributor and the merge stand beside their lanes
# along the whole column
set floor_column_units   {west {u_distributor/lane_} east {u_merge/stage}}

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
set pins_north           [concat $pins_north_west $pins_north_east]
# clk enters on the north edge with the APB pins, as the pin plan has it,
# straight above the east strip, from where its trunk runs down the strip to
# the column's middle (cts_top_tree.tcl). Over the lanes' clk pins, as in
# run T4, the trunk first ran 140 um along the band.
set pins_clock_edge      north
set pins_clock_north_over east_strip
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
# The grid's halo round the lanes is half the placement halo in y. At the
# full 1.08 um the M5 straps ended on the last rail of each channel, which
# then got no via (run T7: VSS dropped 2.61% along the rail at lane 0's
# north edge, fed from the strips alone).
set pdn_lane_halo_x      2.160
set pdn_lane_halo_y      0.540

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
# Data nets are repaired to the design's slew target at SS (the plan's
# section on the top's long nets). The SDC keeps the kit's 320 ps cell limit
# for sign-off.
set repair_max_slew_ps   120.0
# The SDC holds the lanes' gated scan_out pins at 0 in functional mode, and
# repair skips a constant net. Every repair_design lifts that case while it
# buffers (placement, global route and the ECO round), since the nets to the
# scan_out ports are timed in shift mode. Run T10 lifted it in the ECO round
# alone: the nets, about 1 mm long, were buffered there from placement
# estimates, routed around the crowded north band on M2 and M3 (scan_out[26]:
# 315 um of wire for 165 um between its last buffer and its pin) and reached
# 921 ps of slew at sign-off on 52 pins.
set repair_case_free_pins {u_lane*/scan_out*}
set scan_in_port         scan_in
set scan_out_port        scan_out
# Chains 0 to 31 run through the lanes, four each. The top's own chains are
# split by clock: a chain from pclk to clk flops missed hold by 698 ps in
# shift mode (run T6), and the pclk chain of 76 flops is still shorter than a
# lane's. Each band runs in slabs of 60 um from its top, and each slab in
# columns of 5 um, so that a chain crosses the lane column at one height.
set scan_first_chain     32
set scan_chains          4
set scan_domains         {clk 3 pclk 1}
set scan_column_um       5.0
set scan_slab_um         60.0
set scan_out_gate        AND2x2_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------
# The top designs its upper tree (cts_top_tree.tcl): a trunk to a node over
# each lane's clk pin, and from each node a rib to the registers of that row
# in each strip, whose delay chain holds them the lane's insertion delay at FF
# (174 ps, registers' mean early arrival in the lane's tree run) behind the
# lane's pin. In run T2 the stock tree spread the top's registers over 450 ps
# and buffered its branches over the lanes 300 ps long.
set cts_flavors          {R L SL}
set cts_branch_macros    {ldl_lane}
set cts_branch_clock     clk
set cts_macro_clock_pin  clk
set cts_macro_lead_ps    174.0
set cts_macro_lead_tolerance_ps 8.0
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

# The top's own upper tree (cts_top_tree.tcl). Port paths carry the 5%
# derate on the whole insertion delay, so the tree is kept short: trunk
# repeaters 40 um apart took 34 ps a stage at SS and put the lanes' pins
# 1.1 ns behind the port; 100 um apart, 0.80 ns, but 44 trunk nets were over
# the 50 ps slew target and took repeaters again. At 80 um with BUFx16f the
# pins came 0.75 ns behind the port at SS. At 80 um, routed trunk inputs
# reached 70.7 ps of slew at SS (run T6), so they stand 60 um apart. Delay
# chains at the head of each rib are sized in rounds by the lead at FF.
# The tree's buffers are SLVT. The trunk took 664 ps of the top registers'
# 996 ps mean arrival at SS in run T11h (BUFx16f in LVT, 33 ps a stage), and
# the derates on that insertion close the estimator inputs' window (setup
# plus hold slack at SS) to 13 to 27 ps. In the kit's SS tables a BUFx16f
# stage is 17% faster in SLVT. Repeaters of INVx13 (run T13) took 23 to 24
# ps a stage at 44 to 58 um, with inputs up to 47 ps at SS at 58 um, and
# their nets took the slew repair's repeaters, which the binary tree does
# not balance. The rib chains stay LVT, which scales from FF to SS as the
# lanes' own trees do.
set cts_tree_script      cts_top_tree.tcl
set cts_tree_buffer      BUFx16f_ASAP7_75t_SL
set cts_tree_branch_um   40.0
set cts_tree_repeater_um 60.0
set cts_tree_trunk_repeater_um 60.0
set cts_tree_chain_buffer BUFx2_ASAP7_75t_L
set cts_tree_chain_stages 8
set cts_tree_chain_stage_ps 12.0
set cts_tree_rounds      4
# The trunk keeps the default rule. With twice the width and spacing on the
# clock layers, or twice the spacing alone, global route overflowed along the
# east strip, dropped the rule net by net (GRT-0273) and ran 50 more rounds
# after each, for over an hour.
# The registers in the logic cone of each stream's pins (up to four cell
# levels) hang on a rib of their own from the node nearest them, so that
# they come out together at the mean arrival that the port budgets count
# from. In run T9 the estimator's pin registers straddled the ribs of lanes
# 3 and 4, about 114 ps apart at SS with the derates, and their inputs
# missed setup by 6.8 ps behind the hold buffers that FF asked for.
set cts_tree_port_streams {est {est_*} det {det_*}}
set cts_tree_port_levels 4
# The estimator's rib takes the distributor's framing registers up to the
# dispatch stage. Sign-off holds every port register of clk within 5% of
# the period (52.5 ps) of the mean at every corner. Run T10's rib, aimed
# 80 ps early at FF from the root, met setup but came out 87 ps early at SS
# and 40 ps at FF in sign-off's timing, and failed the port skew (design
# review, finding C9). Run T11's rib from node 4, aimed at the mean, came
# out 25 ps late at FF and 34 ps early at SS against the reference
# register after the tree: its two chain stages and long wire scale less
# from FF to SS than the trunk and chains of the reference's rib, so the
# inputs needed seven hold buffers at FF and missed setup by 160 ps. From
# the root, aimed 35 ps early at FF, it came out 42 ps early at FF and 78 ps
# at SS (run T11's second tree), over the limit again, with the inputs at
# -41.5 ps after the tree. Aimed 20 ps early (trial 3), it came out 23 ps
# early at FF and 42 ps at SS, and the inputs missed by 50.8 ps after the
# tree and 20.6 ps at global route: each ps of earliness at FF returns
# about 0.4 ps of setup at SS, and the limit at SS bounds it. At sign-off
# (clocks check on run T11's routed tree) the rib's registers came out 27.7
# ps early at FF and within 17.7 ps of the mean at SS, inside the limit.
# A chain of BUFx2_ASAP7_75t_R aimed 32 ps early (trial T11r) came out at
# the same arrival at SS as trial 3 and left the inputs at -62.8 ps after
# the tree, so the rib keeps the LVT chain of trial 3. A stream may still
# name its own chain cell (cts_tree_port_chain_buffers).
set cts_tree_port_units  {est {u_distributor/}}
set cts_tree_port_unit_exceptions {u_distributor/dispatch_ u_distributor/group_ u_distributor/lane_ u_distributor/credit_return}
set cts_tree_port_lead_offset_ps {est -20.0}
set cts_tree_port_from_root {est}
set cts_other_clocks     {pclk}
set cts_dont_use         {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L}
set cts_root_buffer      BUFx12_ASAP7_75t_L
set cts_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_setup_margin     25.0
set cts_hold_margin      8.0
set cts_hold_buffer_percent 10
# Hold is repaired with plain buffers at the top. Most of its hold misses
# are on port paths, where the 5% derate on the whole insertion delay opens
# a window of about 100 ps at FF, and a delay cell that closes it at FF
# costs about three times as much at SS: with the kit's delay cells the
# estimator inputs missed setup by 220 ps after the tree, with buffers by
# 166 ps, and det_ready by 246 and 29 ps (runs T4 and T5).
# The buffers are SLVT, whose delay grows less from FF to SS: BUFx2 at low
# load is 1.63 times slower at SS in SLVT and 1.90 times in RVT (kit
# tables). With clk on the north edge the estimator inputs missed by 150.2
# ps after the tree with SLVT hold buffers and by 164.5 ps with RVT ones.
# Repair's smallest buffer in the other flavors is barred after placement.
set cts_hold_cells       {BUFx2_ASAP7_75t_SL}
# The other flavors' buffers are barred while hold is repaired: with them
# free, repair took BUFx4_ASAP7_75t_R (1.86 times slower at SS than at FF in
# the kit's tables, against 1.60 for BUFx4_ASAP7_75t_SL), seven of them on
# each estimator input in run T11's tree stage and two in run T10.
set cts_hold_barred      {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}
# Hold repair left the estimator inputs of run T11's second tree 12 to 25 ps
# over the margin at FF, while they missed setup at SS. Hold buffers come out
# of paths short of setup while their hold slack stays one buffer's delay
# over the margin (eco_lib.tcl, trim_hold_buffers), and the repair runs
# again after.
set cts_hold_trim_step_ps 12.0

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
# Long nets in the strips ran mostly on M3, at up to 170 ps a repeater stage
# (run T7). Resistance-aware layer assignment for the worst 10% of nets took
# the routed tree of run T7 from -91.5 to -68.9 ps of setup at SS before
# repair, with M7 demand up by a third and no overflow.
set route_critical_percent 10
# Margins of the repair at global route, for what detailed routing takes.
# Routed against global route in run T10, the merge's capture paths across
# the column lost 43.7 ps of setup on average (worst -21.4 ps from +40.0 ps)
# and the output entries 9.3 ps of hold, and the ECO stage needed 40 resized
# cells, 262 hold buffers and a second full route (55 minutes).
set route_setup_margin   40.0
set route_hold_margin    12.0
# Paths that global route leaves short of setup keep 4 ps of hold margin,
# not 12, when hold buffers come out of them: in run T11 they are the
# estimator inputs, whose nets run a few um from the pin to the register,
# and which missed setup by up to 20.6 ps at global route behind up to
# eight hold buffers. Run T10's routed estimator inputs moved by +4.9 ps
# of setup on average from global route.
set route_trim_keep_ps   4.0
# Global route repairs slew without a margin (route_slew_margin). Run T11's
# global route left the lanes' input pins under their views' 80 ps, and
# routed, 110 of them were over it, up to 108.4 ps (u_lane0/in_data[72]),
# mostly on lanes 0 and 7 at the ends of the column: the extraction reads
# 43% more capacitance a um on M7 than the kit's table (flow/rc_fit.py). With
# a 30% margin, run T12's repair_design at global route had not finished its
# first tenth of the nets after 65 minutes on one thread and was stopped. The
# ECO stage buffers those nets with its own margin (eco_slew_margin).
# Slew margin of the ECO stage's repair, in percent of each limit. The nets
# that it buffers are timed from placement estimates until they are routed,
# and the kit's wire table reads 17% less capacitance a um on M3 than the
# extraction of run T11's routed top, 18% less on M5 and 43% less on M7
# (flow/rc_fit.py, runs/top_route_8.rst).
set eco_slew_margin      20
# Hold slack that the ECO stage keeps where it takes hold buffers out of
# paths short of setup (eco.tcl). Run T11e's estimator inputs had up to 3 ps
# less hold slack at TT than at FF at sign-off, and the flow loads SS and
# FF only.
set eco_trim_keep_ps     8.0
# One SLVT hold buffer's delay at each corner, which the trim's hold slack
# must cover (BUFx2_ASAP7_75t_SL at the estimator inputs' loads, early
# derate, run T11e: 17 to 19 ps at SS and 8.4 to 9.8 ps at FF)
set eco_trim_step_ps     {ss 19.0 ff 10.0}
# The ECO stage's setup margin. With the tree stage's 25 ps, run T11f's
# repair sized 1,406 cells up, most of them hold buffers of estimator inputs,
# whose hold at SS then fell to -5.2 ps. Those inputs close between setup
# at SS and hold at SS, FF and TT, within 17 to 30 ps at sign-off (run T11e).
set eco_setup_margin     5.0
# Timing repair on the routed database, with its own extraction at each
# corner. Run T6 met setup after global route and missed it by 154.9 ps at
# sign-off on paths across the column.
set eco_repair_timing    1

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
# Input slews at which the top's own views time their input checks, as the
# lane's: the design's 80 ps limit for setup and a sharp edge for hold
set views_input_slew_ps  {80.0 10.0}
