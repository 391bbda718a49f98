.. ============================================================================
.. top_place_1.rst
.. Record of the first top placement and clock tree
.. ============================================================================

=============================================
Top placement and clock tree, first pass (T2)
=============================================

1 Inputs
========

The top was floorplanned, placed and given a clock tree against preliminary
views of the lane: an abstract written from the lane's global-route
database and timing views written from it with estimated parasitics, in
functional mode. The final abstract differs from it only in the implant
layers. The final lane views were not read by any stage of this pass.

2 Floorplan and placement
=========================

The top has 17,129 cells at synthesis. The floorplan script gives a die of
275.6 x 1,058.4 um with 11.34 um channels, a west strip of 17.28 um and an
east strip of 18.52 um, both set by the wiring to the lanes' pins:

.. code-block:: text

   floorplan: west strip 17.280 um (cells 3.8 um at 55%, 543 nets 17.0 um, rows 16.2 um)
   floorplan: east strip 18.522 um (cells 1.5 um at 55%, 592 nets 18.5 um, rows 16.2 um)
   scan: chain 32 has 1180 flops

The first placement missed by 340 ps in the distributor: from the skid
buffer's head through the compare of two RB numbers, an 8-to-1 credit
select and compare, ``pop`` and 1,430 entry selects. The pair flag is now
computed when a beat is pushed and the credit flags are registered, and the
second placement has no distributor path among the worst.

3 Clock tree
============

The stock tree, which balances the lanes' clock pins by the insertion delay
of their timing views, spread the top's registers from 1.05 to 2.4 ns at SS
through chains of up to 40 delay buffers. Hold repair then met -516 ps on
scan inputs and stopped at its buffer limit (RSZ-0060).

The lanes' clock pins now come off the tree as the lane's SRAMs do, and
each gets a leaf buffer at the pin that taps the tree net nearest the
registers' mean early arrival less the lane's insertion delay at FF
(174 ps). The tap search runs only over nets reached from the ``clk`` port
through buffers, because a first version also tapped a ``pclk`` net and
nets behind clock gates. The result:

.. code-block:: text

   cts: registers' mean arrival 513.0 ps early, 914.2 ps late; macros 338.8 ps early, 570.3 ps late
   cts: macro lead 174.1 ps early (FF), 343.9 ps late (SS)
   cts: hold repair added 3849 cells
   worst slack max -741.88
   tns max -366610.41
   worst slack min 3.61

The mean lead is met, but the leads of single lanes spread widely (lane 7
ended 15 ps after the registers), and the register tree itself is 914 ps
deep at SS over the 1,058 um die.

4 Paths that fail
=================

The failing endpoints after the tree fall into four groups:

- ``scan_out`` ports (to -742 ps). The preliminary lane views have the arc
  from ``clk`` to ``scan_out``, since that lane was stitched before the
  chains' outputs were gated by ``scan_en``.
- The top's clock gates (to -397 ps). A gate's clock pin is a leaf of the
  upper tree and arrives about 400 ps before the registers that drive its
  enable.
- ``u_regs`` readback requests to the lanes (to -360 ps). The ``dbg_*``
  nets run the height of the column from the register block.
- 81 endpoints in the distributor and 4 in the order buffer, behind the
  same deep tree.

5 Global route
==============

Global route did not converge: after 31 of 50 extra iterations to remove
overflow (about 2 minutes each) it was stopped. Over the lanes only M7 is
free for the top, so every net that crosses the column detours through the
channels. Detailed route was not started, since the flow starts it only with
no overflow and timing nearly met.

6 Next steps
============

- A tree for the top from the clock pin down the column: a trunk in the
  channels with a tap for each lane and for the strip beside it, so that
  the registers' insertion delay stays near that of one lane rather than
  900 ps.
- The clock gates' enables registered one cycle earlier or the gates moved
  to the leaves, and the readback requests registered in the west strip
  beside each lane.
- Channels and strips checked for the nets that cross the column, with the
  congestion map of global route.
