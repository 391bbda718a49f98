.. ============================================================================
.. lane_place_1.rst
.. Record of the first lane synthesis and placement
.. ============================================================================

==================================
Lane placement, first RTL (S1, P1)
==================================

1 Result
========

The first complete lane RTL, with ``LANE_MULTS`` = 2, was synthesized with
ABC mapping for delay and placed on the floorplan of the plan. The synthesis
statistics and the placement report gave these lines:

.. code-block:: text

   78563 1.55E+04 cells
   11032 3.22E+03   DFFHQNx1_ASAP7_75t_R
   Design area 17259 um^2 53% utilization.
   worst slack max -378.63
   tns max -108252.79

Global placement took 1,306 s.

2 Diagnosis
===========

The failing paths were grouped by start and end register. The worst groups
are listed in the following table.

===============================================  ==========  =========
Start to end                                     Worst (ps)  Endpoints
===============================================  ==========  =========
scheduler slot state to array operands           -378.6      192
array result tag to recurrence entry and pivot   -347.9      47
array result tag to scheduler slot state         -224.7      about 60
clock-gated register to scheduler slot factor    -116.8      205
scheduler slot state to staging head data        -107.5      250
``out_ready`` to scheduler occupancy             -107.6      3
===============================================  ==========  =========

In the worst path an arbitration decision of the scheduler drove the operand
multiplexers of the array through a buffer tree of five stages, about 400 ps
for the fan-out alone. The result tag of the array was decoded and used to
select the write-back in the same cycle. Both are RTL structure, which no
repair can fix.

The cell count was three times the plan's estimate of 24,000. The
eleven thousand flip-flops were mostly the staging buffer (3,700), the tone
contexts with their copies of the layer vectors (3,800) and the pipeline
registers of the recurrence and array.

3 Fix
=====

The RTL was changed: the grant and the multiplexed operands are registered,
the write-back enables are decoded a stage ahead of the data, ``out_ready``
feeds only a register, a high-fan-out control flop is duplicated, and
``rst_n`` is registered at the pin with replicated reset flops. The layer
vectors stay in the staging buffer instead of being copied into the
contexts. Run P3 in the run table gives the result.
