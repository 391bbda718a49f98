.. ============================================================================
.. lane_route_3.rst
.. Record of the lane's ECO round on its late clock chains
.. ============================================================================

==================================================
Lane ECO round, late clock chains (L6)
==================================================

1 Cause
=======

Sign-off of run L4 left the lane open on one item, port skew at SS (84.7 ps
against 52.5 ps). The clock slew repair after the tree had hung far leaf
groups on chains of repeaters, and two of those chains put 17 port
registers behind the others. Run L6 is the lane's ECO stage with the
late-chain step (``eco_chain_late_ps``) and the way of routing the round
that run T8 introduced: every net is routed again on its own guides, and
the nets that the round changes get new ones. It starts from the routed
database of run R2.

2 Round
=======

.. code-block:: text

   eco: 3585 port registers
   eco: port registers before, clock arrival at SS 311.0 to 428.3 ps, mean 346.4 ps
   eco: chain from clk_repeater15, 3 repeaters, 14 port registers up to 81.9 ps over the mean at SS,
        58.3 ps dropped: clk_repeater17 removed, head on clknet_5_8_0_clk_regs
   eco: chain from clk_repeater18, 3 repeaters, 3 port registers up to 75.7 ps over the mean at SS,
        55.7 ps dropped: clk_repeater20 removed, head on clknet_5_8_0_clk_regs
   [INFO RSZ-0046] Found 204 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 133 hold buffers.

The first run of the round (L6a) routed to 0 violations in 73 minutes at
10 threads (peak 27.1 GB) and then stopped on its last lines, because the
round's script was edited while it ran and the interpreter read on into
the new text (``invalid command name "wires"``). make deleted its
database. Run L6 is the same round with the committed script, which also
estimates from placement under the extraction (``top_route_4.rst``,
section 1). Its hold repair was the same: 204 endpoints and 133 buffers.
The global route stage has changed since run R2 (``top_route_4.rst``,
section 2), so the lane's stages up to detailed route were kept from run
R2 (``make -o build/ldl_lane/8_route.odb``). A rebuild from a clean checkout
routes the lane with the new stage.

3 Route and finish
==================

Run L6 routed every net again on its guides in 77 minutes at 10 threads
(peak 26.8 GB) and ended with 0 violations. The round added 182 cells to
the 60,187 of run R2. The flow's own report on the final database reads
setup +8.6 ps and hold -10.7 ps at FF. It times both corners in one
session, which has read hold worse than sign-off before (run L1).

The views were written again with the scan chains' arcs (``scan_in``,
``scan_en`` and the gated ``scan_out``), one corner a session. The abstract
LEF came out byte for byte that of run R2.

4 Sign-off
==========

A first ``signoff run --only clocks,slack`` passed every item and failed
only on the pending row of the port skew, which was then removed:

.. code-block:: text

   port_skew/func/SS/clk   0.042955 ns (at most 0.0525), 0 of 3605 port registers over
   port_skew/func/TT/clk   0.034524 ns
   port_skew/func/FF/clk   0.029838 ns
   slack                   36 of 36 items passed: setup +8.6 ps at SS, hold +0.4 ps at FF

Run L4 had 84.7 ps of port skew at SS with 17 registers over.

The full run with ``--record`` then passed, in 88 minutes at 3 cores:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   figures: power_mw=38.774 setup_slack_ns=0.00858 hold_slack_ns=0.000402 cell_area_um2=8625.8
   SIGNOFF PASS ldl_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its bench, coverage and mutants ran on the RTL with the readback change of
the top (``runs.rst``, section 2), which the lane's testbench includes.
Hold at FF passes by 0.4 ps, the smallest margin of the lane.

5 Own checks
============

.. code-block:: text

   scan shift (tests/scan_shift)   8 passed, 0 failed: 4 chains, 9,634 flops, both resets high and low
   targets                         clean: utilization 53.4%, outline 1.956:1, pins 0 of 497 off edge,
                                   SLVT 0.3%, eco_margin 1 endpoint and 12 instances below 32 ps (limit 1,811)
   clock slew, func and shift      clean: worst 56.1 ps at SS (clk_macro_leaf1/A), 47.1 ps at TT, 43.3 ps at FF

The lane is signed off at 1.050 ns. Its views of run L6 are the ones that
the top of run T9 reads.
