# ldl_top_eco: the engine top level after the ECO rounds to 983.04 MHz
include = ["signoff/ldl_top_eco.limits.toml", "signoff/top_crossings.toml"]
design = "designs/ldl_top.json"
# The top holds eight lanes, so every tool gets four times its time-out
patience = 4

# base names the routed base revision of the top, eco and lane_eco the ECO
# builds of the top and the lane, lane_signoff the ECO lane's sign-off; a
# trial run points them at copies with -D
[vars]
base = "build/ldl_top"
eco = "build/ldl_top_eco"
lane_eco = "build/ldl_lane_eco"
lane_signoff = "build/signoff/ldl_lane_eco"

[files]
synth = "$base/1_synth.v"
odb = "$eco/9_final.odb"
gds = "$eco/9_final.gds"

# The ECO constraints are made at build time from the base SDC
[[mode]]
name = "func"
sdc = ["$eco/ldl_top.sdc"]

[[mode]]
name = "shift"
sdc = ["$eco/ldl_top.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The ECO lane, whose own ECO sign-off the check levels reads
[[macro]]
name = "ldl_lane"
lef = "$lane_eco/ldl_lane.lef"
gds = "$lane_eco/9_final.gds"
lib = { slow = "$lane_eco/ldl_lane_ss.lib", typical = "$lane_eco/ldl_lane_tt.lib", fast = "$lane_eco/ldl_lane_ff.lib" }
report = "$lane_signoff/report.json"

# APB inputs that no register reads
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[11]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "accesses are word-aligned, so the byte offset is ignored, and no register field lies at pwdata bit 11 or above bit 13"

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

# Scan ports in functional mode, where the chains carry functional data out
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
