<!-- ========================================================================
     README.md
     Abergele-LDL implementation repository
     ======================================================================== -->

# Abergele-LDL

Abergele-LDL is the LDL factorization and update engine of a 5G modem's MIMO
receiver, in ASAP7. For each resource block it factors the 4x4
interference-plus-noise covariance in division-free LDL form and stores the
covariance and the factor. For each tone it applies the tone's four layer
channel vectors to that factor as rank-one updates and sends the result to the
detector. The top level `ldl_top` holds the input distributor, the in-order
output merge and the APB register file, and places eight copies of the
hardened lane partition `ldl_lane`, each with four `fakeram_256x128` macros.

![ldl_lane after its ECO round](runs/ldl_lane.png)

The picture shows `ldl_lane` after its ECO stage, before fill (run L9 in
[runs/runs.rst](runs/runs.rst)): the two macro pairs flush with the south
edge, the staging buffer at the west, the multiplier and recurrence between
the pairs and the output stage at the east.

## Status

The lane is **signed off** on the RTL of this commit; the top is not yet.
Since the earlier layout runs the RTL has three repairs, each with a test
that failed before it (design review, findings C14 to C16):

- The lane's column loop closes in six cycles and each tone context holds
  two update vectors, so one lane finishes a tone every 47.97 cycles with
  one multiplier and every 24.00 with two (`tests/lane_rate`, limits 49
  and 25.5), where it took 53.5 and 38.6.
- The register file refuses an APB request that is still set as its reset
  ends, and the APB side starts the access again, so a request left by
  power-up is never carried out (`tests/power_up`).
- The pclk scan chain's ports are timed on `pclk` in shift mode, so
  sign-off checks their budget and hold.

Run R3 (commit 1a8abe6, [runs/clean_2.rst](runs/clean_2.rst)) laid the
lane out from this RTL, but its sign-off failed on port skew alone (118.2
ps at SS against 52.5 ps): clock gates and scan chain heads hung on
repeater chains of the clock slew repair (C17). Its top stopped in the ECO
stage with GRT-0703 (C18). Both are fixed in the flow. Run R4 (`make
signoff` of commit a571ce9 in a fresh clone, [runs/clean_3.rst](runs/clean_3.rst))
gives:

- **Lane, run R4: SIGNOFF PASS** (28 checks): setup +4.7 ps at SS, hold
  +10.0 ps at FF, port skew 41.6 ps at SS, clock slew 34.3 ps at TT, 40.9
  mW, static drop 0.39% (VDD). The scan shift simulation passes. Of the
  own targets, utilization fails (58.0% against 54 +/- 2%, the outline
  frozen under the die area goal; signoff/pending); the margin count
  passes with 35 endpoints and 278 instances below 32 ps. The own clock
  slew check fails at SS on one pin, the root buffer's input, at 60.2 ps
  (46.4 ps at TT, where sign-off's limit applies). Layout from the
  tree stage 5,747 s at 14 threads, sign-off 2,833 s at 3.
- **Lane ECO revision, top and top ECO revision of run R4**: running when
  this status was written ([runs/clean_3.rst](runs/clean_3.rst) holds what
  had ended). The earlier signed-off top (run T11h, 29 checks, setup +1.4
  ps, hold +1.9 ps) and lane ECO revision (run E2) are of the RTL before
  the repairs, and no top of this RTL has been signed off.

Every design-review finding
of the implementation (C1 to C18) is listed in
[doc/design_review.rst](doc/design_review.rst), section 3, with its fix or
what is open, and every open sign-off item stands in
[signoff/pending](signoff/pending).

The table compares the targets of the specification with the measured
results. Each figure names the run that made it (see
[runs/runs.rst](runs/runs.rst)).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock, base revision | 1.050 ns (952.32 MHz) | lane: setup +4.7 ps at SS, hold +10.0 ps at FF, sign-off (R4); top of the RTL before the repairs: setup +1.4 ps at SS, hold +1.9 ps at FF, sign-off (T11h); top of this RTL: not yet signed off | R4, T11h |
| Main clock, ECO revision | 1.017 ns (983.04 MHz), at most 3% of each level's instances changed | this RTL: not yet signed off (R4 running). RTL before the repairs: lane SIGNOFF PASS, setup +11.6 ps, hold +2.5 ps, 3 of 1,793 changes, no new route (E2); top not signed off, -13.5 ps at SS after the swap stage (E4) | R4, E2, E4 |
| Throughput, tone-interleaved order | at least 105 M tones/s | 134 tones per 1000 cycles, 128 M tones/s at 1.050 ns (testbench on the RTL of this commit, recorded by the lane's sign-off) | bench, R4 |
| Cells per lane (planned 24,000, limit 48,000) | synthesized netlist at most 72,000 logic cells | 56,359 cells at synthesis, 52,223 of them logic cells (lane sign-off, size check) | R4 |
| Cells of the top (planned 12,000, limit 24,000) | synthesized netlist at most 36,000 cells | 27,210 cells at synthesis | T10 |
| Lane outline | about 2:1 at 54% | core 231.2 x 116.1 um, die 235.5 x 120.4 um (1.956:1), frozen at the RTL freeze; 58.0% (own target check; pending) | R4 |
| Die area | lane at most 28,450 um2, top at most 330,000 um2 | lane 28,358 um2 (R4); top 300.7 x 1058.4 um, 318,288 um2 (T10) | R4, T10 |
| Channels between lanes | at most 12 um | 11.34 um (own check on the routed top) | T9 |
| Pin edges | as planned | lane: 0 of 497 ports off their edge; top: 0 of 593, `clk` and `pclk` on the north edge | L9, T10 |
| SLVT share | at most 28% (25% base) | lane 0.7% (R4); top 13.6% (T11h) | R4, T11h |
| Endpoints below 32 ps of setup slack | at most 3% of instances | lane: 35 endpoints, 278 instances of 2,104 allowed (R4); top: 311 endpoints, 3,371 instances, over the 2,083 allowed (T11h) | R4, T11h |
| Clock slew | 60 ps | lane: 34.3 ps at TT (sign-off); own check at every tree pin: 46.4 ps at TT, 43.2 ps at FF, and at SS 60.2 ps at the root buffer's input `clkbuf_0_clk/A`, 0.2 ps over on that one pin (a listed miss, R4); top: 36.6 ps at TT (sign-off), worst 54.4 ps at SS (own check) | R4, T11h |
| Port skew | port registers within 5% of the period (52.5 ps) of their mean arrival, every corner | lane: 41.6 ps at SS, 31.9 ps at TT, 26.7 ps at FF, 0 of 3,605 over (sign-off); 118.2 ps at SS before the fix of finding C17 (R3) | R4, R3 |
| Flat timing of the top with its eight lanes | setup at SS, hold at FF, functional mode | setup +3.6 ps (+15.1 ps across the lane boundary), hold +1.9 ps at FF (+7.1 ps across it), clean | T11h |
| Static IR drop | 1.5% per level | lane VDD 0.39%, VSS 0.33% (R4); top VDD 1.12%, VSS 1.05% (T9) | R4, T9 |
| Power, sustained workload | none | lane 40.9 mW at TT (R4); top with its lanes 332.0 mW on the RTL before the repairs (T11h) | R4, T11h |
| Sign-off | SIGNOFF PASS at every level | lane: SIGNOFF PASS, 28 checks (R4, commit a571ce9); lane ECO revision, top and top ECO revision of this RTL: not yet signed off | R4 |

## Building and testing

Required tools, as installed on the project machine: `signoff` (the
project's sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 with
NumPy, SBY with `yosys-smtbmc`, `yosys-abc` and Yices (the mutant proofs),
and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

The test command is

    make ci

It runs the reference model's accuracy check, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the power-up test and
the lane rate test, the flow of `ldl_lane` through placement with its
constraint and floorplan checks, and `signoff run --early` on both levels,
side by side, in about 25 minutes on 15 cores. It
ends with a line `ci: N passed, N failed`. `.ci/run` calls it.

`make signoff` builds both levels of the base revision to GDS and views and
runs `signoff` on each, then the project's own checks: the scan shift
simulation through every chain with both resets high and low, the
four-state simulation of the top, the targets that `signoff` does not
measure, the clock slew at every tree pin, flat timing of the top with its
eight lanes, the mutant proofs (`tests/mutants/run.sh`), and the power-up
and lane rate tests. It then builds
the ECO revision and runs the same on it. The lane's sign-off and checks,
and then the lane's ECO round and its sign-off, run beside the top's build;
the top's ECO rounds and their sign-off run beside the base top's sign-off.
Each sign-off records its figures in `runs/signoff.csv` (`--record`), which
the record check of later runs compares with. It ends with a line
`signoff: N passed, N failed` and writes each step's wall time to
`build/signoff_checks/times.txt`. The steps share `SIGNOFF_THREADS`
(14). A clean run of both revisions does not yet fit a working session: in
run R1 the lane's layout took 2.2 hours, and from the stage times of runs
T11 and T11h the top's layout takes about five and its sign-off over two
(design review, finding C7).

After the routed database's ECO stage (`eco`), the swap stage (`fix`,
`flow/fix.sh`) times the level one corner and one mode a session, as
`signoff` does, and mends the last setup, hold and slew misses by flavor
swaps, which keep every wire: registers and path cells faster, leaf clock
buffers and hold chains slower, slew drivers faster. Where no swap is left
on a setup miss it may take a hold buffer out, and then routes once.

The ECO revision runs the main clock at 1.017 ns (983.04 MHz). It is made
by timing ECO rounds on the routed databases of the base revision, which
`make eco-lane` and `make eco-top` copy into `build/ldl_lane_eco/` and
`build/ldl_top_eco/`. A lane round sizes, swaps Vt and buffers; a top round
swaps flavors only (`ECO_TOP_SWAPS_ONLY`), with no route. Function,
floorplan, pins, macro placement and clock tree stay as in the base; each
round logs every instance that it touches (`eco_N_touched.csv`), and each
level's finish runs the swap stage with the clock tree left alone. The ECO
constraints are the base SDC with the new period and setup uncertainty,
made at build time by `eco/eco_sdc.py`, and the levels are signed off with
`signoff/ldl_lane_eco.toml` and `signoff/ldl_top_eco.toml`.

Other targets:

| Target | Result |
|---|---|
| `make gds views LEVEL=ldl_lane` | routed lane, `9_final.gds`, `ldl_lane.lef` and `ldl_lane_{ss,tt,ff}.lib` in `build/ldl_lane/` |
| `make cts LEVEL=ldl_top` | the top placed and with its clock tree |
| `make STAGE LEVEL=...` | one stage and those before it: `synth floorplan pdn gplace place cts groute route eco fix final gds views` |
| `make check-targets check-clock-slew LEVEL=...` | the own target and clock slew checks on a routed level |
| `make model-check` | fixed-point model against a floating-point LDL |
| `make power-up` | `CTRL` and `est_ready` after both resets from set power-up states of the APB request (Icarus) |
| `make lane-rate` | cycles per tone of one loaded lane with one and with two multipliers (Verilator) |
| `make picture LEVEL=...` | `runs/LEVEL.png` from the routed level |
| `make eco-lane`, `make eco-top` | the ECO revision's levels in `build/ldl_lane_eco/` and `build/ldl_top_eco/`, from the routed base |
| `tests/mutants/run.sh` | the equivalence proofs of the mutant survivors |

A stage reruns when the content of its scripts, settings or inputs changes.
`build/` may be a link to a folder elsewhere. Every result is rebuilt from
the committed files.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Interface specification, implementation plan, integration notes, design review |
| `model/` | Bit-exact reference model and its accuracy check |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | Top-level testbench and the SRAM simulation model |
| `tests/` | Vector generator and its vectors, the scan shift and four-state simulations, the power-up and lane rate tests, the mutant proofs and the trace comparison of a mutant's lane outputs (`tests/mutants/trace.sh`) |
| `constraints/` | SDC of both levels, both modes in one file each |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and settings per level |
| `designs/`, `signoff/` | Design descriptions and `signoff` configurations, with the locked limits |
| `eco/` | ECO revision: round scripts, constraint generator and make rules |
| `runs/` | Run table, run records and the layout picture |
