# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
create_clock -name clk_fe -period 1017 [get_ports clk_fe]
set_clock_uncertainty -setup 28.3 [get_clocks clk]
set_clock_uncertainty -setup 30.6 [get_clocks clk_fe]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_fe}]

# TEST CONTROL
# Mission mode holds the scan enable low, so the shift paths are timed in the shift mode only
set_case_analysis 0 [get_ports scan_en]

# POWER MODE
# The power controller holds the south row clamped, so every output of lanes 4 to 7 reaches the top as a constant
set_case_analysis 1 [get_ports pwr_south_iso]

# Case analysis does not pass through a register, so the clamp enable registers, one a south lane, are
# held at their outputs as well. The kit's flops have an inverted output (QN), which is 0 while the
# clamps are closed.
set clamp_enables [get_cells {g_south[*].clamp_enable*}]
if {[llength $clamp_enables] != 4} {
  error "south_off: [llength $clamp_enables] clamp enable registers found, not one a south lane"
}
foreach pin [get_pins -of_objects $clamp_enables -filter "direction == output"] {
  set_case_analysis [expr {[get_property $pin lib_pin_name] eq "QN" ? 0 : 1}] $pin
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ELECTRICAL
set_max_transition 320 [current_design]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {dec_llr_valid dec_llr_data[*] dec_llr_last dec_restart dec_apriori_ready}]

source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set fe_clock [at_mean_arrival clk_fe]

# FRONT END
set fe_budget [expr {0.45 * 1017}]
set fe_inputs [get_ports {fe_chan_valid fe_chan_data[*] fe_smp_valid fe_smp_data[*] fe_smp_cfg}]
set fe_outputs [get_ports {fe_chan_ready fe_smp_ready}]
set_input_delay {*}$fe_clock -max $fe_budget $fe_inputs
set_input_delay {*}$fe_clock -min 0 $fe_inputs
set_output_delay {*}$fe_clock -max $fe_budget $fe_outputs
set_output_delay {*}$fe_clock -min 0 $fe_outputs

# DECODER
set dec_budget [expr {0.65 * 943}]
set dec_inputs [get_ports {dec_apriori_valid dec_apriori_data[*] dec_llr_ready dec_restart_ack}]
set dec_outputs [get_ports {dec_apriori_ready dec_llr_valid dec_llr_data[*] dec_llr_last dec_restart}]
set_input_delay {*}$main_clock -max $dec_budget $dec_inputs
set_input_delay {*}$main_clock -min 0 $dec_inputs
set_output_delay {*}$main_clock -max $dec_budget $dec_outputs
set_output_delay {*}$main_clock -min 0 $dec_outputs

# POWER CONTROLLER
set pwr_budget [expr {0.5 * 943}]
set pwr_inputs [get_ports {pwr_south_req pwr_south_iso pwr_south_rst_n}]
set_input_delay {*}$main_clock -max $pwr_budget $pwr_inputs
set_input_delay {*}$main_clock -min 0 $pwr_inputs
set_output_delay {*}$main_clock -max $pwr_budget [get_ports pwr_south_idle]
set_output_delay {*}$main_clock -min 0 [get_ports pwr_south_idle]

# SCAN
# Chain 3 is clocked by clk_fe, every other chain by clk
set main_scan_in {scan_en}
set main_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  if {$chain != 3} {
    lappend main_scan_in "scan_in\[$chain\]"
    lappend main_scan_out "scan_out\[$chain\]"
  }
}
set scan_budget [expr {0.5 * 943}]
set_input_delay {*}$main_clock -max $scan_budget [get_ports $main_scan_in]
set_input_delay {*}$main_clock -min 0 [get_ports $main_scan_in]
set_output_delay {*}$main_clock -max $scan_budget [get_ports $main_scan_out]
set_output_delay {*}$main_clock -min 0 [get_ports $main_scan_out]
set fe_scan_budget [expr {0.5 * 1017}]
set_input_delay {*}$fe_clock -max $fe_scan_budget [get_ports {scan_in[3]}]
set_input_delay {*}$fe_clock -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$fe_clock -max $fe_scan_budget [get_ports {scan_out[3]}]
set_output_delay {*}$fe_clock -min 0 [get_ports {scan_out[3]}]

# SCAN PORTS
# With scan_en held low the chains do not shift. Every scan_in port reaches only SI pins, of top flops
# or inside a lane, which the scan flops ignore. These paths cross the die in one cycle and are timed in
# the shift mode, so setup is not checked here. Hold stays checked. The scan_out ports are held low by
# scan_en and need no exception.
set_false_path -setup -from [get_ports scan_in*]

# ASYNCHRONOUS RESETS
# Both reset pins are asynchronous and reach only the first stages of two-flop synchronizers. Their wire
# delay is bounded by one period of clk, and they have no hold check. The input delay refers to the clock
# alone, not to a register's clock latency, so that the bound holds the wire from the pin only.
set reset_pins [get_ports {rst_n rst_fe_n}]
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock clk_fe 0 [get_ports rst_fe_n]
set_max_delay 943 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# CLOCK DOMAIN CROSSINGS
proc synchronizer_inputs {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -data_pins] {
    if {[string match {*.u_sync_*.meta*/D} [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Gray pointers and status bits enter two-flop synchronizers from the other clock. The delay is bounded by
# one period of clk, so that a Gray count never skews by a whole step, and hold is not checked across.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_fe] -to [synchronizer_inputs clk]
set_false_path -hold -from [get_clocks clk_fe] -to [synchronizer_inputs clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [synchronizer_inputs clk_fe]
set_false_path -hold -from [get_clocks clk] -to [synchronizer_inputs clk_fe]

# The head register of each front-end FIFO reads its entry on clk at least two cycles after the entry was
# written on clk_fe, because the write pointer reaches clk through a synchronizer only after the write.
# The path is bounded by one period of clk and has no hold check.
set fifo_entries [get_cells {*_fifo.g_entry*.word*}]
set fifo_heads [get_cells {*_fifo.out_data*}]
set_max_delay 943 -ignore_clock_latency -from $fifo_entries -to $fifo_heads
set_false_path -hold -from $fifo_entries -to $fifo_heads
