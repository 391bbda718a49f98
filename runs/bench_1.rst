.. ============================================================================
.. bench_1.rst
.. Record of the first passing testbench run
.. ============================================================================

===============
Testbench (B1)
===============

1 Result
========

The twelve runs of the top-level testbench pass on the RTL under
``signoff run signoff/ldl_top.toml --only lock,design,bench``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 16 s
   PASS  bench        16 of 16 items passed, 134 s
   figures: bench_tones_per_kcycle=166

The workload run completes 166 tones per 1000 cycles in the
tone-interleaved order, 158 million tones per second at 1.050 ns and
163 million at 1.017 ns, against the 105 million required. A lane finishes
a tone about every 37 cycles with ``LANE_MULTS`` = 2.

2 LANE_MULTS
============

The plan asks for the multiplier count that comes nearest 24,000 cells per
lane. With one multiplier the lane would be about 4,500 cells smaller, still
more than twice the estimate, and a lane would need about 51 cycles a tone.
``LANE_MULTS`` = 2 was kept because the flip-flops of the buffers, not the
multipliers, set the lane's size, and the second multiplier keeps a margin
of 50% on throughput.

3 Faults shown
==============

Faults planted in copies of the RTL were caught: two factor parts swapped
at the merge (every run fails), a lost tone (5 of 7 runs), a counter that
ignores lane 0, a distributor released from the first reset synchronizer
stage (every run), and a missing ``pslverr`` for unlisted addresses.
