.. ============================================================================
.. top_route_8.rst
.. Record of run T11e: run T11's routed top through the new ECO stage
.. ============================================================================

===========================================================
Routed top of run T11 through the ECO stage (T11e, T12)
===========================================================

1 Cause
=======

Run T11's routed top (runs/top_route_7.rst) was judged by sign-off's slack
check (``signoff run --only slack``, build/signoff/top_T11_slack) before any
ECO stage. Hold passes, and setup misses on 265 of 18,764 endpoints.

.. code-block:: text

   OPEN  slack        29 of 30 items passed, 293 s
           fail setup/func/SS: -0.041892 ns (at least 0), u_merge/stage_lane[0]$_DFF_P_/QN
             to u_merge/capture[220]$_DFF_P_/D; 265 of 18764 endpoints miss, by 2.418 ns in all
   figures: period_ns=1.05 setup_slack_ns=-0.041892 hold_slack_ns=0.002052

The flow's own extraction gives the same -41.9 ps on the merge's capture
path. On the estimator inputs it agrees with sign-off within 2 ps once the
SDC is read after the parasitics (-35.9 against -37.5 ps at SS, +35.4
against +34.8 ps of hold at FF for ``est_data[230]``). Two causes remain.

- **Estimator inputs.** ``est_data[230]`` misses setup by 37.5 ps at SS
  behind ten SLVT hold buffers, while its hold slack at FF is 34.8 ps. At
  global route the flow read -18.6 ps of setup and 20.1 ps of hold on the
  same path. Routed, every estimator input moved by about -17 ps of setup
  and +15 ps of hold, because the estimator's rib, a long clock wire on M6
  and M7, is faster than global route times it. The extraction reads
  0.104 fF/um on the clock nets' M6 against the kit table's 0.176 fF/um
  (section 3). The hold buffers placed from the global-route timing are
  therefore one to two buffers more than sign-off needs.
- **Long nets.** The merge's capture paths lost 82 ps from global route
  to routing. Their 100 um hops on M3 follow their guides exactly, but
  ``place13255/A`` reads 186 ps of slew routed against 111 ps at global
  route, and 60 ps of wire delay against 35 ps. The lanes' input nets on M7
  (``u_lane0/in_data[72]``: 38 um on M7, 14 um on M6) gained 49% of wire
  capacitance and went over the lane views' 80 ps.

2 Fixes
=======

- **ECO stage, setup** (commit 1f870aa). The swap step is a flavor swap of
  the cells and registers on failing paths, one flavor a pass, which keeps
  every outline. ``repair_timing -sequence vt_swap`` had sized 556 cells
  up on run T11. A register is swapped only with 12 ps more hold slack than
  the margin, since a faster flavor has more hold time (SDFHx1 at TT: -10.3
  ps in RVT, -3.6 ps in SLVT).
- **ECO stage, hold trim.** On paths still short of setup after the swaps,
  hold buffers come out while the hold slack at FF stays 12 ps above the
  margin, timed on the routed wires. ``remove_buffers`` stopped with
  GRT-0703 inside the open incremental global route, so the buffers are
  taken out through the database.
- **ECO stage, slew.** ``repair_design`` keeps a 20% margin on each limit at
  the top (``eco_slew_margin``), since the nets that it buffers are timed
  from placement estimates until they are routed.
- **EST-0104.** The hold repair refreshes the parasitics after its flavor
  swaps. The first trial stopped there.

3 Wire RC of the routed top
===========================

``make rc-fit LEVEL=ldl_top`` holds the routed wires of run T11
(build/ldl_top/9_final.odb and its SPEF) against the kit's table. It gives
the median over the nets that run at least 80% on one layer.

=======  ======  ===================  ===================  ======  ===================
Layer    Nets    Signal R, ohm/um     Signal C, fF/um      Nets    Clock C, fF/um
=======  ======  ===================  ===================  ======  ===================
M3       4,177   34.4 (table 36.3)    0.180 (table 0.154)  0       \-
M5       1,901   22.0 (table 19.3)    0.202 (table 0.172)  1       \-
M6       113     15.2 (table 11.9)    0.193 (table 0.176)  72      0.104 (table 0.176)
M7       970     16.2 (table 12.5)    0.211 (table 0.147)  79      0.143 (table 0.147)
=======  ======  ===================  ===================  ======  ===================

A table fitted to the signal nets was tried at global route on run T11's
database: the clock latencies rose by about 120 ps at SS and the estimator
inputs read -67.3 ps, since the clock nets share M6 and M7 and run with more
spacing. Global route times both kinds of net on one table, so the kit's
table stays, and the fit is a diagnostic only.

4 Run T12, global route with a slew margin
==========================================

Run T12 rebuilt the tree (1,165 s, the same tree as run T11's trial 3,
-50.8 ps after the tree) and ran global route with the 30% slew margin of
commit c3372d3. Its ``repair_design`` had not passed its first tenth of the
51,261 nets after 65 minutes on one thread, against a few minutes without
the margin in run T11, and was stopped. The margin is taken out again, and
the ECO stage buffers those nets with its own.

5 Run T11e, the ECO stage on run T11's routed top
=================================================

The ECO stage of commit 1f870aa ran on a copy of run T11's routed database
(build/top_T11e, ``make eco`` with ``-o 8_route.odb``, 10 threads). Its
steps, from its log:

.. code-block:: text

   eco: 1 drivers swapped to SLVT for slew, 110 pins still over their limit
   [INFO RSZ-0038] Inserted 353 buffers in 353 nets.
   eco: setup at SS after 466 flavor swaps -35.9 ps
   eco: hold trim pass 1, 95 hold buffers taken out, worst hold on their pins 3.1 ps
   eco: 95 hold buffers taken out of paths short of setup, setup at SS -13.9 ps
   [INFO RSZ-0051] Resized 1190 instances: 1190 up, 0 up match, 0 down, 0 VT
   eco: hold in func mode after 290 flavor swaps 3.3 ps at FF, -1.8 ps at SS
   eco: 1665 routed nets changed, 378 cells added (...), 95 removed, 69144 cells before
   eco: detailed route ended in round 1

The stage took 6,669 s, of which detailed route (every wire again on the
kept guides) took about 70 minutes and ended with 0 violations. Finish,
GDS and the three timing views followed. The top's views failed at first,
since the input checks were all timed on ``clk``, and the APB inputs have
their checks on ``pclk`` (commit of the views' fix).

``signoff run --record signoff/ldl_top.toml -D top=build/top_T11e -j 9``
(build/signoff/top_T11e):

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 1119 s
           fail slew/func/SS: 2 pins over; worst u_lane0/in_data[55] 0.08442 ns (at most 0.08),
             u_lane3/dbg_rb[0] 0.0822 ns (at most 0.08)
   OPEN  slack        29 of 30 items passed, 1126 s
           fail setup/func/SS: -0.015336 ns (at least 0), est_data[255] to
             u_distributor/pin_beat[255]$_DFF_P_/D; 104 of 18764 endpoints miss, by 0.3886 ns in all

The layout picture (runs/ldl_top.png) shows run T11e after its ECO stage.
The run ended ``SIGNOFF OPEN ldl_top (not signed off): 27 passed; open:
slack, electrical`` (DRC 7,926 s, the longest check), with hold at +5.2 ps,
332.0 mW and 318,290 um2 of die.

Hold passes in every mode and corner. The merge's capture paths are closed,
and the misses left are estimator inputs: ``est_data[255]`` reads -14.2 ps
at SS in the flow's own timing of the routed database, with 26.4 ps of hold
slack at FF still behind nine hold buffers. Within the ECO stage the trim
had read too little hold slack on it to take a second buffer out.

6 Second and third ECO passes (T11f, T11g)
==========================================

Run T11f ran the ECO stage again on run T11e's routed database, with the
trim ahead of the register swaps. It took 11 more hold buffers out (-14.2
to -7.2 ps), and the repair with the tree stage's 25 ps margin sized 1,406
cells up, most of them the estimator inputs' hold buffers, to -1.6 ps.
Their hold at SS then fell to -5.2 ps, and hold repair added 108 buffers
back. Its detailed route was killed by the kernel at 30% of the first pass
(24 GB), beside run T11e's DRC and a third ECO session.

The trim's single step of 12 ps stood for a buffer's delay at both corners,
while an SLVT hold buffer at the inputs' loads takes 17 to 19 ps at SS and
8.4 to 9.8 ps at FF with the early derate. Run T11g therefore judges each
corner with its own step (19 ps at SS, 10 ps at FF), keeps 8 ps of hold,
and repairs setup in the ECO stage with a 5 ps margin. The trimmed nets get
their global routes before repair: ``repair_timing`` stopped with GRT-0703
on one of them in the first try of run T11g. On run T11e's database the
trim took 8 buffers out (-14.2 to -10.5 ps at SS). The second try, with
the trimmed nets routed globally again, stopped with GRT-0703 as well, in
the first iteration of ``repair_timing``, and was not run further. Run
T11f's ``repair_timing`` had run on the same database without it, so the
net that it stops on is not known.

The own checks of run T11e, read on its sign-off extraction:

.. code-block:: text

   check slvt: PASS 13.6% (9450 of 69419 standard cells), limit 25%
   check eco_margin: FAIL 311 endpoints and 3371 instances below 32 ps of setup slack at SS func, limit 2083 (3% of 69427 instances)
   check clock_slew_func_SS: PASS worst 54.4 ps at clkbuf_0_pclk/A, 0 of 10339 pins over 60.0 ps
   check clock_slew_shift_SS: PASS worst 54.4 ps at clkbuf_0_pclk/A, 0 of 10339 pins over 60.0 ps

Pins, channels and parasitics pass as well. The scan shift through every
chain of the routed netlists passes (36 traces of 36), and flat timing at SS
in functional mode passes with setup +3.6 ps (+15.1 ps across the lane
boundary) and hold +54.8 ps, and at FF with hold +6.6 ps (+7.1 ps across
the boundary):

.. code-block:: text

   check flat_SS_setup_func: PASS worst 3.6 ps, u_merge/stage_lane[1]$_DFF_P_/QN to u_merge/capture[236]$_DFF_P_/D
   check flat_SS_setup_func_crossing: PASS worst 15.1 ps, u_lane7/u_staging/in_credit$_SDFF_PN0_/QN to u_distributor/credit_return[7]$_SDFF_PN0_/D
   trace: 36 passed, 0 failed

The SLVT share rose from 3.2% (run T10) with the stage's flavor swaps.

7 Not run
=========

- Run T11g past its setup repair (GRT-0703, section 6).
- The ECO revision of the top on run T11e.
