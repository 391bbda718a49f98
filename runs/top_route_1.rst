.. ============================================================================
.. top_route_1.rst
.. Record of the top's designed clock tree, global route and detailed route
.. ============================================================================

==================================================
Top to GDS, first pass (T3, T4, T5, T6)
==================================================

All runs of this record were placed and given their tree against the lane's
views from run R1 (LEF, and Liberty for SS, TT and FF). The abstract of the
rebuilt lane (run R2) differs from run R1's only in the obstructions of the
six threshold-voltage implant layers (lower edge 0.901 um instead of 0.445
um), which no stage of the top reads, so the top's stages were kept and the
floorplan's content stamp was renewed. Slack before detailed route uses the flow's
estimated parasitics at SS for setup and FF for hold, with the 5% derates.

1 What run T2 left
==================

Run T2 (``top_place_1.rst``) failed in three ways, each read from its
reports:

- The stock tree clocked the top's 24 gated groups 450 ps ahead of the free
  registers, and buffered its branches over the lanes, so that the free
  registers sat 1.2 ns behind the ``clk`` port at SS.
- Global route overflowed in the west strip from 550 to 750 um, where the
  distributor's cells gathered at the estimator pins and filled the 17.28 um
  strip, and over the lanes where the stock tree's nets crossed them.
- The ``scan_out`` ports, from the lane views of a lane stitched before its
  chain outputs were gated.

2 Changes
=========

- No clock gates at the top: synthesis gives 21,222 cells instead of
  17,129, the enables becoming multiplexers.
- Strips sized by their wires plus their cells over 240 um: 35.86 um in the
  west and 25.87 um in the east. The die is 301.5 x 1,058.4 um.
- The top's own upper tree (``flow/cts_top_tree.tcl``, plan section 6.3):
  a binary tree in the east strip to a node over each lane's ``clk`` pin,
  and a rib from each node to the registers of its row in each strip, with
  a delay chain sized so that the rib's registers come out the lane's
  insertion delay at FF (174 ps) after the lane's pin.
- A clock slew repair after every tree (both levels).

3 Clock tree trials (T3)
========================

On one placement, with ``clk`` at the north edge as in the first plan:

.. code-block:: text

   repeaters 40 um apart, BUFx12     lane pins 610.5-610.9 ps early (FF), 1104.6-1105.6 ps late (SS)
   repeaters 100 um apart, BUFx12    lane pins 801.1-801.9 ps late (SS); 44 trunk nets over 50 ps of slew
   repeaters 80 um apart, BUFx16f    lane pins 445.6-446.0 ps early (FF), 748.4-749.2 ps late (SS)

The eight lanes' pins come out within 1 ps of each other in every trial.
With 80 um and ``BUFx16f`` the rib chains were sized in three rounds to a
worst lead error of 6.7 ps at FF.

4 Run T4: clk at the north
==========================

The flow of record with the tree of the last trial. Global route converged
with no overflow after 21 extra iterations. After the tree and after global
route:

.. code-block:: text

   6_cts      worst slack max -548.92   tns max -170801.72   worst slack min   8.08
   7_groute   worst slack max -500.98   tns max  -30322.04   worst slack min -127.20

The ``scan_out`` ports aside, only port paths failed: the estimator inputs
into the distributor's pin registers (-220 ps after the tree) and
``det_ready`` into the merge's output entries (-246 ps). The input delay
counts from a reference register at the mean arrival of the port
registers, and the 5% derate acts on the whole insertion delay of both that
register and the capturing one with no common path removed: at FF the
capturing register's clock came 97 ps after the reference (64 ps of derate,
29 ps of spread between ribs), and hold repair put three ``HB4xp67`` delay
cells, 108 ps at FF and 330 ps at SS, on ``est_valid``. After global route
the setup repair had removed part of that delay, and the same inputs missed
hold by 127 ps. Detailed route of run T4 was stopped.

5 Run T5: plain buffers for hold
================================

Run T4's placement with hold repaired by buffers, whose delay grows about
twice from FF to SS where the delay cells' grows about three times. After
the tree:

.. code-block:: text

   det_ready -> u_merge/u_output/entry   -28.7 ps   (T4: -246.3)
   est_data  -> u_distributor/pin_beat  -166.1 ps   (T4: -214.6)
   est_valid -> u_distributor/pin_valid -114.6 ps   (T4: -220.5)
   hold                                    +6.3 ps

6 Run T6: clk at the middle of the east edge
============================================

``clk`` moved from the north edge to the middle of the east edge, next to
the root of the tree, and hold repaired by buffers. The entry edge of 676 um
is gone:

.. code-block:: text

   top tree: lane pins 263.8 to 263.9 ps early (FF), 451.8 to 452.1 ps late (SS)
   top tree: worst rib lead error 7.0 ps at FF after 3 rounds
   cts: slew round 1, 23 nets over 50.0 ps at SS: 0 gates and 0 buffers sized up, 31 repeater chains
   cts: slew round 2, 0 nets over 50.0 ps at SS: 0 gates and 0 buffers sized up, 0 repeater chains
   cts: hold repair added 3508 cells

Failing endpoints after the tree, by start and end (worst slack):

.. code-block:: text

   est_data  -> u_distributor/pin_beat       256   -60.7 ps
   est_valid -> u_distributor/pin_valid        1   -33.5 ps
   est_rb, est_tag, est_kind, est_last        29   -25.9 ps
   u_lane0   -> u_merge/out_ready              2   -22.7 ps
   det_ready -> u_merge/u_output/entry       376   -10.2 ps
   lanes     -> scan_out                      26  -533.1 ps (views of run R1)
   hold                                            +8.0 ps

The ``scan_out`` misses come from the views of run R1, whose chain outputs
are not gated; the lane of run L2 gates them. Global route converged with
no overflow. Run T6 is the top of record from here on: its stages were run
by the committed scripts, whose settings then differed from the
repository's only in comments, and were taken into ``build/ldl_top`` with
their content stamps.

7 Detailed route and GDS (T6)
=============================

Detailed route of run T6 on 10 threads ended with no violation after seven
iterations (10,264, 1,615, 974, 35, 3, 3 and 0 violations; 70 minutes). Two earlier
starts of the same stage were killed when the machine ran out of memory
beside the lane's router and the lane's sign-off run. The ECO stage changed
nothing and kept the routed database; fill, the final netlist, SPEF and the
GDS with the eight lanes' GDS merged followed. The flow's own report of the
final database, with one extraction for both corners and the lane views of
run R2:

.. code-block:: text

   worst slack max  46.05   tns max    0.00
   worst slack min -42.27   tns min -744.92

The flow's extraction read a 39 ps hold miss on the lane where sign-off
read +3.0 ps (see the ECO stage), so these hold figures are not sign-off's.
8 Sign-off, first checks (T6)
=============================

``signoff run signoff/ldl_top.toml --only placement,parasitics,corners,
slack,clocks,electrical,routing,lvs`` ran on the routed top with the lanes'
views of run R2. The checks that had reported when this record was written:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   FAIL  placement    4 of 5 items passed
           fail pending/*: nothing fails under the pending row ldl_top:placement: remove the row
   FAIL  electrical   3 of 13 items passed
           fail slew/func/SS: 204 pins over; worst u_distributor/pin_beat[178]$_DFF_P_/SI 1.625 ns (at most 0.32)
           fail capacitance/shift/SS: 7 pins over; worst scan_in[30] 237.4 fF (at most 184.3)
           fail port_buffers: 36 ports meet logic with no buffer or pad between: scan_in[0] ... and 31 more
   FAIL  slack        25 of 30 items passed
           fail setup/func/SS: -0.15492 ns, u_lane7/stat_tone to u_regs/stat_first[7]$_SDFF_PN0_/D;
                105 of 11832 endpoints miss
           fail hold/func/FF: -0.004852 ns, u_merge/u_output/entry[1][213] to entry[1][225]/SI; 8 endpoints
           fail hold/shift/SS: -0.69786 ns, u_apb/prdata[31]$_SDFFE_PN0P_/QN to reset_trunk_n$_DFF_P_/SI;
                26 of 11867 endpoints miss

The estimator and detector port paths, which decided the clock entry, pass
at every corner. What fails is:

- The scan inputs of the top's chains. The likely cause, read from the
  scripts and not yet tested: the constraints hold ``scan_in`` at 0 by case
  in functional mode, and placement takes only ``scan_en``'s case off for
  its repair, so the nets from the ``scan_in`` ports were never buffered.
- A status path from lane 7 to the register block at the north end of the
  column, which crosses the whole column in one cycle.
- Hold in shift mode where a chain passes from a ``pclk`` register to a
  ``clk`` register. The ``pclk`` tree is the tree builder's own and much
  shorter than the ``clk`` tree, whose registers sit behind the trunk and
  the ribs; the hold repair in shift mode did not close the difference.

These stand in the pending list. The clocks, routing and LVS checks of the
same run had not reported.

.. image:: ldl_top.png
   :width: 200

The picture (``make picture LEVEL=ldl_top``) shows the routed top: the
lanes' grid of M7 to M9 over the column, the west strip with the
distributor's cells gathered at the estimator pins, and the east strip
with the merge at the detector pins.
