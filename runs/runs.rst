.. ============================================================================
.. runs.rst
.. Table of the implementation runs
.. ============================================================================

=========
Run table
=========

1 Runs
======

Every run that decided something is listed in the following table. Slack is
at SS (0.63 V, 100 C) with 5% derates and 31.5 ps of setup uncertainty at
1.050 ns. Before the clock tree the clocks are ideal. Area counts standard
cells without the macros. A dash marks a figure that the stage does not
produce.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - S1
     - ldl_lane
     - Synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 78,563
     - 15,500
     - `Lane placement, first RTL <lane_place_1.rst>`_
   * - P1
     - ldl_lane
     - Detailed placement
     - -378.6
     - -108.3
     - -7.6
     - \-
     - \-
     - 82,466 (synthesis)
     - 17,259
     - `Lane placement, first RTL <lane_place_1.rst>`_
   * - P3
     - ldl_lane
     - Detailed placement
     - -26.1
     - -0.14
     - -10.3
     - \-
     - \-
     - 56,481 (synthesis)
     - 14,398
     - `Lane placement, second RTL <lane_place_2.rst>`_
   * - P4
     - ldl_lane
     - Detailed placement
     - +15.7
     - 0.00
     - -10.4
     - \-
     - \-
     - 56,569 (synthesis)
     - 14,448
     - `Lane placement, second RTL <lane_place_2.rst>`_
   * - T1
     - ldl_top
     - Synthesis, lanes as black boxes
     - \-
     - \-
     - \-
     - \-
     - \-
     - 17,099
     - 2,390
     - `Lane placement, second RTL <lane_place_2.rst>`_
   * - B1
     - ldl_top
     - Testbench under ``signoff``, 12 runs
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Testbench <bench_1.rst>`_
   * - P5
     - ldl_lane
     - Detailed placement, ``LANE_MULTS`` 1
     - -21.9
     - -0.12
     - -9.7
     - \-
     - \-
     - 51,828 (synthesis)
     - 13,727
     - `Lane to GDS, first pass <lane_route_1.rst>`_
   * - C1
     - ldl_lane
     - Clock tree, setup and hold repair
     - +23.6
     - 0.00
     - +2.3
     - \-
     - \-
     - 60,268
     - 14,331
     - `Lane to GDS, first pass <lane_route_1.rst>`_
   * - G1
     - ldl_lane
     - Global route and repair
     - +20.2
     - 0.00
     - -24.0
     - 0
     - \-
     - 60,426
     - 14,348
     - `Lane to GDS, first pass <lane_route_1.rst>`_
   * - R1
     - ldl_lane
     - Detailed route, fill, GDS, views
     - \-
     - \-
     - \-
     - \-
     - 0 (router)
     - 60,426
     - 14,348
     - `Lane to GDS, first pass <lane_route_1.rst>`_
   * - L1
     - ldl_lane
     - ``signoff run``, all checks
     - +34.4
     - 0.00
     - +3.0
     - \-
     - clean (stock classes only)
     - 60,426
     - 8,630 (cells only)
     - `Sign-off of the lane and the top <signoff_1.rst>`_
   * - T2
     - ldl_top
     - Clock tree, repair; global route stopped
     - -741.9
     - -366.6
     - +3.6
     - not converged
     - \-
     - 42,939
     - 231,204 (with lanes)
     - `Top placement and clock tree, first pass <top_place_1.rst>`_

   * - C2
     - ldl_lane
     - Clock tree with slew repair, setup and hold repair
     - +23.6
     - 0.00
     - +7.9
     - \-
     - \-
     - 60,041
     - 14,310
     - `Lane to GDS, second pass <lane_route_2.rst>`_
   * - G2
     - ldl_lane
     - Global route and repair
     - +25.6
     - 0.00
     - -36.7
     - 0
     - \-
     - 60,183
     - 14,326
     - `Lane to GDS, second pass <lane_route_2.rst>`_
   * - R2
     - ldl_lane
     - Detailed route, ECO, fill, GDS, views
     - \-
     - \-
     - \-
     - \-
     - 0 (router)
     - 60,187
     - 14,326
     - `Lane to GDS, second pass <lane_route_2.rst>`_
   * - L2
     - ldl_lane
     - ``signoff run``, all checks
     - see record
     - \-
     - see record
     - \-
     - see record
     - 60,187
     - see record
     - `Sign-off of the rebuilt lane <signoff_2.rst>`_
   * - L3
     - ldl_lane
     - ``signoff run`` again, ECO stage keeps the routed database
     - +14.0
     - 0.00
     - +1.2
     - \-
     - clean (stock classes only)
     - 60,187
     - 8,607 (cells only)
     - `Sign-off of the rebuilt lane <signoff_2.rst>`_
   * - L4
     - ldl_lane
     - ``signoff run`` after the ECO stage ran again and kept the database
     - +14.0
     - 0.00
     - +1.2
     - \-
     - clean (stock classes only)
     - 60,187
     - 8,607 (cells only)
     - `Top to GDS, second pass <top_route_2.rst>`_ (section 6)
   * - T3
     - ldl_top
     - Clock tree trials, ``clk`` at the north
     - \-
     - \-
     - \-
     - \-
     - \-
     - 21,222 (synthesis)
     - \-
     - `Top to GDS, first pass <top_route_1.rst>`_
   * - T4
     - ldl_top
     - Clock tree, global route, ``clk`` at the north
     - -548.9 (after tree), -501.0
     - -170.8, -30.3
     - +8.1, -127.2
     - 0
     - \-
     - 46,389
     - 231,349 (with lanes)
     - `Top to GDS, first pass <top_route_1.rst>`_
   * - T5
     - ldl_top
     - Clock tree, hold by buffers
     - -166.1 (without ``scan_out``)
     - \-
     - +6.3
     - \-
     - \-
     - \-
     - \-
     - `Top to GDS, first pass <top_route_1.rst>`_
   * - T6
     - ldl_top
     - Clock tree, global route, ``clk`` at the east
     - -533.1 (after tree), -490.7
     - -15.4, -4.8
     - +8.0, -11.9
     - 0
     - \-
     - 49,245
     - 231,532 (with lanes)
     - `Top to GDS, first pass <top_route_1.rst>`_

   * - T6 (route)
     - ldl_top
     - Detailed route, fill, GDS; ``signoff --only`` in part
     - -154.9 (sign-off, SS)
     - \-
     - -4.9 (sign-off, FF); -698 in shift mode
     - \-
     - 0 (router)
     - 49,245 without fill
     - 231,532 (with lanes)
     - `Top to GDS, first pass <top_route_1.rst>`_
   * - T7 (route)
     - ldl_top
     - Placement to GDS again, ECO round with timing repair, routed anew
     - -130.6 (final report, SS)
     - -1.10
     - -0.8 (final report, FF)
     - 0
     - 0 (router)
     - 47,401 without fill
     - 231,391 (with lanes)
     - `Top to GDS, second pass <top_route_2.rst>`_
   * - T7 (sign-off)
     - ldl_top
     - ``signoff run`` in full
     - -130.6 (sign-off, SS)
     - \-
     - -0.2 (sign-off, FF, both modes)
     - \-
     - clean (658 of 3,286 windows)
     - 47,401 without fill
     - 231,391 (with lanes)
     - `Top to GDS, second pass <top_route_2.rst>`_
   * - L5
     - ldl_lane
     - ECO round with the late-chain step, stopped in detailed route
     - \-
     - \-
     - \-
     - \-
     - 867,251 (router, stopped)
     - \-
     - \-
     - `Top to GDS, third pass <top_route_3.rst>`_
   * - T8 (route)
     - ldl_top
     - Synthesis to GDS with the merge change, ECO round routed on its guides
     - -133.4 (final report, SS)
     - -1.11
     - +7.5 (final report)
     - 0
     - 0 (router)
     - 47,814 without fill
     - 231,409 (with lanes)
     - `Top to GDS, third pass <top_route_3.rst>`_
   * - T8 (sign-off)
     - ldl_top
     - ``signoff run`` in full
     - -133.4 (sign-off, SS)
     - \-
     - +7.1 (sign-off, both modes)
     - \-
     - clean (658 windows)
     - 47,814 without fill
     - 231,409 (with lanes)
     - `Top to GDS, third pass <top_route_3.rst>`_
   * - L6
     - ldl_lane
     - ECO round with the late-chain step, routed on its guides, views again
     - +8.6 (final report, SS)
     - 0.00
     - -10.7 (final report, FF)
     - \-
     - 0 (router)
     - 60,369
     - 8,626 (cells only)
     - `Lane ECO round, late clock chains <lane_route_3.rst>`_
   * - L6 (sign-off)
     - ldl_lane
     - ``signoff run`` in full: SIGNOFF PASS
     - +8.6 (sign-off, SS)
     - \-
     - +0.4 (sign-off, FF)
     - \-
     - clean (stock classes only)
     - 60,369
     - 8,626 (cells only)
     - `Lane ECO round, late clock chains <lane_route_3.rst>`_
   * - T9 (route)
     - ldl_top
     - Synthesis to GDS with the readback split, the slew limit and the ECO round's fixes
     - -16.8 (final report, SS)
     - -0.73
     - +7.8 (final report)
     - 0
     - 0 (router)
     - 48,191 without fill
     - 231,553 (with lanes)
     - `Top to GDS, fourth pass <top_route_4.rst>`_
   * - T9 (sign-off)
     - ldl_top
     - ``signoff run`` in full
     - -6.8 (sign-off, SS)
     - -0.08
     - +5.9 (sign-off, both modes)
     - \-
     - clean (658 windows)
     - 48,191 without fill
     - 231,553 (with lanes)
     - `Top to GDS, fourth pass <top_route_4.rst>`_
   * - L7
     - ldl_lane
     - ECO round, every net routed again
     - +2.8 (final report)
     - 0.00
     - +4.9 (final report)
     - \-
     - 0 (detailed route)
     - 60,419 with the round's 144
     - \-
     - `Lane rebuild with derated views <lane_route_4.rst>`_
   * - L7 (sign-off)
     - ldl_lane
     - ``signoff run`` in full
     - +2.8 (sign-off, SS)
     - 0.00
     - +4.9 (sign-off)
     - \-
     - clean
     - 60,419
     - 8,630
     - `Lane rebuild with derated views <lane_route_4.rst>`_
   * - A6
     - ldl_top
     - Global route, tree trial on T10's placement
     - -15.5
     - -0.54
     - +8.1
     - 0
     - \-
     - 27,210 (synthesis)
     - 234,217 (with lanes)
     - `Top clock entry on the north edge <top_route_5.rst>`_
   * - T10
     - ldl_top
     - Global route (A6's tree and route)
     - -15.5
     - -0.54
     - +8.1
     - 0
     - \-
     - 27,210 (synthesis)
     - 234,217 (with lanes)
     - `Top clock entry on the north edge <top_route_5.rst>`_
   * - T10 (route)
     - ldl_top
     - Detailed route, own extraction, before the ECO round
     - -56.9
     - -0.21
     - -11.5
     - \-
     - 0 (detailed route)
     - 27,210 (synthesis)
     - \-
     - `Top clock entry on the north edge <top_route_5.rst>`_
   * - E0
     - both
     - ECO round at 1.017 ns to global route, on L6 and T9
     - lane +10.5, top +10.2
     - 0.00
     - lane +0.4, top +0.1
     - \-
     - \-
     - lane 2, top 465 changes
     - \-
     - `ECO round trial <eco_round_trial.rst>`_
   * - L8
     - ldl_lane
     - Detailed route, tree and layers of commit a03a4fe
     - +25.1 (global route)
     - 0.00
     - +7.6 (global route), -0.3 after routing
     - 0
     - 0 (detailed route)
     - 60,271 (global route)
     - 14,334
     - `Lane with chains shortened at the tree <lane_route_5.rst>`_
   * - L9g
     - ldl_lane
     - Global route, hold margin 18 ps, on L8's tree
     - +12.7
     - 0.00
     - +17.5
     - 0
     - \-
     - 63,230
     - 14,636
     - `Lane with chains shortened at the tree <lane_route_5.rst>`_
   * - L9
     - ldl_lane
     - Detailed route from L9g, ECO stage stopped
     - \-
     - \-
     - +3.1 after routing (flow's extraction)
     - \-
     - 0 (detailed route)
     - 63,230 (global route)
     - 14,636
     - `Lane with chains shortened at the tree <lane_route_5.rst>`_
   * - E1
     - ldl_lane
     - ECO revision at 1.017 ns on L7, one round, ``signoff run``
     - +12.2 (sign-off)
     - 0.00
     - +5.0 (sign-off)
     - \-
     - 13,857 Min_Area on M2, since fixed
     - 7 swaps of 1,709 allowed
     - 8,631
     - `Lane with chains shortened at the tree <lane_route_5.rst>`_
   * - T10 (sign-off)
     - ldl_top
     - ECO stage routed again, ``signoff run``
     - +3.7 (sign-off, SS)
     - 0.00
     - -2.2 at SS, -1.55 at TT, +1.5 at FF (sign-off)
     - \-
     - 0 (detailed route)
     - 66,720 with the stage's 470
     - 234,302 with the lanes
     - `Top with clk on the north edge, signed off <top_route_6.rst>`_
   * - L9 (ECO, sign-off)
     - ldl_lane
     - ECO stage with one slew swap and no new route, ``signoff run``: all
       layout checks pass, records fail (section 3 of the record)
     - +17.7 (sign-off, SS)
     - 0.00
     - +2.5 (sign-off)
     - \-
     - clean
     - 59,785
     - 8,918
     - `Lane run L9 to sign-off <lane_route_6.rst>`_
   * - E2
     - ldl_lane
     - ECO revision at 1.017 ns on L9, one round, ``signoff run``: 29
       checks pass, record has no row yet
     - +11.6 (sign-off)
     - 0.00
     - +2.5 (sign-off)
     - \-
     - clean
     - 3 swaps of 1,793 allowed
     - 8,918
     - `Lane run L9 to sign-off <lane_route_6.rst>`_
   * - T11 (trials 1 to 3)
     - ldl_top
     - Clock tree, three estimator ribs on T11's placement
     - -160.3, -41.5, -50.8
     - \-
     - +8.0
     - \-
     - \-
     - \-
     - \-
     - `Top on run L9's lane <top_route_7.rst>`_
   * - T11
     - ldl_top
     - Global route on trial 3's tree
     - -20.6
     - 0.17
     - -5.8
     - 0
     - \-
     - \-
     - 234,332 with the lanes
     - `Top on run L9's lane <top_route_7.rst>`_
   * - T11 (slack)
     - ldl_top
     - ``signoff run --only slack`` on the routed database, before the
       ECO stage
     - -41.9 (sign-off, SS)
     - -2.418
     - +2.1 (sign-off)
     - \-
     - 0 (detailed route)
     - \-
     - \-
     - `Routed top through the ECO stage <top_route_8.rst>`_
   * - T12
     - ldl_top
     - Tree again (as trial 3), global route with a 30% slew margin,
       stopped in ``repair_design`` after 65 minutes
     - -50.8 (after the tree)
     - \-
     - +8.0
     - \-
     - \-
     - \-
     - \-
     - `Routed top through the ECO stage <top_route_8.rst>`_
   * - T11e
     - ldl_top
     - ECO stage on T11's routed database (trim, swaps, 353 slew buffers,
       1,190 resized, full route), ``signoff run``
     - -15.3 (sign-off, SS)
     - -0.389
     - +5.2 (sign-off)
     - \-
     - 0 (detailed route)
     - 69,427
     - \-
     - `Routed top through the ECO stage <top_route_8.rst>`_
   * - T11f
     - ldl_top
     - Second ECO stage on T11e; killed by the kernel in detailed route
       beside T11e's sign-off
     - -1.6 (flow, before route)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Routed top through the ECO stage <top_route_8.rst>`_
   * - T11g
     - ldl_top
     - Third ECO stage on T11e (trim at SS and FF apart, 5 ps margin);
       stopped twice with GRT-0703 in its setup repair
     - -10.5 (flow, after the trim)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Routed top through the ECO stage <top_route_8.rst>`_
   * - T11h
     - ldl_top
     - Swap stage on T11e's ECO database (166 flavor swaps, no route),
       ``signoff run``
     - +1.4 (sign-off, SS)
     - 0.00
     - +1.9 at FF, +2.6 at SS (sign-off)
     - \-
     - 0 (T11e's route)
     - 69,427
     - \-
     - `Routed top through the swap stage <top_route_9.rst>`_
   * - E3
     - ldl_top
     - ECO revision trial at 1.017 ns on T11h: one round of 310 flavor
       swaps, swap stage stopped after two passes
     - -20.3 (swap stage, SS)
     - \-
     - +1.9 at SS (swap stage)
     - \-
     - \-
     - 458 swaps of 1,528 allowed
     - \-
     - `Routed top through the swap stage <top_route_9.rst>`_
   * - E4
     - ldl_top
     - ECO revision trial at 1.017 ns on T11h: one round of 422 flavor
       swaps, swap stage with 116 hold buffers out and one route, six
       passes
     - -13.5 (swap stage, SS)
     - \-
     - -2.5 at FF (swap stage)
     - \-
     - 0 (detailed route)
     - \-
     - \-
     - `Routed top through the swap stage <top_route_9.rst>`_
   * - T13a
     - ldl_top
     - Tree stage on T11's placement with INVx13 (SLVT) trunk repeaters
     - -115.0 (estimator inputs, SS alone)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Insertion delay of the top tree <top_cts_1.rst>`_
   * - T13b
     - ldl_top
     - Tree stage with INVx13 (LVT) repeaters half a step from the ends;
       stopped after the tree
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Insertion delay of the top tree <top_cts_1.rst>`_
   * - T13c
     - ldl_top
     - Tree stage with SLVT tree buffers, rib chains sized after the slew
       repair (commit 8f978f0)
     - -13.7 (estimator inputs, SS alone)
     - \-
     - +7.7 (SS alone)
     - \-
     - \-
     - \-
     - \-
     - `Insertion delay of the top tree <top_cts_1.rst>`_
   * - R1
     - ldl_lane
     - Clean ``make signoff`` of commit 8f978f0, lane through sign-off
     - +31.2 (sign-off, SS)
     - 0.00
     - +7.4 at FF (sign-off)
     - \-
     - 0 (sign-off)
     - 59,461
     - 8,885
     - `Clean run R1 <clean_1.rst>`_
   * - R1
     - ldl_top
     - Clean ``make signoff`` of commit 8f978f0, top in detailed route at
       the stop
     - +7.1 (global route)
     - 0.00
     - +9.0 (global route)
     - 0
     - \-
     - \-
     - \-
     - `Clean run R1 <clean_1.rst>`_
   * - L12
     - ldl_lane
     - Trial of commit d22533b (R1's RTL, macro branch repeaters) to GDS
       and views, sign-off's extraction and the own clock slew check
     - +9.7 (global route)
     - 0.00
     - +7.7 (global route)
     - 0
     - \-
     - 51,828 (synthesis)
     - 12,723 (synthesis)
     - `Trials L11, L12 and T14 <lane_place_3.rst>`_
   * - L11
     - ldl_lane
     - Trial of the six-cycle column loop (commit a20ccc2) to global route
     - +12.8 (global route)
     - 0.00
     - +17.7 (global route)
     - 0
     - \-
     - 52,377 (synthesis)
     - 12,781 (synthesis)
     - `Trials L11, L12 and T14 <lane_place_3.rst>`_
   * - T14
     - ldl_top
     - Trial of commit b42b096 to global route on trial L12's lane views
     - +4.6 (global route)
     - 0.00
     - +10.6 (global route)
     - 0
     - \-
     - \-
     - \-
     - `Trials L11, L12 and T14 <lane_place_3.rst>`_
   * - R2 (clean)
     - ldl_lane
     - Clean ``make signoff`` of commit 8714a11, stopped after the tree
       stage: die 241.9 x 123.4 um, over the die area goal
     - +23.7 (tree stage)
     - 0.00
     - -3.1 (tree stage)
     - \-
     - \-
     - \-
     - \-
     - `Clean runs R2 and R3 <clean_2.rst>`_
   * - R3 (clean)
     - ldl_lane
     - Clean ``make signoff`` of commit 1a8abe6, lane to GDS and views
     - +6.3 (flow, SS, after the swap stage)
     - 0.00
     - +4.7 (flow)
     - 0 (global route)
     - \-
     - 56,363 (synthesis)
     - 15,510 with the macros (58%)
     - `Clean runs R2 and R3 <clean_2.rst>`_
   * - R3 (sign-off)
     - ldl_lane
     - Sign-off of run R3's lane: SIGNOFF FAIL on port skew (118.2 ps at SS,
       limit 52.5 ps), every other check passed
     - +6.3 (sign-off, SS)
     - 0.00
     - +9.7 (sign-off, FF)
     - \-
     - 0
     - 52,223 (final netlist, logic)
     - 9,791 (58%)
     - `Clean runs R2 and R3 <clean_2.rst>`_
   * - R3 (top)
     - ldl_top
     - Run R3's top to its ECO stage, stopped there by GRT-0703
     - -1.8 (ECO stage, SS, after its flavor swaps)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Clean runs R2 and R3 <clean_2.rst>`_
   * - R4 (sign-off)
     - ldl_lane
     - Run R4 (commit a571ce9, lane from the tree stage): SIGNOFF PASS, 28
       checks; port skew 41.6 ps at SS
     - +4.7 (sign-off, SS)
     - 0.00
     - +10.0 (sign-off, FF)
     - 0 (global route)
     - 0
     - 52,223 (final netlist, logic)
     - 9,859 (58.0%)
     - `Run R4 <clean_3.rst>`_
   * - R4 (lane ECO)
     - ldl_lane_eco
     - Run R4's lane ECO revision at 1.017 ns (23 flavor swaps, no route):
       SIGNOFF PASS, 29 checks
     - +8.5 (sign-off, SS)
     - 0.00
     - +10.0 (sign-off, FF)
     - \-
     - 0
     - 66,694 (placed)
     - 9,859 (58.0%)
     - `Run R4 <clean_3.rst>`_
   * - R4 (top)
     - ldl_top
     - Run R4's top on the lane views of R4: SIGNOFF PASS, 29 checks; port
       skew 20.1 ps at SS
     - +3.2 (sign-off, SS)
     - 0.00
     - +0.9 (sign-off, FF)
     - 0 (global route)
     - 0
     - 51,613 (placed)
     - 7,009
     - `Run R4 <clean_3.rst>`_
   * - R4 (top ECO)
     - ldl_top_eco
     - Run R4's top ECO revision at 1.017 ns (290 flavor swaps, 9 hold
       buffers out, one route): SIGNOFF FAIL on crossings (configuration)
       and slack
     - -28.5 (sign-off, SS)
     - -0.09
     - -2.4 (sign-off, FF)
     - \-
     - 0
     - \-
     - \-
     - `Run R4 <clean_3.rst>`_
   * - T1 (trial)
     - ldl_top_eco
     - Top ECO round with sizing and buffering on run R4's routed top,
       every net routed again; stopped in the swap stage's route
     - -37.0 (round report after routing, SS)
     - -0.35
     - +1.4 (round report, FF)
     - \-
     - \-
     - \-
     - \-
     - `Run R4 <clean_3.rst>`_
   * - R5 (sign-off)
     - ldl_lane, ldl_lane_eco, ldl_top
     - Sign-off of commit 37e414c on run R4's databases (synthesized
       netlists equal to R4's): SIGNOFF PASS at all three, figures as R4
     - +4.7, +8.5, +3.2 (sign-off, SS)
     - 0.00
     - +10.0, +10.0, +0.9 (sign-off, FF)
     - \-
     - 0
     - \-
     - \-
     - `Run R5 <clean_4.rst>`_

Before run C1, hold is read before the clock tree and before hold repair, so
it is given only to show the size of the repair to come. Slack up to run G1,
in runs C2 and G2 and in runs T2 to T6 uses the flow's estimated parasitics
at SS and FF, and global-route figures are the stage report's; run L1 is
``signoff``'s own extraction at every corner and mode. Run P2 was a placement of an
intermediate RTL and decided nothing, so it is not listed. Run P4 is the
flow of ``make ci`` on a clean clone of the committed RTL. The final report
of run T7 reads the routed SPEF once for each corner, which gave sign-off's
setup figure.

2 RTL freeze
============

The RTL is frozen from the commit that adds this section. Coverage runs in
CI from then on, without exclusions. It stood at 100% of lines and branches
on both levels until the six-cycle column loop, whose scheduler leaves two
lines and two branches that one multiplier does not reach (verification
plan, section 4). An RTL change after the freeze needs a reason from a report, a
review finding or a failing test, and is listed here.

The RTL at the freeze holds two changes made for the reasons below:

- The distributor's head decision, after the first top placement missed by
  340 ps (run T2).
- The checks in the merge, the distributor and the order buffer start only
  after four cycles in reset, after they fired from a random start state in
  the gate-level runs of ``signoff`` (run L1).

Changes after the freeze:

- The merge sees the lanes' beats one cycle after they move, and each lane's
  ready falls at its own last beat. In run T7 the worst setup path at SS
  (-130.6 ps) ran from ``u_lane0/out_valid`` across the lane column and the
  tone sequencer to ``u_merge/out_ready[7]``. A tone now starts one cycle
  after the one before it ends, so a tone of two beats takes three cycles at
  the merge. The sustained workload of the testbench reaches 126 tones per
  1,000 cycles (127 before the change) against the required 111.
- The readback command's second register stage has one copy for each group
  of four lanes, and each copy loads only for its own group. In run T8 the
  worst setup path at SS (-133.4 ps) ran from the single ``pipe_rb`` register
  beside lane 0 to ``dbg_rb`` beside lane 7, across the whole column. The
  latency of a readback and the register map are unchanged.
- The distributor and the merge have a register stage for each lane, placed
  beside that lane's pins. Flat timing of run T9 missed setup by 91.3 ps at
  SS from the distributor's group register to ``u_lane0``'s staging slots,
  because one group register drove the ``in_*`` pins of four lanes spread
  over about 480 um and the path continued inside the lane. The merge's
  group capture likewise read four lanes' outputs across the same distance,
  and now reads the lane stages. Each side adds one cycle of latency, which
  the interface specification leaves free (section 4.6). The testbench
  passes all 16 runs, coverage stays at 100% of lines (1,156) and branches
  (446) at the top, the workload reaches 126 tones per 1,000 cycles, and
  synthesis gives 27,210 cells against 21,389 (limit 36,000).
- The register file carries out only a request that it has seen low since
  its own reset, and refuses one that is still high as its reset ends; the
  APB side then starts the access again. With both resets at their minimum
  length, a request left set on the APB side by power-up had written
  ``CTRL`` and set ``HOLD`` (``tests/power_up``, 3 of 6 cases failing
  before, 6 of 6 passing after). A window read abandoned by ``presetn`` is
  now dropped, where its late acknowledge had completed the next access.
- The lane's column loop closes in six cycles. 1/D of each pivot is held
  for each tone context and column, so Q is formed right after the step
  enters the recurrence, T' goes straight from the recurrence's last stage
  to the next step, and each context holds two update vectors, so that an
  update runs a column behind the one before it. One lane finished a tone
  every 53.5 cycles with one multiplier and every 38.6 with two, against
  49 and about 25 in the requirements (``tests/lane_rate``); it now takes
  47.97 and 26.00. The sustained workload reaches 134 tones per 1,000
  cycles.
