.. ============================================================================
.. lane_route_5.rst
.. Record of the lane with chains shortened at the tree (L8, E1)
.. ============================================================================

==================================================
Lane with chains shortened at the tree (L8, E1)
==================================================

1 Cause
=======

Run L7 missed the port skew limit by 1.7 ps, and its ECO round routed every
net a second time (4,407 s) after it had shortened three repeater chains
and added 81 hold buffers (runs/lane_route_4.rst). Its first detailed route
took 6,560 s at 8 threads. Run L8 builds the lane again from run L7's
placement with three changes (commit a03a4fe):

- late repeater chains are shortened at the tree stage, before hold repair,
  and the routed ECO stage only swaps chain repeaters to SLVT;
- the ECO stage swaps flavors first and adds or resizes cells only for what
  the swaps leave;
- global route holds back 60% of M2, 45% of M3 and 15% of M4 to M6, in place
  of 25% on every layer.

2 Stages
========

The stages read as follows (the flow's estimates at SS and FF):

=================  ==========  =========  ============================
Stage              Setup (ps)  Hold (ps)  Time
=================  ==========  =========  ============================
Clock tree         +26.1       +7.7       540 s
Global route       +25.1       +7.6       301 s
Detailed route     \-          \-         3,427 s at 12 threads
=================  ==========  =========  ============================

The tree stage shortened two chains:

.. code-block:: text

   cts: port registers before, clock arrival at SS 356.4 to 475.3 ps, mean 388.2 ps, latest 87.1 ps over the mean
   cts: chain from clk_repeater12, 3 repeaters, 15 port registers up to 87.1 ps over the mean at SS,
        61.2 ps dropped: clk_repeater14 removed, head on clknet_5_8_0_clk_regs
   cts: 2 late repeater chains shortened

Global route put less on the lower layers, with the same wire length
(570,442 um against 567,881) and slack:

=====  ==================  ==================
Layer  Usage, L7           Usage, L8
=====  ==================  ==================
M2     40.2% of 572,349    48.9% of 279,406
M3     34.9% of 768,816    43.5% of 522,966
M4     24.3% of 596,558    32.2% of 665,326
M5     7.1% of 638,114     12.4% of 719,753
M6     23.4% of 461,028    24.6% of 527,360
=====  ==================  ==================

Detailed route had 14,315 violations after its first pass (L7: 18,397) and
none after the fifth. The passes took 18.5, 19.4, 10.6 and about 5 minutes
(L7: 33, 39, 22 and 11 at 8 threads), 3,427 s in all, with a peak of 25 GB.

3 ECO stage
===========

Extracted after routing, the port registers came out at most 45.4 ps
behind their mean. Two SLVT repeaters took that to 36.4 ps, against the
limit of 52.5 ps:

.. code-block:: text

   eco: chain from clk_repeater20, port registers 45.4 ps over the mean at SS, 36.4 ps after:
        clk_repeater21 to BUFx8_ASAP7_75t_SL, clk_repeater20 to BUFx8_ASAP7_75t_SL

Hold at FF in functional mode read -0.3 ps, with 175 endpoints below the
8 ps margin, mostly lane inputs to ``u_staging``. No cell on those paths
could be slowed by a flavor swap, so hold repair added 146 buffers, and one
net over the slew limit got a buffer. The stage then had to route again.
Against the global route's estimate, routed hold slack at 9,967 endpoints
within 40 ps differed by -16.8 ps at worst, -3.8 ps at the tenth
percentile and -1.0 ps at the median. The repair at global route therefore
gets a margin of its own, 18 ps on the lane (``route_hold_margin``, after
this run).

Routing only the changed nets, with every other net's wires kept, went
clean to 20% of the first pass and stood at 705,654 violations at 30%
(27 GB), as in runs L7 and T7. It was stopped. The full route that
followed was killed by the kernel at 50% of its first pass (20 GB), when
the top's sign-off ran beside it. The ECO stage of run L8 has not ended,
and the lane was not signed off.

4 ECO revision on run L7 (E1)
=============================

The first ECO round at 1.017 ns on run L7's routed lane swapped 7 cells to
SLVT, took setup at SS from -29.2 to +12.0 ps, and changed no net, so it
did not route:

.. code-block:: text

   eco: before round 1, setup at SS -29.2 ps, TNS -70.3 ps, 4 endpoints failing; hold at FF 4.9 ps, 8.2 ps in shift mode
   eco: round 1 repair touched 7 instances (0 added, 0 removed, 0 resized, 7 Vt swaps, 0 moved), 7 changes
   eco: no net changed, the routed wires are kept

``signoff run signoff/ldl_lane_eco.toml`` ended SIGNOFF FAIL with 22 checks
passing, among them slack (+12.2 ps setup, +5.0 ps hold), frozen (7 of
1,709 changes allowed) and gatesim. The failures had three causes:

- The round had written its database after extracting the wires, which
  drops the router's patches: 13,857 Min_Area markers on M2 and 1,111 on M3,
  and 24 open nets at the swapped cells. A round that changes no net now
  lists its swaps, and ``flow/eco_swaps.tcl`` applies them to the routed
  database in a session of its own. The 7 swaps applied that way to run
  L7's database pass sign-off's routing check (``--only routing``, 6 of 6
  items).
- Power and IR ran the workload at 1.05 ns. The ECO configurations now pass
  the bench ``+clk_ns=1.017`` (commit 2d49648).
- Port skew was 54.2 ps against 50.85 ps at the ECO period, as at the base
  (section 1). Run L8 reads 36.4 ps after its swaps.

5 Run L9
========

Run L9 routed run L8's tree again from the global route with the 18 ps hold
margin (4,149 s at 10 threads, beside the top's sign-off). Its ECO stage
found hold at FF at +3.1 ps in functional mode and +12.3 ps in shift mode,
so it added no hold buffer, and one SLVT repeater left the latest port
register 39.2 ps behind the mean. One net was still over the slew limit,
and its buffer sent the stage to route every net again, which was stopped:

.. code-block:: text

   u_store/factor_word[127]$_DFF_P_/QN   320.00  357.80  -37.80 (VIOLATED)

The net is a scan flop's ``QN`` driving one gate and the next flop's scan
input. The global route estimated 280 ps on it and routing gave 358 ps, as
on run L8, where the same stage added one slew buffer. A faster flavor of
the driver would mend it without a route, which the ECO stage does not yet
try for slew.

6 Not run
=========

- The ECO stage of runs L8 and L9 to its end, their finish, views and
  sign-off.
- The ECO revision on run L8, and its sign-off.
- The margin of 18 ps at global route has been tried only at that stage,
  on run L8's tree: 3,114 hold buffers (165 at 8 ps), utilization 55%
  (53%), setup +12.7 ps and hold +17.5 ps at global route. It has not been
  routed.
