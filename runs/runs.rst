.. ============================================================================
.. runs.rst
.. Table of the implementation runs
.. ============================================================================

=========
Run table
=========

1 Runs
======

Every run that decided something is listed in the following table. Slack is
at SS (0.63 V, 100 C) with 5% derates and 31.5 ps of setup uncertainty at
1.050 ns. Before the clock tree the clocks are ideal. Area counts standard
cells without the macros. A dash marks a figure that the stage does not
produce.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - S1
     - ldl_lane
     - Synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 78,563
     - 15,500
     - `Lane placement, first RTL <lane_place_1.rst>`_
   * - P1
     - ldl_lane
     - Detailed placement
     - -378.6
     - -108.3
     - -7.6
     - \-
     - \-
     - 82,466 (synthesis)
     - 17,259
     - `Lane placement, first RTL <lane_place_1.rst>`_
   * - P3
     - ldl_lane
     - Detailed placement
     - -26.1
     - -0.14
     - -10.3
     - \-
     - \-
     - 56,481 (synthesis)
     - 14,398
     - `Lane placement, second RTL <lane_place_2.rst>`_
   * - P4
     - ldl_lane
     - Detailed placement
     - +15.7
     - 0.00
     - -10.4
     - \-
     - \-
     - 56,569 (synthesis)
     - 14,448
     - `Lane placement, second RTL <lane_place_2.rst>`_
   * - T1
     - ldl_top
     - Synthesis, lanes as black boxes
     - \-
     - \-
     - \-
     - \-
     - \-
     - 17,099
     - 2,390
     - `Lane placement, second RTL <lane_place_2.rst>`_
   * - B1
     - ldl_top
     - Testbench under ``signoff``, 12 runs
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `Testbench <bench_1.rst>`_

Hold is read before the clock tree and before hold repair, so it is given
only to show the size of the repair to come. Run P2 was a placement of an
intermediate RTL and decided nothing, so it is not listed. Run P4 is the
flow of ``make ci`` on a clean clone of the committed RTL.
