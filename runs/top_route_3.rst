.. ============================================================================
.. top_route_3.rst
.. Record of the top's third pass to GDS and its sign-off
.. ============================================================================

==================================================
Top to GDS, third pass (T8)
==================================================

Run T8 took the top from synthesis to GDS again, with the merge changed
after the RTL freeze, a repaired top grid, resistance-aware global routing
and a new way of routing the ECO round. The lane was not routed again: the
top reads the views and GDS of run R2 (sign-off run L4), and the lane's own
ECO attempt is in section 7.

1 Causes found in run T7
========================

- The worst path (-130.6 ps at SS) ran from ``u_lane0/out_valid`` across
  the lane column and the merge's tone sequencer to
  ``u_merge/out_ready[7]``. The next state of each lane's ready needed
  every lane's ``out_valid`` and ``out_last`` in the same cycle.
- The long nets of the strips ran mostly on M3. The path from
  ``u_regs/pipe_rb[3]`` to ``u_regs/dbg_rb[51]`` (-78.9 ps) ran down the
  west strip through five repeater stages of 64 to 168 ps, on 65 to 141 um
  of M3 each.
- The last rail of each channel had no via to the top's M5 straps. With
  the grid's halo at the placement halo of 1.08 um, the straps ended on the
  rail at the halo's edge (y = 1045.98 um at lane 0), and pdngen dropped
  the via there. That rail was fed from the strips alone.
- The ECO round's repair was lost when the design was routed anew from a
  new global route (-87.7 ps on 2 endpoints before, -130.6 ps on 99
  after).

2 Changes
=========

- The merge reads registered copies of the lanes' beats, and each lane's
  ready falls at its own last beat (``runs.rst``, section 2). A tone of two
  beats takes three cycles at the merge. The sustained workload gives 126
  tones per 1,000 cycles against 111 required.
- The grid's halo round the lanes is 0.54 um in y (``pdn_lane_halo_y``).
  The rail at y = 1045.98 um then has 44 via stacks to the straps, where it
  had none (read from the grid database of the floorplan of run T7).
- Global route assigns layers by resistance to the worst 10% of nets
  (``route_critical_percent``). On the clock tree of run T7, before repair,
  this gave -68.9 ps of setup at SS against -91.5 ps, TNS -11.5 ns against
  -15.0 ns, M7 demand up from 5.8% to 8.0% and no overflow.
- The ECO round routes every net again on its own guides (section 4).

3 Stages
========

.. code-block:: text

   stage          T7                                  T8
   synthesis      21,222 cells (T6)                   21,566 cells
   placement      WNS -406.0 ps (ideal)               -107.5 ps (ideal), u_merge/capture[265]
   clock tree     lane pins 509.7-510.1 ps (SS)       unchanged; WNS -75.0 ps, hold +8.0 ps (FF)
   global route   WNS -75.9 ps, hold -23.9 ps         WNS +3.9 ps, TNS 0, hold -6.0 ps (FF)
   overflow       0                                   0
   detailed route 0 violations, 60 min (12 threads)   0 violations, 43 min (14 threads)

4 ECO round
===========

The ECO round, timed with its own extraction at each corner:

.. code-block:: text

   repair_design   309 slew violations: 151 cells resized, 56 buffers
   setup           367 endpoints below the 25 ps margin; 1,350 cells resized, 3 cloned;
                   WNS -4.3 ps, 2 endpoints (lane_reset_n[7])
   hold (func)     176 endpoints; 134 buffers; WNS -0.5 ps
   hold (shift)    53 endpoints; 53 buffers; WNS +8.0 ps

Its first start kept the wires of the 28,761 nets that the round left
alone and took their guides away, so that the router would route only the
2,209 changed nets. The router's first pass rips up every net in its
windows, and without guides it could not join those nets again: it ended
the pass at 1,179,718 violations and crashed on ``checkConnectivity``
breaks (``est_data[68]``, clock leaves and others). The second start gave
the changed nets new guides from the incremental global route, kept the
route stage's guides for every other net, and routed every net again on
its guides.

The second start ended at 0 violations after 49 minutes at 14 threads (its
first pass at 1,625 violations at 10%, where the route stage had 1,739),
and the antenna check found nothing. The final report reads setup
-133.4 ps at SS and hold +7.5 ps. The merge's paths are gone from the worst
list, and the readback paths of the APB file lead it:

.. code-block:: text

   u_regs/pipe_rb[4] to u_regs/dbg_rb[60]     -133.4 ps   clock 823.2 ps at launch, 708.5 ps at capture (SS)
   u_regs/pipe_rb to dbg_store[13], [15]      -124.5 ps
   u_lane0/in_data[231]                        -21.3 ps
   u_distributor/pin_beat[121]                 -13.1 ps

The readback path runs through six buffers of 53 to 150 ps each, and
the capture clock comes 115 ps before the launch clock at SS. Both ends are
the top's own registers on different ribs, which the tree's rounds balance
at FF only. The nets that the ECO round changed got their guides from the
incremental global route, which has no resistance-aware layer assignment.

The picture shows the top after the ECO round, before fill.

.. image:: ldl_top.png
   :width: 300

5 Sign-off of the top (T8)
==========================

``signoff run signoff/ldl_top.toml -j 13 --record`` ran every check on the
database, netlist and GDS of run T8 in 83 minutes, most of them in the rule
deck (658 windows):

.. code-block:: text

   PASS  lock, size, design, structure, equiv, bench, crossings, coverage,
         parasitics, placement, corners, grid, gatesim, macros, power, clocks,
         exceptions, sdc, mutants, rtl, routing, lvs, drc, goals
   OPEN  electrical   fail slew/func/SS: 133 pins over; worst place12638/A 0.4124 ns (at most 0.32)
   OPEN  slack        fail setup/func/SS: -0.1334 ns, u_regs/pipe_rb[4]$_DFF_P_/QN to
                      u_regs/dbg_rb[60]$_DFFE_PP_/D; 65 of 11864 endpoints miss
   OPEN  constrained  fail endpoints/func and /shift: 32 endpoints are unconstrained: scan_out[0] ...
   FAIL  ir           fail pending/*: nothing fails under the pending row ldl_top:ir: remove the row
   OPEN  levels       ldl_lane is OPEN (run L4)
   SIGNOFF FAIL ldl_top (not signed off): 24 passed; failed: ir; open: slack, electrical, constrained, levels

The ir check failed only on its pending row: VDD drops 1.12% and VSS
1.05%, against 1.5%. The row was removed after the run, and ``signoff run
--only ir`` then passed (2 of 2 items). Hold passes in both modes (+7.1 ps), where run T7
missed by 0.2 ps, and structure and crossings pass with the configuration
mended after run T7. The sustained workload gives 126 tones per 1,000
cycles, 120 M tones/s. The figures are in ``runs/signoff.csv``.

6 Own checks
============

.. code-block:: text

   scan shift (tests/scan_shift)   72 passed, 0 failed: 36 chains, both resets high and low
   four-state (tests/four_state)    14 passed, 0 failed
   targets                         channels 11.34 um, pins 0 of 593 off edge, SLVT 6.4%, parasitics pass;
                                   eco_margin FAIL: 322 endpoints, 3,174 instances below 32 ps (limit 1,434)
   clock slew, func and shift      pass: worst 41.1 ps at SS (clkbuf_0_pclk/A), 34.1 ps at TT, 32.6 ps at FF
   flat timing, SS                 FAIL: setup -360.9 ps, u_distributor/group_data[397] to
                                   u_lane7/u_staging/slot[8].data[141]; hold +9.2 ps
   flat timing, FF                 FAIL: hold -24.9 ps, est_data[197] to u_distributor/pin_beat[197];
                                   crossings' hold +13.3 ps
   flat timing, both corners       FAIL: 57 unannotated drivers (unread APB inputs among them)

The clock slew check passes at every corner, where run T7 had 10 leaf pins
over 60 ps at SS. The flat setup path was not traced. In run T7 the same
kind of path, from the distributor into a lane's staging buffer, followed
from slew at the lane pin. The flat hold miss at FF is on a port path that
sign-off, timed with the lanes' views, passes.

7 Lane ECO attempt (L5)
=======================

The lane's ECO stage ran with the new late-chain step on its routed
database of run R2. It counted 3,585 port registers (sign-off counts
3,605) with a mean clock arrival of 346.4 ps at SS in the flow's timing,
and found two chains over the 40 ps bound:

.. code-block:: text

   clk_repeater15  3 repeaters, 14 port registers up to 81.9 ps over the mean:
                   clk_repeater17 removed, head on clknet_5_8_0_clk_regs (58.3 ps dropped)
   clk_repeater18  3 repeaters, 3 port registers up to 75.7 ps over the mean:
                   clk_repeater20 removed, head on clknet_5_8_0_clk_regs (55.7 ps dropped)
   hold            204 endpoints; 133 buffers

That start kept the other nets' wires without their guides, and the router
stood at 867,251 violations at 30% of its first pass after 14 minutes at
4 threads. It was stopped, and the lane keeps the database and views of
run R2. The lane's ECO with the routing of section 4 has not run: at 25 GB
it cannot run beside the top's router, and a full route of the lane takes
about 100 minutes at 8 threads.

A swap of the two chains' repeaters and leaf buffers to SLVT, which needs
no routing, was timed on the final lane: it moves the late registers 20 ps
earlier at SS and 5.5 ps at FF, less than the 32.2 ps that the limit needs
at SS, so it was not made.

8 Open
======

- Setup on the readback and status paths of the APB file, across the
  column, and slew on repair buffers at SS (``signoff/pending``). Two
  causes are known: the rib chains of the top's tree are balanced at FF
  only, and the ECO round's changed nets take their guides without
  resistance-aware layers.
- The 32 lane chain outputs, untimed at the top.
- The lane's port skew, and with it the level check. The late-chain step
  needs a lane ECO round routed on the guides, about 100 minutes of
  detailed routing.
- Flat timing, the margin target and the ECO revision (983.04 MHz), which
  has not started.
