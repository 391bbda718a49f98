.. ============================================================================
.. plan.rst
.. Implementation plan: units, clocks, floorplan and budgets
.. ============================================================================

================================
Abergele-LDL implementation plan
================================

1 Design
========

Abergele-LDL factors the 4x4 interference-plus-noise covariance of every
resource block in division-free LDL form and applies the four layer channel
vectors of each tone to that factor as rank-one updates. It is built in ASAP7
as one top level, ``ldl_top``, that places eight copies of one hardened lane
partition, ``ldl_lane``. The base revision runs the main clock at
952.32 MHz. The ECO revision reaches 983.04 MHz by timing ECO rounds on the
routed base, with function, floorplan, pins, macro placement and clock tree
structure frozen.

Ports, number format, behaviour and registers are given in the interface
specification. This document gives the implementation: units, clocks,
floorplan and budgets.

2 Clocks and modes
==================

The design has two clocks and two modes. Clock names in the constraints
equal the port names. The periods and uncertainties are listed in the
following table. Setup uncertainty is 3% of the period and hold
uncertainty is 10 ps.

=========  ======  ===========  ===========  ==========  =================
Clock      Port    Base         ECO          Shift mode  Setup uncertainty
=========  ======  ===========  ===========  ==========  =================
Main       clk     1.050 ns     1.017 ns     10 ns       31.5 / 30.5 ps
APB        pclk    10 ns        10 ns        10 ns       300 ps
=========  ======  ===========  ===========  ==========  =================

``pclk`` is asynchronous to ``clk``. Timing is signed off at SS (0.63 V,
100 C) for setup and hold and at FF for hold, with 5% on-chip variation and
extracted parasitics. The modes are ``func`` and ``shift``. In ``shift``,
``scan_en`` is held at 1 by case analysis and both clocks run at 100 MHz.

Both resets are synchronized on their own clock at assertion and at release.
The ``clk`` domain has no asynchronous reset. Its synchronized reset is
distributed through two registered stages of equal depth, so every lane and
the top's own logic leave reset in the same cycle. The reset synchronizer
flops are left out of the scan chains, and each reset wrapper holds its
synchronized reset inactive while ``scan_en`` is 1.

3 Units
=======

3.1 Top level
-------------

The top holds the units listed in the following table.

==================  ======  ===================================================
Unit                Clock   Function
==================  ======  ===================================================
Input distributor   clk     Pin registers, skid buffer, registered
                            ``est_ready``, tone framing, credits for each
                            lane's staging buffer, two register stages towards
                            the lanes, order buffer writes
Order buffer        clk     128 lane numbers, one for each tone between the
                            distributor and the merge
Output merge        clk     Pipelined 8-to-1 merge in order of the order
                            buffer, output register slice at the east pins
Register file       pclk    ``ID``, ``STATUS``, ``RBSEL``, and the request
                            and acknowledge handshake to the ``clk`` domain
Register block      clk     ``CTRL``, counters and the readback window
Reset synchronizer  clk,    Two-stage synchronizers with the scan override
                    pclk
==================  ======  ===================================================

3.2 Lane partition
------------------

Each lane owns 256 RBs and keeps four tones in flight. Its units are listed
in data-flow order in the following table.

==================  ===========================================================
Unit                Function
==================  ===========================================================
Staging buffer      12 beat slots, each clock-gated by its write enable, in
                    arrival order, one credit returned for each freed slot
Store               Four ``fakeram_256x128`` macros: covariance words 0 and
                    1, factor words 0 and 1. Registered inputs, read
                    registers, RB loaded and faulty bits
Tone contexts       Working factor, 1/D of each pivot, and two banks of
                    update vector, weight, U and Q for each of four tones.
                    Update k uses the bank of the parity of k, so update
                    k + 1 runs a column behind update k. A finished tone
                    keeps its context until its second beat enters the
                    output stage
Weight recurrence   The column step over eight register stages, issued with
                    the stored 1/D of its pivot. T' leaves before the last
                    register straight into the next step of the update,
                    which can issue six cycles after the step before.
                    1/D' returns to the tone context
Multiplier array    ``LANE_MULTS`` complex 16-bit multipliers in three
                    stages, performing row operations and the products of
                    factoring
Output stage        Output register and skid register of one beat each,
                    ``out_*`` towards the merge
==================  ===========================================================

4 Throughput and buffer sizes
=============================

The requirement of 105 million tones per second is 0.1103 tones per cycle at
952.32 MHz and 0.1068 at 983.04 MHz, so the engine must complete at least
110.3 tones per 1000 cycles in the base revision.

A tone takes 16 column steps and 24 row operations of two complex products
each. ``LANE_MULTS`` takes 1 or 2 and is 1, the value that comes nearest the
planned 24,000 cells a lane (56,363 cells at synthesis against 61,847 with
2). The array is busy for 48 cycles per tone with one multiplier and for 24
with two.

The column steps of an update form a chain through the weight, which the
recurrence closes in six cycles, and step j of update k also waits nine
cycles for 1/D' of step j of update k - 1. The 16 steps of a lone tone
therefore span at least 45 cycles, and 67 with one multiplier, where the
entries of the next steps wait for the array. With one multiplier its first
factor beat leaves the lane 90 cycles after its second beat arrives. Four
tone contexts keep enough steps and row operations ready to cover that
time. The lane rate test measures 47.97
cycles per tone with one multiplier and 24.00 with two, with the array busy
in every cycle in both. With two multipliers this needs the row operations
of a step j = 0 spread up to seven cycles after its grant, and a claimed
cycle that its own step does not take in time is given to another tone. A
tone also takes four reciprocal steps for 1/D of its stored pivots, so the
recurrence is busy in 42% and 83% of cycles.

Eight lanes give at most 0.167 tones per cycle, and the tone-interleaved
order without covariance refresh reaches 166 tones per 1000 cycles. The
merge passes a tone of two beats in three cycles, because a lane's beats
reach its tone sequencer one cycle late, so it allows 0.333 tones per cycle.
The sustained workload, with a covariance for every RB in each group,
measures 134 tones per 1000 cycles, which is 128 million tones per second at
952.32 MHz, 22% above the requirement.

The order buffer needs an entry for every tone between the distributor and
the merge. A lane holds at most 11 tones. The distributor sends a beat only
with a staging credit, so the staging buffer holds 6. A tone starts only
with a free context and keeps it until its second beat enters the output
stage, so the four contexts and the output and skid registers hold 5 more.
Eight lanes therefore hold 88 tones, and the merge pipeline holds a few
more. The order buffer has 128 entries, and a tone is forwarded only with a
free entry, so it cannot overflow whatever the detector does.

The staging buffer covers the credit loop. A credit returns through the
lane's output register, two register stages and the distributor's counter,
and the next beat travels back through two register stages, so the loop is
about six cycles. The 12 slots hold that loop plus the six beats of three
queued tones.

5 Port budgets
==============

Port budgets count from the mean clock arrival at the port registers, so the
insertion delay of the clock tree is not charged to them. Every top port is
driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF, in both
modes. The budgets at the top ports are listed in the following table, for
the base revision.

================  ================  =================================
Port group        Outside share     Left inside
================  ================  =================================
``est_*``         65% of ``clk``    367 ps less 31.5 ps uncertainty
``det_*``         40% of ``clk``    630 ps less 31.5 ps uncertainty
APB               50% of ``pclk``   5 ns
Every port,       50% of 10 ns      5 ns
shift mode
================  ================  =================================

The lane's ports connect to top registers in the strip beside the lane. The
top has a register stage for each lane on both sides, so every lane input is
driven by a top register a few tens of um away and every lane output goes
into one. Each lane input goes straight into a register at the pin and each
lane output comes straight from a register, except ``out_ready``, which
feeds a short path. Half the period is given to each side of the boundary.

The lane's timing views carry its input checks timed with the lane's
derates, setup at an input slew of 80 ps and hold at 10 ps, and an 80 ps
limit on each input pin, so that the top's sign-off with the views and flat
timing of the whole engine judge a boundary path alike.

6 Floorplan
===========

6.1 Lane
--------

The lane outline is about 2:1 with the long side west to east, sized for 54%
utilization. Utilization counts standard cells (taps and repair buffers
included, fill excluded) and macros over the core, on the routed lane.

The outline was sized at the RTL freeze from the synthesized netlist,
allowing 12% of cell growth from the scan netlist to routing. With 7,922
um2 of cells after the scan swap and 5,618 um2 of macros the core needed
(1.12 x 7,922 + 5,618) / 0.54 = 26,835 um2. At 2:1 and on the row and site
grid this gave a core of 231.2 x 116.1 um (430 rows of 4,281 sites), and a
margin of 2.16 um gives a die of 235.5 x 120.4 um. The die area goal and the
top's lane column hold this outline, so the floorplan script keeps its rows
and sites. The six-cycle column loop brings the cells to 8,622 um2, which
puts the routed lane at about 57% instead of 54%.

The four macros (16.72 x 84 um, pins on the west edge in R0, on M4) stand as
two back-to-back pairs flush with the south core edge. Data flows west to
east as follows:

.. code-block:: text

   west pins | staging | Cov0 R0 : Fac0 MY | array and recurrence | Fac1 R0 : Cov1 MY | output | east pins

Both factor macros face the array, so the factor read into the tone contexts
is short. ``Cov0`` faces the staging buffer, which writes it. ``Cov1`` is
written over the macros on M5 and M6. The macro clock pins are fed from
their own early branch of the tree, sized at FF, so that the macros' input
hold is met with few delay cells. The branch is a ``BUFx12`` trunk between
the macros and a ``BUFx8`` at each macro's clock pin, because each pin loads
25 fF. It taps the tree net whose early arrival comes nearest the registers'
mean arrival less a lead of 75 ps at FF, which is 139 ps at SS.

Port budgets count from the mean clock arrival at the port registers, and
each port register must lie within 52.5 ps of that mean at every corner.
The tree builder balances a clock gate's subtree from the gate's input, and
the clock slew repair feeds far gates and far leaf groups through chains of
repeaters that nothing balances. The tree stage therefore gives each clock
gate, and each chain's head, whose port registers lie on average more than
10 ps off the mean a new tap on the tree that puts them on it, and the ECO
stage gives the clock cells of a port register still more than 40 ps late
the SLVT flavor. Port registers are counted as sign-off counts them: every
register on a path from or to a port through any logic, the scan chains'
first flops included.

The lane grid has M1 and M2 rails and M5 vertical and M6 horizontal straps,
and its M6 straps are its supply pins. Lane signals route up to M6.

6.2 Top
-------

The top stacks the eight lanes in one column, lane 0 at the north, each in
R0. A channel is the largest multiple of the row height and the M4 track
pitch below 12 um, 11.34 um, so that every lane pin stays on the top's
tracks. The column is 8 x 120.42 + 7 x 11.34 = 1,042.7 um tall, more than
the first estimate of 820 um, because the lane holds over 50,000 cells
instead of the planned 24,000.

A west strip holds the distributor and an east strip the merge. The APB
register file stands in a band at the north end. A strip carries the wires
to the lane pins of its edge and, beside them, the cells of its units. The
543 nets between the distributor and the lanes' west pins need 17 um at 32
vertical tracks per um (half of M3, M5 and M7), and the merge's 592 nets
need 18.5 um. The units gather near their stream pins rather than along the
whole column: in the first top placement, whose strips were the wire width
alone, the distributor's cells filled the west strip from 550 to 750 um and
global route overflowed there. Each strip therefore adds its cell area at
55% over a height of 240 um, twice the stream pins' span, and the
registers of each lane's stage add theirs over the whole column. The band
is one channel high. In run T10 the strips came to 35.0 um and 25.9 um and
the die to 300.7 x 1,058.4 um (318,288 um2).

Estimator pins sit at the middle of the west edge and detector pins at the
middle of the east edge. The ``clk`` pin stands on the north edge, above the
east strip, where the trunk of the top's clock tree starts (section 6.3). The other north pins stand over the lane
column, the scan pins and ``rst_n`` west of the lanes' ``clk`` pins and the
APB pins east of them. The top routes signals up to M7. M7 also carries power straps that join
the lanes' M6 pins, and M8 and M9 carry the top grid.

6.3 Top clock tree
------------------

A lane's registers are clocked 174 ps after its ``clk`` pin at FF (340 ps at
SS). The top's registers lie in the strips beside every lane, and paths run
the length of the column, so the whole top is balanced to one arrival. The
tree is built by a script of its own (``flow/cts_top_tree.tcl``):

- The ``clk`` pin on the north edge, above the east strip, feeds a trunk
  down the strip to the root at the middle of the column. From there a
  binary tree runs up and down the east strip to a node in the channel
  north of each lane, straight over the lane's ``clk`` pin. The edges of
  one level have the same length and shape, and repeaters (``BUFx16f``
  in SLVT) stand 60 um apart on every edge, so the eight nodes come out
  together. At 80 um the routed trunk inputs exceeded the clock slew limit
  at SS.
- Each node drives its lane's ``clk`` pin.
- Each node also drives a rib to the registers of its row in the west strip
  and one in the east strip; the band counts with row 0. A rib starts with a
  chain of delay buffers at the node, runs along the channel to the middle
  of its registers, and ends in a buffer below which the tree builder builds
  the rib's own tree. The chains are sized in rounds, after the clock
  slew repair, so that each rib's registers come out the lane's insertion
  delay at FF after the lane's pin. The chains are LVT, whose delay grows
  from FF to SS as the lanes' own trees do.

The registers at each stream's pins hang on a rib of their own. Port
budgets count from a reference register at the mean clock arrival, but the
5% derate acts on the whole insertion delay of both the reference and the
capturing register, with no common path removed, so every port path loses
about a tenth of the insertion delay at setup, and at FF a hold window of
about the same size opens, which hold buffers close at two to three times
their FF delay at SS. At SS the setup and hold slack of an estimator input
add up to about 326 ps less the register's setup and hold time, a tenth of
the input path's delay and 0.135 of the two registers' arrivals (the
derates and the spread of early and late slews). Each ps of insertion at
SS therefore costs the window about 0.27 ps, which is why the tree's
buffers are SLVT: with LVT ones the window was 13 to 27 ps at sign-off
(run T11h), less than the ECO revision's 10.5 ps cut and one hold buffer's
19 ps together. The north entry adds about 230 ps of trunk at SS, so
the estimator's rib takes the distributor's framing registers up to the
dispatch stage and starts at the root, 80 ps early at FF. Its inputs then
need few hold buffers, and the dispatch registers, with a whole period of
setup slack, take the hold repair instead. The hold buffers are SLVT,
whose delay grows less from FF to SS. The trials that led to this tree are
recorded with run T10.

The top has no clock gates. Its 4,700 flops lie along the whole column, and
in the first top tree the gated groups came out 450 ps ahead of the free
registers, so that the gates' enables missed by up to 397 ps. A gate would
need a rib of its own. The registers' enables are multiplexers instead,
which took the top from 17,129 to 21,222 cells at synthesis.

After every tree, at both levels, a repair times the tree at SS and mends
each net whose slowest sink is over 50 ps: sinks further than 40 um from
the driver get a chain of repeaters, and a driver with none takes the next
larger buffer or clock gate.

The lane's repeater chains are not balanced by the tree builder. A chain
whose port registers come out more than 30 ps behind the port registers'
mean at SS is shortened at the tree stage, before hold repair: its last
repeater goes, and its head moves up the tree. The port skew limit is
52.5 ps. Once routed, a chain still more than 40 ps behind gets SLVT
repeaters of the same outline.

7 Budgets
=========

7.1 Static IR drop
------------------

The limit of 3% per rail is shared as 1.5% inside a lane and 1.5% in the top
grid, with 2.5 mW for each SRAM macro.

7.2 Threshold voltage and margin
--------------------------------

SLVT cells are at most 28% of cells at each level in both revisions.
Synthesis maps to RVT first (registers and clock buffers), then LVT, and SLVT
is used only in timing repair. The base is held at 25% or less, so that the
ECO's swaps fit under 28%.

Both levels are repaired with a setup margin of 25 ps at SS and signed off at
1.050 ns. The move to 1.017 ns takes 33 ps of period and gives back 1 ps of
uncertainty, so it removes 32 ps from every register path. At base sign-off
a script counts the endpoints and instances on paths with less than 32 ps of
slack. If the ECO would need more than 3% of a level's instances, the base
margin is raised before the routed base is frozen.

7.3 Scan
--------

Every register is replaced by an ASAP7 scan flop. The lane has four chains
and the top four of its own, stitched by location. The top's chains are
split by clock, three for the clk flops and one for the pclk flops of the
APB file, so that no chain passes from one clock tree to the other and the
clock crossings keep their bounds in shift mode too. Clock gates take
``scan_en`` on their test enable. Each chain's output is gated by
``scan_en``, so that in functional mode it is 0 and its path from the far
end of the chain is not timed at the functional clock. In functional mode
the top also holds ``scan_in`` at 0 by case analysis, since no flop reads it
while ``scan_en`` is 0. In shift mode every port is held to half the shift
period.

7.4 Slew
--------

The kit limits every cell input to 320 ps. That bounds the kit's tables and
is not a design target: a ``BUFx4`` stage at SS driving 11.5 fF takes 76 ps
at an input slew of 80 ps, 86 ps at 120 ps and 122 ps at 320 ps, and a path
across the lane column passes four to six stages. The top's data nets are
repaired to 120 ps at SS, about an eighth of the period less the setup
uncertainty, which costs about 10 ps a stage against 80 ps. The target is
met at placement and global route, with the router's estimates. After
detailed routing the ECO stage repairs only the SDC's limits, since holding
the routed top to 120 ps buffered 784 nets in run T10. The lanes' input
pins are held to the 80 ps of their views (section 5), and clock nets to
their own 60 ps limit with a 50 ps repair target (section 6.3). The SDC
keeps the kit's 320 ps, so sign-off holds every pin to it and the lanes'
pins to their views' limit.

8 Sign-off levels
=================

The levels are ``ldl_lane`` and ``ldl_top``, each with its limits from the
specification, at the base revision. The ECO revision has its own
configurations, ``ldl_lane_eco`` and ``ldl_top_eco``, with the same limits
at 1.017 ns and a frozen table. The sizing parameter is ``LANE_MULTS``,
which takes 1 or 2. The top's sustained workload prints ``FIGURE
tones_per_kcycle N``.

9 Run schedule
==============

``make signoff`` (``flow/signoff.sh``) must end within six hours on 15 cores
and 48 GB, the ECO revision included. Detailed routing dominates, and a
level's detailed route holds 20 to 27 GB, so two never run together.

- The lane is built first, with 14 threads. The mutant proofs run beside
  it.
- The lane's sign-off, its own checks and its ECO revision then run beside
  the top's build, which takes the remaining 11 threads.
- The top's sign-off and own checks follow, and then the top's ECO
  revision and both ECO sign-offs.
- Each level's three timing views are written side by side, each corner in
  a session of its own.

Repairs that change nets come before detailed routing where they can, so
that a level is routed in detail once. The lane's late repeater chains are
shortened at the tree stage (section 6.3), and the top's data nets are
repaired to their slew target at global route (section 7.4). After routing, the ECO stage and the ECO
revision's rounds first swap cells between the R, L and SL flavors. A
flavor has the same outline and pins as the others (the kit's LEF differs
only in the implant layers), so a swap leaves every wire in place. Cells are
resized or added only for the misses that the swaps leave, and only then
is the level routed again. The lane's global route holds back 60% of M2
and 45% of M3, and 15% of the layers above, so that fewer wires crowd the
lower layers: the detailed router's time follows the violations of its
first pass.
