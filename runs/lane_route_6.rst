.. ============================================================================
.. lane_route_6.rst
.. Record of run L9's ECO stage and sign-off, and the ECO revision E2
.. ============================================================================

===========================================================
Lane run L9 to sign-off, and the ECO revision on it (E2)
===========================================================

1 Cause
=======

Run L9 (runs/lane_route_5.rst, section 5) came out of detailed route with
hold met at FF and its port registers within the skew limit, but one scan
net over the slew limit: ``u_store/factor_word[127]$_DFF_P_/QN`` at 358 ps
against 320 ps, where global route had estimated 280 ps. Its ECO stage
buffered the net, and the buffer sent the stage to route every net again.

Commit 585e8f9 lets the ECO stage mend a routed slew miss by a faster
flavor of the net's driver first (``repair_slew_by_vt`` in
flow/eco_lib.tcl): R or L to SL, same outline and pins, so no wire
changes. ``repair_design`` takes only what the swaps leave. The procedure
reads the violators from OpenSTA's report and stops on a line that it
cannot parse; it was seen to stop on a report line with a missing figure
and to pass on a good one.

2 ECO stage
===========

The stage ran on run L9's routed database (build/lane_L9, copied) with the
flow of commit 585e8f9, in 616 s at 8 threads, with two extractions:

.. code-block:: text

   eco: port registers after routing, clock arrival at SS 340.1 to 418.4 ps, mean 375.4 ps, latest 43.0 ps over the mean
   eco: chain from clk_repeater20, port registers 43.0 ps over the mean at SS, 39.2 ps after: clk_repeater21 to BUFx8_ASAP7_75t_SL
   eco: slew pass 1, 3 pins over their limit, 1 drivers to SLVT
   eco: 1 drivers swapped to SLVT for slew, 0 pins still over their limit
   eco: hold in func mode after 0 flavor swaps 3.1 ps at FF, 8.6 ps at SS
   eco: hold in shift mode after 0 flavor swaps 12.3 ps at FF, 22.4 ps at SS
   eco: no net changed, the routed wires are kept; 2 flavor swaps listed for eco_swaps.tcl

The first try stopped in ``repair_design`` with EST-0104 (inconsistent
parasitics state) after the swap; the stage now extracts again after any
slew swap. Finish took 63 s, and the three timing views 408, 448 and
381 s one after another (``make`` without ``-j``).

3 Sign-off
==========

``signoff run signoff/ldl_lane.toml -j 3``, beside the top's build, ended
after about 62 minutes:

.. code-block:: text

   figures: bench_tones_per_kcycle=126 synth_cells=51824 die_area_um2=28358 core_area_um2=26839 cell_area_um2=8917.6
            wire_length_um=4.613e+05 power_mw=38.763 period_ns=1.05 setup_slack_ns=0.017733 hold_slack_ns=0.002472
            timed_endpoints=40118 exceptions=2 excepted_endpoints=0
   SIGNOFF FAIL ldl_lane (not signed off): 27 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the layout passed: slack (setup +17.7 ps, hold +2.5 ps),
electrical, the port skew among the clocks items, DRC, LVS, routing, IR
and power. The two failures are records, not misses:

- clocks: ``nothing fails under the pending row ldl_lane:clocks: remove
  the row``. The port skew that run L7 missed now passes, and the row is
  removed (commit 3f4bf13).
- record: ``cell_area_um2: 8917.6, recorded as 8630.5``. The 18 ps hold
  margin at global route added 3,114 hold buffers (3.3% of cell area).
  ``make signoff`` now records its figures (``--record``), and a second
  run with ``--record`` renews them (section 5).

4 ECO revision on run L9 (E2)
=============================

``make eco-lane`` (held to run L9's database with ``-o``) ran one round at
1.017 ns:

.. code-block:: text

   eco: round 1, base of 59785 instances, at most 1793 changes in all rounds (3.0%)
   eco: before round 1, setup at SS -14.3 ps, TNS -14.3 ps, 1 endpoints failing; hold at FF 3.1 ps, 12.3 ps in shift mode
   eco: setup at SS after the flavor swaps 11.6 ps
   eco: round 1 repair touched 3 instances (0 added, 0 removed, 0 resized, 3 Vt swaps, 0 moved), 3 changes
   eco: no net changed, the routed wires are kept

Its sign-off (``signoff run signoff/ldl_lane_eco.toml -j 3``) is in
section 5.

5 Sign-off again, with the figures recorded
===========================================

``signoff run --record signoff/ldl_lane.toml -j 3`` on the same
database, with the pending row removed, took 5,121 s beside the top's
build and ended:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 68 s
   PASS  size         2 of 2 items passed, 76 s
   PASS  structure    6 of 6 items passed, 82 s
   PASS  grid         7 of 7 items passed, 94 s
   PASS  design       14 of 14 items passed, 97 s
   PASS  macros       7 of 7 items passed, 236 s
   PASS  lvs          7 of 7 items passed, 333 s
   PASS  equiv        6 of 6 items passed, 424 s
   PASS  crossings    2 of 2 items passed, 833 s
   PASS  bench        15 of 15 items passed, 1644 s
   PASS  rtl          6 of 6 items passed, 1644 s
   PASS  routing      6 of 6 items passed, 1886 s
   PASS  electrical   13 of 13 items passed, 2076 s
   PASS  parasitics   3 of 3 items passed, 2076 s
   PASS  slack        36 of 36 items passed, 2078 s
   PASS  corners      11 of 11 items passed, 2078 s
   PASS  coverage     3 of 3 items passed, 2966 s
   PASS  power        3 of 3 items passed, 3120 s
   PASS  exceptions   3 of 3 items passed, 3756 s
   PASS  constrained  19 of 19 items passed, 3757 s
   PASS  clocks       10 of 10 items passed, 3758 s
   PASS  sdc          20 of 20 items passed, 3758 s
   PASS  ir           2 of 2 items passed, 4094 s
   PASS  gatesim      24 of 24 items passed, 4559 s
   PASS  drc          3 of 3 items passed, 4668 s
   PASS  mutants      2 of 2 items passed, 5121 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ldl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote the figures of section 3 to runs/signoff.csv. Run L9 is built
from stages of several commits (its tree and route from commit a03a4fe's
flow with the 18 ps hold margin, its ECO stage from commit 585e8f9), so
this PASS does not stand for a clean run (finding C6).

6 Sign-off of the ECO revision (E2)
===================================

The first ``signoff run signoff/ldl_lane_eco.toml -j 3`` passed 29
checks and failed the record, since runs/signoff.csv had no row for the
configuration. The second, with ``--record``, ended:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 73 s
   PASS  size         2 of 2 items passed, 80 s
   PASS  structure    6 of 6 items passed, 90 s
   PASS  grid         7 of 7 items passed, 90 s
   PASS  design       14 of 14 items passed, 124 s
   PASS  frozen       6 of 6 items passed, 300 s
   PASS  lvs          7 of 7 items passed, 440 s
   PASS  crossings    2 of 2 items passed, 553 s
   PASS  macros       7 of 7 items passed, 646 s
   PASS  equiv        6 of 6 items passed, 825 s
   PASS  electrical   13 of 13 items passed, 1894 s
   PASS  parasitics   3 of 3 items passed, 1896 s
   PASS  corners      11 of 11 items passed, 1898 s
   PASS  slack        36 of 36 items passed, 1899 s
   PASS  rtl          6 of 6 items passed, 2178 s
   PASS  power        3 of 3 items passed, 2306 s
   PASS  routing      6 of 6 items passed, 2499 s
   PASS  coverage     3 of 3 items passed, 2823 s
   PASS  bench        15 of 15 items passed, 2925 s
   PASS  ir           2 of 2 items passed, 3180 s
   PASS  exceptions   3 of 3 items passed, 3280 s
   PASS  constrained  19 of 19 items passed, 3281 s
   PASS  clocks       10 of 10 items passed, 3281 s
   PASS  sdc          20 of 20 items passed, 3282 s
   PASS  gatesim      24 of 24 items passed, 4093 s
   PASS  drc          3 of 3 items passed, 4609 s
   PASS  mutants      2 of 2 items passed, 4949 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... period_ns=1.017 setup_slack_ns=0.011644 hold_slack_ns=0.002472 ... power_mw=39.661 eco_changes_pct=0.005018
   SIGNOFF PASS ldl_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO lane changed 3 of 59,785 instances (0.005%), all flavor swaps.
The lane's own checks on run L9's base (``make check-targets
check-clock-slew`` and the scan shift simulation) pass: utilization 54.5%,
SLVT 0.1%, 11 instances on paths below 32 ps of setup slack (limit 1,897),
clock slew 50.5 ps at SS, and 8 of 8 shift traces. On the ECO lane, with
sign-off's parasitics of the ECO run, they pass too: SLVT 0.2% (limit
28%), clock slew 50.5 ps at SS, and 8 of 8 shift traces (the margin count
is not taken at the ECO period).

Release bars on run L9
======================

``signoff run --release signoff/ldl_lane.toml -j 6`` (this stop, on run
L9's build as it stands, build/signoff/ldl_lane_release, without
``--record``) passes; its record check compared the figures with
runs/signoff.csv and passed:

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   figures: ... power_mw=38.763 period_ns=1.05 setup_slack_ns=0.017733 hold_slack_ns=0.002472 ...
   SIGNOFF PASS ldl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run --release signoff/ldl_lane_eco.toml -j 6`` on run E2's ECO
lane (build/signoff/ldl_lane_eco_release) passes too:

.. code-block:: text

   SIGNOFF PASS ldl_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Runs L9 and E2 are built from stages of several commits, so these are not
the release run that issue 13 asks for, which is of one clean build. The
release bars were not run on the top's two configurations.
