.. ============================================================================
.. top_route_5.rst
.. Record of the top's clock entry trials and run T10
.. ============================================================================

==================================================
Top clock entry on the north edge (trials, T10)
==================================================

The pin plan puts ``clk`` on the north edge, and run T9 had it on the east
edge. The trials below built the top's tree again with ``clk`` on the north
edge and judged it after the tree and at global route. Trials A1 to A5 ran
on run T9's placement (the RTL before the lane stages), with the lane views
of run L6 written again with the lane's derates. Trial A6 and run T10 ran
on run T10's placement, with the lane stages.

1 Cause
=======

The estimator's input budget counts from a reference register at the mean
clock arrival. Its delay takes the late derate on the reference's whole
clock path, and the capturing register's takes the early derate on its own,
with no common path removed (``0.00 clock reconvergence pessimism`` in every
report, although the two share the trunk). The setup window therefore
shrinks by about a tenth of the insertion delay at SS, and at FF a hold
window of about a tenth of the insertion opens, which hold buffers close at
two to three times their FF delay at SS. A longer trunk costs the
estimator's inputs on both counts. From run T9's report after the tree:

::

   1179.86 1179.86   clock network delay (propagated)     reference, SS late
    682.50 1862.36 v input external delay
   ...     11 hold buffers, 383 ps
   1048.40 2098.40   clock network delay (propagated)     capture, SS early
      0.00 2066.90   clock reconvergence pessimism
                     -199.44   slack (VIOLATED)            trial A1

2 Trials
========

The trials are listed in the following table. Lane pins gives the arrival
at the lanes' ``clk`` pins after the tree, early at FF and late at SS. The
slack is the worst setup slack at SS after the tree's timing repair, with
the clocks propagated.

.. list-table::
   :header-rows: 1
   :widths: 6 34 14 14 32

   * - Trial
     - Tree
     - Lane pins (ps)
     - Setup (ps)
     - Worst path and note
   * - T9
     - ``clk`` at the middle of the east edge, beside the root
     - 292 / 510
     - -82.0
     - estimator input; -6.8 ps at sign-off
   * - A1
     - ``clk`` north, over the lanes' clk pins; trunk 140 um along the band
       and down the east strip, repeaters 60 um apart, double width and
       spacing; a rib for each stream at the mean
     - 477 / 814
     - -199.4
     - estimator input; global route overflowed on the trunk and dropped
       its rule net by net (GRT-0273), stopped after 60 minutes
   * - A2
     - ``clk`` north above the east strip, repeaters 80 um apart, double
       width and spacing
     - 400 / 672
     - -134.5
     - estimator input; global route as A1
   * - A3a
     - as A2 with repeaters 60 um apart and double spacing only
     - 431 / 738
     - -164.5
     - estimator input; global route still overflowed on the trunk
   * - A3b
     - as A3a with SLVT hold buffers
     - 431 / 738
     - -150.2
     - estimator input
   * - A4
     - as A3b with the distributor's framing registers on the estimator's
       rib, aimed 80 ps early at FF, from node 4
     - 431 / 742
     - -115.1
     - estimator input; the rib came out only 32 ps early
   * - A5
     - ``clk`` east as T9, with the measures of A4
     - 292 / 514
     - -41.7
     - ``u_merge/u_output`` entries; no estimator input among the 20 worst
   * - T10
     - as A4, default trunk rule, T10's placement
     - 431 / 742
     - -101.1
     - estimator input
   * - A6
     - as T10 with the estimator's rib from the root, 80 ps early at FF
     - 431 / 739
     - -56.6
     - estimator input, behind two BUFx4 hold buffers

Trial A6 at global route, with the top's data nets repaired to 120 ps of
slew, ended without overflow (12 min 56 s of global route). Timing repair
took setup from -56.5 to -6.9 ps, the last miss a scan input in functional
mode (``u_merge/stage[319]/SI``). Hold repair then put 72 buffers on
estimator inputs, and the stage's report reads:

::

   worst slack max -15.51        u_distributor/pin_beat[206]/D
   tns max -538.07
   worst slack min 8.08
   1045.12  clock network delay   reference, SS late
    830.32  clock network delay   u_distributor/pin_beat[206], SS early
            hold33614 BUFx4_R, hold32861 BUFx4_SL, hold28634 BUFx4_SL
   cells by flavor: R 56524 L 7712 SL 2006

Run T9 read -21.0 ps at the same stage with ``clk`` on the east edge, and
-6.8 ps at sign-off. The flow's settings are those of A6, and run T10
continues from its global route.

3 Run T10
=========

Run T10 is the top with the lane stages (runs/runs.rst, section 2), the
floorplan that sizes them over the whole column, and the lane views of run
L6 written again with the lane's derates (section 2 of the lane's record,
runs/lane_route_4.rst).

- Synthesis: 27,210 cells (21,389 in run T9).
- Floorplan: west strip 35.0 um, east strip 25.9 um, die 300.7 x 1058.4 um
  (318,288 um2 against the goal of 330,000). Sized as before, the strips
  came to 69.6 and 30.1 um (359,326 um2), because the lane pins' 1,389
  nets counted as if they ran along the strip; the floorplan now counts the
  nets one register beyond the lane pins (540).
- Placement: the 120 ps repair took 459 s, against 58 s before. The worst
  setup at placement (-489.1 ps) is a scan input in functional mode.
- Tree and global route: as trial A6.
- Detailed route: 0 violations after 5,083 s at 8 threads (peak 22.5 GB).
  Timed with its own extraction before any ECO round (``openroad``,
  ``extract_parasitics``, each corner's SPEF read before the SDC), the
  estimator inputs meet setup with ``clk`` on the north edge:

  ::

     worst slack max -56.93     u_merge/capture[181]/D
     tns max -208.29
     worst slack min -11.47     u_merge/u_output/entry[0][60]/D
     1019.99  clock network delay   reference, SS late
      827.66  clock network delay   u_distributor/pin_beat[229], SS early
        8.30  slack (MET)           est_data[229] to u_distributor/pin_beat[229]

  The setup misses are the merge's group capture, which reads the lane
  stages over about 480 um, and one lane ``dbg_store`` input (-13.6 ps).
  The hold misses are entries of the merge's output slice. These are the
  paths that the ECO round repairs, which has not run.
- ECO round, GDS, views, sign-off and the own checks were not run in this
  session.

4 Stage times
=============

The stage times of runs L7 and T10 are listed in the following table, each
at the thread count given. They put a clean ``make signoff`` of the base at
about eight hours, against the six that the closure asks for.

===============  =====================  =====================
Stage            ldl_lane (L7)          ldl_top (T10, A6)
===============  =====================  =====================
Global place     664 s, 8 threads       808 s, 4 threads
Placement        74 s                   459 s
Clock tree       451 s                  995 s
Global route     259 s                  1,542 s
Detailed route   6,560 s, 8 threads     5,083 s, 8 threads
ECO round        4,407 s, 12 threads    not run
===============  =====================  =====================

Detailed routing is most of the time at both levels, and the ECO round
routes every net a second time, since routing only the changed nets among
the kept wires failed (runs/lane_route_4.rst, section 3).

5 Not run
=========

- Trials A1 to A4 and A5 were stopped before the end of global route, A1
  to A3 because the router had dropped the trunk's rule net by net and was
  still running after an hour, A4 and A5 to free the cores.
- Run T10 stopped after detailed route. Its ECO round, GDS, views,
  sign-off and own checks were not run, so the figures of C2 to C5 at
  sign-off are open.
