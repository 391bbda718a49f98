.. ============================================================================
.. top_route_2.rst
.. Record of the top's second pass to GDS and its sign-off
.. ============================================================================

==================================================
Top to GDS, second pass (T7)
==================================================

Run T7 took the top from the floorplan to GDS again with the fixes that the
partial sign-off of run T6 called for (``top_route_1.rst``, section 8). The
lane was not placed or routed again. Its ECO stage ran once more with the
corrected extraction, changed nothing and kept the routed database, and its
sign-off run L4 (section 5) leaves only the port skew open.

1 Causes found in run T6
========================

- The scan inputs were never buffered. Functional mode holds them by case
  analysis, and port buffering and repair skip a constant net, so 36 scan
  ports drove their flops or lane pins straight (up to 1.6 ns of slew and
  237 fF on ``scan_in[30]``). The shift-mode hold passes kept that case too,
  since the shift SDC does not lift a case that only the functional SDC
  sets, which left ``scan_in[32]`` 188 ps short of hold in shift mode.
- The top's chains took the pclk and the clk flops in one run, so a chain
  passed from the APB file's pclk flops, whose tree is short, to clk flops
  behind the top's trunk, and missed hold by 698 ps at SS in shift mode.
  Most of the other 25 hold misses of that mode were functional paths of
  the crossings, which the SDC bounded only in functional mode.
- The flow's extraction on the routed top was wrong at the slow corner.
  Extracted in a session with both corners loaded, the slow corner's wires
  kept almost no delay: the path from ``u_lane7/stat_tone`` read +451.8 ps
  there and -154.9 ps with the same extraction written out and read back
  for each corner, which is sign-off's figure to the picosecond. The ECO
  stage's repair and the final report had both been timed so.

2 Changes
=========

- Port buffering, repair and the shift-mode hold passes lift the case on
  the scan inputs as they do on ``scan_en``.
- The top's own chains are split by clock (``scan_domains``): three chains
  of clk flops (1,550 or 1,551 each) and one of the 70 pclk flops, each
  still shorter than a lane chain (2,408 or 2,409). A half band runs in
  5 um columns instead of straight along x. The lane's chains came out
  flop for flop as before (compared on its placement).
- The clock crossings and the reset bounds apply in shift mode too, since
  no chain crosses between the clocks.
- Trunk repeaters 60 um apart instead of 80.
- The ECO stage writes its extraction and reads it back for each corner,
  and the top repairs setup, hold and shift-mode hold there
  (``eco_repair_timing``). A resized cell is no longer locked during
  legalization, and a round that changed anything is routed anew from
  global route (see section 3).

3 Stages
========

.. code-block:: text

   stage          T6                         T7
   placement      WNS -941.2 ps (ideal)      -406.0 ps (ideal)
   clock tree     lane pins 0.45 ns (SS)     lane pins 509.7-510.1 ps late (SS), 292.2-292.4 early (FF)
   global route   WNS -27.9 ps, hold -11.9   WNS -75.9 ps (u_merge/out_ready[7], 1 endpoint), hold -23.9 ps (FF)
   overflow       0                          0
   detailed route 0 violations, 70 min       0 violations, 60 min with antennas (12 threads)

The picture shows the top after the ECO round, before fill: the eight
lanes in their column, the distributor in the west strip with its cluster
at the estimator pins, the merge in the east strip and the APB file at the
north end.

.. image:: ldl_top.png
   :width: 300

The ECO round, timed with its own extraction at each corner:

.. code-block:: text

   repair_design   201 slew violations: 83 cells resized, 25 buffers
   setup           285 endpoints; 961 cells resized; WNS -87.7 ps, 2 endpoints (u_merge/out_ready[7])
   hold (func)     256 endpoints; 210 buffers; WNS -1.3 ps
   hold (shift)    87 endpoints; 87 buffers; WNS +8.0 ps

Its first start stopped in legalization: the resized cells were locked in
place and overlapped their neighbours (296 cells). The second was given the
incremental guides, and the router routed every net again over the old
wires: it stood at 1,031,413 violations after 15 minutes and was stopped.
The third destroyed every signal wire after legalization and routed the
design anew.

The path to ``u_merge/out_ready[7]`` starts at ``u_lane0/out_valid`` at the
north end of the column. The register's next state needs every lane's
``out_valid`` and ``out_last`` in the same cycle (the transfer and the tone
end of the in-order merge), so the path crosses the column whatever the
placement. No repair closes it, and the RTL is frozen.

4 Sign-off of the top (T7)
==========================

``signoff run signoff/ldl_top.toml -j 12 --record`` ran every check on the
database, netlist and GDS of run T7:

.. code-block:: text

   PASS  lock, size, design, equiv, placement, bench, parasitics, corners,
         coverage, grid, macros, gatesim, power, clocks, exceptions, sdc,
         rtl, mutants, lvs, routing, drc, goals
   FAIL  structure    fail unread_input: 21 unread inputs not listed under [[allow]]
   FAIL  crossings    fail unlisted/func: 32 crossings with no [[crossing]] entry:
                      u_lane0.scan_out[3] (asynchronous) to scan_out[3] (clk) ...
   OPEN  electrical   fail slew/func/SS: 151 pins over; worst place13056/Y 0.4664 ns (at most 0.32)
   OPEN  slack        fail setup/func/SS: -0.13064 ns, u_lane0/out_valid to u_merge/out_ready[7]$_SDFF_PN0_/D;
                      99 of 11832 endpoints miss
                      fail hold/func/FF: -0.000208 ns, u_merge/capture[217]$_DFF_P_/QN to
                      u_merge/capture[218]$_DFF_P_/SI; 1 of 11827 endpoints miss
   FAIL  constrained  fail endpoints/func: 32 endpoints are unconstrained: scan_out[0], scan_out[10] ...
   FAIL  ir           fail drop/VSS: 2.6139 % (at most 1.5), 18.3 mV at clk_repeater10 (114.75, 1045.98)
   OPEN  levels       fail ldl_lane: build/signoff/ldl_lane/report.json says OPEN
   SIGNOFF FAIL ldl_top (not signed off): 22 passed; failed: structure, crossings, ir, constrained;
         open: slack, electrical, levels

The run took 95 minutes at ``-j 12``, most of them in the rule deck, which
ran on 658 of the die's 3,286 windows. The constrained and ir failures were
added to ``signoff/pending`` after the run.

Shift-mode hold passes at SS and TT, and misses by 0.2 ps at FF on the same
chain path as functional mode. The scan inputs are buffered: capacitance
and port buffers pass in every mode.

The structure and crossings failures were configuration. The APB inputs
that no register reads (``paddr[1:0]``, ``pwdata[11]`` and
``pwdata[31:14]``) are now listed under ``[[allow]]``, and the lanes' gated
chain outputs as a static crossing. ``signoff --only structure`` and
``--only crossings`` on the same netlist then pass (7 of 7 and 8 of 8
items). The full run was not repeated.

Still open, each in ``signoff/pending``:

- Setup across the column. The merge's ``out_ready`` register needs every
  lane's ``out_valid`` and ``out_last`` in one cycle, and the status and
  readback registers of the APB file take lane outputs from the far end of
  the column. The ECO round brought the design to -87.7 ps on two
  endpoints, but routing it anew gave back most of that (-130.6 ps, 99
  endpoints).
- Slew on 151 repair buffers at SS, for the same reason.
- The 32 lane chain outputs are untimed at the top, because the lanes'
  views are of functional mode. Views written without the case on
  ``scan_en`` would carry the chain arcs.
- IR drop on VSS at the north edge. It lies along one VSS rail at
  y = 1045.98 um, lane 0's top edge plus its 1.08 um halo, where the core
  grid stops. That rail has no vias to the M5 straps over the lane column
  and is fed from the strips only: its drop rises from x = 30 um to 18.3 mV
  at x = 110 um and falls to zero at x = 280 um (``ir/VSS.voltage.csv``).
- The level check, which waits for the lane's own sign-off to pass.

5 Own checks
============

.. code-block:: text

   scan shift (tests/scan_shift)   72 passed, 0 failed: 36 chains, both resets high and low (1,061 s)
   targets                         channels 11.34 um, pins 0 of 593 off edge, SLVT 6.4%, parasitics pass;
                                   eco_margin FAIL: 356 endpoints, 3,325 instances below 32 ps (limit 1,422)
   clock slew, func and shift      FAIL at SS: 10 pins over 60 ps, worst 66.1 ps at
                                   clkbuf_leaf_32_clk_tree91_net/A; TT and FF pass
   flat timing, SS                 FAIL: setup -347.9 ps, u_distributor/group_data[148] to
                                   u_lane0/u_staging/slot[8].data[148]; hold -5.3 ps on est_data[109]
   flat timing, FF                 FAIL: hold -12.1 ps on est_data[228]; crossings' hold +17.9 ps

The trunk no longer appears among the slow clock pins. Flat timing reads
setup 320 ps worse on the lane 0 input path than the lane views do (-28.1
ps on ``u_lane0/in_data[148]`` in the final report). The flat path shows
why: the top's repair buffer ``place13202`` (BUFx3) drives 74.3 fF and
reaches the lane pin with 401 ps of slew, and the lane's input hold buffer
``u_lane0/hold8581`` (HB4xp67) takes 706 ps at that slew. The gap follows
from the slew misses of the electrical check.

6 Lane sign-off (L4)
====================

``signoff run signoff/ldl_lane.toml -j 3 --record`` on the lane of run R2,
whose ECO stage had just run again and kept the routed database, ended
SIGNOFF OPEN: 26 checks pass, and the port skew is the only open item
(84.7 ps against 52.5 ps at SS, unchanged). Its worst register,
``u_store/request_rb[7]``, is clocked through three clock slew repeaters
(``clk_repeater15`` to ``17``, 111 ps at SS) ahead of its leaf buffer
``clkbuf_leaf_574``. The other 16 registers over the limit were not traced.
The figures in ``runs/signoff.csv`` came out as in run L3.
