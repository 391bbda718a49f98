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

The picture shows `ldl_lane` after its ECO stage, before fill (run R4 in
[runs/runs.rst](runs/runs.rst)): the two macro pairs flush with the south
edge, the staging buffer at the west, the multiplier and recurrence between
the pairs and the output stage at the east. The top's picture
([runs/ldl_top.png](runs/ldl_top.png), run R4) shows the column of eight
lanes with the distributor in the west strip, the merge in the east strip
and the APB register file in a band at the north end.

## Status

The lane, its ECO revision and the top are **signed off** on the RTL of
this commit; the top's ECO revision is not. The RTL has four repairs since
the earlier layout runs, each with a test that failed before it (design
review, findings C14 to C16 and C22):

- The lane's column loop closes in six cycles and each tone context holds
  two update vectors, so the delivered lane finishes a tone every 47.97
  cycles (`tests/lane_rate`, limit 49).
- The register file refuses an APB request that is still set as its reset
  ends, and the APB side starts the access again, so a request left by
  power-up is never carried out (`tests/power_up`).
- The pclk scan chain's ports are timed on `pclk` in shift mode, so
  sign-off checks their budget and hold.
- With two multipliers the row operations of a column step spread over
  more cycles, and an array cycle that a step has claimed is given to
  another tone when that step is not ready for it, so a lane with two
  multipliers finishes a tone every 24.00 cycles (limit 25.5). The change
  lies in the two-multiplier branches alone, and the synthesized netlists
  of both levels as delivered (`LANE_MULTS` 1) are the same byte for byte
  as before it, so their layouts stand.

Run R4 (`make signoff` of commit a571ce9 in a fresh clone,
[runs/clean_3.rst](runs/clean_3.rst)) laid out both levels and both
revisions. Run R5 ([runs/clean_4.rst](runs/clean_4.rst)) signed the lane,
its ECO revision and the top off again on run R4's databases and the RTL of
commit 37e414c, whose netlists equal run R4's, with the same figures. Later
commits change documents only.

- **Lane: SIGNOFF PASS** (28 checks): setup +4.7 ps at SS, hold +10.0 ps
  at FF, port skew 41.6 ps at SS, clock slew 34.3 ps at TT, 40.9 mW,
  static drop 0.39% (VDD). The scan shift simulation passes.
- **Lane ECO revision at 1.017 ns: SIGNOFF PASS** (29 checks): setup +8.5
  ps, hold +10.0 ps, 23 flavor swaps and no new route.
- **Top: SIGNOFF PASS** (29 checks): setup +3.2 ps at SS, hold +0.9 ps at
  FF, port skew 20.1 ps at SS, clock slew 31.7 ps at TT, 349.6 mW with its
  lanes, static drop 1.17% (VDD). The four-state and scan shift
  simulations, flat timing (setup +4.9 ps, hold +0.9 ps) and the own
  target checks pass.
- **Top ECO revision: SIGNOFF FAIL**. Setup misses by 28.5 ps at SS on 7
  endpoints and hold by 2.4 ps at FF, since its round keeps to flavor swaps
  and the cells on those paths are SLVT already (C20). Its crossing table
  lacked one entry and its levels check read a lane GDS written after the
  lane's ECO sign-off; both faults are fixed in this commit (C20, C21).

Own checks that fail, each in [signoff/pending](signoff/pending): the
lane's utilization (58.0% against 54 +/- 2%, the outline frozen under the
die area goal), and the own clock slew check at SS on one pin of each
level, the lane's root buffer input at 60.2 ps and a repeater of the top's
tree at 66.7 ps (C13, C19), both under 60 ps at TT, where sign-off's limit
applies.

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
| Main clock, base revision | 1.050 ns (952.32 MHz) | lane: setup +4.7 ps at SS, hold +10.0 ps at FF; top: setup +3.2 ps at SS, hold +0.9 ps at FF (sign-off) | R4 |
| Main clock, ECO revision | 1.017 ns (983.04 MHz), at most 3% of each level's instances changed | lane: SIGNOFF PASS, setup +8.5 ps, hold +10.0 ps, 0.03% of instances changed, no new route; top: setup -28.5 ps at SS on 7 endpoints, hold -2.4 ps at FF, 0.58% changed (sign-off fails, pending) | R4 |
| Throughput, tone-interleaved order | at least 105 M tones/s | 134 tones per 1000 cycles, 128 M tones/s at 1.050 ns and 132 M tones/s at 1.017 ns (testbench, recorded by the top's sign-off of each revision) | R4 |
| Cells per lane (planned 24,000, limit 48,000) | synthesized netlist at most 72,000 logic cells | 56,359 cells at synthesis, 52,223 of them logic cells (lane sign-off, size check) | R4 |
| Cells of the top (planned 12,000, limit 24,000) | synthesized netlist at most 36,000 cells | 27,065 cells at synthesis | R4 |
| Lane outline | about 2:1 at 54% | core 231.2 x 116.1 um, die 235.5 x 120.4 um (1.956:1), frozen at the RTL freeze; 58.0% (own target check; pending) | R4 |
| Die area | lane at most 28,450 um2, top at most 330,000 um2 | lane 28,358 um2; top 300.7 x 1058.4 um, 318,288 um2 | R4 |
| Channels between lanes | at most 12 um | 11.34 um (own check on the routed top) | R4 |
| Pin edges | as planned | lane: 0 of 497 ports off their edge; top: 0 of 593, `clk` and `pclk` on the north edge | R4 |
| SLVT share | at most 28% (25% base) | lane 0.7%, 0.7% in its ECO revision; top 13.1% | R4 |
| Endpoints below 32 ps of setup slack | at most 3% of instances | lane: 35 endpoints, 278 instances of 2,104 allowed; top: 78 endpoints, 788 instances of 2,103 allowed | R4 |
| Clock slew | 60 ps | lane 34.3 ps and top 31.7 ps at TT (sign-off). Own check at every tree pin: lane 46.4 ps at TT and 60.2 ps at SS on the root buffer's input `clkbuf_0_clk/A`; top 57.0 ps at TT and 66.7 ps at SS on `clk_repeater5/A`; one pin over at SS on each level (listed misses) | R4 |
| Port skew | port registers within 5% of the period (52.5 ps) of their mean arrival, every corner | lane: 41.6 ps at SS, 31.9 ps at TT, 26.7 ps at FF, 0 of 3,605 over; top: 20.1 ps at SS, 18.4 ps at TT, 22.5 ps at FF, 0 of 875 over (sign-off) | R4 |
| Flat timing of the top with its eight lanes | setup at SS, hold at FF, functional mode | setup +4.9 ps (+12.0 ps across the lane boundary), hold +0.9 ps at FF (+4.7 ps across it), clean | R4 |
| Static IR drop | 1.5% per level | lane VDD 0.39%, VSS 0.33%; top VDD 1.17%, VSS 1.11% | R4 |
| Power, sustained workload | none | lane 40.9 mW at TT; top with its lanes 349.6 mW at TT | R4 |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS: lane (28 checks), lane ECO revision (29) and top (29), of commit a571ce9 (R4) and again of commit 37e414c on the same databases (R5); top ECO revision: SIGNOFF FAIL (slack; two faults of its configuration and make rules fixed since) | R4, R5 |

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
