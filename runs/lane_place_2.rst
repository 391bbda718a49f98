.. ============================================================================
.. lane_place_2.rst
.. Record of the lane placement after the timing changes
.. ============================================================================

===================================
Lane placement, second RTL (P3, T1)
===================================

1 Result
========

The RTL changes of run P1's record brought the lane within the target of the
placement stage, a WNS no worse than 5% of the period (-53 ps). The lines of
the reports were:

.. code-block:: text

   56481 1.33E+04 cells
   Design area 14398 um^2 51% utilization.
   worst slack max -26.09
   tns max -136.74
   worst slack min -10.26

The lane core is 237.0 x 118.8 um (die 241.3 x 123.1 um), a ratio of 2.0.
Global placement took 810 s. The flow's checks passed: no unmatched name in
the constraints, no unconstrained endpoint, four legal macros, no open
supply pin.

The same RTL gives the top's own logic 17,099 cells (2,390 um2) with the
eight lanes as black boxes.

2 Remaining paths
=================

Eleven endpoints fail, all in the reciprocal's normalization register. The
worst path starts at the scheduler's pivot select, crosses an OR tree that
finds the leading one, and fans out through a buffer tree to the shift:

.. code-block:: text

   u_scheduler/pivot_select[15]        QN    121.9 ps
   place7773 (BUFx2)                        235.5 ps
   _52682_ (OR5x1)                          420.6 ps
   place4612 (BUFx3)                        648.8 ps
   u_recurrence/u_reciprocal/normalized_used[10]/D  1002.2 ps
   slack                                    -26.1 ps

The next step is to move the pivot select one stage earlier, so that the
leading-one search starts from a register. Timing repair with SLVT has not
been run, so these endpoints are also within reach of repair.

3 Not run
=========

No clock tree, routing or extraction. Hold repair has not been run. The
lane outline and the utilization are those of placement, not of the routed
lane.
