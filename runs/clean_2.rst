.. ============================================================================
.. clean_2.rst
.. Record of runs R2 and R3: make signoff of the repaired RTL
.. ============================================================================

========================================
Clean runs R2 and R3 of the repaired RTL
========================================

1 Setup
=======

Both runs are ``make signoff`` (``SIGNOFF_THREADS`` 14, ``flow/signoff.sh``)
in a fresh clone, with an empty build folder and the specification's lock
folder beside the clone. Their commits hold the six-cycle column loop, the
refused power-up request, the pclk chain's port timing (design review, C14
to C16), the macro branch repeaters (C13) and the scan slabs (C12).

2 Run R2
========

Run R2, of commit 8714a11, started at 20:05 UTC on 2026-12-28. Its lane's
floorplan sized the core from the new netlist, whose cells came to 8,622
um2 at the floorplan's count against 7,922 before:

.. code-block:: text

   floorplan: cells 8622 um2, macros 5618 um2, core 237.600 x 119.070 um (441 rows, 4400 sites)
   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 241.920 123.390 ) um

The die of 29,851 um2 is over the die area goal of 28,450 um2, and it would
have made the top's lane column 24 um taller. The run was stopped after the
lane's tree stage. From commit 1a8abe6 the lane keeps the outline frozen at
the RTL freeze (430 rows of 4,281 sites, die 235.49 x 120.42 um).

3 Run R3
========

Run R3, of commit 1a8abe6, started at 20:49 UTC on 2026-12-28. The lane's
stage times at 14 threads, and the figures of the flow's stage reports
(SS, one corner a session), are listed in the following table.

========================  ===========  =====================================
Stage                     Time         Figures
========================  ===========  =====================================
Synthesis                 111 s        56,363 cells
Floorplan and grid        28 s         die 235.49 x 120.42 um
Global placement          713 s        \-
Placement                 58 s         \-
Clock tree and repair     402 s        setup +1.0 ps, hold -3.3 ps, 57%
Global route and repair   890 s        setup +25.0 ps, hold +5.4 ps, 58%
Detailed route            2,560 s      \-
ECO stage                 420 s        1 slew swap, 3 flavor swaps, no route
Swap stage                83 s         met in one pass, no swap
Finish                    27 s         setup +6.3 ps, hold +4.7 ps
Views, each corner        218-231 s    \-
========================  ===========  =====================================

The lane's layout step took 5,671 s. After the tree stage the worst paths
ran into the scheduler's job plan (``u_scheduler/plan``), which global
route's repair took to its 25 ps margin. After routing the worst setup
paths end at the update vectors (``u_scheduler/slot_v[500]``, +6.3 ps) and
at the recurrence's entry register (``u_recurrence/entry_0[9]``, +7.9 ps),
with many more below 32 ps than in run R1's lane.

The run ended after 12,042 s. Its steps and their times:

.. code-block:: text

   FAIL mutant_proofs        15 s   8 stale proofs of the old scheduler and recurrence
   PASS lane_rate            26 s
   PASS power_up            108 s
   PASS lane_layout        5671 s
   FAIL ldl_lane           2158 s   SIGNOFF FAIL: 27 passed; failed: clocks
   PASS scan_shift_lane      88 s
   FAIL targets_lane         83 s   utilization 57.8% against 54 +/- 2% (signoff/pending)
   PASS clock_slew_lane     153 s   worst 59.8 ps at SS, 0 pins over 60 ps
   PASS eco_lane_layout     932 s
   FAIL top_layout         4833 s   ECO stage stopped: GRT-0703 in repair_timing
   FAIL ldl_lane_eco       2631 s   SIGNOFF FAIL: 28 passed; failed: clocks
   FAIL eco_revision          -     the ECO levels did not build

The mutant proofs of commit 1a8abe6 still patch the scheduler and
recurrence before the column loop, so eight of them could not be set up.
They were replaced in commit 3f7dc22, after the run's commit, where
``tests/mutants/run.sh`` passes with 6 of 6.

4 Lane sign-off
===============

The lane failed sign-off on one group, clocks, and passed every other
check: setup +6.3 ps at SS and hold +9.7 ps at FF, 40.9 mW. The port skew
items of functional mode failed at all three corners:

.. code-block:: text

   port_skew/func/SS/clk   0.11815 ns (at most 0.0525), u_store/faulty[187]$_DFFE_PP_/CLK at 0.439,
                           mean 0.3208; 195 of 3605 port registers over
   port_skew/func/TT/clk   0.090651 ns, 186 of 3605 over
   port_skew/func/FF/clk   0.074726 ns, 6 of 3605 over

Read on the routed lane with its extraction at SS, every port register
more than 40 ps behind the mean sat behind one of two clock gates, or on
the repeater chain that the tree stage had already shortened:

.. code-block:: text

   _96744_ (ICGx1, east edge, 146 port registers): up to 106.4 ps over the mean
     clkbuf_0_clk -> clkbuf_1_1_0_clk -> clk_repeater11 -> clk_repeater12 -> clkbuf_leaf_15_clk
       -> clk_repeater15 -> clk_repeater16 -> gate at 300 ps -> three levels of the gate's subtree
   _96796_ (ICGx1, west edge, 34 port registers): up to 101.2 ps over the mean
     clkbuf_0_clk -> clkbuf_1_0_0_clk -> delaybuf_18/16/17/15 -> clk_repeater6/7/8 -> gate at 335 ps
   clk_repeater19 chain (16 port registers): 46.5 ps over the mean after its SLVT swap

The tree builder had balanced each gate's subtree from the gate's input,
and the slew repair then fed both gates through two to four repeaters, 70
to 100 ps that no step balanced. The tree stage's chain shortening did not
see them, since it counted only the registers that a chain reaches through
buffers. This is finding C17 of the design review. The lane's ECO revision
failed on the same items, since its tree is the base's.

5 Top
=====

The top's layout reached its ECO stage on the lane views of this run. The
stage took 40 hold buffers out of paths short of setup, swapped 860 cells
to faster flavors (setup -1.8 ps at SS in its own timing) and stopped in the
first move of ``repair_timing``:

.. code-block:: text

   eco: setup at SS after 860 flavor swaps -1.8 ps
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 173 GRT-0703

On a copy of this routed top, with the global routes ended and started
again before ``repair_timing`` (commit f2cbe1c), the stage found no setup
violation and went on to its hold repair; that trial was stopped there.
This is finding C18. The top was not signed off in this run.
