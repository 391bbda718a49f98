# ldl_lane_eco: the lane partition after the ECO rounds to 983.04 MHz
include = "signoff/ldl_lane_eco.limits.toml"
design = "designs/ldl_lane.json"

# base names the routed base revision and eco the ECO build; a trial run
# points them at copies with -D
[vars]
base = "build/ldl_lane"
eco = "build/ldl_lane_eco"

[files]
synth = "$base/1_synth.v"
odb = "$eco/9_final.odb"
gds = "$eco/9_final.gds"

# The ECO constraints are made at build time from the base SDC
[[mode]]
name = "func"
sdc = ["$eco/ldl_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["$eco/ldl_lane.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement"

# Timing ECO only: sizes, Vt swaps and buffers, with ports, pins, outline and
# clock tree as routed in the base
# The workload runs the main clock at the ECO period: the bench reads +clk_ns
# after the +period_ns that sign-off adds from the design's base clock
[power]
workload = "test=workload +clk_ns=1.017"

[frozen]
start = "$base/9_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO revision is made by timing ECO rounds on the base's routed database"

# Each lane port meets a top register in the channel beside the lane, so each
# side of the boundary gets half the period in both modes
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
