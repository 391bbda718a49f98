.. ============================================================================
.. integration.rst
.. Notes for integrating the engine into the modem
.. ============================================================================

=========================
Abergele-LDL integration
=========================

1 Hand-off views
================

The block is delivered as one hard macro, ``ldl_top``, with the views listed
in the following table. ``make gds views LEVEL=ldl_top`` builds them from a
clean checkout, after the lane's own views. The lane's views of the same
names under ``build/ldl_lane/`` are what the top reads.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - Layout
     - ``build/ldl_top/9_final.gds``
     - Top with the eight lanes merged
   * - Abstract
     - ``build/ldl_top/ldl_top.lef``
     - Outline, pins and blockages
   * - Timing
     - ``build/ldl_top/ldl_top_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Functional mode, each corner written in its own session
   * - Netlist
     - ``build/ldl_top/9_final.v``
     - Top netlist, lanes as instances
   * - Parasitics
     - ``build/ldl_top/9_final.spef``
     - Extracted top wiring
   * - Constraints
     - ``constraints/ldl_top.sdc``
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
``rst_n`` must stay low for at least 16 ``clk`` cycles and ``presetn`` for
at least 4 ``pclk`` cycles. After every scan shift a functional reset must
follow, because the resets are held inactive while ``scan_en`` is 1.

3 Port timing
=============

Port budgets count from the mean clock arrival at the port registers of the
block. The clock insertion delay of the block is therefore not part of the
budget, and the SoC clock tree must balance the block's ``clk`` pin against
the estimator and detector as for any register at that insertion delay. The
insertion delay and skew of the delivered block are given in the run
records. The ``clk`` pin is on the north edge above the east strip, and
``pclk`` on the north edge with the APB pins. The estimator stream may use
65% of the period outside the block, the detector stream 40% and APB 50% of
``pclk``.

4 Stream use
============

The estimator must send RBs in groups of eight consecutive RBs in the
tone-interleaved order of the interface specification (section 4.1) to reach
the stated throughput. The detector may apply back-pressure at any time and
for any length without loss.
