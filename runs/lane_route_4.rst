.. ============================================================================
.. lane_route_4.rst
.. Record of the lane's rebuild with derated views and its ECO round
.. ============================================================================

==================================================
Lane rebuild with derated views (L7)
==================================================

1 Cause
=======

Run L6's stages up to detailed route came from run R2, and the global route
stage had changed since. Run L7 built the lane again from global placement
with the scripts of the closure (design review, section 3): the lane's
views with the derates in their input checks, and an ECO round that was to
route only the nets that it changes. Its stages up to the ECO round read
the lane SDC of commit e8c2b99, which drove the inputs at 80 ps of slew
(10 ps for hold). Sign-off's constraint check requires the specification's
``BUFx4`` driver on every input, so the SDC went back to it in commit
93b229d, during the ECO round. Sign-off reads that SDC.

2 Views with derates
====================

``write_timing_model`` leaves the SDC's derates out of the input checks.
With them unset, the checks that ``flow/views.tcl`` times again from each
pin equal ``write_timing_model``'s to 0.1 fs, which shows that the retiming
is the same measure. With the derates in force, on run L6's database at SS:

=====================  ==========  ==========  ============
Check                  Model       No derate   Derated
=====================  ==========  ==========  ============
``in_data[5]`` setup   -104.13     -104.13     -83.64
``in_data[5]`` hold    181.10      181.10      201.44
``in_valid`` setup     100.08      100.08      117.41
``out_ready`` setup    70.75       70.75       100.65
=====================  ==========  ==========  ============

Values are in ps, setup at 80 ps of input slew and hold at 10 ps. Each input
pin also carries ``max_transition : 80.0``. The 1,212 checks take about five
minutes a corner.

3 Route and ECO round
=====================

The stages up to detailed route read as follows (setup and hold at SS and
FF, the flow's estimates):

=================  ==========  =========  ===========================
Stage              Setup (ps)  Hold (ps)  Time
=================  ==========  =========  ===========================
Clock tree         +26.1       +2.95      451 s
Global route       +25.2       +1.07      259 s
Detailed route     \-          \-         6,560 s at 8 threads
ECO round          \-          \-         4,407 s at 12 threads
Final report       +2.8        +4.9       47 s
=================  ==========  =========  ===========================

Detailed route went from 18,397 violations after the first pass to 0 in
five passes. The ECO round shortened three late repeater chains, as in run
L6, and added 81 hold buffers and 2 slew buffers (144 cells in all, on 153
changed nets):

.. code-block:: text

   eco: port registers before, clock arrival at SS 334.0 to 450.9 ps, mean 366.9 ps
   eco: chain from clk_repeater12, 3 repeaters, 15 port registers up to 84.0 ps over the mean at SS,
        58.7 ps dropped: clk_repeater14 removed, head on clknet_5_8_0_clk_regs
   [INFO RSZ-0032] Inserted 81 hold buffers.
   eco: 153 routed nets changed, 57481 more routed again on their own guides

The round first kept the wires of the unchanged nets and routed only the
153 changed ones. The router's first pass then stood at 883,001 violations
at 40% and 1,408,342 at 60%, in 27 GB, as run T7's had. It was stopped, and
the round routes every net again on its guides: 18,441 violations after the
first pass, 0 after the fifth, 64 minutes at 12 threads (77 at 8 in run
L6), 27 GB at the peak.

4 Sign-off
==========

``signoff run signoff/ldl_lane.toml -j 6 --record`` took 35 minutes and
ends SIGNOFF FAIL with 27 checks passing, among them slack, electrical,
DRC, LVS, IR, gatesim, mutants and the die-area goal (28,358 um2 against
28,450). One check fails:

.. code-block:: text

   FAIL  clocks       9 of 10 items passed, 701 s
         fail port_skew/func/SS/clk: 0.054184 ns (at most 0.0525), u_store/faulty[125]$_DFFE_PP_/CLK
         at 0.3941, mean 0.3399; 2 of 3605 port registers over
   figures: setup_slack_ns=0.002844 hold_slack_ns=0.004936 power_mw=38.79

The ECO round had shortened only chains whose port registers came out more
than 40 ps behind the mean, and routing moved two registers to 54.2 ps.
The round now starts at 30 ps (commit 3ede417), which has not run. Setup
came out at +2.8 ps against run L6's +8.6 ps, hold at +4.9 ps against
+0.4 ps. The failure stands in signoff/pending. The scan shift simulation
passes through all 8 chains (``shift: 8 passed, 0 failed``). The own
target check is clean (``eco_margin: PASS 4 endpoints and 47 instances below
32 ps of setup slack at SS func, limit 1813``, SLVT 0.2%), and so is the
clock slew check in both modes (worst 49.0 ps at SS, 41.4 ps at TT).

5 Not run
=========

- The views of run L7 were written, but no top run has read them: run T10
  reads run L6's database with the derated views (runs/top_route_5.rst).
