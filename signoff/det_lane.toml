include = "signoff/det_lane.limits.toml"
design = "designs/det_lane.json"
patience = 4

# Flow variant (LANE_VARIANT of the Makefile)
[vars]
variant = "base"

[files]
synth = "build/det_lane/results/asap7/det_lane/$variant/1_2_yosys.v"
odb = "build/det_lane/results/asap7/det_lane/$variant/6_final.odb"
gds = "build/det_lane/results/asap7/det_lane/$variant/6_final.gds"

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

# COVERAGE
[[coverage.exclude]]
module = "det_ingress"
text = ["default: ;"]
reason = "only opcodes 0 to 2 reach the pass settings, and each of them has its own case item"

[[coverage.exclude]]
module = "det_schedule"
text = ["default: begin"]
reason = "the sequencer selects only the three programs, so the fourth program code never occurs"

[[coverage.exclude]]
module = "det_sequencer"
text = ["if (straddle) begin", "end else if (slot_full[2]) begin"]
reason = "with four MAC cells a pass-two batch holds two REs, so slot 2 is never filled and no RE straddles two batches"

[[coverage.exclude]]
module = "det_re_feeder"
text = ["if (!unit_full)"]
reason = "the feeder would wait here with three whole units inside the solver and the demapper while the reorder is full, at least 36 REs, and those hold at most about 20"

[[coverage.exclude]]
module = "det_demapper"
text = ["return pre ? {1'b0, magnitude[16:6]} : magnitude[16:5];", "assign field_rho[l] = rho[17] ? rho[17:6] : rho[16:5];"]
reason = "the solver delivers rho as a positive 16-bit mantissa placed two bits up in the 18-bit field, so bit 17 is never set"
