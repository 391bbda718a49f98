.. ============================================================================
.. lane_route_1.rst
.. Record of the first lane pass from placement to GDS
.. ============================================================================

==================================================
Lane to GDS, first pass (P5, C1, G1, R1, E1)
==================================================

1 Placement with one multiplier (P5)
====================================

``LANE_MULTS`` is 1 from this run on. Synthesis gives 51,828 cells
(12,700 um2) against 56,569 with two multipliers, and the floorplan script
sizes the core to 231.2 x 116.1 um (die 235.5 x 120.4 um). Placement in
functional mode (``scan_en`` held at 0) reported:

.. code-block:: text

   Design area 13727 um^2 51% utilization.
   worst slack max -21.88
   tns max -122.92
   worst slack min -9.69

The paths that fail end in the multiplier's partial-product register and are
left to timing repair after the clock tree.

The first clock tree on this placement showed 83 ns of slew on the scan
enable pins of the flops. Both modes hold ``scan_en`` by case analysis, and
repair leaves a constant net alone, so its 9,600 pins had no buffer tree.
The placement stage now takes the case off for ``repair_design`` and reads
the constraints again afterwards. A run record of the second placement is
not kept, because its report was made before the constraints were read
again and timed ``scan_en`` at the functional clock.

2 Clock tree (C1)
=================

The macros' clock pins are taken off the net before the tree is built, so
that the tree builder balances the registers alone. The macro branch is a
``BUFx12`` trunk between the macros and a ``BUFx8`` at each macro's clock
pin, since each pin loads 25 fF. A first branch with one ``BUFx4`` for all
four pins gave 195 ps of slew and clocked the macros 35 ps after the
registers. The branch taps the tree net whose early arrival comes nearest
the registers' mean arrival less the lead, and moves once while the lead is
off:

.. code-block:: text

   cts: macro branch on delaynet_15_clk, lead 57.3 ps at FF
   cts: macro branch on delaynet_14_clk, lead 71.7 ps at FF
   cts: registers' mean arrival 173.6 ps early, 339.8 ps late; macros 101.9 ps early, 200.8 ps late
   cts: macro lead 71.7 ps early (FF), 139.0 ps late (SS)
   cts: hold repair added 2532 cells
   cts: 0 macro inputs are driven by hold buffers

No hold buffer drives a macro input (design review finding R7). Setup repair
with 25 ps of margin and hold repair with 8 ps at FF in functional mode, then
hold repair in shift mode, gave:

.. code-block:: text

   Design area 14331 um^2 53% utilization.
   worst slack max 23.59
   worst slack min 2.26

The registers behind the staging buffer's clock gates arrive about 140 ps
before the others, because the gates are leaves of the main tree. The worst
setup endpoints are the gates' enables, which have the 23.6 ps above.

3 Global and detailed route (G1, R1)
====================================

Global route on M2 to M6 with the platform's adjustment of 0.25 had no
overflow. Usage was 40% on M2, 34% on M3, 24% on M4, 8% on M5 and 24% on M6,
566,120 um in all. Repair on the routed parasitics found 89 setup and 148
hold endpoints and fixed them with 6 buffers, 173 resized cells and 152 hold
buffers:

.. code-block:: text

   worst slack max 20.20
   tns max 0.00

Detailed route ran six iterations in 78 minutes on 8 threads and ended
clean, with no antenna violation:

.. code-block:: text

   Number of violations = 19189, 3572, 2980, 140, 9, 0
   Found 0 net violations.
   Found 0 pin violations.

Most of the violations of the early iterations were end-of-line keep-outs on
M2 (1,458 of 2,980 after the third iteration).

4 Routed ECO (E1)
=================

Two faults were found on the routed database and are mended by the ECO stage
that follows detailed route:

- The scan enable's buffer tree had one driver at 374 ps of slew against the
  Liberty limit of 320 ps, for the same reason as in section 1: global route
  repairs with ``scan_en`` held by case analysis. The ECO takes the case off
  for ``repair_design``.
- In functional mode a chain's output port is driven from the chain's last
  flop, which can lie at the far end of a lane. At the top the path from
  lane 7 to the north pins took 1.4 ns against the functional budget. Each
  chain's output is now gated by ``scan_en``, so that it is 0 in functional
  mode. Stitching adds the gates, and the ECO adds them to a database that
  was stitched before, as this one was.

The ECO stage did not finish in the session. Its detailed route works on
the whole lane, about 17 minutes an iteration on 8 threads, and both
attempts stopped with DRT-1231 (a pin without an access point on a net that
the round did not touch) after two iterations with 437 and 288 violations.
The stage now removes that net's wires and routes again; in the second
attempt that step failed to find the pin by the escaped name that the
router prints, which is mended and seen to find it on this database, but
the stage has not run to the end. The lane of runs R1 and L1 was therefore
finished from the routed database: its ``8_eco.odb`` is a copy of
``8_route.odb``, its scan outputs are not gated and the scan enable's slew
is not repaired.
