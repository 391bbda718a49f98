.. ============================================================================
.. lane_place_3.rst
.. Record of trials L11, L12 and T14
.. ============================================================================

================================================================
Trials L11, L12 and T14: column loop, macro branch repeater, top
================================================================

1 Causes
========

Run R1's lane failed the own clock slew check at SS: 64.6 ps at
``clk_macro_leaf0/A``, 2 pins over 60 ps. The macro branch's trunk buffer
sits between the two macro pairs and drove the far leaf buffers over about
75 um of wire with no repeater, since the tree stage's slew repair timed that
net under its 50 ps target with placement parasitics. From commit d22533b
every trunk edge gets a ``BUFx8_ASAP7_75t_L`` repeater halfway, so all four
leaves keep one stage count (``cts_macro_leaf_repeater``).

The lane's column loop took 10 to 11 cycles per column step, so a lane
finished a tone every 53.5 cycles with one multiplier and 38.6 with two.
The RTL of commits 0f185ea to 1789f24 closes the loop in six cycles. Trial
L11 lays that RTL out to global route to see whether the shorter loop
costs timing.

2 Trials
========

Both trials ran the lane's flow at 6 threads from an empty build folder,
side by side with other work:

- **L12**: commit d22533b (the RTL of run R1 with the repeater), through
  sign-off's extraction and the own clock slew check.
- **L11**: commit a20ccc2 (the loop RTL at 1789f24 with the repeater),
  through global route.

The flow's stage reports give the following figures (SS, setup and hold
worst slack in ps; after the tree with propagated clocks).

=======================  ==============  ==============
Figure                   L12 (R1 RTL)    L11 (loop RTL)
=======================  ==============  ==============
Cells at synthesis       51,828          52,377
Area at synthesis (um2)  12,723          12,781
Placement, setup         -21.9           -48.1
Placement, TNS (ns)      -0.12           -1.58
Tree, setup / hold       +23.6 / -2.3    +24.9 / +7.9
Global route, setup      +9.7            +12.8
Global route, hold       +7.7            +17.7
Utilization at GR        54%             55%
GR overflow              0               0
=======================  ==============  ==============

The worst placement paths of both trials run through the one-multiplier
array's operand select into its Booth rows
(``u_array/one_lane.u_lane0/partial_1``). The loop RTL selects the operands
through five more gates, which the tree stage's repair took back. Its worst
path at global route is ``u_staging/half_select[8]``, which the loop RTL
does not touch, and the recurrence's worst endpoints stand at +25 ps.

In trial L12 the macro branch's lead came out at 73.2 ps at FF (target 75
ps), and the clock slew check on sign-off's extraction passes in both modes:

.. code-block:: text

   check clock_slew_func_SS: PASS worst 49.6 ps at u_scheduler/workspace[1]$_DFF_P_/CLK, 0 of 13056 pins over 60.0 ps
   check clock_slew_func_TT: PASS worst 38.5 ps at clkbuf_leaf_40_clk_regs/A, 0 of 3418 pins over 60.0 ps
   check clock_slew_shift_SS: PASS worst 49.6 ps at u_scheduler/workspace[1]$_DFF_P_/CLK, 0 of 13056 pins over 60.0 ps

Detailed route of trial L12 took 3,596 s at 6 threads.

3 Top trial T14
===============

Trial T14 ran the top's flow of commit b42b096 (the repaired APB handshake,
the pclk chain's ports timed on ``pclk``, the scan slabs of C12) through
global route at 6 threads, on trial L12's lane views, which have the
ports and outline of the current lane. Global route took 1,595 s with no
overflow. Its worst setup path at SS is an estimator input, +4.6 ps
(``est_data[195]`` to ``u_distributor/pin_beat[195]``), worst hold +10.6 ps,
and no scan hop is among its worst paths. Timed in shift mode after the tree
with placement parasitics, the pclk chain's ports now have their hold
checks on ``pclk``: +10.3 ps into ``u_apb/request_rb[6]/SI`` and +73.9 ps
at ``scan_out[35]``, with 4.5 ns of setup slack on each.

4 Not run
=========

Trial L12 was not signed off (only ``signoff run --only
parasitics,clocks``), and trial L11 stopped at global route. The RTL that
run R2 lays out (commit 8714a11) adds two update vectors per tone context
and a registered grant (commits efdbabd to 3617a0f) after trial L11's RTL.
