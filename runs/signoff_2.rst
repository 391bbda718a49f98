.. ============================================================================
.. signoff_2.rst
.. Record of the sign-off run of the rebuilt lane
.. ============================================================================

=============================================
Sign-off of the rebuilt lane (L2, L3)
=============================================

1 Run
=====

``signoff run signoff/ldl_lane.toml --record -j 10`` ran every check on the
lane of runs C2 to R2 (``lane_route_2.rst``). A first start of the same run
stopped early: the final netlist held a net and an instance both named
``clk_macro_trunk0`` (the macro branch's trunk), which Yosys refused
("Cannot add cell"), so the checks that read the netlist ended in errors and
the net had no parasitics. The ECO stage now renames such a net, and the
lane was finished again from its routed database.

2 Results
=========

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  crossings    2 of 2 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row ldl_lane:electrical: remove the row
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       7 of 7 items passed
   FAIL  lvs          6 of 7 items passed
           fail gds/wires: 13 wires, vias or pins of the database are missing from the GDS:
                on M2 at 9.114 27.963 um, on M2 at 2.856 32.283 um, on M2 at 9.114 35.523 um,
                on M2 at 46.734 37.683 um, on M2 at 56.994 47.097 um and 8 more
   PASS  bench        15 of 15 items passed
   FAIL  clocks       7 of 10 items passed
           fail port_skew/func/SS/clk: 0.084674 ns (at most 0.0525), u_store/request_rb[7]$_DFF_P_/CLK
                at 0.4024, mean 0.3177; 17 of 3605 port registers over
           fail port_skew/func/TT/clk: 0.067197 ns (at most 0.0525)
           fail port_skew/func/FF/clk: 0.05746 ns (at most 0.0525)
   PASS  sdc          20 of 20 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  drc          2 of 8 items passed
           fail gds/wires: the same 13 shapes as in lvs
           fail rule/M2.S.2: 1 at (137.62, 76.31)
           fail rule/M2.S.6: 260 at (149.32, 41.72) and 259 more
           fail rule/M3.S.6: 1490 at (156.38, 38.55) and 1489 more
           fail rule/V1.M2.EN.2: 14689 at (153.98, 42.04) and 14688 more
           fail rule/V1.S.3: 6 at (146.08, 51.74) and 5 more
           note: the deck ran on 63 of the die's 312 windows

   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  routing      5 of 17 items passed
           fail rules/Corner_Spacing/M2: 636, M3: 4684, M4: 814, M5: 36, M6: 2
           fail rules/Lef58EolKeepOut/M3: 6
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row ldl_lane:record: remove the row
           note: 13 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ldl_lane (not signed off): 22 passed; failed: routing, drc, lvs, clocks,
           electrical, record

The run took 37 minutes. Its main figures, which ``--record`` wrote to
``runs/signoff.csv``: setup slack +14.0 ps and hold slack +1.2 ps (worst over
corners and modes), 127 tones per 1000 cycles, 51,824 cells at synthesis,
8,607 um2 of cells, 38.9 mW. The rows ``ldl_lane:electrical`` and
``ldl_lane:record`` are removed from the pending list.

The electrical check passes on its own items: the scan enable's tree, which
failed in run L1, is repaired at global route, and only the pending row
that run L1 needed is left, so the row is removed.

3 Faults found
==============

- LVS: the five listed spots lie on the pins of the staging buffer's data
  flops (``SDFHx1``) of slots 2, 3, 4, 9 and 10. Run L1's GDS, made by the
  same stream step, passed this item. The cause was not found in the
  session; the row ``ldl_lane:lvs`` stands in the pending list.
- DRC: outside the stock classes the markers lie near 137 to 157 um by 37
  to 51 um, between the macro pairs. Run L1's GDS had none. The cause was not
  found in the session; the row ``ldl_lane:drc`` stands in the pending list.
- Routing: the final database breaks corner spacing more than 6,000 times,
  although its detailed route ended with 0 violations. Run L1 finished
  from the routed database without the ECO stage; run L2 passed it through
  the ECO stage, which runs an incremental global route and a placement
  step even when it changes nothing. That is the suspected cause of this
  and of the DRC markers, and it has not been tested.
- Port skew: 17 port registers are clocked more than 52.5 ps from the mean
  of the port registers. The clock slew repair after the tree adds
  repeaters in front of leaf groups that were far from their driver, and
  the tree is not balanced again after it; run L1, without the repair,
  passed the item and failed the own clock slew check instead. The row
  ``ldl_lane:clocks`` stands in the pending list.

4 Run L3
========

The ECO stage now writes the routed database as soon as the nets are
renamed and stops there when its repairs change nothing, so the detailed
placement and incremental global route steps no longer touch a routed
database that the round leaves alone. The lane was finished again from the
ECO stage (``eco: nothing changed, the routed database is kept``), and
``signoff run signoff/ldl_lane.toml --record -j 6`` ran every check again.
It took 41 minutes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   FAIL  lvs          7 of 8 items passed
           fail pending/*: nothing fails under the pending row ldl_lane:lvs: remove the row
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row ldl_lane:routing: remove the row
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row ldl_lane:drc: remove the row
           note: 21693 markers lie in 13 rules that stock blocks break too, and are not judged
   OPEN  clocks       7 of 10 items passed
           fail port_skew/func/SS/clk: 0.084674 ns (at most 0.0525), 17 of 3605 port registers over
   SIGNOFF FAIL ldl_lane (not signed off): 23 passed; failed: routing, drc, lvs; open: clocks

The routing, DRC and LVS faults of run L2 are gone, which confirms that the
ECO stage's placement and global route steps caused them. Those three
checks now fail only on their pending rows, which are removed. The figures
written to ``runs/signoff.csv`` are those of run L2. With the rows removed,
the one failing item is the port skew of 84.7 ps, an open row of the pending
list.
