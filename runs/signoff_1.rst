.. ============================================================================
.. signoff_1.rst
.. Record of the first sign-off run of the lane
.. ============================================================================

=============================================
Sign-off of the lane and the top (L1)
=============================================

1 Lane
======

``signoff run signoff/ldl_lane.toml -j 6`` ran every check on the routed
lane of run R1 (finished from the routed database without the ECO stage,
see the lane's run record). It took 30 minutes and ended ``SIGNOFF FAIL``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  crossings    2 of 2 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 25 pins over; worst _88991_/SE 0.3646 ns (at most 0.32)
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   FAIL  gatesim      0 of 24 items passed
           fail synth/test=workload: fails from seed3, ones: ldl_merge.sv:186: Assertion failed
   PASS  mutants      2 of 2 items passed

The main figures of the run are listed in the following table.

================================  ==========================
Figure                            Value
================================  ==========================
Setup slack, func, SS             +34.4 ps
Hold slack, func, SS / TT / FF    +13.7 / +12.6 / +3.0 ps
Setup slack, shift, SS            +4.24 ns
Utilization                       53.5%
Die                               235.494 x 120.42 um
Core                              231.174 x 116.1 um
Cells at synthesis                51,824
Power, sustained workload, TT     38.8 mW (20.8 mW in macros)
Static IR drop                    0.38% (2.6 mV)
Router violations                 0
DRC markers outside stock rules   0
Lines and branches covered        100% and 100%
Mutants caught                    86.7%, 85.0% in control
================================  ==========================

The rows ``ldl_lane:slack``, ``routing``, ``drc`` and ``lvs`` of the
pending list were no longer needed and are removed. The lane's own checks
ran on the same database and passed: the targets (utilization 53.5%,
outline 1.956:1, no pin off its edge, SLVT 0.3%, no endpoint below 32 ps
of setup slack), and the scan shift simulation through the four chains of
2,408 and 2,409 flops with both reset ports high and low.

2 Faults found
==============

Two checks fail:

- ``electrical``: the scan enable's buffer tree has 25 pins at 365 ps of
  slew against the Liberty limit of 320 ps at SS. Global route repairs with
  ``scan_en`` held by case analysis and leaves its net alone. The ECO stage
  takes the case off for repair, but its detailed route did not finish in
  the session.
- ``gatesim``: the top's RTL checks in the merge, the distributor and the
  order buffer fire in the first cycles of a random start state, before
  the reset has reached the lanes. Starting them once the unit has been in
  reset was not enough (4 of 24 items still failed in the distributor's
  credit check, since a reset stage can start low for a cycle while the
  lanes run on), so they now start after four cycles in reset. With that,
  ``signoff run signoff/ldl_lane.toml --only gatesim`` passed 24 of 24
  items on the same netlists.

The own clock slew check fails too: 43 clock pins are over 60 ps at SS, the
worst 138 ps at the clock pin of a clock gate. The tree builder clustered
the few clock gates on the upper tree by arrival, so one ``BUFx8`` leaf at
x = 105 um drives gates at x = 30 um and x = 223 um through 37 fF of wire.
The tree needs a bound on the clusters' diameter there, or a clock slew
limit in the constraints that repair honours.

The ``record`` check needs ``runs/signoff.csv``, which only a full run with
``--record`` writes. That run was not made.

3 Top
=====

``signoff`` was not run on the top: its global route did not converge (see
the top's run record), so there is no routed database or GDS of the top.
