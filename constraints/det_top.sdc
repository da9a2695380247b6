source $::env(TOP_FUNC_SDC)

# TEST CONTROL
# The flow leaves the scan enable free, so that hold repair also covers the shift paths between flops
unset_case_analysis [get_ports scan_en]

# The scan enable holds its level through every capture and changes only between cycles of the 10 ns
# shift clock, so the shift mode times it against that period with half of it outside. Freed here, it
# would be a single-cycle path at 943 ps from the west edge to every scan enable up to 700 um away,
# which no mode has, so it is bounded as the shift mode bounds it, 5 ns from the port with the outside
# share counted. Its paths into clk_fe cross between asynchronous clocks here and keep no hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks clk_fe]

# The scan outputs are held low by scan_en in mission mode and change only in shift, where the 10 ns
# shift clock leaves them half its period. With scan_en free they would be single-cycle paths at 943 ps
# from lane chain ends 130 to 400 um away, which no mode has, so they get the shift mode's bound.
set_max_delay 5000 -to [get_ports scan_out*]

# FANOUT
# Repair buffers every net of more than 24 loads, the group size of the scan enable and clamp enable
# trees that the flow builds after global placement
set_max_fanout 24 [current_design]
