.. ============================================================================
.. lane_place_2.rst
.. Record of the lane placement after the timing changes
.. ============================================================================

=======================================
Lane placement, second RTL (P3, P4, T1)
=======================================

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

The RTL was changed once more: the leading-one search and the shift of the
reciprocal now span two register stages. Run P4, the flow of ``make ci`` on a
clean clone of that RTL, meets the period at placement without timing
repair:

.. code-block:: text

   56569 1.34E+04 cells
   Design area 14448 um^2 51% utilization.
   worst slack max 15.67
   tns max 0.00
   worst slack min -10.43

The worst endpoint is the recurrence's overflow flag. The lane core is
237.2 x 119.1 um in P4. Of 57,268 placed cells 2,186 are LVT and none is
SLVT. Global placement took 850 s.

3 Not run
=========

No clock tree, routing or extraction. Hold repair has not been run. The
lane outline and the utilization are those of placement, not of the routed
lane.
