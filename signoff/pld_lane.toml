include = "signoff/pld_lane.limits.toml"
design = "designs/pld_lane.json"

[files]
synth = "build/pld_lane/synth/pld_lane.v"
def = "build/pld_lane/final/pld_lane.def"
gds = "build/pld_lane/final/pld_lane.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pld_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pld_lane_shift.sdc"]

# PORT BUDGETS
# Every lane port is registered on both sides of the boundary, so a boundary
# path holds only the top's wire and, for outputs, the clamp. The lane keeps
# 250 ps of each cycle for that.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
