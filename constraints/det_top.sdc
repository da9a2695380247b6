source $::env(TOP_FUNC_SDC)

# TEST CONTROL
# The flow leaves the scan enable free, so that hold repair also covers the shift paths between flops
unset_case_analysis [get_ports scan_en]

# The freed scan enable is launched on clk but also reaches the scan enables of the clk_fe flops. Those
# paths cross between asynchronous clocks here, so only their wire delay is bounded; the shift mode's
# own constraints time them against the shift clocks.
set_max_delay 1017 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_fe]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks clk_fe]
