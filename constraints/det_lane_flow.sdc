source $::env(LANE_FUNC_SDC)

# TEST CONTROL
# The flow leaves the scan enable free, so that hold repair also covers the shift paths between flops
unset_case_analysis [get_ports scan_en]

# The scan enable settles over many shift cycles, so the flow gives its tree the whole period instead of
# the 40% of a functional input. The shift mode times it against its own budget.
set_input_delay {*}$outside 0 [get_ports scan_en]
