# ldl_top: the engine top level with eight lane partitions
include = "signoff/ldl_top.limits.toml"
design = "designs/ldl_top.json"

[files]
synth = "build/ldl_top/1_synth.v"
odb = "build/ldl_top/6_final.odb"
gds = "build/ldl_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ldl_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldl_top.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "ldl_lane"
lef = "build/ldl_lane/ldl_lane.lef"
gds = "build/ldl_lane/6_final.gds"
lib = { slow = "build/ldl_lane/ldl_lane_ss.lib", typical = "build/ldl_lane/ldl_lane_tt.lib", fast = "build/ldl_lane/ldl_lane_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement"

# Scan ports in functional mode, where the chains carry functional data out
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
