# ldl_top: the engine top level with eight lane partitions
include = ["signoff/ldl_top.limits.toml", "signoff/top_crossings.toml"]
design = "designs/ldl_top.json"
# The top holds eight lanes, so every tool gets four times its time-out
patience = 4

# top and lane name the build folders; a trial run points them at copies
# with -D
[vars]
top = "build/ldl_top"
lane = "build/ldl_lane"

[files]
synth = "$top/1_synth.v"
odb = "$top/9_final.odb"
gds = "$top/9_final.gds"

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
lef = "$lane/ldl_lane.lef"
gds = "$lane/9_final.gds"
lib = { slow = "$lane/ldl_lane_ss.lib", typical = "$lane/ldl_lane_tt.lib", fast = "$lane/ldl_lane_ff.lib" }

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

# Scan ports in functional mode, where the chains carry functional data out
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
