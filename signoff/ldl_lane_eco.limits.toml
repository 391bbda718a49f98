# ldl_lane_eco: one lane partition of the LDL engine, ECO revision at 983.04 MHz
kind = "block"
kit = "asap7"
cells = 48000                    # twice the planned 24,000 cells of one lane

[limits]
ir_drop_pct = 1.5                # the lane's share of 3% per rail

[power]
macro_mw.fakeram_256x128 = 2.5   # per SRAM macro

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# main clock, functional mode: 983.04 MHz, setup uncertainty 3% of the period, hold 10 ps
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.017
uncertainty_ns = [0.010, 0.0305]

# scan shift: 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# outline at RTL freeze: a 2:1 core at 54% utilization of 14,330 um2 of cells,
# taps and macros is 230.4 x 115.2 um, 234.7 x 119.5 um with the 2.16 um margin
# around the core (28,050 um2); "about 54%" allows 1.5% more
[[goal]]
figure = "die_area_um2"
max = 28450.0

# ECO rounds on the routed base: at most 3% of the base's instances touched in
# all rounds together. The base count is the final count less the cells that
# the rounds added and plus those they removed. A resized cell that
# legalization moves counts twice, so the sum bounds the touched instances
# from above.
[[goal]]
figure = "eco_changes_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3.0
