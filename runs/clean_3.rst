.. ============================================================================
.. clean_3.rst
.. Record of run R4: make signoff after the port skew repairs
.. ============================================================================

======================================
Run R4 of the repaired RTL and its flow
======================================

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

4 Not known
===========

The lane's ECO revision, the top's layout and sign-off, and the top's ECO
revision were running or had not started when this record was written.
