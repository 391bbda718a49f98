.. ============================================================================
.. integration.rst
.. Notes for integrating the engine into the modem
.. ============================================================================

=========================
Abergele-LDL integration
=========================

1 Hand-off views
================

The block is delivered as one hard macro, ``ldl_top``, in two revisions. The
base revision runs ``clk`` at 1.050 ns (952.32 MHz) and the ECO revision at
1.017 ns (983.04 MHz). Each level of each revision has the views listed in
the following table, in its own build folder.

=========================  ==========================  ==============================
Level and revision         Folder                      Built by
=========================  ==========================  ==============================
``ldl_lane``, base         ``build/ldl_lane/``         ``make gds views LEVEL=ldl_lane``
``ldl_top``, base          ``build/ldl_top/``          ``make gds views LEVEL=ldl_top``
``ldl_lane``, ECO          ``build/ldl_lane_eco/``     ``make eco-lane``
``ldl_top``, ECO           ``build/ldl_top_eco/``      ``make eco-top``
=========================  ==========================  ==============================

The files of one folder are given in the following table. The top's views
read the lane's views of the same revision.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - Layout
     - ``9_final.gds``
     - The top with the eight lanes merged, or the lane alone
   * - Abstract
     - ``LEVEL.lef``
     - Outline, pins and blockages
   * - Timing
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - Functional mode, each corner written in its own session
   * - Netlist
     - ``9_final.v``
     - The top's netlist has the lanes as instances
   * - Parasitics
     - ``9_final.spef``, and sign-off's own per corner
     - Extracted wiring
   * - Constraints
     - ``constraints/LEVEL.sdc`` (base), ``LEVEL.sdc`` in the ECO folder
     - Both modes

The timing views serve both modes. They are written from the functional
constraints with the case on ``scan_en`` lifted, so they keep the arcs of
the scan chains: the checks of ``scan_in`` and ``scan_en`` and the arcs to
``scan_out``. A chain's output is gated by ``scan_en``, and the views carry
no function to pass that constant on. In functional mode a level above
holds ``scan_in`` at 0 and states the 0 at each ``scan_out`` pin by case
analysis, as ``constraints/ldl_top.sdc`` does for the lanes. Because that
case stays in the top's functional constraints, the top's own views have
arcs to ``scan_out[35:32]`` only, and its shift-mode timing from the lanes'
chains rests on the top's sign-off in shift mode.

2 Clocks and resets
===================

``clk`` and ``pclk`` are asynchronous. Both must run while their reset is
low, because both edges of each reset are synchronized on its own clock.
``pclk`` may stop between APB accesses, and ``clk`` while the engine is idle
and no access to a ``clk``-domain register is in progress. Both domains keep
their state. ``rst_n`` must stay low for at least 16 ``clk`` cycles and
``presetn`` for at least 4 ``pclk`` cycles. After every scan shift a
functional reset must follow, because the resets are held inactive while
``scan_en`` is 1. ``rst_n`` may be low when ``scan_en`` falls. It then stays
low for 16 ``clk`` cycles after ``scan_en`` falls.

3 Port timing
=============

Port budgets count from the mean clock arrival at the port registers of the
block. The clock insertion delay of the block is therefore not part of the
budget, and the SoC clock tree must balance the block's ``clk`` pin against
the estimator and detector as for any register at that insertion delay.
The mean clock arrival at the port registers of run T11h, the latest top at
sign-off (SIGNOFF PASS) and not yet the release, is given in the following
table (``signoff`` figures, both modes alike). The skew between all of the
top's registers is 93.8 ps, and between its port registers 27.6 ps. The
release run will replace these figures.

======  ===============  ================
Corner  ``clk`` (ns)     ``pclk`` (ns)
======  ===============  ================
SS      0.981            0.096
TT      0.754            0.069
FF      0.624            0.054
======  ===============  ================

The ``clk`` pin is on the north edge above the east strip, and
``pclk`` on the north edge with the APB pins. The estimator stream may use
65% of the period outside the block, the detector stream 40% and APB 50% of
``pclk``.

4 Stream use
============

The estimator must send RBs in groups of eight consecutive RBs in the
tone-interleaved order of the interface specification (section 4.1) to reach
the stated throughput. The detector may apply back-pressure at any time and
for any length without loss.

5 Pins
======

The pins stand in the order in which the floorplan scripts place them. The
tables are generated from the floorplan databases by ``make pin-tables``.
Both revisions have the same pins.

5.1 Lane
--------

.. include:: pins_ldl_lane.rst

5.2 Top
-------

.. include:: pins_ldl_top.rst

6 Revisions
===========

The ECO revision is made by timing ECO rounds on the routed base of each
level. Function, floorplan, outline, pins, pin order, macro placement and
clock tree are those of the base. The lane's rounds swap cells between
flavors, resize and buffer them, and the top's swap flavors only; each
level's finish then swaps flavors at sign-off's corners and may take hold
buffers out (the swap stage). All of it stays within 3% of each level's
instances, and every instance that a round touches is listed in
``eco_N_touched.csv`` of the ECO folder. The ECO constraints are the base constraints with the period of
1.017 ns and a setup uncertainty of 30.5 ps. The port budgets keep their
shares of the period.

Each revision is rebuilt from a clean checkout. ``make gds views`` builds
the base of a level, and ``make eco-lane`` and ``make eco-top`` build the
ECO revision from the routed bases. ``make signoff`` builds both revisions
and signs them off.

