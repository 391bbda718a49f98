.. ============================================================================
.. lane_route_2.rst
.. Record of the lane rebuilt with the committed scripts
.. ============================================================================

==================================================
Lane to GDS, second pass (C2, G2, R2)
==================================================

1 Why the lane was rebuilt
==========================

The lane of runs R1 and L1 was built with earlier scripts: its chain outputs
were not gated, its scan enable's tree missed the slew limit after global
route, and its clock tree had 43 pins over 60 ps at SS, the worst a clock
gate 118 um from its ``BUFx8`` driver (138 ps). Runs C2 to R2 build the lane from
synthesis with the committed scripts, so that the chain outputs are gated at
stitching, global route repairs the scan enable's tree with its case taken
off, and the clock slew repair of ``cts.tcl`` follows the tree.

Synthesis was rerun once more after ``synth.tcl`` gained the switch that
turns clock gating off for the top; the lane's netlist from the new script
is byte for byte the one of run C2's synthesis (``cmp``), so the later stages were
kept and their content stamps renewed.

2 Clock tree (C2)
=================

.. code-block:: text

   cts: 4 macro clock pins taken off the tree
   cts: slew round 1, 12 nets over 50.0 ps at SS: 2 gates and 1 buffers sized up, 16 repeater chains
   cts: slew round 2, 0 nets over 50.0 ps at SS: 0 gates and 0 buffers sized up, 0 repeater chains
   cts: slew round 1, 0 nets over 50.0 ps at SS: 0 gates and 0 buffers sized up, 0 repeater chains
   cts: branch of u_store/u_cov0/u_macro/clk on delaynet_15_clk, lead 66.0 ps at FF
   cts: registers' mean arrival 182.4 ps early, 358.7 ps late; macros 116.4 ps early, 227.7 ps late
   cts: macro lead 66.0 ps early (FF), 131.0 ps late (SS)
   cts: hold repair added 2266 cells
   cts: 0 macro inputs are driven by hold buffers
   worst slack max 23.55
   worst slack min 7.90

The project's clock slew check on this database, with placement
parasitics, read a worst of 55.3 ps at SS (the macro branch's trunk), 45.6
ps at TT and 41.4 ps at FF, with no pin over 60 ps.

3 Global route (G2)
===================

Global route converged with no overflow. Its repair found one slew miss, on
the scan enable's tree, and buffered it:

.. code-block:: text

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
   Design area 14326 um^2 53% utilization.
   worst slack max 25.59
   worst slack min -36.70

The hold figure is the report's, which reads the database again with
global-route parasitics; the stage's own hold repair ended without a miss.
Run L1's global route read -24.0 ps the same way and signed off at +3.0 ps.
