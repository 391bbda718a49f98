.. ============================================================================
.. verification.rst
.. Testbench runs, model checks and known weaknesses
.. ============================================================================

===========================
Abergele-LDL verification
===========================

1 Reference model
=================

The bit-exact model implements factoring, the four rank-one updates of a
tone and the stream behaviour of the interface specification. ``make
model-check`` compares its fixed-point results with a floating-point LDL on
2,000 random covariances and tones within the stated input range and fails
when any factor entry is more than 16 LSB off. A bound of 1 LSB makes it
fail, as it must.

2 Testbench runs
================

The top-level testbench ``ldl_tb`` checks every factor bit for bit against
vectors that ``tests/gen_cases.py`` writes from the model, and every counter
against bounds built from the times of the events. Its runs are listed in
the following table. Seeds change only the timing: the ``pclk`` phase, gaps,
``det_ready`` patterns and reset placement.

================  ==============================================================
Run               Checks
================  ==============================================================
workload          12 groups of 8 RBs with 12 tones each in the tone-interleaved
                  order, ``est_valid`` always 1, ``det_ready`` 97%. Prints
                  ``FIGURE tones_per_kcycle``
frequency         8 RBs of 12 tones in frequency order. Prints its rate
framing           Every row of the framing table, 60 random fragments, and
                  ``rst_n`` at 7 points around a tone. ``DROPPED`` and the
                  other counters
resets            Each reset alone during traffic, both at minimum length,
                  ``rst_n`` swept over 12 points of an APB access, ``presetn``
                  over 10 points of a ``CTRL`` write, accesses and beats in the
                  first cycle after each reset, outputs sampled at the reset
                  edge
backpressure      ``det_ready`` at 0 for 3,000 cycles under full traffic, then
                  random and bursty. No loss, duplicate or reordering
covariance        A covariance replaced twice behind queued and in-flight tones
                  of its RB, unloaded RBs, faulty covariances, overflow tones
registers         Readback of all four stores in every lane, reads racing a
                  reload, counters during traffic, ``CLEAR`` and ``HOLD`` in
                  traffic, 8 lone second beats in consecutive cycles,
                  unlisted addresses, writes to read-only registers
================  ==============================================================

The runs ``resets``, ``framing``, ``backpressure``, ``covariance`` and
``registers`` run a second time with another seed, so the bench has twelve
runs. Every run also checks that the detector beat holds while
``det_ready`` is 0 and that ``est_ready`` and ``det_valid`` change only just
after a rising ``clk`` edge.

3 Faults and mutants
====================

Faults planted by hand in copies of the RTL were each caught by at least one
run: two factor parts swapped at the merge, a lost tone, a counter that
ignores lane 0, the distributor released from the first reset synchronizer
stage, and a missing ``pslverr`` for an unlisted address.

The mutant draw of ``signoff`` passes at both levels, but eleven mutants
survive. They are listed in the following table and each needs a better
test.

.. list-table::
   :header-rows: 1

   * - Level
     - Place
     - Mutant
   * - ldl_lane
     - reciprocal, leading-one window
     - one input bit stuck at 1
   * - ldl_lane
     - scheduler, pivot clamp state
     - state compare stuck at 1
   * - ldl_lane
     - scheduler, row operation pointer
     - bit 0 inverted
   * - ldl_lane
     - scheduler, factor wait on tone start
     - loaded flag stuck at 0
   * - ldl_lane
     - scheduler, readback store select
     - stuck at 0
   * - ldl_lane
     - scheduler, tone finish
     - tag bit compare stuck at 1
   * - ldl_lane
     - scheduler, products left in factoring
     - two mutants, one bit of the count each
   * - ldl_top
     - staging slot clock gate
     - clock inverted
   * - ldl_top
     - scheduler issue valid of lane 2
     - reset stuck inactive
   * - ldl_top
     - store enable register of lane 1
     - reset stuck inactive

The reset survivors change only the first cycles after reset. The others
point at factoring and readback sequences that the bench exercises too
little.

4 Not tested
============

Scan is held at 0 in the testbench, and no scan shift simulation through
the chains exists yet. Unaligned APB addresses, an ``RBSEL`` write during a
window read and window values of unloaded RBs are not tested. Gate-level
simulation and coverage have not been run.

The flow's own constraint mode gives paths from ``scan_en`` a multicycle of
ten periods, because the tester changes it only between shift cycles. No
proof or testbench assertion covers that exception yet. The ``func`` and
``shift`` modes of sign-off hold ``scan_en`` by case analysis and do not use
it.
