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

The picture shows `ldl_lane` after its ECO round, before fill (run L6 in
[runs/runs.rst](runs/runs.rst)): the two macro pairs flush with the south
edge, the staging buffer at the west, the multiplier and recurrence between
the pairs and the output stage at the east.

## Status

The design is **not signed off**. The RTL of both levels is complete, passes
its testbench with 100% line and branch coverage, and is frozen (see
[runs/runs.rst](runs/runs.rst), section 2, which lists the changes to the
merge and to the readback command since the freeze). `ldl_lane` is signed
off: its ECO round of run L6 shortened the late clock chains, and its
`signoff` run ends **SIGNOFF PASS** with all 27 checks passing
([runs/lane_route_3.rst](runs/lane_route_3.rst)). `ldl_top` was taken to
GDS a fourth time with the lane's new views (run T9, picture and record in
[runs/top_route_4.rst](runs/top_route_4.rst)). Its `signoff` run ends SIGNOFF OPEN with 27 checks
passing, the level check among them. Setup at SS misses by 6.8 ps on 30
estimator input ports, and 3 pins are over the slew limit. Run T8 missed
setup by 133.4 ps on the readback paths. The own checks of flat timing and
of the margin target fail.
Every open item stands in [signoff/pending](signoff/pending).

The table compares the targets of the specification with the measured
results. Each figure names the run that made it (see
[runs/runs.rst](runs/runs.rst)).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock, base revision | 1.050 ns (952.32 MHz) | lane: setup +8.6 ps, hold +0.4 ps, extracted, every corner and mode; top: setup -6.8 ps (30 endpoints, estimator input ports), hold +5.9 ps in both modes, sign-off | L6, T9 |
| Main clock, ECO revision | 1.017 ns (983.04 MHz) | not run | |
| Throughput, tone-interleaved order | at least 105 M tones/s | 126 tones per 1000 cycles, 120 M tones/s at 1.050 ns | T9 |
| Cells per lane (planned 24,000, limit 48,000) | synthesized netlist at most 72,000 logic cells | 51,824 cells at synthesis | C2 |
| Cells of the top (planned 12,000, limit 24,000) | synthesized netlist at most 36,000 cells | 21,389 cells at synthesis | T9 |
| Lane outline | about 2:1 at 54% | core 231.2 x 116.1 um, die 235.5 x 120.4 um (1.956:1), 53.4% | R2 |
| Channels between lanes | at most 12 um | 11.34 um (own check on the routed top) | T9 |
| Pin edges | as planned | lane: 0 of 497 ports off their edge; top: 0 of 593 | L6, T9 |
| SLVT share | at most 28% (25% base) | lane 0.3%; top 7.1% | L6, T9 |
| Endpoints below 32 ps of setup slack | at most 3% of instances | lane: 1 endpoint, 12 instances; top: 360 endpoints, 3,457 instances, over the 1,446 allowed | L6, T9 |
| Clock slew | 60 ps | lane: worst 56.1 ps at SS, 47.1 ps at TT; top: worst 55.5 ps at SS, 39.2 ps at TT, no pin over; extracted, both modes | L6, T9 |
| Static IR drop | 1.5% per level | lane 0.38%; top VDD 1.12%, VSS 1.05% | L1, T9 |
| Power, sustained workload | none | lane 38.8 mW at TT | L6 |
| Sign-off | SIGNOFF PASS at every level | lane: SIGNOFF PASS, 27 checks pass; top: SIGNOFF OPEN, 27 checks pass, slack and electrical open | L6, T9 |

## Building and testing

Required tools, as installed on the project machine: `signoff` (the
project's sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 with
NumPy, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

The test command is

    make ci

It runs the reference model's accuracy check, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the flow of `ldl_lane`
through placement with its constraint and floorplan checks, and `signoff run
--early` on both levels, side by side, in about 25 minutes on 15 cores. It
ends with a line `ci: N passed, N failed`. `.ci/run` calls it.

`make signoff` builds both levels to GDS and views and runs `signoff` on
each, then the project's own checks: the scan shift simulation through every
chain with both resets high and low, the four-state simulation of the top,
the targets that `signoff` does not measure, the clock slew at every tree
pin and flat timing of the top with its eight lanes. It takes hours and ends
with a line `signoff: N passed, N failed`.

Other targets:

| Target | Result |
|---|---|
| `make gds views LEVEL=ldl_lane` | routed lane, `9_final.gds`, `ldl_lane.lef` and `ldl_lane_{ss,tt,ff}.lib` in `build/ldl_lane/` |
| `make cts LEVEL=ldl_top` | the top placed and with its clock tree |
| `make STAGE LEVEL=...` | one stage and those before it: `synth floorplan pdn gplace place cts groute route eco final gds views` |
| `make check-targets check-clock-slew LEVEL=...` | the own target and clock slew checks on a routed level |
| `make model-check` | fixed-point model against a floating-point LDL |
| `make picture LEVEL=...` | `runs/LEVEL.png` from the routed level |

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
| `tests/` | Vector generator and its vectors, the scan shift and four-state simulations |
| `constraints/` | SDC of both levels, both modes in one file each |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and settings per level |
| `designs/`, `signoff/` | Design descriptions and `signoff` configurations, with the locked limits |
| `runs/` | Run table, run records and the layout picture |
