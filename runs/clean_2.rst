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

The steps that had ended when this record was written:

.. code-block:: text

   FAIL mutant_proofs      15 s   8 stale proofs of the old scheduler and recurrence
   PASS lane_rate          26 s
   PASS power_up          108 s
   PASS lane_layout      5671 s

The mutant proofs of commit 1a8abe6 still patch the scheduler and
recurrence before the column loop, so eight of them could not be set up.
They were replaced in commit 3f7dc22, after the run's commit, where
``tests/mutants/run.sh`` passes with 6 of 6.

4 Not known
===========

The lane's sign-off and own checks, the top's layout and sign-off, and the
ECO revision of both levels were running or had not started when this
record was written.
