.. ============================================================================
.. top_route_4.rst
.. Record of the top's fourth pass to GDS and its sign-off
.. ============================================================================

==================================================
Top to GDS, fourth pass (T9)
==================================================

Run T9 took the top from synthesis to GDS again, after the causes of run
T8's misses were traced. The lane was routed again by its ECO round (run
L6), and the top reads the lane's new views.

1 Causes found in run T8
========================

- The ECO round's repair timed every net that it added or changed wrongly.
  It read the extraction as SPEF with no placement estimate underneath, so
  OpenROAD warned ``EST-0027 no estimated parasitics. Using wire load
  models``. A trial on the lane's routed database gave a new 25 um net a
  wire capacitance of 0.0 fF, and the net that it split kept its old
  7.55 fF. With the estimate underneath, the same nets read 4.42 fF and
  1.18 fF. The round's own figure of -4.3 ps rested on this.
- The ECO round's changed nets took guides without resistance-aware layers.
  For the 190 nets of the readback broadcast (``pipe_rb`` and
  ``pipe_store`` to the lanes' ``dbg`` registers) the incremental global
  route put 5,838 um on M3 and 761 um on M7. With the layers assigned by
  resistance it put 2,632 um on M3 and 5,467 um on M7.
- The readback broadcast ran from one ``pipe_rb`` register beside lane 0
  to ``dbg_rb`` beside lane 7, across the whole column (-133.4 ps, 7
  endpoints), and ``pipe_store`` alike (-124.5 ps, 3 endpoints).
- The flat timing's setup miss (-360.9 ps) was slew at a lane pin. One
  BUFx3 drove 71 fF of wire to lanes 5, 6 and 7, and ``u_lane7/in_data[141]``
  saw 1,159 ps. The lanes' views carry no slew limit and check setup for a
  sharp edge, so sign-off saw -3.6 ps on the same path. Of the 357 ps
  between the two, 339 ps came from the slew and 22 ps from the lane's
  derates, which the view leaves out. 1,452 lane pins were over 320 ps.
- The flat timing's hold miss at FF (-24.9 ps at ``est_data[197]``) came
  from the port budgets' reference register. Flat, the register nearest the
  mean clock arrival is one of a lane's, 31.2 ps earlier than the top's.
- The 57 unannotated drivers of the flat timing have no loads: 21 unread
  APB inputs, and 36 buffers between a tie cell and a scan output that
  stay behind when scan stitching moves the port to its gate.
- The rib chains of the tree were not the cause. Measured on run T8's
  tree, every rib's registers came out 362 to 391 ps after their lane's
  clock pin at SS (192 to 206 ps at FF). The capture clock of the worst
  path came 115 ps before the launch clock because the two registers sat
  on the ribs of lanes 0 and 6, with 5% derates on about 700 ps of clock
  path that the two do not share.
- The global route stage legalized its repaired cells after the incremental
  route had ended, so their nets kept guides that missed the moved pins
  (``EST-0026 Missing route to pin``).

2 Changes
=========

- The ECO round estimates from placement before it reads its extraction,
  and its changed nets take resistance-aware layers.
- The readback command's second stage has a copy for each group of four
  lanes (``runs.rst``, section 2).
- The top's SDC sets the kit's 320 ps slew limit on the design, so that
  repair and sign-off hold the lanes' pins to it.
- The lanes' views keep the arcs of the scan chains, so the top times its
  ``scan_out`` ports from the lanes in both modes. A first trial that held
  the lanes' ``scan_out`` pins at 0 in functional mode left those nets
  unbuffered, since repair skips a constant net, at up to 8,453 ps of slew
  at ``scan_out[31]`` after the clock tree.
- The global route stage starts its incremental route before it legalizes.
- The flat timing judges register paths. Port paths stay with sign-off, and
  drivers without loads are counted apart.

3 Stages
========

.. code-block:: text

   stage          T8                                  T9
   synthesis      21,566 cells                        21,397 cells (Yosys count)
   placement      WNS -107.5 ps (ideal)               -126.4 ps (ideal)
   clock tree     WNS -75.0 ps, hold +8.0 ps (FF)     WNS -82.0 ps, TNS -16.5 ns, hold +8.0 ps (FF)
   global route   WNS +3.9 ps, hold -6.0 ps (FF)      WNS -21.0 ps, TNS -1.48 ns, hold +7.7 ps (FF), no overflow

Placement buffered 1,092 nets for slew under the new limit (3,054
buffers). Global route needed extra iterations and took 18 minutes, and
ended with no overflow. After it, every path that misses runs from an
estimator input port to the distributor's ``pin_beat`` registers (the
worst ``est_rb[9]``, -21.0 ps). The readback paths no longer appear.

These port paths lose on three counts at SS. The input delay counts from
the register nearest the mean clock arrival (``pin_beat[175]``, 840.6 ps,
on lane 4's rib), and the capturing register sits on lane 3's rib at
726.1 ps with the early derate. Only the first three trunk buffers are
common to both clocks. The path also carries eight hold buffers, which
the hold repair at FF put in (about 220 ps at SS).

4 Detailed route and ECO round
==============================

Detailed route took 67 minutes at 12 threads (peak 24.7 GB), beside the
lane's sign-off, and ended with 0 violations. The ECO round then read the
lanes' new views, so the nets from the lanes' ``scan_out`` pins to the
ports were timed for the first time.

.. code-block:: text

   [INFO RSZ-0034] Found 21 slew violations.
   [INFO RSZ-0038] Inserted 24 buffers in 21 nets.
   [INFO RSZ-0094] Found 387 endpoints with setup violations.
          0* ...  -1575.249 ... 387 | scan_out[29]
       final ...   -547.056 ...  64 | scan_out[28]
   [INFO RSZ-0032] Inserted 92 hold buffers.     (functional mode)
   [INFO RSZ-0032] Inserted 52 hold buffers.     (shift mode)
   eco: 1711 nets changed, 29714 more routed again on their own guides
   eco: 168 cells added, 48023 before

No ``EST-0027`` warning came up this time. The round routed every net
again in 57 minutes at 12 threads (peak 27.5 GB) with 0 violations.

The setup misses that the round could not repair ran from the lanes'
clocks through their gated ``scan_out`` pins to the ports, in functional
mode: 595 ps from the lane's clock pin to ``scan_out`` at SS in the lane's
view, and a wire across the die. Each lane holds these outputs at 0 while
``scan_en`` is low, so the SDC now states that case at the lanes' pins in
functional mode, and the ECO round lifts it while it buffers
(``eco_case_free_pins``). These two lines came after run T9's ECO round,
so the round repaired with the paths timed. A rebuild runs the top again
from placement with them. The sign-off configuration lost its
``static`` crossing for the lanes' ``scan_out``, since the views now time
those paths.

.. code-block:: text

   final report, SS   setup -16.8 ps, TNS -0.73 ns, hold +7.8 ps (FF)
                      worst u_distributor/pin_beat[207] from an estimator input port
                      slew over 320 ps on 3 pins (worst _21291_/B2, 380.7 ps)

5 Sign-off of the top (T9)
==========================

``signoff run --record`` ran on the top at 14 cores in 84 minutes, after the
lane's sign-off of run L6 had passed. A first start stopped at 4 minutes on the ``static``
crossing of the lanes' ``scan_out``, which matched nothing once the views
timed those paths. The entry was removed and the run started again.

.. code-block:: text

   OPEN  slack        29 of 30 items passed
         fail setup/func/SS: -0.006789 ns (at least 0), est_data[207] to u_distributor/pin_beat[207]$_DFF_P_/D;
              30 of 11892 endpoints miss, by 0.0805 ns in all
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 3 pins over; worst _21291_/B2 0.3806 ns (at most 0.32), place13760/A 0.3258 ns
   PASS  constrained  19 of 19 items passed
   PASS  crossings    7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   figures: setup_slack_ns=-0.006789 hold_slack_ns=0.00594 synth_cells=21389 power_mw=324.01 throughput_mtones_per_s=120
   SIGNOFF OPEN ldl_top (not signed off): 27 passed; open: slack, electrical

Setup at SS went from -133.4 ps on 65 endpoints (run T8) to -6.8 ps on 30,
every one an estimator input port. The readback paths no longer appear. The
lanes' scan outputs are timed in shift mode and constant in functional
mode, so the constrained check passes.

6 Own checks
============

.. code-block:: text

   scan shift (tests/scan_shift)   72 passed, 0 failed: 36 chains, both resets high and low
   four-state (tests/four_state)    14 passed, 0 failed
   targets                         channels 11.34 um, pins 0 of 593 off edge, SLVT 7.1%, parasitics pass;
                                   eco_margin FAIL: 360 endpoints, 3,457 instances below 32 ps (limit 1,446)
   clock slew, func and shift      clean: worst 55.5 ps at SS (clkbuf_0_pclk/A), 39.2 ps at TT, 39.5 ps at FF
   flat timing, SS                 FAIL: setup -91.3 ps, u_distributor/group_data[240] to
                                   u_lane0/u_staging/slot[6].data[240]; parasitics pass (57 drivers without loads)
   flat timing, FF                 clean: hold +10.4 ps, crossings' hold +14.4 ps (run T8: -24.9 ps on a port path)

The flat setup miss is of the kind traced in section 1. Slew at the lanes'
pins is now held to 320 ps, which took it from -360.9 ps to -91.3 ps, but
the views still check setup for a sharp edge and leave out the lane's
derates. The changed flat timing script was run once on a copy of run T8's
lane SPEF with one net removed. It failed as it should, with 8 of 65
unannotated drivers having loads, one in each lane.

7 Open
======

- Setup at SS on the estimator input ports, -6.8 ps on 30 endpoints. The
  input budget counts from a register on lane 4's rib, the capturing
  registers sit on lane 3's rib, and the paths carry the hold buffers that
  FF needs. An ECO round on run T9's database has not run.
- Slew over 320 ps on 3 pins at SS.
- The margin target, 3,457 instances below 32 ps against 1,446.
- Flat timing, -91.3 ps at SS, from the views' sharp-edge setup checks and
  their missing derates.
- The top's stamps predate the SDC's case on the lanes' ``scan_out`` and the
  ECO round's ``eco_case_free_pins``, so ``make`` runs the top again from
  placement. The top's own views were not built in run T9.
- The ECO revision (983.04 MHz) has not started.
