# ldl_top_eco: the LDL engine top level with eight lane partitions, ECO revision at 983.04 MHz
kind = "block"
kit = "asap7"
cells = 24000                    # twice the planned 12,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.5                # the top grid's share of 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# main clock, functional mode: 983.04 MHz, setup uncertainty 3% of the period, hold 10 ps
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.017
uncertainty_ns = [0.010, 0.0305]

# APB clock, functional mode: 100 MHz, asynchronous to clk
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# scan shift: 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# estimator stream: 65% of the period is spent outside on the cross-die route
[[timing.port]]
name = ["est_*"]
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

# detector stream: 40% of the period outside
[[timing.port]]
name = ["det_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# APB: 50% of the pclk period outside
[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# scan shift: every port gets half the shift period outside
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# drivers and loads at every port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# throughput: tones per microsecond from the sustained workload, at the signed-off period
[[goal]]
figure = "throughput_mtones_per_s"
value = "bench_tones_per_kcycle / period_ns"
min = 105.0

# outline at RTL freeze: eight lanes in one column with channels of at most
# 12 um, the distributor and merge strips beside it and the APB band at the
# north (301.6 x 1,058.4 um = 319,200 um2 at freeze, with 3% for the strips)
[[goal]]
figure = "die_area_um2"
max = 330000.0

# ECO rounds on the routed base: at most 3% of the base's instances touched in
# all rounds together. The base count is the final count less the cells that
# the rounds added and plus those they removed. A resized cell that
# legalization moves counts twice, so the sum bounds the touched instances
# from above.
[[goal]]
figure = "eco_changes_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3.0
