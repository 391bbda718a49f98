.. ============================================================================
.. top_route_7.rst
.. Record of run T11: the top on run L9's lane, with the estimator's rib,
.. the scan output nets and the hold buffers changed
.. ============================================================================

=====================================================
Top on run L9's lane, estimator rib and hold (T11)
=====================================================

1 Cause
=======

Run T10's sign-off failed on four items (runs/top_route_6.rst): the port
skew (81.0 ps against 52.5 ps, finding C9), hold at SS and TT on estimator
inputs, 52 scan output pins over the slew limit and the lane's LEF. Run
T11 builds the top from synthesis on run L9's lane (build/ldl_lane, from
runs/lane_route_6.rst), so that placement and sign-off read one lane
abstract, with these changes:

- **Scan output nets** (commit a61828c). The case that holds the lanes'
  gated ``scan_out`` pins at 0 in functional mode is lifted at every
  ``repair_design``, at placement and global route too
  (``repair_case_free_pins``). Run T10 lifted it in the ECO stage alone,
  whose buffers were placed from placement estimates and routed around
  the crowded north band on M2 and M3: ``scan_out[26]`` had 315 um of wire
  (156 um of it on M2, 134 um on M3) for the 165 um between its last
  buffer and its pin, 9.8 kOhm and 57 fF at sign-off, and 921 ps of slew.
- **Margins at global route** (commit a61828c): 40 ps of setup and 12 ps
  of hold (``route_setup_margin``, ``route_hold_margin``), against the
  43.7 ps of setup and 9.3 ps of hold that run T10's long nets lost from
  global route to routing.
- **Hold at SS** in the ECO stage's buffering (commit 585e8f9), where run
  T10 looked at FF alone.
- **The estimator's rib and the hold buffers**, in three tree trials, each
  from run T11's placement (section 3).

2 Stages
========

Placement ran with the flow of commit a61828c and the tree and later
stages with that of commit 61505ec; stages before the tree were held with
``make -o build/ldl_top/5_place.odb``, since the later commits changed only
files that they do not use in substance (flow/libraries.tcl gained two
procedures, and the top's settings moved one variable into the placement
section).

=================  ==========  =================================
Stage              Time        Note
=================  ==========  =================================
Global placement   1,299 s     11 threads, beside the lane's sign-off
Placement          418 s
Clock tree         1,133 s     third trial (section 3)
Global route       2,424 s     12 min of global route, no overflow
=================  ==========  =================================

3 The estimator's rib
=====================

Sign-off holds every port register of ``clk`` within 52.5 ps (5% of the
period) of the mean arrival at every corner, and the estimator inputs have
35% of the period inside. Each tree trial below is read after the tree
stage's repairs, with placement parasitics, against the reference register
that ``at_mean_arrival`` chose in a fresh session:

=====  ===========================  ==========================  ============
Trial  Rib                          Estimator register against  Inputs after
                                    the reference               the tree
=====  ===========================  ==========================  ============
T10    root, aimed 80 ps early      40 ps early at FF, 87 ps    -56.6 ps
       at FF                        early at SS (sign-off)
1      node 4, aimed at the mean    25 ps late at FF, 34 ps     -160.3 ps
                                    early at SS
2      root, aimed 35 ps early,     42 ps early at FF, 78 ps    -41.5 ps
       SLVT hold buffers only       early at SS
3      root, aimed 20 ps early,     23 ps early at FF, 42 ps    -50.8 ps
       SLVT hold buffers only       early at SS
=====  ===========================  ==========================  ============

From node 4 the rib's two chain stages and long wire grow less from FF to
SS than the trunk and chains of the other ribs, so it came out late at FF
and early at SS, the wrong way for both checks. From the root its
earliness grows about 1.86 times from FF to SS, as its chain of LVT
buffers does; 20 ps early at FF is therefore the most that keeps the SS
arrival inside the limit with room for the spread of the rib's registers.

In trial 1 hold repair took ``BUFx4_ASAP7_75t_R``, seven on each
estimator input, although the settings named ``BUFx2_ASAP7_75t_SL``: the
other flavors' buffers were free. In the kit's tables BUFx4 in RVT is 1.86
times slower at SS than at FF, and BUFx4 in SLVT 1.60 times. The other
flavors' buffers are now barred while hold is repaired
(``cts_hold_barred``).

In trials 2 and 3 the estimator inputs came out of the tree stage 25 ps
over the 8 ps hold margin at FF (45 ps at SS), which costs about 45 ps of
setup at SS. A procedure now takes hold buffers out of paths short of
setup while their hold slack stays one buffer over the margin
(``trim_hold_buffers``, flow/eco_lib.tcl), and the tree stage reads its
SDC again before each hold repair. In trial 3 the trim ran between the two
modes' repairs, where functional mode's repair had stopped short, and took
nothing out; it now runs after both (commit a9ebfc0, not in this run).

4 Global route
==============

The scan output nets were buffered before routing with the rest:
``repair_design`` mended 507 nets with 865 buffers and 194 resized cells.
Setup repair took the worst slack from -99.8 to +11.0 ps, resizing 1,212
cells, and hold repair then added 442 buffers. The stage's report:

.. code-block:: text

   worst slack max -20.57        u_distributor/pin_beat[230]/D (est_data[230])
   tns max -172.20
   worst slack min -5.82
   1050.48  clock network delay   reference, SS late
    937.13  clock network delay   u_distributor/pin_beat[230], SS early
            8 hold buffers in SLVT and the input buffer

Run T10 read -15.5 ps at the same stage and +3.7 ps at sign-off.

5 Detailed route
================

Detailed route took 5,165 s at 11 threads, beside the lane's sign-offs,
and ended with 0 violations (11,537 after the first pass).

6 ECO stage
===========

The flow's ECO stage (the scripts of commit c3372d3) read the routed top
as follows, and was stopped before it routed again:

.. code-block:: text

   eco: slew pass 1, 111 pins over their limit, 1 drivers to SLVT
   eco: 1 drivers swapped to SLVT for slew, 110 pins still over their limit
   [INFO RSZ-0038] Inserted 110 buffers in 110 nets.
   repair_timing -sequence vt_swap: WNS -41.892 ps at u_merge/capture[220]/D before
   [INFO RSZ-0051] Resized 775 instances: 556 up, 152 up match, 0 down, 67 VT
   eco: setup at SS after the flavor swaps -20.0 ps

- **Slew.** 110 of the 111 pins are lane inputs over the lane views' 80 ps
  (49 on ``u_lane0/in_data``, 48 on ``u_lane7/in_data``, worst
  ``u_lane0/in_data[72]`` at 108.4 ps), which global route had left under
  80 ps. Their drivers are SLVT already, so the swaps mend none of them.
  The scan output nets are not among them (C5). Global route now repairs
  with a slew margin of 30% (commit c3372d3).
- **Setup.** The merge's capture paths across the column read -41.9 ps
  once routed, after +11.0 ps at global route with the 40 ps margin.
  ``repair_timing -sequence vt_swap`` did not only swap flavors: it sized
  556 cells up, so the stage's swap-first step changes nets where it was
  meant to keep every wire. After it the estimator inputs were worst at
  -20.0 ps.

A trial of the stage with flavor swaps only (a copy of the flow in
build/top_T11_flow, with the sizing, the slew buffers and the hold buffers
left out) then swapped 579 cells for hold: functional mode +3.3 ps at FF
and -7.7 ps at SS, shift mode +4.7 and +8.3 ps. It went on to route every
net again although it counted no changed net, which means that the cell
count had changed; the cause was not found before the trial was stopped.

7 Sign-off of the routed tree
=============================

So that the port skew of the new rib, the scan output nets and the lane's
LEF are judged, the routed database without its ECO stage (8_route.odb
taken as 8_eco.odb) was finished and ``signoff run signoff/ldl_top.toml
--only clocks,electrical,macros -j 12 --out build/signoff/top_T11_only``
run on it.

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 377 s
           fail slew/func/SS: 111 pins over; worst u_lane0/in_data[72] 0.1084 ns (at most 0.08)
   FAIL  macros       7 of 8 items passed, 503 s
           fail pending/*: nothing fails under the pending row ldl_top:macros: remove the row
   FAIL  clocks       16 of 17 items passed, 862 s
           fail pending/*: nothing fails under the pending row ldl_top:clocks: remove the row
   port_skew/func/SS/clk  0.017658 ns (at most 0.0525), u_merge/u_output/entry[0][134]$_DFFE_PP_/CLK at 0.9987, mean 0.981
   port_skew/func/TT/clk  0.021673 ns (at most 0.0525), u_distributor/pin_beat[274]$_DFF_P_/CLK at 0.7321, mean 0.7537
   port_skew/func/FF/clk  0.027643 ns (at most 0.0525), u_distributor/pin_beat[274]$_DFF_P_/CLK at 0.5961, mean 0.6238
   figures: clock_latency_ns=0.981 clock_skew_ns=0.0933 port_skew_ns=0.0276 clock_slew_ps=36.2

- **Port skew (C9)** passes at every corner with the rib of trial 3: the
  estimator's registers come out 27.7 ps early at FF against the limit
  of 52.5 ps, and the latest port register at SS is a merge register 17.7
  ps late. Sign-off's mean at SS lies nearer the estimator's rib than the
  reference register of the flow's own sessions did (42 ps early there).
  The row ``ldl_top:clocks`` is removed.
- **The lane's LEF** is the one that the top was placed with, and the
  macros check passes; the row ``ldl_top:macros`` is removed.
- **Slew (C5).** The scan output nets and the port buffers pass. The 111
  pins over are the lane inputs of section 6.

9 Clock tree trial with an RVT chain (T11r)
===========================================

A fourth tree on run T11's placement (build/top_T11r) aims the estimator's
rib 32 ps early at FF with a chain of ``BUFx2_ASAP7_75t_R`` (commit
4c0d1c9), so that it comes out later at SS than the LVT chain for the same
earliness at FF. It reached its rib lead of 136.1 ps at FF (12 stages of
12.3 ps). After the tree, with the hold trim after both modes' repairs
(commit a9ebfc0, 74 hold buffers taken out), the estimator inputs missed
by 62.8 ps, against 50.8 ps in trial 3: the registers' early arrival at SS
was 972.4 ps, the same as in trial 3, and the inputs kept ten hold
buffers. The RVT chain bought nothing in the flow's timing, so the settings
go back to trial 3's rib (LVT chain, aimed 20 ps early), whose port skew
sign-off passed.

10 Not run
==========

- Run T11's ECO stage as the flow has it, its GDS, views and the full
  sign-off; the own checks of run T11.
- Global route with the trim that keeps 4 ps of hold on paths short of
  setup (build/top_T11g, commit bd43be1) took no hold buffer out: after
  the repair to the 12 ps margin no estimator input had the 16 ps of hold
  that the removal of one buffer needs.
- The 30% slew margin at global route (commit c3372d3), and the hold
  trim after both modes at the tree stage on trial 3's rib.
- The ECO revision of the top.
