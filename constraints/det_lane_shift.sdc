# CLOCK
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# TEST CONTROL
# Shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The fakeram macros come with a typical view only, so their arcs carry a 10% derate instead of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# ELECTRICAL
set_max_transition 320 [current_design]
set_load 4 [all_outputs]
# Timing views are written without port drivers, because write_timing_model would count the driver into every arc
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# LANE BOUNDARY
# Every input is captured and every output launched within 40% of the period, the top owns the other 60%
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set budget [expr {0.6 * 10000}]
set_input_delay {*}$outside -max $budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
