source $::env(TOP_FUNC_SDC)

# TEST CONTROL
# The flow leaves the scan enable free, so that hold repair also covers the shift paths between flops
unset_case_analysis [get_ports scan_en]
