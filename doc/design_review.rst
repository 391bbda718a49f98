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
