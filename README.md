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

The picture shows `ldl_lane` after its ECO round, before fill (run L7 in
[runs/runs.rst](runs/runs.rst)): the two macro pairs flush with the south
edge, the staging buffer at the west, the multiplier and recurrence between
the pairs and the output stage at the east.

## Status

The design is **not signed off**. The RTL of both levels is complete, passes
its testbench with 100% line and branch coverage, and is frozen (see
[runs/runs.rst](runs/runs.rst), section 2, which lists the changes since the
freeze, the last a register stage for each lane on both sides of the top's
lane interface).

The closure changes of the base revision have landed, but no single clean
`make signoff` has run on them yet:

- `clk` enters the top on the north edge again, as the pin plan has it. Each
  stream's port registers hang on a clock rib of their own, and the
  estimator's rib starts at the root and comes out early
  ([runs/top_route_5.rst](runs/top_route_5.rst)).
- The lanes' timing views time their input checks with the lane's derates
  and limit each input pin to 80 ps, and the top repairs its data nets to
  120 ps of slew.
- Every design-review finding of the implementation (C1 to C8) is listed in
  [doc/design_review.rst](doc/design_review.rst), section 3, with its fix or
  what is open.

`ldl_lane` was last signed off in run L6 (**SIGNOFF PASS**, 27 checks,
[runs/lane_route_3.rst](runs/lane_route_3.rst)). Run L7 built it again with
the current scripts and ends SIGNOFF FAIL with 27 checks passing: port skew
at SS is 54.2 ps against 52.5 ps on 2 of 3,605 port registers
([runs/lane_route_4.rst](runs/lane_route_4.rst)). The ECO round's chain
step has been tightened since and has not run.

`ldl_top` was last taken to GDS and signed off in run T9 (SIGNOFF OPEN, setup
-6.8 ps at SS on estimator inputs, 3 pins over the slew limit,
[runs/top_route_4.rst](runs/top_route_4.rst)). Run T10, with the lane
stages and `clk` on the north edge, was routed to 0 violations. Timed with
its own extraction before the ECO round, its estimator inputs meet setup by
8.3 ps at SS, and the worst paths are the merge's group capture (-56.9 ps,
-0.21 ns in all) and hold in its output slice (-11.5 ps), which the ECO
round repairs. Its ECO round and sign-off have not run. Every open item stands in
[signoff/pending](signoff/pending).

The ECO revision at 983.04 MHz has its rounds, constraints and sign-off
configurations in `eco/` and `signoff/*_eco.toml`. It was tried only up to
global route on the routed databases of runs L6 and T9 (trial E0,
[runs/eco_round_trial.rst](runs/eco_round_trial.rst)).

The table compares the targets of the specification with the measured
results. Each figure names the run that made it (see
[runs/runs.rst](runs/runs.rst)).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock, base revision | 1.050 ns (952.32 MHz) | lane: setup +2.8 ps, hold +4.9 ps, sign-off (L6: +8.6 and +0.4 ps); top: setup -6.8 ps (30 endpoints, estimator input ports), hold +5.9 ps in both modes, sign-off; with `clk` north after detailed route, before the ECO round: estimator inputs +8.3 ps, worst -56.9 ps on the merge's capture (T10) | L7, T9, T10 |
| Main clock, ECO revision | 1.017 ns (983.04 MHz), at most 3% of each level's instances changed | not signed off; trial up to global route on the databases of L6 and T9: lane -23.4 to +10.5 ps with 2 of 1,707 changes, top -35.2 to +10.2 ps with 465 of 890 | E0 |
| Throughput, tone-interleaved order | at least 105 M tones/s | 126 tones per 1000 cycles, 120 M tones/s at 1.050 ns | T10 |
| Cells per lane (planned 24,000, limit 48,000) | synthesized netlist at most 72,000 logic cells | 51,824 cells at synthesis | C2 |
| Cells of the top (planned 12,000, limit 24,000) | synthesized netlist at most 36,000 cells | 27,210 cells at synthesis | T10 |
| Lane outline | about 2:1 at 54% | core 231.2 x 116.1 um, die 235.5 x 120.4 um (1.956:1), 53.4% | R2 |
| Die area | lane at most 28,450 um2, top at most 330,000 um2 | lane 28,358 um2; top 300.7 x 1058.4 um, 318,288 um2 | R2, T10 |
| Channels between lanes | at most 12 um | 11.34 um (own check on the routed top) | T9 |
| Pin edges | as planned | lane: 0 of 497 ports off their edge; top: `clk` on the north edge from run T10's floorplan; in run T9 it stood on the east edge, which the restored check fails | L6, T10 |
| SLVT share | at most 28% (25% base) | lane 0.2%; top 7.1% | L7, T9 |
| Endpoints below 32 ps of setup slack | at most 3% of instances | lane: 4 endpoints, 47 instances; top: 360 endpoints, 3,457 instances, over the 1,446 allowed | L7, T9 |
| Clock slew | 60 ps | lane: worst 49.0 ps at SS, 41.4 ps at TT; top: worst 55.5 ps at SS, 39.2 ps at TT, no pin over; extracted, both modes | L7, T9 |
| Static IR drop | 1.5% per level | lane 0.38%; top VDD 1.12%, VSS 1.05% | L1, T9 |
| Power, sustained workload | none | lane 38.8 mW at TT | L7 |
| Sign-off | SIGNOFF PASS at every level | lane: SIGNOFF PASS, 27 checks pass (L6); SIGNOFF FAIL, 27 checks pass, port skew 54.2 ps (L7); top: SIGNOFF OPEN, 27 checks pass, slack and electrical open (T9) | L6, L7, T9 |

## Building and testing

Required tools, as installed on the project machine: `signoff` (the
project's sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 with
NumPy, SBY with `yosys-smtbmc`, `yosys-abc` and Yices (the mutant proofs),
and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

The test command is

    make ci

It runs the reference model's accuracy check, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the flow of `ldl_lane`
through placement with its constraint and floorplan checks, and `signoff run
--early` on both levels, side by side, in about 25 minutes on 15 cores. It
ends with a line `ci: N passed, N failed`. `.ci/run` calls it.

`make signoff` builds both levels of the base revision to GDS and views and
runs `signoff` on each, then the project's own checks: the scan shift
simulation through every chain with both resets high and low, the
four-state simulation of the top, the targets that `signoff` does not
measure, the clock slew at every tree pin, flat timing of the top with its
eight lanes, and the mutant proofs (`tests/mutants/run.sh`). It then builds
the ECO revision and runs the same on it. The lane's sign-off, checks and
ECO round run beside the top's build. It ends with a line `signoff: N
passed, N failed` and writes each step's wall time to
`build/signoff_checks/times.txt`. Its stage times so far put a clean run of
the base at about eight hours (runs/top_route_5.rst, section 4).

The ECO revision runs the main clock at 1.017 ns (983.04 MHz). It is made
by timing ECO rounds on the routed databases of the base revision, which
`make eco-lane` and `make eco-top` copy into `build/ldl_lane_eco/` and
`build/ldl_top_eco/`. A round sizes, swaps Vt and buffers, with function,
floorplan, pins, macro placement and clock tree left as in the base, and
logs every instance that it touches (`eco_N_touched.csv`). The ECO
constraints are the base SDC with the new period and setup uncertainty,
made at build time by `eco/eco_sdc.py`, and the levels are signed off with
`signoff/ldl_lane_eco.toml` and `signoff/ldl_top_eco.toml`.

Other targets:

| Target | Result |
|---|---|
| `make gds views LEVEL=ldl_lane` | routed lane, `9_final.gds`, `ldl_lane.lef` and `ldl_lane_{ss,tt,ff}.lib` in `build/ldl_lane/` |
| `make cts LEVEL=ldl_top` | the top placed and with its clock tree |
| `make STAGE LEVEL=...` | one stage and those before it: `synth floorplan pdn gplace place cts groute route eco final gds views` |
| `make check-targets check-clock-slew LEVEL=...` | the own target and clock slew checks on a routed level |
| `make model-check` | fixed-point model against a floating-point LDL |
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
| `tests/` | Vector generator and its vectors, the scan shift and four-state simulations, the mutant proofs |
| `constraints/` | SDC of both levels, both modes in one file each |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and settings per level |
| `designs/`, `signoff/` | Design descriptions and `signoff` configurations, with the locked limits |
| `eco/` | ECO revision: round scripts, constraint generator and make rules |
| `runs/` | Run table, run records and the layout picture |
