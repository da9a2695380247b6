kind = "block"
kit = "asap7"
cells = 30000                     # twice the top estimate of 15,000

# 3% at 1.25 times full-carrier pass-two power is 2.4% at the workload's power; the top keeps 1.9%
[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# MAIN CLOCK
[[timing.clock]]
name = ["clk"]
modes = ["func", "south_off"]
period_ns = 0.943                 # 1.06 GHz
uncertainty_ns = [0.008, 0.0283]  # hold 8 ps, setup 3%

# FRONT-END CLOCK
[[timing.clock]]
name = ["clk_fe"]
modes = ["func", "south_off"]
period_ns = 1.017                 # 983.04 MHz
uncertainty_ns = [0.008, 0.0306]

# SCAN SHIFT
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                  # 100 MHz
uncertainty_ns = [0.008, 0.3]

# FRONT END
[[timing.port]]
name = ["fe_*"]
modes = ["func", "south_off"]
input_pct = [0, 45]
output_pct = [0, 45]

# DECODER
[[timing.port]]
name = ["dec_*"]
modes = ["func", "south_off"]
input_pct = [0, 65]
output_pct = [0, 65]

# POWER CONTROLLER
[[timing.port]]
name = ["pwr_*"]
modes = ["func", "south_off"]
input_pct = [0, 50]
output_pct = [0, 50]

# THROUGHPUT
# A 100 MHz carrier at 30 kHz is 91.73 M resource elements a second, so 1,000 of them may take 11,556 cycles of clk
[[goal]]
figure = "bench_cycles_per_kre"
max = 11556
