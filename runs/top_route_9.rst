.. ============================================================================
.. top_route_9.rst
.. Record of run T11h: run T11e's routed top through the new swap stage
.. ============================================================================

==========================================================
Routed top of run T11e through the swap stage (T11h)
==========================================================

1 Cause
=======

Run T11e (runs/top_route_8.rst) left two sign-off items open: setup at SS
on 104 estimator inputs (-15.3 ps, ``est_data[255]`` to
``u_distributor/pin_beat[255]``) and the slew of two lane input pins
(84.4 and 82.2 ps against the lane views' 80 ps). The ECO stage judges
timing in one session with SS and FF loaded, where sign-off times each
corner in a session of its own with the SDC read after the parasitics.
Timed so on run T11e's database, the flow gives sign-off's slacks at SS, TT
and FF to 0.1 ps; the ECO stage's session read -14.2 ps on the same input.

Two things stand between the ECO stage's trim and these inputs:

- **The window.** The estimator's input budget counts from a register at
  the mean arrival, whose clock path shares only the root's first nine
  buffers with the pin registers' (0.31 ns of 1.05 ns at SS), and the 5%
  derates apply to the rest both ways with no common-path credit. At SS
  the inputs' setup and hold slack add up to 14 to 17 ps, while one SLVT
  hold buffer takes 15 to 17 ps at SS with the early derate. A diagnostic
  on run T11e's one-corner timing found no buffer whose removal would
  leave 3 ps of hold at every corner on 39 of the 126 inputs under 1 ps
  of setup.
- **The pin lookup.** The ECO stage's slew swaps looked each report pin
  up by an escaped pattern, which matches no bus bit such as
  ``u_lane0/in_data[55]``, so the two pins were passed over (run T11g: 0
  drivers swapped, 2 pins left).

2 Swap stage
============

``flow/fix.sh`` (stage ``8_fix``, between the ECO stage and the finish)
times the routed database in one session for each corner and mode
(``flow/fix_timing.tcl``) and picks flavor swaps for what misses
(``flow/fix_pick.py``), one flavor step of a cell a pass:

- a register short of setup one flavor faster, where its pins keep 7 ps of
  hold over the 2 ps margin;
- else the kit's cells on its worst setup path one flavor faster, where
  the hold through each keeps 5 ps over the margin at every corner;
- else the leaf clock buffer that drives it one flavor slower, where every
  register on that buffer has 15 ps of setup through its outputs, with the
  chains of those registers that would fall under the hold margin slowed
  in the same pass;
- a register short of hold: enough buffers of the single-load chain on its
  hold path one flavor slower;
- a pin over its slew limit: its driver one flavor faster.

Swaps keep every outline and wire, so the stage needs no route; its output
is the input database with the swaps applied (``flow/eco_swaps.tcl``).
Since run T11h the stage may also take a buffer of a register's hold chain
out where no swap is left, in a pass with no swap to make, and then routes
once (``flow/fix_route.tcl``; trial E4, section 5). Each corner and mode
now has a session of its own (C10).

3 Run
=====

Run T11h starts from run T11e's ``8_eco.odb``. The stage ran twice: the
first version (commit 67659e9, six passes, leaf moves without the chain
moves of the same pass, one chain buffer a pass) and the current version
on its output (two passes). Each line is the stage's own table of the pass,
before that pass's swaps:

.. list-table::
   :header-rows: 1

   * - Pass
     - Setup SS (ps)
     - Hold SS / TT / FF (ps)
     - Setup, hold, slew misses
     - Swaps added
   * - 1
     - -15.34
     - +5.25 / +5.83 / +6.64
     - 126, 0, 2
     - 128
   * - 2
     - -8.85
     - +5.00 / +5.48 / +3.15
     - 36, 0, 0
     - 36
   * - 3
     - -4.85
     - -2.41 / +1.76 / +2.98
     - 9, 3, 0
     - 10
   * - 4
     - +0.76
     - -3.69 / +0.26 / +3.34
     - 8, 12, 0
     - 20
   * - 5
     - +0.83
     - -6.30 / -1.45 / +3.34
     - 4, 6, 0
     - 10
   * - 6
     - +1.41
     - -4.72 / -0.43 / +1.90
     - 0, 6, 0
     - 5
   * - 2.1
     - +1.41
     - -1.05 / +1.64 / +1.90
     - 0, 3, 0
     - 2
   * - 2.2
     - +1.41
     - +2.55 / +4.29 / +1.90
     - 0, 1, 0
     - 0 (stuck)

The last miss is ``u_distributor/pin_beat[3]``'s scan input at FF, +1.90
ps, under the stage's 2 ps margin but above sign-off's zero; the register
before it in the chain drives it directly, so there is no chain to slow.
In all, 166 instances changed flavor: 130 pin registers (91 to LVT, 39 to
SLVT), 12 leaf clock buffers of the estimator's rib from LVT to RVT, 24
hold buffers slowed (18 to LVT, 6 to RVT) and the two slew drivers from
RVT to LVT. Each pass took about eight minutes at 12 threads.

4 Sign-off
==========

``signoff run --record signoff/ldl_top.toml -D top=build/top_T11h -j 9``
(build/signoff/top_T11h) after the finish stage (fill, netlist,
extraction) and the GDS of ``8_fix.odb``. A first run was stopped after
16 minutes: its slack and electrical checks passed and failed only for
their pending rows (``nothing fails under the pending row ... remove the
row``), which were then taken out of signoff/pending.

It ended in 8,066 s (the DRC check alone 8,049 s, beside the ECO trial E4
from its second hour):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 966 s
   PASS  slack        30 of 30 items passed, 970 s
   PASS  clocks       16 of 16 items passed, 1420 s
   PASS  lvs          7 of 7 items passed, 2171 s
   PASS  routing      6 of 6 items passed, 2951 s
   PASS  drc          3 of 3 items passed, 8049 s
   figures: ... power_mw=332.02 period_ns=1.05 setup_slack_ns=0.001405 hold_slack_ns=0.001903 ...
   SIGNOFF PASS ldl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed as well (lock, size, structure, design, placement,
crossings, equiv, bench, coverage, grid, gatesim, macros, parasitics,
corners, power, mutants, constrained, exceptions, sdc, ir, rtl, levels,
goals). The port registers' skew is 27.6 ps at FF against 52.5 ps, and the
mean clock arrival at them 0.981, 0.754 and 0.624 ns at SS, TT and FF.

The slack check's worst paths at each corner, from its own tables, equal
the swap stage's last table:

.. code-block:: text

   func SS setup  +1.41 ps  est_data[150] to u_distributor/pin_beat[150]$_DFF_P_/D
   func SS hold   +2.55 ps  est_data[234] to u_distributor/pin_beat[234]$_DFF_P_/D
   func TT hold   +4.29 ps  est_data[200] to u_distributor/pin_beat[200]$_DFF_P_/D
   func FF hold   +1.90 ps  u_distributor/pin_beat[26]$_DFF_P_/QN to u_distributor/pin_beat[3]$_DFF_P_/SI

The own checks, read on the sign-off's extraction:

.. code-block:: text

   check channels: PASS widest 11.34 um between 8 lanes, limit 12.0 um
   check pins: PASS 0 of 593 ports off their planned edge
   check slvt: PASS 13.6% (9467 of 69419 standard cells), limit 25%
   check parasitics: PASS 25 unannotated drivers among 52852 nets, from build/signoff/top_T11h/parasitics
   check eco_margin: FAIL 311 endpoints and 3371 instances below 32 ps of setup slack at SS func, limit 2083 (3% of 69427 instances)
   check clock_slew_func_SS: PASS worst 54.4 ps at clkbuf_0_pclk/A, 0 of 10339 pins over 60.0 ps (60 ps typical clock slew), 0 unread
   check flat_SS_setup_func: PASS worst 3.6 ps, u_merge/stage_lane[1]$_DFF_P_/QN to u_merge/capture[236]$_DFF_P_/D
   check flat_SS_hold_func: PASS worst 54.8 ps, u_apb/u_reset_status_sync/sync_first$_DFF_P_/QN to u_apb/u_reset_status_sync/sync_second$_DFF_P_/D
   check flat_FF_hold_func: PASS worst 1.9 ps, u_distributor/pin_beat[26]$_DFF_P_/QN to u_distributor/pin_beat[3]$_DFF_P_/SI

The scan shift simulation through every chain of run T11h's final
netlists with the lane's (``tests/scan_shift/run.sh``) passes: ``trace: 36
passed, 0 failed``, 85,259 scan flops on chains.

The margin count (C4) is unchanged from run T11e: the swaps moved the
estimator inputs to just above zero, not above 32 ps. The layout is run
T11e's, whose picture runs/ldl_top.png shows, since flavor swaps change no
outline or wire. The top's views (``ldl_top.lef``, ``ldl_top_{ss,tt,ff}.lib``, one
session a corner) were written from run T11h's final database.

5 ECO revision trials on run T11h
=================================

The ECO revision at 1.017 ns starts from the signed-off base. Timed by the
swap stage's sessions with the ECO constraints, run T11h's top misses setup
at SS by up to 28.2 ps on 246 registers: 218 estimator inputs (down to
-9.1 ps) and 19 of the merge's capture paths. The estimators' window at SS
is 11 ps smaller than at the base period (2.9 to 16.9 ps, median 9.4 ps),
their registers are LVT or SLVT after run T11h, and the ECO revision's
sign-off freezes the clock tree, so the leaf moves of the base are not
open to it.

- **E3** (commit 67659e9 and later): one round of flavor swaps, then the
  swap stage. The round's first two tries read setup at -5,125.4 ps once
  they had read shift mode, with the clock tree frozen and without (C10),
  and were stopped. The third swapped 310 cells and left setup at -28.3
  ps, since its register swaps found no flattened register (C11). The
  swap stage's first two passes (moving two leaf clock buffers, which the
  frozen tree forbids) took setup to -20.3 ps and were stopped.
- **Pick on E3's tables** (the current pick, clock tree frozen, after E3's
  second pass): 127 estimator inputs get a hold buffer out, with chain
  cells slowed for the hold it costs; 34 misses are left, 3 merge paths
  whose registers and path cells are SLVT (down to -12.5 ps), and 31
  estimator inputs within 3.2 ps of zero whose hold slack is too small for
  a step.
- **E4**: the round with the register lookup fixed swapped 422 cells, setup
  from -28.2 to -12.4 ps in the round's own timing (746 s).

  Its swap stage (the current version, clock tree left alone) swapped in
  passes 1 and 2 and found no swap left in pass 3, which took 116
  estimator inputs' hold buffers out (270 swaps in all) and routed: every
  net again on its guides, 0 violations after seven iterations of the
  detailed router at 8 threads (about two hours beside other runs).
  After the route:

  .. code-block:: text

     fix: pass 4: SS func worst setup -13.48 ps, hold 1.25 ps
     fix: pass 4: FF func worst setup 106.72 ps, hold -2.49 ps
     fix: pass 4: 93 setup misses, 17 hold misses, 0 slew misses, 19 moves, 0 buffers out, 19 swaps in all
     fix: pass 6: 79 setup misses, 12 hold misses, 0 slew misses, 3 moves, 0 buffers out, 25 swaps in all

  What pass 6 leaves: 76 estimator inputs, 3 merge setup paths (down to
  -13.5 ps, registers and path cells SLVT) and hold misses at FF on the
  merge's output entries (down to -2.5 ps), which the round's path swaps
  made faster and which have no single-load chain to slow. The stage's
  one route is spent, so no more buffers come out. E4 is therefore not a
  sign-off candidate.

  The stage ended stuck after pass 8 (79 setup and 11 hold misses under
  its margins, 25 swaps after the route), and the finish, GDS and views
  followed. ``signoff run signoff/ldl_top_eco.toml --only
  slack,electrical,frozen,clocks,sdc`` (build/signoff/top_T11h_eco4_part)
  reads it as the stage did:

  .. code-block:: text

     PASS  frozen       6 of 6 items passed, 223 s
     PASS  electrical   13 of 13 items passed, 345 s
     FAIL  slack        27 of 30 items passed, 347 s
             fail setup/func/SS: -0.013478 ns (at least 0), reset_trunk_n$_DFF_P_/QN to u_merge/stage[313]$_DFF_P_/SI; 34 of 18764 endpoints miss, by 0.05227 ns in all
             fail hold/func/FF: -0.002495 ns (at least 0), u_merge/capture[220]$_DFF_P_/QN to u_merge/u_output/entry[0][74]$_DFFE_PP_/D; 4 of 18759 endpoints miss, by 0.005404 ns in all
     PASS  clocks       16 of 16 items passed, 781 s
     PASS  sdc          21 of 21 items passed, 782 s
     SIGNOFF FAIL ldl_top_eco (not signed off): 4 passed; failed: slack; ...

  The frozen check passes with the swaps, the 116 buffers out and the
  route, so the frozen clock tree and logic allow this kind of change.

6 Not run
=========

- A clean ``make signoff`` of one commit (C6).
- A whole sign-off of the top's ECO revision: no trial closed its timing.
- ``signoff run --release`` on ``ldl_top`` and ``ldl_top_eco`` (the lane's
  two configurations pass it on runs L9 and E2, runs/lane_route_6.rst).
