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

![ldl_lane after detailed placement](runs/ldl_lane_place.png)

The picture shows `ldl_lane` after detailed placement (run P4 in
[runs/runs.rst](runs/runs.rst)): the two macro pairs flush with the south
edge, the staging buffer at the west, the multiplier array and recurrence
between the pairs.

## Status

The design is **not signed off**. The RTL of both levels is complete and
passes its testbench. `ldl_lane` is synthesized and placed on its designed
floorplan and meets the period at SS after placement with ideal clocks
and no timing repair, and
`ldl_top` is synthesized with the eight lanes as black boxes. Clock tree, routing, GDS, views and the
full `signoff` run of both levels are not done yet. The open items are listed
in [signoff/pending](signoff/pending).

The table compares the targets of the specification with the measured
results. Each figure names the run that made it (see
[runs/runs.rst](runs/runs.rst)).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock, base revision | 1.050 ns (952.32 MHz) | lane WNS +15.7 ps after placement, SS, ideal clock, no repair | P4 |
| Main clock, ECO revision | 1.017 ns (983.04 MHz) | not run | |
| Throughput, tone-interleaved order | at least 105 M tones/s | 166 tones per 1000 cycles, 158 M tones/s at 1.050 ns | B1 |
| Cells per lane (planned 24,000, limit 48,000) | synthesized netlist at most 72,000 logic cells | 56,569 cells incl. buffers | P4 |
| Lane outline | about 2:1 at 54% | core 237.2 x 119.1 um (2.0:1), 51% after placement | P4 |
| Channels between lanes | at most 12 um | not built | |
| SLVT share | at most 28% (25% base) | 0 of 57,268 cells (no timing repair yet) | P4 |
| Static IR drop | 1.5% per level | not run | |
| Sign-off | SIGNOFF PASS at every level | lock, design and bench pass; the rest not run | B1 |

## Building and testing

Required tools, as installed on the project machine: `signoff` (the
project's sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3 with
NumPy, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

The test command is

    make ci

It runs the reference model's accuracy check, `signoff run --only
lock,design,bench,mutants` on both levels, the flow of `ldl_lane` through
placement with its constraint and floorplan checks, and `signoff run
--early` on both levels, side by side, in about 25 minutes on 15 cores. It
ends with a line `ci: N passed, N failed`. `.ci/run` calls it.

Other targets:

| Target | Result |
|---|---|
| `make synth LEVEL=ldl_lane` | `build/ldl_lane/1_synth.v` |
| `make place LEVEL=ldl_lane` | floorplan, power grid, scan, placement checkpoints in `build/ldl_lane/` |
| `make synth LEVEL=ldl_top` | top netlist with the lanes as black boxes |
| `make model-check` | fixed-point model against a floating-point LDL |
| `make picture` | `runs/ldl_lane_place.png` from the placed lane |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from
the committed files.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Interface specification, implementation plan, integration notes, design review |
| `model/` | Bit-exact reference model and its accuracy check |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | Top-level testbench and the SRAM simulation model |
| `tests/` | Vector generator and the vectors it writes |
| `constraints/` | SDC of both levels, both modes in one file each |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and settings per level |
| `designs/`, `signoff/` | Design descriptions and `signoff` configurations, with the locked limits |
| `runs/` | Run table, run records and the layout picture |
