set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out $::env(OUT)

foreach vt $::env(VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_verilog $out/det_solver.v
link_design det_solver

create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]

set stages {
  operand_read    {*read_a_reg* *read_b_reg* *read_c_reg*}
  multiply        {*multiply_i_reg* *multiply_q_reg* *multiply_shift_reg* *multiply_exp_reg* *multiply_product_larger_reg*}
  align_add       {*add_i_reg* *add_q_reg* *add_exp_reg*}
  normalize_write {*registers*}
  recip_seed      {*seed_divisor_reg* *seed_value_reg* *seed_exp_reg*}
  recip_newton_1  {*newton_correction_reg* *newton_exp_reg*}
  recip_newton_2  {*recips*}
  instruction     {*instruction*}
  slots           {*g_slot*}
  output_pack     {*eq_*_reg* *held*}
}
foreach {stage patterns} $stages {
  set cells {}
  foreach pattern $patterns {
    set cells [concat $cells [get_cells -hierarchical $pattern -quiet]]
  }
  if {[llength $cells] == 0} {
    puts "STAGE $stage no endpoints"
    continue
  }
  set paths [find_timing_paths -path_delay max -to $cells -group_path_count 1]
  foreach path $paths {
    puts [format "STAGE %-16s endpoints %5d slack %7.1f ps" $stage [llength $cells] [get_property $path slack]]
  }
}
report_checks -path_delay max -group_path_count 1 -digits 1
report_tns
report_wns
