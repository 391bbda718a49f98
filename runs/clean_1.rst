.. ============================================================================
.. clean_1.rst
.. Record of run R1: make signoff of commit 8f978f0 from an empty build
.. ============================================================================

===========================================
Clean run R1 of commit 8f978f0
===========================================

1 Setup
=======

Run R1 is ``make signoff`` (``SIGNOFF_THREADS`` 14, ``flow/signoff.sh``) in
a fresh clone of commit 8f978f0, with its build folder empty and the
specification's lock folder beside the clone. It started at 23:04 UTC on
2026-12-27. The commit holds the top tree of trial T13c
(runs/top_cts_1.rst) and none of the later changes, such as the slab order
of the top's scan chains (design review, finding C12).

2 Stage times
=============

The stage times of each level, from its build folder's ``times.txt``, are
listed in the following table. The lane ran at 14 threads alone; the top
runs at 11 threads beside the lane's sign-off and ECO revision.

========================  ===========  ===========
Stage                     ldl_lane     ldl_top
========================  ===========  ===========
Synthesis                 101 s        28 s
Floorplan and grid        34 s         43 s
Global placement          744 s        761 s
Placement                 84 s         386 s
Clock tree and repair     384 s        637 s
Global route and repair   1,150 s      2,192 s
Detailed route            3,546 s      running
ECO stage                 522 s        \-
Swap stage                530 s        \-
Finish                    40 s         \-
Views, each corner        389-400 s    \-
========================  ===========  ===========

The lane's layout step took 7,742 s in all, and the mutant proofs beside it
785 s (12 proved). The lane's ECO stage made 2 flavor swaps and kept every
wire, and its swap stage met every corner in four passes with 11 swaps.

3 Status at the stop
====================

The steps that had ended when this record was written, with their wall
times from ``build/signoff_checks/times.txt``:

.. code-block:: text

   PASS mutant_proofs    785 s
   PASS lane_layout     7742 s
   PASS ldl_lane        4273 s   SIGNOFF PASS ldl_lane: 28 passed
   PASS scan_shift_lane  154 s
   PASS targets_lane     180 s
   FAIL clock_slew_lane  341 s   worst 64.6 ps at clk_macro_leaf0/A at SS, 2 pins over 60 ps

The lane's sign-off reads setup +31.2 ps at SS and hold +7.4 ps at FF, 38.7
mW and 0.38% of IR drop. Its targets pass: utilization 54.4%, outline
1.956:1, no port off its edge, SLVT 0.2%, and 1 endpoint with 13 instances
below 32 ps against 1,887 allowed. The clock slew miss is finding C13 of
the design review: the macro branch's trunk drives its far leaf buffers 73
and 76 um away with no repeater.

The lane's ECO round at 1.017 ns made 3 flavor swaps and kept every wire
(489 s), and its finish was running. The top's tree stage kept the lanes'
pins at 401 ps early at FF and 637 ps late at SS, as in trial T13c, and its
global route ended with no overflow, setup +7.1 ps and hold +9.0 ps in the
stage report. Its detailed route was at 70% of its first pass.

The run was still going when this record was written. Its top, its ECO
revision, the top's own checks and the wall time of the whole run are not
yet known.

4 End of the run
================

After this record was first written the lane's ECO revision passed its own
steps, and the top's detailed route ended. The session then stopped, which
ended the run in the top's ECO stage:

.. code-block:: text

   PASS eco_lane_layout      1778 s
   PASS ldl_lane_eco         5802 s   SIGNOFF PASS ldl_lane_eco: 29 passed
   PASS scan_shift_lane_eco
   ran  targets_lane_eco      159 s

The top's detailed route took 5,349 s at 11 threads and left no violation.
Its ECO stage added 43 cells and was routing all 50,568 nets again when the
run was stopped, so no ``8_eco.odb`` was written. The top's sign-off, its
own checks and its ECO revision were not run. The verdict of
``targets_lane_eco`` was not read before the build folder was lost with the
machine.
