include = "signoff/det_lane.limits.toml"
design = "designs/det_lane.json"
patience = 4

[files]
synth = "build/det_lane/results/asap7/det_lane/base/1_2_yosys.v"
odb = "build/det_lane/results/asap7/det_lane/base/6_final.odb"
gds = "build/det_lane/results/asap7/det_lane/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/det_lane_func.sdc"]

# A lane keeps its functional constraints with the south row off: a north lane runs and a south lane is unpowered
[[mode]]
name = "south_off"
sdc = ["constraints/det_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/det_lane_shift.sdc"]

# MEMORIES
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan, so the RTL ties the chain outputs low"

# LANE BOUNDARY
# Every lane input is captured, and every output launched, within 40% of the period, so 60% lies outside
[[timing.port]]
name = ["*"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
