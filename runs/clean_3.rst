.. ============================================================================
.. clean_3.rst
.. Record of run R4: make signoff after the port skew repairs
.. ============================================================================

=======================================
Run R4 of the repaired RTL and its flow
=======================================

1 Setup
=======

Run R4 is ``make signoff`` (``SIGNOFF_THREADS`` 14, ``flow/signoff.sh``) in
a fresh clone, with the specification's lock folder beside the clone. It
started from an empty build folder at 02:36 UTC on 2026-12-29 on commit
4f80a9b, which holds the new taps of late clock gates and chains (design
review, C17), the ECO stage's refreshed global routes (C18) and the SLVT
swaps of late port registers' clock cells.

At the lane's ECO stage the flow's own count of port registers was read
against sign-off's on the routed lane: the flow had counted 3,585 registers
reached from the ports through buffers, with the scan inputs left out, where
sign-off counts 3,606 in shift mode and 3,605 in functional mode. Among the
missing were two scan chains' first flops, 156 and 128 ps behind the mean at
SS on repeater chains; run R3's latest port register at sign-off
(``u_store/faulty[187]``) was one of them. The run was stopped at about 04:10 and
started again at once in the same build folder on commit a571ce9, whose tree and
ECO stages count every register on a path from or to a port through any
logic, scan inputs included and clock gates left out (3,606). Make reran the
lane from its tree stage, since the content of that stage's inputs had
changed; synthesis to placement are those of the first start, with the same
inputs.

2 Lane
======

The lane's stage times at 14 threads, and the figures of the flow's stage
reports (SS, one corner a session), are listed in the following table.

========================  ===========  =====================================
Stage                     Time         Figures
========================  ===========  =====================================
Synthesis                 77 s         56,363 cells
Floorplan and grid        16 s         die 235.49 x 120.42 um (frozen)
Global placement          454 s        \-
Placement                 55 s         \-
Clock tree and repair     915 s        setup +5.7 ps, hold +7.9 ps
Global route and repair   1,238 s      setup +7.5 ps, hold +17.3 ps,
                                       no overflow
Detailed route            2,157 s      \-
ECO stage                 933 s        2 clock cells and 3 slew drivers
                                       to SLVT, no route
Swap stage                89 s         met in one pass, no swap
Finish                    29 s         setup +4.7 ps, hold +10.0 ps, 58%
========================  ===========  =====================================

The tree stage moved 16 clock gates and chain heads to new taps (C17): the
output registers' gate from 93.8 ps to 5.0 ps off the port registers' mean
at SS, the staging gate of 34 port registers from 103.0 to 13.5 ps, and the
chains of the two scan chain heads from 155.5 and 124.6 ps to under 2 ps, at
placement estimates. After routing the ECO stage read the port registers as
follows:

.. code-block:: text

   eco: port registers after routing, clock arrival at SS 303.0 to 365.1 ps, mean 316.4 ps, latest 48.7 ps over the mean
   eco: late port registers' clock cells to SLVT: clkbuf_leaf_25_clk_regs to BUFx8_ASAP7_75t_SL, clkbuf_6_19__f_clk_regs to BUFx12_ASAP7_75t_SL
   eco: port registers after the late registers, clock arrival at SS 303.0 to 352.8 ps, mean 316.4 ps, latest 36.4 ps over the mean

The moves cost setup margin: the tree's hold repair added 2,757 cells
(2,401 in run R3), and the routed lane ends at +4.7 ps against run R3's
+6.3 ps.

3 Lane sign-off and own checks
==============================

.. code-block:: text

   PASS ldl_lane          2833 s   SIGNOFF PASS ldl_lane: 28 passed; not applicable: frozen, antenna,
                                   rebuilt, levels, faults, record
   PASS scan_shift_lane    170 s
   FAIL targets_lane       119 s   utilization 58.0% (cells 9960 um2, macros 5618 um2, core 26839 um2),
                                   target 54 +/- 2.0% (signoff/pending); outline, pins, SLVT 0.7%,
                                   parasitics pass; eco_margin 35 endpoints and 278 instances below
                                   32 ps, limit 2104
   FAIL clock_slew_lane            SS: worst 60.2 ps at clkbuf_0_clk/A, 1 of 14315 pins over 60 ps;
                                   TT 46.4 ps, FF 43.2 ps; both modes alike

Sign-off's figures: setup +4.7 ps at SS, hold +10.0 ps at FF (both modes),
port skew 41.6 ps at SS (an early staging register,
``u_staging/slot[5].data[8]``, 280.8 ps against a mean of 322.3 ps), 31.9
ps at TT and 26.7 ps at FF, 0 of 3,605 port registers over; clock slew 34.3
ps at TT; 40.9 mW; static drop 0.39% on VDD and 0.33% on VSS; 56,359 cells
at synthesis, 52,223 logic cells in the final netlist.

The own clock slew check's one pin over its limit is the root buffer's
input, which the clock port's driver feeds through the pin's wire: 60.2 ps
at SS, against 59.8 ps in run R3 (design review, C13). Sign-off's clock
slew limit applies at TT, where the same check reads 46.4 ps.

4 Lane ECO revision
===================

The lane's ECO round at 1.017 ns started from the routed lane of section 2.
It made 23 flavor swaps and changed no wire, and the swap stage found
nothing left to mend:

.. code-block:: text

   eco: before round 1, setup at SS -27.3 ps, TNS -378.1 ps, 30 endpoints failing; hold at FF 10.0 ps, not read here in shift mode
   eco: round 1 repair touched 23 instances (0 added, 0 removed, 0 resized, 23 Vt swaps, 0 moved), 23 changes
   fix: pass 1: SS func worst setup 8.53 ps, hold 28.29 ps
   fix: ended with status met after pass 1

.. code-block:: text

   PASS eco_lane_layout       1382 s
   PASS ldl_lane_eco          2915 s   SIGNOFF PASS ldl_lane_eco: 29 passed; not applicable: antenna,
                                       rebuilt, levels, faults, record
   PASS scan_shift_lane_eco     95 s
   FAIL targets_lane_eco        74 s   utilization 58.0% (as the base); SLVT 0.7% of 28%
   FAIL clock_slew_lane_eco    174 s   SS: 60.2 ps at clkbuf_0_clk/A (as the base)

Sign-off's figures: setup +8.5 ps at SS, hold +10.0 ps at FF, 41.9 mW on
the workload at 1.017 ns, 0.034% of the base's instances changed.

5 Top
=====

The top was laid out on the lane views of section 2. Its stage times at 11
threads, and the figures of the flow's stage reports, are listed in the
following table.

========================  ===========  =====================================
Stage                     Time         Figures
========================  ===========  =====================================
Synthesis                 12 s         27,065 cells
Floorplan and grid        19 s         die 300.7 x 1058.4 um
Global placement          324 s        \-
Placement                 209 s        \-
Clock tree and repair     443 s        setup -15.7 ps, hold +7.4 ps
Global route and repair   1,455 s      setup +3.2 ps, hold +10.5 ps
Detailed route            2,450 s      \-
ECO stage                 2,767 s      945 flavor swaps, 13 cells added,
                                       every net routed again on its guides
Swap stage                79 s         no swap (worst hold +0.9 ps at FF)
Finish                    29 s         setup +5.1 ps, hold +0.9 ps
========================  ===========  =====================================

The ECO stage ran past its repair, with the global routes ended and
started again before it (design review, C18):

.. code-block:: text

   eco: setup at SS after 737 flavor swaps 7.4 ps
   eco: hold in func mode after 359 flavor swaps 1.2 ps at FF, 11.6 ps at SS
   eco: 14 routed nets changed, 13 cells added (wire37725 wire37726 wire37727 wire37728 wire37729 wire37730 wire37731 wire37732 wire37733 wire37734), 1 removed, 70093 cells before
   eco: detailed route ended in round 1

.. code-block:: text

   PASS ldl_top               3388 s   SIGNOFF PASS ldl_top: 29 passed; not applicable: frozen, antenna,
                                       rebuilt, faults, record
   PASS four_state              43 s
   PASS targets_top             61 s   channels 11.34 um, pins 0 of 593 off, SLVT 13.1%, eco_margin 78
                                       endpoints and 788 instances below 32 ps, limit 2103
   FAIL clock_slew_top         130 s   SS: 66.7 ps at clk_repeater5/A, 1 of 10297 pins over 60 ps;
                                       TT 57.0 ps, FF 52.5 ps; both modes alike
   PASS flat_timing            712 s   SS setup +4.9 ps (+12.0 ps across the lane boundary),
                                       FF hold +0.9 ps (+4.7 ps across it)
   PASS scan_shift_top        1045 s

Sign-off's figures: setup +3.2 ps at SS (``est_data[174]`` to
``u_distributor/pin_beat[174]``), hold +0.9 ps at FF (inside the
distributor's skid buffer), port skew 20.1 ps at SS on ``clk`` (0 of 875
port registers over) and 4.2 ps on ``pclk``, clock slew 31.7 ps at TT,
349.6 mW on the workload at TT, static drop 1.17% on VDD and 1.11% on VSS.
The shift-mode checks of the ``pclk`` chain's ports pass: hold +146.4 ps at
SS from ``u_apb/pready`` to ``scan_out[35]``.

The own clock slew check's one pin over its limit at SS is a repeater input
of the top's own tree: ``clk_repeater4`` (34.2, 992.3 um) drives
``clk_repeater5`` (73.1, 1046.3 um) alone, 92 um away (design review, C19).
Sign-off's clock slew limit applies at TT, where the same check reads 57.0
ps.

6 Top ECO revision
==================

The top's ECO round at 1.017 ns keeps to flavor swaps. Nearly every cell on
the worst paths is SLVT already, so its 290 swaps gained nothing, and the
swap stage took 9 hold buffers out and routed once:

.. code-block:: text

   eco: before round 1, setup at SS -26.9 ps, TNS -206.2 ps, 35 endpoints failing; hold at FF 0.9 ps, not read here in shift mode
   eco: setup at SS after the flavor swaps -26.8 ps
   fix: left u_merge\/capture\[65\]$_DFF_P_: setup -28.52 ps: the clock tree is frozen: no move
   fix: left u_merge\/u_output\/valid\[0\]$_SDFF_PN0_: hold -2.38 ps, setup 247.61 ps: no chain cells to slow

Its sign-off fails on crossings, slack and levels:

.. code-block:: text

   FAIL  crossings    6 of 7 items passed
         fail unlisted/func: 1 crossings with no [[crossing]] entry: u_regs.refused (clk) to u_apb.u_refused_sync.sync_first (pclk)
   FAIL  slack        27 of 30 items passed
         fail setup/func/SS: -0.028523 ns (at least 0), u_merge/stage_lane[0]$_DFF_P_/QN to u_merge/capture[65]$_DFF_P_/D; 7 of 18770 endpoints miss
         fail hold/func/FF: -0.002378 ns (at least 0), det_ready to u_merge/u_output/valid[0]$_SDFF_PN0_/D; 1 of 18764 endpoints miss
   FAIL  levels       0 of 1 items passed
         fail ldl_lane: no run of its own has judged this GDS; see 'signoff help levels'

The crossing failure is a fault of the ECO revision's configuration alone:
its crossing table had not been given the refusal level of the power-up
repair (design review, C15), which the base's has. Both top configurations
now read one table. Of the seven setup misses, five start at the merge's
lane select register ``u_merge/stage_lane[0]``, an RVT scan flop whose
output crosses the whole height of the die, and two at the lane output
``u_lane7/dbg_ack`` on its way to the register file. In a session on the
signed-off database and extraction at SS, that one register made SLVT
takes its five paths from -28.5 ps to +12.3 ps. The swap rules pass over
the launching register of a miss, and no swap is left on the ``dbg_ack``
paths (-12.8 and -1.2 ps) or on the port hold miss (design review, C20).

The levels failure comes from the ECO make rules. The ECO lane's
``8_eco.odb`` is a link to its last round's database, which is older than
the round's report, so ``make eco-top`` finished the ECO lane again at
08:02 and wrote its GDS anew, 8 minutes after the lane's ECO sign-off had
judged the earlier one (design review, C21).

7 Trial T1
==========

Trial T1 ran the top's ECO round with sizing and buffering as well
(``ECO_TOP_SWAPS_ONLY=0``) on this run's routed top, in a folder of its
own:

.. code-block:: text

   eco: setup at SS after the flavor swaps 10.1 ps
   eco: round 1 repair touched 131 instances (0 added, 0 removed, 71 resized, 60 Vt swaps, 43 moved), 174 changes
   eco: 0 routed nets changed, 53190 more routed again on their own guides

Its detailed route (24 GB) was killed by the kernel at its third pass
beside the sign-off of run R5's lanes, and was stopped in its second start
to leave memory for the top's sign-off. The third start routed every net
again in 5,601 s at 4 threads, and the routed top came out worse than
before the round:

.. code-block:: text

   eco: before round 1, setup at SS -26.9 ps, TNS -206.2 ps, 35 endpoints failing
   round 1 routed: setup at SS -37.0 ps, TNS -349.9 ps, 43 endpoints failing, hold at FF +1.4 ps
   fix: pass 2: SS func worst setup -36.96 ps, hold 14.85 ps

The round's repair was judged on the routed wires' old extraction, and the
new route of every net undid its gain, as in run T11's ECO stage (design
review, C4). The trial was stopped in the swap stage's route, and the
top's ECO round keeps to flavor swaps.
