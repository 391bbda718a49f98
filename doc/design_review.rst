.. ============================================================================
.. design_review.rst
.. Faults found in the architecture plan and their fixes
.. ============================================================================

=========================
Design review of the plan
=========================

The plan was read against the requirements along three lines: ordinary
operation, limits and mode changes, and budgets. A second reading added the
cases D1 to D3. Each row gives a failing case that can be worked through by
hand, its severity, the fix now in the specification or the reason for none,
and the test or run that covers it.

1 Findings
==========

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - All twelve tones of RB n arrive before those of RB n+1. Every tone
       goes to one lane, which holds four tones in flight, and the in-order
       merge stalls the other seven lanes. The rate falls to about 0.06
       tones per cycle, below the 0.11 needed.
     - Serious
     - The interface requires the tone-interleaved order over groups of
       eight RBs. Other orders are processed correctly at the lower rate,
       which the specification states (section 4.1). The buffers were not
       grown to a whole RB per lane.
     - Bench runs ``workload`` (prints ``tones_per_kcycle``) and
       ``frequency`` (checks every factor, prints its rate)
   * - R2
     - The first beat of a tone is accepted, ``rst_n`` pulses, and the
       second beat arrives. Paired by arrival, every later tone of the lane
       mixes layers of two tones without ``det_err``.
     - Serious
     - The distributor frames tones from a state that resets to "first
       beat" and forwards only complete pairs of one RB. Lone and broken
       beats are dropped and counted (section 4.2).
     - Bench run ``framing``
   * - R3
     - With a scan mux on every register, the reset synchronizer joins a
       chain, and a shifted 0 clears the credit counters and order state
       during shift.
     - Serious
     - Synchronizer flops stay out of the chains, and each reset wrapper
       holds its synchronized reset inactive while ``scan_en`` is 1.
     - Scan shift simulation through every chain, reset ports high and low
   * - R4
     - With three multipliers the recurrence still limits a lane to one
       tone per 24 cycles, so the planned 17 cycles cannot be reached.
     - Minor
     - The plan states that 17 cycles needs a four-cycle column step.
     - Cycles per tone of the ``workload`` run for the chosen
       ``LANE_MULTS``
   * - R5
     - An order buffer sized for the tones in flight (32 entries, held for
       about 110 cycles) allows only 0.29 tones per cycle.
     - Minor
     - The order buffer holds every tone between distributor and merge.
     - ``workload`` run
   * - R6
     - A 20 ps base margin leaves every endpoint with 20 to 32 ps of slack
       failing at 1.017 ns, in an unbounded number, against the 3% of
       instances that the ECO may touch.
     - Serious
     - Both levels are repaired with 25 ps of setup margin, base SLVT is
       held at 25%, and the endpoints below 32 ps of slack are counted at
       base sign-off.
     - Endpoint count in the base run record, ECO sign-off at 1.017 ns
   * - R7
     - A macro clock lead sized at SS shrinks to about 30 ps at FF, against
       55 ps of derated macro hold.
     - Minor
     - The lead is sized at FF, and the remaining hold buffers are counted.
     - Hold at FF in the lane's sign-off
   * - R8
     - ``presetn`` rises just before a ``pclk`` edge and a zero-wait write
       completes while the register file is still in reset.
     - Minor
     - ``pready`` stays 0 until the synchronized reset is released.
     - Bench run ``resets`` (access in the first cycle after each reset)
   * - R9
     - The lane outline of 190 x 95 um and the 850 um die leave 6 um for the
       APB band and north pins.
     - Minor
     - Lane and die are derived again from the first synthesis
       (specification, floorplan section).
     - Floorplan check in CI
   * - D1
     - ``det_ready`` is held at 0 under full traffic. Staging credits keep
       returning, so up to 80 tones are outstanding against an order buffer
       of 35 entries, which overflows and reorders or hangs the output.
     - Serious
     - The order buffer holds 128 entries, more than the lanes, register
       stages and merge can hold, and a tone is forwarded only with a free
       entry (section 4.3).
     - Bench run ``backpressure``
   * - D2
     - ``rst_n`` falls just before a ``clk`` edge. An asynchronously
       cleared ``det_valid`` or ``est_ready`` falls inside the neighbour's
       setup window.
     - Serious
     - Both edges of each reset are synchronized, so every output changes
       only after a clock edge. The minimum reset length covers the delay.
     - Bench run ``resets`` (outputs sampled at the reset edge)
   * - D3
     - Eight dropped beats in consecutive ``clk`` cycles fall within one
       ``pclk`` period, and a counter in the ``pclk`` domain fed through a
       pulse synchronizer counts one.
     - Serious
     - Every counter of ``clk``-domain events is kept in the ``clk`` domain
       and read through the request and acknowledge handshake.
     - Bench run ``registers`` (eight drops in consecutive cycles)

2 Finding not taken
===================

One claim was not taken. It held that about 300 ps of trunk and lane clock
insertion plus clock-to-output exceed the 336 ps left inside for
``est_ready``. Port budgets are counted from the mean clock arrival at the
port registers, so insertion delay is not charged to them. The integration
notes state this convention, and the top's sign-off checks port budgets and
the skew of the port registers against that mean.

3 Findings on the implementation
================================

A reading of the implementation after the first full sign-off (run T9) gave
the findings C1 to C8, run T10's sign-off C9, runs T11g and T11h C10 and
C11, trials T13c and E4 C12, run R1 C13, and a reading of the constraints,
the reset handshake and the lane's tone rate C14 to C16, run R3 C17 and
C18, run R4 C19 to C21, and a measurement of the two-multiplier lane C22.
Each is listed in
the following table with the run or test that shows it, its severity, the fix
and the run that covers the fix. Figures after the clock tree come from
trial runs of the top's tree on run T9's placement (runs/top_route_5.rst,
section 2).

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The top's ``clk`` pin stood on the east edge, against the pin plan,
       and the own target check had been changed to accept it. The
       restored check fails on run T9 (``clk on east, planned north``).
     - Serious
     - The check holds ``clk`` and ``pclk`` to the north edge again.
       ``clk`` enters on the north edge above the east strip, and its
       trunk runs down the strip to the column's middle. Each 100 ps of
       insertion costs the estimator inputs about 10 ps at setup and, through
       the hold buffers that FF then needs, about 25 ps more. Over the lanes'
       clk pins the lanes' pins came 814 ps behind the port at SS and the
       inputs missed by 199.4 ps after the tree, above the east strip 738
       ps and 164.5 ps, against 510 ps and 82.0 ps with ``clk`` on the east
       edge (run T9). A trunk rule of double width, or of double spacing,
       overflowed global route along the east strip. With the estimator's
       rib of C2 the inputs missed by 56.6 ps after the tree and by 15.5 ps
       at global route, where run T9 missed by 21.0 ps, and met setup by
       8.3 ps after detailed route in run T10, timed with its own
       extraction. At sign-off run T10 meets setup by 3.7 ps (worst
       ``u_distributor/pin_beat[150]``), but the early rib breaks the port
       skew limit (C9).
     - Trials A1 to A6, run T10 at sign-off
   * - C2
     - The estimator's pin registers straddled the ribs of lanes 3 and 4,
       and their inputs missed by 6.8 ps at sign-off behind about 220 ps of
       hold buffers (run T9).
     - Serious
     - Each stream's port registers hang on a rib of their own. The input
       budget counts from a register at the mean arrival with the whole
       insertion derated, so a rib at the mean still leaves a hold window
       of about a tenth of the insertion at FF. The estimator's rib takes
       the distributor's framing registers up to the dispatch stage and
       starts at the root, where its delay grows from FF to SS as the
       other ribs' does. Hold is repaired with SLVT buffers only (run T11
       showed the repair taking ``BUFx4_ASAP7_75t_R`` before), and hold
       buffers beyond need come out of paths short of setup. The rib's
       long clock wire on M6 and M7 routes faster than global route times
       it, so the routed inputs lose about 17 ps of setup and gain 15 ps of
       hold against global route. The ECO stage therefore takes hold
       buffers out on the routed wires, judged at SS and FF apart (run
       T11e: 95 buffers, the inputs from -37.5 to -15.3 ps at sign-off).
       The inputs' setup and hold slack at SS add up to only 14 to 17 ps,
       since the 5% derates apply to both clock paths beyond the root's
       first 0.31 ns with no common-path credit, and one SLVT hold buffer
       takes 15 to 17 ps. The swap stage (``8_fix``) times each corner and
       mode in a session of its own, as sign-off does, and mends the rest
       by flavor steps: the pin registers faster, the rib's leaf clock
       buffers slower, hold chains slower. Fixed in run T11h (166 swaps, no
       route): setup +1.4 ps at SS, hold +2.6 ps at SS, +4.3 ps at TT and
       +1.9 ps at FF at sign-off. At 1.017 ns the window is 11 ps smaller
       (2.9 to 16.9 ps on run T11h's inputs), the pin registers are SLVT
       and the ECO revision freezes the clock tree, so there the inputs
       need one hold buffer out each and a route. Trial E4 took 116 out
       and routed once; 76 inputs still miss (-13.5 ps worst at SS, with
       3 merge paths). The window shrinks by about 0.27 ps for each ps of
       insertion at SS (plan, section 6.3), so the tree's buffers are SLVT
       from commit 8f978f0: after the tree stage of trial T13c the inputs'
       window at SS is 22.0 to 39.7 ps (median 34.4) with placement
       parasitics, against -16.1 to 1.0 ps (median -2.4) after run T11's.
       In run R4's ECO revision the inputs meet at 1.017 ns after the
       flavor swaps, and the misses left lie elsewhere (C20).
     - Trials A3 to A6, run T10 at sign-off; run T11's trials 1 to 3 and
       global route (runs/top_route_7.rst); run T11e at sign-off
       (runs/top_route_8.rst); run T11h at sign-off
       (runs/top_route_9.rst)
   * - C3
     - Flat timing missed by 91.3 ps at SS from ``u_distributor/group_data``
       to ``u_lane0`` where sign-off with the lanes' views passed (run T9).
     - Serious
     - A register stage for each lane on both sides of the lane interface
       (runs/runs.rst, section 2). The lane's views time their input checks
       with the lane's derates at 80 ps of input slew for setup and 10 ps
       for hold, and limit each input pin to 80 ps. The lane's SDC keeps
       the specification's ``BUFx4`` driver, which sign-off's constraint
       check requires. The top's data nets are repaired to a design target
       of 120 ps (plan, section 7.4).
     - Bench, coverage and mutants of the top with the lane stages; run
       T10's flat timing, clean at SS (setup +2.8 ps, +9.2 ps across the
       boundary) and FF (hold +2.9 ps)
   * - C4
     - 3,457 instances on paths below 32 ps of setup slack at the top,
       against 1,446 (run T9). The top was repaired with the 25 ps margin;
       the count came from the port paths, which close only to their
       budget.
     - Serious
     - The port paths get the rib of C2. Run T10 counts 824 endpoints and
       3,327 instances below 32 ps at SS, against 2,002 (3% of its 66,720
       instances). The merge's long capture paths lost 82 ps from global
       route to routing in run T11 (-41.9 ps at sign-off before the ECO
       stage): the extraction reads 17 to 43% more capacitance a um on
       M3, M5 and M7 than the kit's table that global route uses
       (``make rc-fit``). The ECO stage closed them in run T11e with
       flavor swaps and 1,190 resized cells.
       Timed at SS in functional mode alone, 395 of run T11h's 421
       endpoints below 32 ps are port paths: 285 estimator inputs and 110
       output entries behind ``det_ready``. They close at the window of C2,
       which the tree's SLVT buffers widen (trial T13c).
     - Run R4's own target check: 78 endpoints and 788 instances below
       32 ps at SS, against 2,103 allowed (runs T11e and T11h: 311 and
       3,371)
   * - C5
     - 3 pins over 320 ps of slew at SS (run T9).
     - Minor
     - The flow's repair holds the top's data nets to 120 ps before
       routing (plan, section 7.4). In run T10, 53 pins are over 320 ps at
       SS. 52 lie on the nets from the lanes' scan outputs to the top's
       ``scan_out`` pins: functional mode holds the lanes' gated outputs
       constant, and only the ECO stage lifted that case, so the nets were
       buffered there from placement estimates and routed around the
       north band on M2 and M3 (``scan_out[26]``: 315 um of wire for 165
       um, 921 ps). Every ``repair_design`` now lifts the case
       (``repair_case_free_pins``), and run T11's global route buffered
       them with the rest. On the lane, a routed slew miss goes to an
       SLVT driver first (run L9: one net, no second route).
     - Run L9 at sign-off. Run T11 at sign-off's electrical check: the
       scan output nets and port buffers pass, but 111 lane input pins are
       over the lane views' 80 ps once routed (worst 108.4 ps), which
       global route had left under it. A 30% slew margin at global route
       did not finish (run T12), so the ECO stage buffers those nets with
       a 20% margin: 2 pins remain, at 84.4 and 82.2 ps (run T11e at
       sign-off). The ECO stage's slew swaps had passed over them, since
       they looked bus pins up by an escaped pattern (C11). Fixed in run
       T11h: the swap stage made both drivers LVT, and sign-off's
       electrical check passes.
   * - C6
     - The signed-off figures came from runs of different stages and
       commits.
     - Serious
     - One ``make signoff`` from a clean checkout, recorded with its commit.
       Run R1 is the first, of commit 8f978f0 from an empty build folder
       (runs/clean_1.rst). The ``make signoff`` target had passed the
       single-stage default of 4 threads to ``flow/signoff.sh``, which left
       the top's layout one thread; it now passes ``SIGNOFF_THREADS``.
     - Run R4 (runs/clean_3.rst), one ``make signoff`` of commit a571ce9
       from an empty build folder: SIGNOFF PASS for the lane, the lane's
       ECO revision and the top
   * - C7
     - ``make signoff`` took longer than a working session: the ECO rounds
       routed every net again (77 and 57 minutes).
     - Serious
     - Open. Late chains are shortened at the tree, the ECO stage and the
       ECO revision's rounds swap flavors first and route only after cells
       are added or resized, and a round that changes no net keeps its
       wires. Lane detailed route fell from 6,560 s at 8 threads to 3,427 s
       at 12 with the lower layers held back (run L8). The ECO revision of
       run L7 needed 7 swaps and no route. The lane's ECO stage still
       routed again for 146 hold buffers, so the global route's hold margin
       is now 18 ps on the lane. Run L9 then needed no hold buffer, but one
       scan net over the slew limit (358 ps routed, 280 ps estimated) still
       sent its ECO stage to a second route. The top's ECO stage routes
       again (55 minutes at 14 threads in run T10) for the long nets that
       come out slower once routed. Routing only the changed nets failed
       once more (705,654 violations at 30% of the first pass). The top's
       sign-off took 88 minutes at ``-j 4`` for every check but DRC, whose
       658 windows of about 0.4 GB each ran four at a time for over two
       hours. The sign-off cannot run beside a detailed
       route in 47 GB: run L8's route was killed beside it. The ECO stage
       now mends a routed slew miss by an SLVT driver, and run L9's went
       through without a second route (616 s). ``make signoff`` now runs
       the lane's ECO round and sign-off beside the top's build and the
       top's ECO round and sign-off beside the base top's sign-off. Run
       T11's stages took 1,299 s (global placement, beside other runs),
       418, 1,133, 2,424 and 5,165 s (detailed route at 11 threads), and
       its ECO stage would have routed again: 110 lane input pins over
       their slew limit, and ``repair_timing -sequence vt_swap`` sized 556
       cells up where it was to swap flavors only. From runs L9 and T11 the
       base takes about seven hours. The swap step now changes no outline,
       but run T11e's ECO stage still routed every net again (6,669 s for
       the stage, about 70 minutes of it detailed route), for 353 slew
       buffers, 1,190 resized cells and 95 hold buffers taken out. A second
       pass (T11f) was killed by the kernel in detailed route beside the
       top's sign-off (24 GB and the DRC windows). The swap stage that
       follows the ECO stage routes nothing; on the top a pass took about
       8 minutes at 12 threads with both modes in each session (run T11h:
       six passes, then two), and about 4 minutes with a session for each
       mode (ECO trial on run T11h). Its one route, where it takes hold
       buffers out, took about two hours at 8 threads beside other runs
       (trial E4). In run R1 the lane's layout took 7,742 s at 14
       threads (detailed route 3,546 s) and its sign-off 4,273 s at 3
       threads beside the top's build, whose tree stage took 637 s and
       global route 2,192 s at 11 threads. From these and run T11e's and
       T11h's stage times, the steps that must follow one another take
       about ten hours: the lane's layout (2.2), the top's (about five, of
       which the ECO stage's route is about 1.5) and the top ECO
       revision's rounds and sign-off (about 2.5), since the top's tree
       needs the lane's views and the ECO revision the routed top. Run R4,
       restarted once from the lane's tree stage, took 5,747 s for the
       lane from that stage, 8,167 s for the top's layout at 11 threads,
       3,388 s for the top's sign-off and 5,091 s for the top's ECO
       revision (of which the swap stage's one route took about an hour),
       so the run from the restart to the end of the top ECO revision's
       sign-off took about 6.2 hours.
     - Runs L8, L9, T10, T11, E1, R1 and R4
   * - C8
     - Nine mutant survivors rested on reading alone.
     - Minor
     - Lane mutants 9, 14 and 103 and top mutant 24 are proved equivalent
       at the lane's outputs, mutant 14 with ``out_data`` compared under
       ``out_valid`` (verification plan, section 3). Lane mutants 17, 23,
       104 and 107 change only latency, which no equivalence proof can
       cover. Top mutant 22, a staging slot clocked on the falling edge,
       stays unproved, since its proof needs a model of both clock edges.
     - tests/mutants
   * - C9
     - Port skew at the top is 81.0 ps at SS against 52.5 ps, on 287 of 875
       port registers (run T10). The estimator's rib comes out 80 ps early
       at FF, and sign-off holds every port register of ``clk`` to the
       common mean.
     - Serious
     - The estimator's rib starts at the root and is aimed 20 ps early at
       FF (run T11, trial 3). From node 4 at the mean it came out 25 ps
       late at FF and 34 ps early at SS in the flow's timing; aimed 35 ps
       early from the root, 78 ps early at SS. Each ps of earliness at FF
       returns about 0.4 ps of setup at SS, so the limit bounds what the
       rib can buy. Fixed: sign-off's clocks check on run T11's routed tree
       passes at every corner, worst 27.6 ps at FF
       (``u_distributor/pin_beat[274]``). The inputs' setup is open (C2).
     - Run T11, ``signoff run --only clocks,electrical,macros``
   * - C10
     - An ECO round read functional mode after shift mode in one session,
       and ``read_sdc`` adds to what the earlier SDC set: shift mode's
       budget stayed on ``rst_n``, whose functional bound is a
       ``set_max_delay`` alone, and setup read -5,125.4 ps at SS where it
       had read -28.2 ps (ECO trial on run T11h). The swap stage's first
       version timed both modes in one session the same way.
     - Serious
     - Fixed: a round reads functional mode alone before it repairs, and
       the swap stage runs one session for each corner and mode. The ECO
       stage and the round still read functional mode last after shift
       mode, for reports and the route's critical nets only.
     - ECO trial on run T11h (runs/top_route_9.rst)
   * - C11
     - Two lookups by name missed: the slew swaps looked a report's pin up
       by an escaped pattern, which matches no bus bit
       (``u_lane0/in_data[55]``), and the setup swaps looked registers up
       by the timer's name, which for a flattened register is not the
       database's (``u_merge\/capture\[236\]``). Both steps passed over
       those cells without a message.
     - Serious
     - Fixed: the report's own name is matched as it stands, and a
       register is found through the timer's instance. Run T11e's ECO
       stage had swapped no flattened register.
     - Run T11g's log (0 drivers swapped, 2 pins left); run T11h
   * - C12
     - The top's clk chains cross the lane column twice each, east through
       the upper half of their band and west through the lower, and a
       crossing times as a one-cycle path into the next flop's ``SI`` in
       functional mode, since the kit's scan flops keep their ``SI`` checks
       with ``SE`` held low. ``reset_trunk_n`` (76.8, 1050.6 um) feeds
       ``u_merge/stage[313]`` (275.0, 757.6 um) through about 40 buffers:
       -2.3 ps at global route in trial T13c, its worst path, and the worst
       path of trial E4 at 1.017 ns (-13.5 ps).
     - Moderate
     - Fixed in the flow. On run T11's placement the
       top's three clk chains have 9, 2 and 8 hops over 100 um, up to 494
       um. Counting only the columns that hold flops cut the third chain's
       long hops from 8 to 4 but left its longest at 485 um. Each band now
       runs in slabs of 60 um from its top, each slab in 5 um columns, east
       and west in turn, so that a chain crosses the lane column once a
       slab at one height: no hop over 289 um on the same placement, and
       6,307 to 7,816 um a chain against 6,396 to 7,273 um.
     - Trial T13c's global route report; the stitching order computed on
       run T11's placement; run R4's top at sign-off (setup +3.2 ps at SS)
   * - C13
     - Run R1's lane fails the own clock slew check at SS: 64.6 ps at
       ``clk_macro_leaf0/A`` and one more pin over 60 ps, in both modes
       (55.4 ps at TT, 51.5 ps at FF). The macro branch's trunk buffer
       (135.6, 85.9 um) drives its four leaf buffers directly, the far ones
       73 and 76 um away. The branch runs the clock slew repair before its
       lead is read, but with placement parasitics the net stayed under the
       50 ps target, so no repeater went in. In run L9 the same leaves hung
       on three repeaters.
     - Moderate
     - Fixed: every trunk edge of the macro branch has a ``BUFx8`` repeater
       halfway, so all four leaves keep one stage count. In trial L12 (run
       R1's RTL with the repeaters) the lead is 73.2 ps at FF and the
       clock slew check passes on sign-off's extraction, worst 49.6 ps at
       SS with no pin over 60 ps. Open at SS in run R4: no macro branch
       pin is over, but the root buffer's input ``clkbuf_0_clk/A``, fed by
       the clock port's driver through the pin's wire, reads 60.2 ps (59.8
       ps in run R3); 46.4 ps at TT, where sign-off's limit applies.
     - Run R1's own clock slew check; trial L12 (runs/lane_place_3.rst);
       run R4's own check
   * - C14
     - In shift mode the pclk chain's ports (``scan_in[35]``,
       ``scan_out[35]``) were referenced to ``clk``, so the clock crossing
       bounds took them: a bare 10 ns maximum delay and no hold check in
       any mode, where the limits give every port half the shift period
       outside.
     - Moderate
     - Fixed in the constraints: both ports are timed on ``pclk`` in both
       modes. In run R4's top sign-off the port of ``scan_out[35]`` meets
       hold in shift mode by 146.4 ps at SS and 53.1 ps or more at FF.
     - The top's early check on the synthesized netlist; run R4's top
       sign-off
   * - C15
     - With both resets at their minimum length, a request left set on the
       APB side by power-up was carried out once the ``clk`` domain left
       reset, before the ``pclk`` domain's reset cleared it, and could set
       ``HOLD``.
     - Serious
     - Fixed in the RTL: the register file carries out only a request seen
       low since its own reset and refuses one still high as its reset
       ends, and the APB side starts a refused access again.
     - ``tests/power_up`` (fails before the change, passes after); the
       bench's resets run
   * - C16
     - A tone context ran its column steps 10 to 11 cycles apart, so a lane
       finished a tone every 53.5 cycles with one multiplier and 38.6 with
       two, against 49 and about 25.
     - Serious
     - Fixed in the RTL: the column loop closes in six cycles and each
       context holds two update vectors (plan, section 4). A lane takes
       47.97 and 26.00 cycles a tone. Trial L11 reached global route at
       +12.8 ps with an earlier version of the loop. The lane has about 9%
       more cells, and it keeps the outline frozen at the RTL freeze under
       the die area goal, so its utilization rises from 54% to about 57%,
       over the own target (signoff/pending).
     - ``tests/lane_rate`` and the bench's frequency run (both fail before
       the change); trial L11; run R2
   * - C17
     - Run R3's lane fails sign-off on port skew: 118.2 ps at SS against
       52.5 ps, 195 of 3,605 port registers over. The clock gates of the
       output registers (146 port registers) and of a group of staging
       registers (34) hang on two to four repeaters of the clock slew
       repair, which no step balanced, and their registers come out up to
       106 ps behind the port registers' mean. The tree stage's chain
       shortening counted only registers reached through buffers, so it
       did not see them.
     - Serious
     - Fixed in the flow: the tree stage moves each clock gate, and each
       repeater chain's head, whose port registers' mean lies more than 10
       ps off the mean of all port registers at SS to the tree net that
       puts them on it (a gate leaves its repeaters), with the slew repair
       run on each new tap; chains count the registers behind a gate. On
       run R3's placement the latest port register went from 128.8 ps to
       44.8 ps over the mean at placement estimates. Port registers are
       counted as sign-off counts them, every register on a path from or
       to a port through any logic with the scan chains' first flops (the
       worst of run R3, ``u_store/faulty[187]``, is one), and the ECO stage
       gives a port register still over 40 ps late SLVT clock cells. Run R4:
       SIGNOFF PASS, port skew 41.6 ps at SS.
     - Run R3's lane sign-off (runs/clean_2.rst, section 4); run R4
       (runs/clean_3.rst)
   * - C18
     - Run R3's top stops in its ECO stage with GRT-0703 in the first move
       of ``repair_timing``, after its flavor swaps.
     - Moderate
     - Fixed in the flow: the ECO stage ends and starts its incremental
       global route again, and reads the extraction again, before
       ``repair_timing``. On a copy of run R3's routed top the stage then
       ran past the repair.
     - Run R3 (runs/clean_2.rst, section 5); run R4
   * - C19
     - Run R4's top fails the own clock slew check at SS: 66.7 ps at
       ``clk_repeater5/A``, one of 10,297 tree pins over 60 ps, in both
       modes (57.0 ps at TT, 52.5 ps at FF). ``clk_repeater4`` (34.2,
       992.3 um) drives that one repeater 92 um away, on an edge of the
       top's own tree near the clock pin.
     - Minor
     - Open. Sign-off's clock slew limit applies at TT, where its own
       figure is 31.7 ps and the own check reads 57.0 ps. A shorter
       repeater spacing on the tree's edges would mend it, and needs a new
       layout of the top.
     - Run R4's own clock slew check (runs/clean_3.rst, section 5)
   * - C20
     - Run R4's top ECO revision fails sign-off (its levels check too, C21).
       Its crossing table lacked
       the refusal level ``u_regs.refused`` of the power-up repair (C15),
       which the base's table has. Setup misses by 28.5 ps at SS on 7
       endpoints: five start at the merge's lane select register
       ``u_merge/stage_lane[0]``, an RVT flop whose output crosses the
       die's height, and two at the lane output ``u_lane7/dbg_ack`` on its
       way to the register file (-12.8 ps). Hold misses by 2.4 ps at FF
       from ``det_ready`` to ``u_merge/u_output/valid[0]``. The round
       keeps to flavor swaps, which pass over a miss's launching register,
       and nearly every cell on these paths is SLVT already.
     - Serious
     - The crossing table is fixed: both top configurations read one file.
       Made SLVT in a session on the signed-off database, the select
       register takes its five paths to +12.3 ps. A round with sizing and
       buffering as well (``ECO_TOP_SWAPS_ONLY=0``, trial T1 on run R4's
       routed top) reached +10.1 ps at SS in its own timing, with 71 cells
       resized, 60 swapped and 43 moved, and every net to be routed again
       on its guides. Routed again (5,601 s at 4 threads), it read -37.0
       ps at SS on 43 endpoints, worse than before the round, so the top's
       round keeps to flavor swaps. Open for the timing.
     - Run R4's top ECO sign-off (runs/clean_3.rst, section 6)
   * - C21
     - Run R4's top ECO sign-off fails its levels check: the ECO lane's
       GDS was written again after the lane's ECO sign-off. An ECO level's
       ``8_eco.odb`` was a link to its last round's database, which is older
       than that round's report, and the report was a plain prerequisite, so
       every later make call copied it again, removed the final database
       and finished the level anew.
     - Serious
     - Fixed in the make rules: the reports are order-only prerequisites,
       ``8_eco.odb`` is a copy, and each new copy removes the level's swap
       stage and final database, since the finish's make takes
       ``8_eco.odb`` as old.
     - Run R4's top ECO sign-off (runs/clean_3.rst, section 6); ``make -n``
       of the lane's ``8_eco.odb`` on run R4's folder, which no longer
       copies it again
   * - C22
     - With two multipliers a lane finished a tone every 26.00 cycles in
       the lane rate test, against about every 25 (at most 25.5). The array
       issued two products in only 22 of every 26 cycles: a step j = 0
       could place its row operations only at plan indices 3 to 6, and a
       cycle that a slot had claimed for its next
       step on the carry stayed unused when that step was not ready. A new
       tone's first step then waited about 26 cycles for a layout that fit.
       A cycle model of the grant gave the same rate with five or more
       contexts, so the four contexts were not the bound.
     - Moderate
     - Fixed in the RTL's two-multiplier branches: a step j = 0 takes the
       layouts {3, 4, 6}, {3, 5, 7} and {3, 4, 5} in that order and a step
       j = 1 reads w(3) from index 5 only, so that the write from index 7
       comes first, and a claim gives up its cycle on reaching index 3. The
       lane takes 24.00 cycles a tone with two multipliers and still 47.97
       with one, whose synthesized netlist is unchanged byte for byte.
     - ``tests/lane_rate`` (two-multiplier limit 25.5: fails before the
       change, passes after); the netlist compared with run R4's
