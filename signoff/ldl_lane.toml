# ldl_lane: the lane partition as implemented
include = "signoff/ldl_lane.limits.toml"
design = "designs/ldl_lane.json"

# lane names the build folder; a trial run points it at a copy with -D
[vars]
lane = "build/ldl_lane"

[files]
synth = "$lane/1_synth.v"
odb = "$lane/9_final.odb"
gds = "$lane/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ldl_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldl_lane.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement"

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
