kind = "block"
kit = "asap7"
cells = 54000                     # twice the lane estimate of 27,000

# 3% at 1.25 times full-carrier pass-two power is 2.4% at the workload's power; the lane keeps 0.5%
[limits]
ir_drop_pct = 0.5

[power]
macro_mw = { fakeram7_64x256 = 2.5, fakeram_256x64 = 1.5 }

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# MAIN CLOCK
[[timing.clock]]
name = ["clk"]
modes = ["func", "south_off"]
period_ns = 0.943                 # 1.06 GHz
uncertainty_ns = [0.008, 0.0283]  # hold 8 ps, setup 3%

# SCAN SHIFT
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                  # 100 MHz
uncertainty_ns = [0.008, 0.3]
