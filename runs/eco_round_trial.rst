.. ============================================================================
.. eco_round_trial.rst
.. Trial of the ECO round scripts at 1.017 ns
.. ============================================================================

==================================================
ECO round trial at 1.017 ns (E0)
==================================================

1 Cause
=======

The ECO revision at 983.04 MHz (1.017 ns) is made by timing ECO rounds on
the routed base of each level (``eco/``). Run E0 tried the first round on
copies of the routed databases of runs L6 (lane) and T9 (top), so that the
scripts are ready for the closed base. Both bases were still changing, so
the figures below hold for those databases only. The top was timed with the
views of lane L6, since the ECO lane was not routed.

Both rounds stopped after the incremental global route
(``ECO_DETAIL_ROUTE=0``), because the machine's memory was taken by another
detailed route for the whole trial. Each round database was then timed
again by ``eco/report.tcl`` in a session of its own, with the changed nets,
which had lost their wires, estimated from placement.

2 Round
=======

The lane had one endpoint below zero at 1.017 ns. Two Vt swaps took it to
the repair margin of 10 ps:

.. code-block:: text

   eco: round 1, base of 56920 instances, at most 1707 changes in all rounds (3.0%)
   eco: before round 1, setup at SS -23.4 ps, TNS -23.4 ps, 1 endpoints failing; hold at FF 0.4 ps, 8.3 ps in shift mode
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   eco: round 1 repair touched 2 instances (0 added, 0 removed, 0 resized, 2 Vt swaps, 0 moved), 2 changes

The top had 166 failing endpoints. Sizing and Vt swaps alone repaired them,
and buffering found nothing left to do. Legalization moved 122 of the
resized cells, by 1.3 um on average and 4.6 um at most:

.. code-block:: text

   eco: round 1, base of 29699 instances, at most 890 changes in all rounds (3.0%)
   eco: before round 1, setup at SS -35.2 ps, TNS -1774.4 ps, 166 endpoints failing; hold at FF 5.3 ps, 5.3 ps in shift mode
   [INFO RSZ-0051] Resized 499 instances: 229 up, 0 up match, 0 down, 270 VT
   eco: round 1 repair touched 343 instances (0 added, 0 removed, 132 resized, 211 Vt swaps, 122 moved), 465 changes
   eco: 697 nets changed

The following table gives the figures at 1.017 ns. Setup is at SS in
functional mode, hold at FF. The changes count a resized cell that also
moved twice, as the sign-off goal does.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup before (ps)
     - TNS before (ps)
     - Setup after (ps)
     - TNS after (ps)
     - Hold after, func and shift (ps)
     - Changes
     - Allowed (3%)
     - SLVT after
   * - ldl_lane
     - -23.4
     - -23.4
     - +10.5
     - 0.0
     - +0.4, +8.3
     - 2
     - 1,707
     - 0.3%
   * - ldl_top
     - -35.2
     - -1,774.4
     - +10.2
     - 0.0
     - +0.1, +0.1
     - 465
     - 890
     - 12.4%

The round's steps took the following times at 4 threads, in seconds. The
report is the session of its own after the round.

.. list-table::
   :header-rows: 1

   * - Level
     - Read
     - Timing before
     - Sizing
     - Buffering
     - Hold check
     - Legalize
     - Global route
     - Report
   * - ldl_lane
     - 57
     - 329
     - 37
     - 4
     - 174
     - 3
     - 7
     - 417
   * - ldl_top
     - 100
     - 230
     - 46
     - 14
     - 107
     - 7
     - 19
     - 243

3 Timing in the round's session
===============================

Two readings in the round's own session did not match sign-off. Read before
the extracted wires, the lane's SDC measured the mean clock arrival for its
port budgets without them, and port hold at FF came out at -4.4 ps on 76
inputs (``in_data[143]`` to ``u_staging/slot[2].data[143]``, input delay
163.5 ps) where sign-off of run L6 read +0.4 ps. Read again once the wires
are in, the input delay is 175.6 ps and the slack +0.4 ps. The round now
reads its SDC after the extraction.

Once ``repair_timing`` had run, the top's session read the ``rst_n`` path
to ``u_clk_reset_sync/sync_first_n`` against its ``set_max_delay`` at
-4,818.9 ps. A new session on the same database reads +987.7 ps. The
resizer saw the same -4.9 ns from its first pass and swapped the ``rst_n``
input buffer to SLVT, but added nothing for it. The timing after each round
is therefore taken by the report step in a session of its own.

4 Checks
========

The budget check was tried on the lane with ``ECO_CHANGE_PCT=0.001``. The
round stopped after legalization, and make failed:

.. code-block:: text

   eco: all rounds 2 instances, 2 changes of at most 0
   Error: round.tcl, 108 eco: 2 changes, over the budget of 0 (0.001% of 56920 instances)

The SDC generator was tried on three damaged copies of the lane SDC, with
the period line changed, the setup uncertainty set twice, and the old period
left in a ``set_max_delay``. Each stopped with its message and wrote no SDC.

Sign-off's ``frozen`` check does not count fill. With every filler of the
lane removed and placed again under other names, and three cells swapped to
LVT, ``signoff run --only frozen`` read 0 cells added, 0 removed and 3
resized.

The top's round database, taken as the final layout, passed
``signoff run --only frozen,placement,goals``. Every frozen item had no
change, and sign-off's counts equal the round's own:

.. code-block:: text

   pass logic: 0 changes
   pass clock_tree: 0 changes
   pass eco_changes_pct: 1.5657 (at most 3)
   figures: cells_added=0 cells_removed=0 cells_resized=343 cells_moved=122 placed_cells=29699

With the goal's bound lowered to 1% in a copy of the limits, the same run
failed on it (``fail eco_changes_pct: 1.5657 (at most 1)``).

The lane's round database, with the generated SDC, was also run through
``signoff run --only sdc,constrained,exceptions`` (18.5 minutes at 2
threads). Every path is constrained and both exceptions have their reasons.
The period, uncertainty, port delays and target hold at 1.017 ns. The
``driver`` item failed in both modes, because the lane SDC gives its data
inputs ``set_input_transition`` and no ``set_driving_cell``. The base
lane's SDC has the same lines, so this is not a fault of the ECO SDC:

.. code-block:: text

   pass uncertainty/func: holds at 3 corners
   pass target/clk: 1.017 ns (at most 1.05), the shortest period of any mode, against the design's target_ns
   fail driver/func: dbg_rb[0], dbg_rb[1], dbg_rb[2] and 299 more: no set_driving_cell for both edges, min and max

5 Not run
=========

Detailed route, antenna repair, fill, GDS and views of the ECO levels were
not run, and so no sign-off of ``ldl_lane_eco`` or ``ldl_top_eco`` either.
The timing after each round rests on placement estimates for its changed
nets (4 in the lane, 596 in the top). The top's hold at FF after the round,
+0.1 ps, has no margin left, and the top's own checks (flat timing,
targets, scan shift, clock slew) were not run at 1.017 ns.
