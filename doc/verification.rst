.. ============================================================================
.. verification.rst
.. Testbench runs, model checks and known weaknesses
.. ============================================================================

===========================
Abergele-LDL verification
===========================

1 Reference model
=================

The bit-exact model implements factoring, the four rank-one updates of a
tone and the stream behaviour of the interface specification. ``make
model-check`` compares its fixed-point results with a floating-point LDL on
2,000 random covariances and tones of the population given in the interface
specification, section 2.8, and fails when any factor entry is more than
16 LSB off or an overflow is flagged. A bound of 1 LSB makes it fail, as it
must.

2 Testbench runs
================

The top-level testbench ``ldl_tb`` checks every factor bit for bit against
vectors that ``tests/gen_cases.py`` writes from the model, and every counter
against bounds built from the times of the events. Its runs are listed in
the following table. Seeds change only the timing: the ``pclk`` phase, gaps,
``det_ready`` patterns and reset placement.

================  ==============================================================
Run               Checks
================  ==============================================================
workload          12 groups of 8 RBs with 12 tones each in the tone-interleaved
                  order, ``est_valid`` always 1, ``det_ready`` 97%. Prints
                  ``FIGURE tones_per_kcycle`` and fails below 111
frequency         8 RBs of 12 tones in frequency order. Prints its rate. Then
                  420 tones of four RBs of one lane (section 6.3), which fail
                  above 49 cycles per tone
framing           Every row of the framing table, 60 random fragments, and
                  ``rst_n`` at 7 points around a tone. ``DROPPED`` and the
                  other counters
resets            Each reset alone during traffic, both at minimum length,
                  ``rst_n`` swept over 12 points of an APB access, over the
                  request of 8 ``CTRL`` writes and twice, 40 to 80 ns apart,
                  over 16 more accesses, ``presetn`` over 10 points of a
                  ``CTRL`` write and 12 of a window read, accesses and beats
                  in the first cycle after each reset, outputs sampled at the
                  reset edge
backpressure      ``det_ready`` at 0 for 3,000 cycles under full traffic, then
                  random and bursty. No loss, duplicate or reordering
covariance        A covariance replaced twice behind queued and in-flight tones
                  of its RB, covariances factored while finished tones of the
                  lane wait for ``det_ready`` (released at 35 delays, 40 to
                  108 cycles after the covariance), the probe covariance in
                  every lane, unloaded RBs, faulty covariances, overflow tones
registers         Readback of all four stores in every lane, reads racing a
                  reload, counters during traffic, back-to-back accesses at
                  the run's ``clk`` and at 12 ns, ``CLEAR`` and ``HOLD`` in
                  traffic, 8 lone second beats in consecutive cycles, unlisted
                  addresses, writes to read-only registers, ``ID``,
                  ``RBSEL``, ``WINDOW``, ``RBVALID`` and ``DROPPED`` at byte
                  offsets 1 to 3
================  ==============================================================

The runs ``resets``, ``framing``, ``backpressure``, ``covariance`` and
``registers`` run a second time with another seed, so the bench has twelve
runs. The second ``registers`` run sets ``clk`` to 4 ns (``+clk_ns=4``), so
that the acknowledge of one ``clk``-domain access is still high when the
next access starts. Every run also checks that the detector beat holds while
``det_ready`` is 0 and that ``est_ready`` and ``det_valid`` change only just
after a rising ``clk`` edge.

In the ``resets`` run a single ``rst_n`` pulse falls while the request of a
``CTRL`` write is pending, so that the write is refused and started again.
In 16 more steps the first of two pulses falls while the request of a
``CTRL`` write or of a ``TONES_OUT``, ``RBVALID`` or ``WINDOW2`` read is
pending, and the second falls while the access is started again. Each
access must complete with ``pslverr = 1``, ``prdata = 0`` and no effect, or
without error and with a value that it can have (interface specification,
section 5). A write whose ``pready`` rises more than six ``clk`` and four
``pclk`` cycles after the last fall before it must be found in ``CTRL``
afterwards, and one followed by a further fall must not. ``CTRL`` and
``RBVALID`` are read back to back after each access, while a pulse may still
run, and ``CTRL`` again after the pulses.

``presetn`` falls at 8 points of the first ``pclk`` cycle of a window read,
where its request is dropped while the register file waits for the lane,
and at 2, 4, 6 and 8 cycles, where the read can end first. A read that ends
must return its word. In the first cycles after ``presetn`` rises,
reads of ``CTRL`` and of the window must return their own values.

Both ``registers`` runs repeat the back-to-back reads of ``WINDOW0`` to
``WINDOW3``, ``RBVALID``, ``CTRL`` and the counters with ``clk`` slowed to
12 ns while the engine is idle, as the interface specification sets no
ratio between the two clocks. The acknowledge of each access then falls more
than two ``pclk`` cycles after its request falls, and is still in the
``pclk`` synchronizer when the next access first looks at it. An APB side
that takes that acknowledge as the next access's own returns the data of the
access before it. At the specified clocks (1.05 ns and 10 ns) the
acknowledge leaves the synchronizer within one ``pclk`` cycle, and an access
that is started again after a refusal keeps its fields, so a request raised
while the refusal is still in the synchronizer changes only the number of
wait states, which the specification leaves free.

The detector sweep of the ``covariance`` run releases ``det_ready`` from
40 to 108 cycles after the covariance in steps of two. A factoring reaches
its two store cycles about 99 cycles after it starts, so the later delays
let held tone beats meet the store cycles and the earlier ones meet the
column steps. The probe covariance has a diagonal of 16384 and
``S[1][0]`` = -3086j, with all other entries 0. Its quotient ``L[1][0]``
needs a carry into bit 8 of the imaginary part of the quotient adder, which
random cases give for about 1 in 10,000 quotients. It is loaded into one RB
of each lane and followed by an all-zero tone, which returns the factor
(D1 = 15803), and one random tone. ``tests/gen_cases.py`` writes it to
files of its own (``tests/cases/probe_*.hex``), so that no run draws it at
random and benches sized for the pool of 64 still read their files. The
covariance run now takes 36,100 cycles instead of 24,700.

The frequency run prints 30 tones per 1000 cycles with ``LANE_MULTS`` at 1,
as the interface specification, section 4.1, states. The run does not judge
it, because the specification gives no bound for that order.

3 Faults and mutants
====================

3.1 Planted faults
------------------

Faults planted by hand in copies of the RTL were each caught by at least one
run: two factor parts swapped at the merge, a lost tone, a counter that
ignores lane 0, the distributor released from the first reset synchronizer
stage, and a missing ``pslverr`` for an unlisted address. The faults in the
following table exercise the newer checks, and each is caught by the runs
named.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Fault
     - Caught by
   * - ``pslverr`` for ``paddr[1:0]`` other than 0 (the address decode
       before its fix)
     - registers, both seeds
   * - Two wait states for a ``pclk``-domain register at a byte offset
       other than 0
     - registers, both seeds
   * - Factor word port free for tone beats in the two store cycles of
       factoring (mutant 98 of the lane)
     - covariance, both seeds
   * - Group propagate of bits 7 and 6 inverted in the imaginary part of
       the quotient adder, in every lane (mutant 1 of the top)
     - covariance, both seeds
   * - A lane that runs only two tones at a time
     - frequency (56.42 cycles per tone in one lane). The workload gives
       120 tones per 1000 cycles and passes
   * - An access that starts while the last acknowledge is high completes
       at once with ``prdata`` 0
     - registers with ``clk_ns=4``
   * - A request raised while an acknowledge or refusal is still in its
       synchronizer (``handshake_idle`` at 1 in ``ldl_apb``)
     - registers, both seeds (the reads at 12 ns)
   * - A refused ``CTRL`` write ends with ``pslverr`` and is carried out
     - resets, both seeds (7 and 8 of 8 single-pulse writes)
   * - A refused ``CTRL`` write ends without error and is never carried
       out
     - resets, both seeds (3 and 4 of 8 single-pulse writes)
   * - A refused access never gets ``pready``
     - resets, both seeds
   * - ``prdata`` of a ``CTRL`` write is not 0
     - resets, both seeds
   * - ``pslverr`` with ``prdata`` 0x100
     - resets, both seeds
   * - ``RBVALID`` bit 2 set
     - resets and registers, both seeds
   * - ``CTRL`` reads ``HOLD`` in bits 0 and 1
     - resets and registers, both seeds
   * - A window read abandoned by ``presetn`` is acknowledged, and the
       lane returns a readback 120 cycles late
     - resets, both seeds

3.2 Mutants
-----------

The mutant draw of ``signoff`` (``signoff run --only mutants``, default
seed, ``LANE_MULTS`` 1) was run on the RTL with the six-cycle column loop
and the bench with the widened detector sweep and the probe covariance of
section 2. It passes at both levels with the counts in the following table.
The draw before these bench changes is given for comparison.

==========  ========  ==========  ===========  ===========
Level       Draw      Before      Caught       Bar
==========  ========  ==========  ===========  ===========
ldl_lane    all       27 of 30    27 of 30     26 of 30
ldl_lane    control   17 of 20    18 of 20     14 of 20
ldl_top     all       26 of 30    28 of 30     26 of 30
ldl_top     control   19 of 20    19 of 20     14 of 20
==========  ========  ==========  ===========  ===========

The survivors of both draws are listed in the following table with the
result for each. Lane 98 and top 1 and 19 are caught in the present draw.
The proofs named there are described in section 3.3. Each survivor is also
a patch in ``tests/mutants/survivors``, and ``tests/mutants/trace.sh``
compares every output of every lane, in every cycle of all twelve runs,
between the RTL and the patched copy. A patch of a top survivor changes its
module in all lanes, not only in the lane that was drawn.

.. list-table::
   :header-rows: 1
   :widths: 8 6 30 56

   * - Level
     - No.
     - Mutant
     - Result
   * - ldl_lane
     - 14
     - 1/D of a pivot also written by the quotient steps of factoring
       (``inverse_tag[7:6] != QUOTIENT`` stuck at 1 in the write of
       ``slot_y``)
     - Proved equivalent at the lane's outputs (``lane14_inverse``). No
       1/D that a quotient step has written is read before the original
       writes it again.
   * - ldl_lane
     - 16
     - Round-robin pointer of the reciprocal steps, bit 0 of the granted
       slot inverted
     - Still surviving. It changes the order in which the reciprocal steps
       of tones in different slots are issued, and so at most the cycles of
       their steps. The traces of all twelve runs are identical. No proof
       was attempted, and no test can depend on the latency (interface
       specification, section 4.6).
   * - ldl_lane
     - 18
     - Pivot clamp enabled outside ``PIVOT_FIX``
     - Not proved. The mutant writes 1 into a selected pivot of zero or
       below. In factoring that is the pivot read by a diagonal product,
       whose result overwrites it four cycles later. ``out_data`` follows
       the factor word port while ``out_valid`` is 0, so it differs then in
       7 of the 12 traces, and no beat differs. An induction in the style
       of ``lane14_inverse`` was begun and does not close yet.
   * - ldl_lane
     - 98
     - ``word_store`` stuck at 0, which lets a tone beat leave in the two
       store cycles of factoring
     - Caught by the covariance run. A factoring reaches ``STORE_LOW`` 99
       cycles after its start, and the detector sweep (section 2) now
       releases ``det_ready`` up to 108 cycles after the covariance, where
       it ended at 78. Both covariance runs fail on the patched copy with
       6 factor mismatches each.
   * - ldl_lane
     - 103, 107
     - Count of products left in a factoring column, one bit each
     - Still surviving. Each changes the end of a column, and so the length
       of a factoring, with bit-exact factors. The workload run takes 9,367
       and 9,300 cycles against 9,348. No equivalence can hold, and the
       latency is left free by the interface specification (section 4.6).
   * - ldl_top
     - 1
     - Quotient adder of lane 6, imaginary part, group propagate of bits 7
       and 6 inverted
     - Caught by the covariance run. The carry into bit 8 is wrong, which
       changes the last bit of about 1 in 10,000 quotients of random
       entries and pivots. The probe covariance of section 2 gives D1 =
       15802 against 15803 of the model, and both covariance runs fail on
       the patched copy with 20 factor mismatches each.
   * - ldl_top
     - 19
     - ``handshake_idle`` of the APB side stuck at 1
     - Caught by the second registers run (``clk_ns=4``). A
       ``clk``-domain access then starts while the last acknowledge is
       still high, and it completes at once with the data of the last
       access. The back-to-back reads at 12 ns (section 2) show it.
   * - ldl_top
     - 21
     - Staging slot 4 of lane 0 clocked on the falling edge
     - Still surviving, not proved. The slot takes its beat half a cycle
       early, which only the head registers of an empty buffer see, while
       ``head_valid`` is 0. The traces of all twelve runs are identical. A
       proof needs a model of both clock edges and of the clock gate's
       latch, which was not built.
   * - ldl_top
     - 23
     - Step issue valid of lane 2 without reset
     - Proved equivalent at the lane's outputs (``top23_issue``), for a
       reset of two cycles at least (interface specification, section 5,
       gives 16). The extra pulse only loads stage 0 of the recurrence in
       reset, and no result from that data is read.
   * - ldl_top
     - 109
     - Macro enable of factor store 0 in lane 1 without reset
     - Proved equivalent at the lane's outputs (``top109_store``). The
       mutant only adds a read of the macro in the first cycle of a reset,
       and that word is not used.

Mutant 98 of the lane and mutant 1 of the top are the faults of the third
and fourth rows of the table in section 3.1. Mutants 16, 103 and 107
change only latency, so no test drawn from the interface specification can
catch them. A factoring takes the same cycles for every covariance, so the
bit-exact factors of the covariance runs also show that the moved end of a
column never reads an entry before its product is written.

3.3 Equivalence proofs
----------------------

``tests/mutants/run.sh`` runs the proofs with SBY and prints one line for
each run, then ``mutants: N proved, N failed``. Each proof reads a copy of
``rtl`` in ``build/mutant_proofs`` and, for a merged model, the mutant's
patch in ``tests/mutants``. ``tests/mutants/wrap.py`` writes the wrapper
from the module's ports. Every proof is a k-induction with ``yosys-smtbmc``
and Yices. All registers start at zero, as in the mutant check, and the
inputs that are not named in an assumption are free.

Two kinds of proof are used. In the first, one copy of the original holds
a register of the properties that marks where the mutant's state would
differ, set by the mutant's extra write and cleared by any write that both
make. The proof asserts that no marked value is read where it can reach an
output. As the mutant then reads the same values, its state differs only in
the marked registers, and its outputs are those of the original. The second
kind is the merged model: one copy reads an unknown bit wherever the
original and the mutant differ, the ``xprop`` pass of Yosys carries unknown
values through the logic, and the proof asserts that no output the lane
uses is unknown.

The scheduler proofs hold the valid and tag pipeline of the recurrence as
connected in the lane (``recurrence_model.svh``), and its results are free.
``lane14_inverse`` also asserts invariants of the tone slots (layers
requested and retired against the banks that hold them, the last step of a
tone, free slots without layers), of the factoring sequencer and of the
quotient steps in flight. It makes the layout fit and the carry of each
step free inputs, which only adds grants and keeps the array plan out of
the model. ``top109_store`` models each RAM macro as returning the word at
its write port on a read and an unknown word in any other cycle, as the
kit's model does, so a word used later than the cycle after its read would
show as unknown.

The proofs are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 14 42 24

   * - Proof
     - Model
     - Result
     - Assumption
   * - ``lane14_inverse``
     - scheduler, recurrence pipeline
     - With ``issue_valid``, no 1/D is read that a quotient step has
       written since the original last wrote it. ``issue_inverse`` and
       ``issue_exponent`` go only to the recurrence, which takes them only
       with ``issue_valid``.
     - None
   * - ``top23_issue``
     - scheduler, recurrence pipeline
     - The extra pulse comes only while ``rst_n`` is 0. The stage data it
       loads are not read as Q, U, ``D'``, the overflow bit, 1/D' or
       ``T'``, nor as a critical operand of the array
     - ``rst_n`` low for two cycles at least
   * - ``top109_store``
     - store, merged
     - Every output of the store is known, and ``factor_word`` with
       ``factor_valid_slot``
     - None

Each proof has a run that must end in a counterexample, listed by the
runner with the suffix of its task. ``lane14_inverse_planted`` marks the
entries that a mutant writing 1/D of tone steps only would leave stale, and
fails at step 11 on a quotient step that reads one. ``top23_issue_bare``
drops the assumption and fails at step 2 on a reset of one cycle, after
which the extra pulse enters the recurrence as a step.
``top109_store_planted`` sets ``enable_q`` to 0 for every read (the
mutant stuck at 0) and fails on a factor word read without its macro read.
All three proofs and their three failing runs passed in one run of the
runner at two threads in 34 seconds. The read assertions of
``top23_issue`` were also seen to fail, by BMC at step 10, with the mark
of stage 0 never cleared.

The scheduler and the recurrence of a lane share one reset, as both reset
copies are registered from ``reset_pin_n``. That, and the wiring of the
lane, joins each proof to equivalence at the lane's outputs. This last step
was argued from the RTL and was not proved as one model.

4 Coverage
==========

Line and branch coverage of all twelve runs together (``signoff run
--only coverage``, ``LANE_MULTS`` 1, commit 7178568 in CI) is listed in the
following table. No exclusion is used at either level.

==========  ==================  ==================
Level       Measure             Covered
==========  ==================  ==================
ldl_lane    lines               804 of 806
ldl_lane    branches            304 of 306
ldl_top     lines               1,256 of 1,258
ldl_top     branches            486 of 488
==========  ==================  ==================

The misses are the same at both levels. Lines 467 and 468 of the lane
scheduler are the one-multiplier arm of the function that lists the row
layouts, which is evaluated while the design elaborates. The other branch
is the claim at the head of the plan (line 765), which only two
multipliers make.

The branch that was missing at the top level is an access to a
``clk``-domain register that starts while the acknowledge of the last one
is still high (``ldl_apb``). It is reached by the back-to-back accesses of
the second ``registers`` run, where ``clk`` is slower.

5 Gate level, scan and four-state runs
======================================

``signoff`` ran the twelve runs on the lane's synthesized and final netlists
from three random starts and from all ones (run L1). They first failed on
the top RTL's checks, which fired from the random start before the reset had
reached the lanes. With the checks armed after four cycles in reset, all 24
items passed on the same netlists.

``tests/scan_shift/run.sh`` traces every chain of a final netlist from
``scan_in`` to ``scan_out`` through the scan flops, buffers, inverters and
the chain's ``scan_en`` output gate, and shifts a 96-bit pattern through
each with ``scan_en`` at 1, once with both resets high and once with both
low. On the routed lane (run L1) it found four chains of 2,408 and 2,409
flops, all 9,634 scan flops on a chain, and passed 8 of 8. It failed, as it
must, on a netlist with one SI pin moved to the flop's own D net, one flop's
SE undriven, and a clock gate's test enable tied low. The top's netlist does
not exist yet.

``tests/four_state/run.sh`` runs the top's RTL in Icarus with every input
driven, both resets at their minimum length, idle cycles, APB reads and a
short burst of traffic, and fails where a control output (``est_ready``,
``det_valid``, ``det_last``, ``det_err``, ``pready``, ``pslverr``, and
``prdata`` while ``pready`` is 1) is X or Z after reset. It passed 14 of 14.
It failed, as it must, with the reset of one register of the merge removed.

6 Power-up and lane rate
========================

6.1 Power-up reset
------------------

``tests/power_up/run.sh`` (``make power-up``) simulates ``ldl_top`` in
Icarus from a power-up state in which the request flop of ``ldl_apb`` and
its fields hold values that no access has written. They are set before the
first clock edge, and every other flop starts unknown. ``clk`` runs at
1.050 ns and ``pclk`` at 10.021 ns. ``rst_n`` and ``presetn`` are low from
power-up and rise after exactly 16 ``clk`` and 4 ``pclk`` cycles, and no
access and no beat is sent. Each case checks two rules of the interface
specification, section 5:

- ``est_ready`` is 0 at the first five rising ``clk`` edges after ``rst_n``
  rises and 1 at every edge from the sixth to the 300th.
- An APB read of ``CTRL`` eight ``pclk`` cycles after both resets completes
  within 64 cycles, without ``pslverr``, and reads 0.

Each case is a simulation of its own, and the script prints PASS or FAIL for
each. The cases are listed in the following table. Index 2 is ``CTRL`` and
16 is ``WINDOW0``, and the phase is the time of the first rising ``pclk``
edge after 0.1 ns.

=======================  =======  =====  =====  =====  ======  ======  ===========
Case                     request  write  index  wdata  Phase   rst_n   Present RTL
=======================  =======  =====  =====  =====  ======  ======  ===========
ctrl_write               1        1      2      3      4.9 ns  16      FAIL
ctrl_write_early_pclk    1        1      2      3      0.0 ns  16      FAIL
ctrl_hold_only           1        1      2      1      7.5 ns  16      FAIL
window_read              1        0      16     0      0.0 ns  16      PASS
no_request               0        1      2      3      0.0 ns  16      PASS
presetn_first            1        1      2      3      0.0 ns  64      PASS
=======================  =======  =====  =====  =====  ======  ======  ===========

The first case is a pending ``CTRL`` write of ``HOLD`` and ``CLEAR`` whose
request clears at about 25 ns. In ``window_read`` the fields also select
RB 5 and store 2. In
``presetn_first``, ``rst_n`` is held for 64 cycles (67.2 ns), so ``presetn``
rises first (40.1 ns).

On the present RTL the three ``CTRL`` write cases fail. ``CTRL`` reads 1,
and ``est_ready`` is 1 at the sixth and seventh edges and 0 from the eighth,
because ``ldl_regs`` carries out the write as soon as its own reset ends,
before the ``pclk`` side has cleared the request. The ready check also
failed with the first ready edge moved to the seventh, and the read check
with a time-out of one ``pclk`` cycle. The test names the request flop and
its fields inside ``u_apb``, so a repair that renames them must rename them
in ``tests/power_up/power_up_tb.sv`` as well.

6.2 Lane rate
-------------

``tests/lane_rate/run.sh`` (``make lane-rate``) builds ``ldl_lane`` in
Verilator once with ``LANE_MULTS`` 1 and once with 2, each in a harness
that stands in for the distributor. After reset the harness sends the
covariances of four RB addresses, taken from the clean cases of
``tests/cases``, and then tones of those RBs in turn. A beat is sent only
with a staging credit in hand (12 after reset, one more for each
``in_credit`` pulse), and the two beats of a tone go in consecutive cycles.
``out_ready`` is held at 1. Every factor is compared bit for bit with the
model's result, tag and error flag. Cycles per tone are measured between
the first and the last factor that completes in a window of 20,000 cycles,
after 3,000 cycles of warm-up.

The customer's requirements give a tone every 49 cycles with one multiplier
and about every 25 with two, and the four tones in flight are sized for a
weight recurrence of six cycles per column (plan, section 3.2). With one
multiplier the array alone is busy for 48 cycles a tone (plan, section 4),
so the limit is the stated 49, one cycle above that bound. With two the
array is busy for 24 cycles a tone, and "about every 25" is taken as at
most 25.5 cycles on average.
The limits and the present figures are listed in the following table.

==========  ===========  ===================
LANE_MULTS  Limit        Present RTL
==========  ===========  ===================
1           49.0 cycles  47.97 cycles, PASS
2           25.5 cycles  24.00 cycles, PASS
==========  ===========  ===================

The plusargs ``+rbs`` (1 to 8), ``+warmup``, ``+window`` and ``+limit``
change a run and are passed on by the script. With 1, 2 and 8 RBs the
present RTL gives 48.00 cycles with one multiplier and 24.00 with two, and
with ``+limit=40`` the run with one multiplier fails. A
planted fault that inverts bit 0 of ``out_data`` on some second beats was
caught by the factor comparison, and a window of 20 cycles fails for want
of a finished tone.

6.3 One lane in the testbench
-----------------------------

The ``frequency`` run of ``ldl_tb`` ends with the rate of one lane through
the ports of ``ldl_top``. It loads four RBs of a lane chosen at random and
sends 420 tones of those RBs, with ``est_valid`` held at 1 by a full stream
and ``det_ready`` at 1. Cycles per tone are measured from the 20th factor
delivered to the last one delivered before the last beat is accepted, and
the run fails above 49. The bench cannot read ``LANE_MULTS``, so the limit
is the one of ``ldl_top`` as built, with one multiplier, and a top built
with more multipliers is held to the same bound.

On the present RTL the run measures 47.94 cycles per tone (lane 4, 390
tones over 18,696 cycles) and passes, as do the other eleven runs. With
the limit at 60 all twelve runs passed, and with 100 tones the run failed on
a window that is too short. The ``frequency`` run takes about 2 s instead of
0.2 s, and the twelve runs took 16.4 s together on a loaded machine. The
mutant draw and coverage have not been run with this change.

7 Not tested
============

An ``RBSEL`` write during a window read and window values of unloaded RBs
are not tested. Gate-level simulation of the top's own netlist has not been
run, because the top has no routed netlist.
