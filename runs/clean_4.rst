.. ============================================================================
.. clean_4.rst
.. Record of run R5: sign-off of the two-multiplier repair
.. ============================================================================

================================================
Run R5: sign-off after the two-multiplier repair
================================================

1 Setup
=======

Commit 37e414c changes the scheduler's two-multiplier branches (design
review, C22) and no flow file. Synthesis of both levels on that commit, in
a fresh clone, gives netlists equal byte for byte to run R4's:

.. code-block:: text

   cmp build/ldl_lane/1_synth.v rel4_build/ldl_lane/1_synth.v   (no difference)
   cmp build/ldl_top/1_synth.v  rel4_build/ldl_top/1_synth.v    (no difference)

Every stage after synthesis reads the netlist and the flow's own files, so
``make`` would lay out the same databases again. Run R5 is therefore
``signoff run --record`` of each level, in a fresh clone of 37e414c whose
build folder is run R4's, together with the tests that read the RTL: the
lane rate test, the power-up test and the mutant proofs. The own checks of
run R4 on the layouts (scan shift, four-state, targets, clock slew, flat
timing) read no RTL and were not run again. Later commits change documents
only.

2 Results
=========

The results are listed below, with wall times on 15 cores shared by the
steps.

.. code-block:: text

   PASS mutant_proofs     47 s   6 of 6
   PASS lane_rate         49 s   LANE_MULTS 1: 47.97 cycles per tone, limit 49.00
                                 LANE_MULTS 2: 24.00 cycles per tone, limit 25.50
   PASS power_up          80 s   6 of 6
   PASS ldl_lane        2890 s   SIGNOFF PASS ldl_lane: 28 passed; not applicable: frozen, antenna,
                                 rebuilt, levels, faults, record
   PASS ldl_lane_eco    2837 s   SIGNOFF PASS ldl_lane_eco: 29 passed; not applicable: antenna,
                                 rebuilt, levels, faults, record
   PASS ldl_top         4787 s   SIGNOFF PASS ldl_top: 29 passed; not applicable: frozen, antenna,
                                 rebuilt, faults, record

Sign-off's figures equal run R4's, and the recorded figures in
runs/signoff.csv are unchanged: lane setup +4.7 ps at SS and hold +10.0 ps
at FF, lane ECO revision setup +8.5 ps and hold +10.0 ps at 1.017 ns, top
setup +3.2 ps at SS and hold +0.9 ps at FF. The lane's bench kills 90% of
its mutants and covers 99.75% of lines, the top's 93.3% and 99.84%.

The top's ECO revision was not signed off again, since run R4's fails
(design review, C20).
