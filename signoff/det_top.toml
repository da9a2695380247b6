include = "signoff/det_top.limits.toml"
design = "designs/det_top.json"
patience = 4

# Flow variants of the top and of the lane it reads, and the lane views the top was built on
# (TOP_VARIANT, LANE_VARIANT and LANE_VIEWS of the Makefile)
[vars]
variant = "base"
lane_variant = "base"
lane_views = "build/det_lane/abstract"

[files]
synth = "build/det_top/results/asap7/det_top/$variant/1_2_yosys.v"
odb = "build/det_top/results/asap7/det_top/$variant/6_final.odb"
gds = "build/det_top/results/asap7/det_top/$variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/det_top_func.sdc"]

[[mode]]
name = "south_off"
sdc = ["constraints/det_top_south_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/det_top_shift.sdc"]

# PORTS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["dec_apriori_ready", "dec_llr_valid", "dec_llr_data*", "dec_llr_last", "dec_restart"]
load_ff = 10

[[timing.port]]
name = ["scan_*"]
input_pct = [0, 50]
output_pct = [0, 50]

# In shift mode the functional ports keep their shares of the shift clock's period
[[timing.port]]
name = ["fe_*"]
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["dec_*"]
modes = ["shift"]
input_pct = [0, 65]
output_pct = [0, 65]

[[timing.port]]
name = ["pwr_*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# LANE PARTITION
[[macro]]
name = "det_lane"
lef = "$lane_views/det_lane.lef"
gds = "build/det_lane/results/asap7/det_lane/$lane_variant/6_final.gds"
lib = { slow = "$lane_views/det_lane_slow.lib", fast = "$lane_views/det_lane_fast.lib", typical = "$lane_views/det_lane_typical.lib" }

# POWER
# Power and IR drop are taken with every lane on. Each lane counts with the power of its own sign-off
# run on the same GDS, which make signoff runs first. A lane run without drc or lvs does not record the
# GDS, and the top then counts no lane power.
[power]
mode = "func"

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
reason = "scan flops are swapped in and stitched after floorplan, so the RTL ties the top's chain outputs low"

# CLOCK-DOMAIN CROSSINGS
# Synthesis merges a Gray pointer's top bit with the binary count's, so the count bits stand for those bits.
[[crossing]]
scheme = "synchroniser"
from = ["u_chan_fifo.read_count[*]", "u_chan_fifo.read_gray*", "u_chan_fifo.write_gray*", "u_sample_fifo.read_count[*]", "u_sample_fifo.read_gray*", "u_sample_fifo.write_gray*"]
reason = "Gray-coded FIFO pointers, each bit into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_fe_n"]
to = ["u_reset_ctrl.u_sync_rst_*.meta"]
modes = ["func", "south_off"]
reason = "the reset pins are asynchronous and each is synchronized into both clock domains"

[[crossing]]
scheme = "reset"
from = ["u_reset_ctrl.clk_rst_n", "u_reset_ctrl.fe_pins_up", "u_reset_ctrl.fe_rst_n"]
modes = ["func", "south_off"]
reason = "each domain's reset state reaches the other domain only through its synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_chan_fifo.g_entry[*].word", "u_sample_fifo.g_entry[*].word"]
to = ["u_chan_fifo.out_data", "u_sample_fifo.out_data"]
reason = "FIFO words are read only after the write pointer that covers them has passed the read side's synchronizer"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func", "south_off"]
reason = "scan data moves only in the shift mode, where it is timed against the scan clock; the functional modes hold scan_en low"
