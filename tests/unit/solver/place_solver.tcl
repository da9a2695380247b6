set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out $::env(OUT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
set lef_tag {LVT L RVT R SLVT SL}
foreach vt $::env(VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get $lef_tag $vt]_1x_220121a.lef
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_verilog $out/$::env(TOP).v
link_design $::env(TOP)

create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]

initialize_floorplan -utilization 55 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
source $platform/setRC.tcl
global_placement -skip_initial_place -density 0.6
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
estimate_parasitics -placement
report_design_area
write_db $out/placed.odb

set stages {
  select          {*select_a*_reg *select_b*_reg *select_c*_reg}
  operand_read    {*read_a_exp*_reg *read_b_exp*_reg *read_c*_reg *held_a*_reg *digit_*_reg *flip_q*_reg}
  product_rows    {*real_partial*_reg *imag_partial*_reg}
  product_sum     {*product_i*_reg *product_q*_reg}
  align           {*align_acc*_reg *align_add*_reg}
  add             {*add_i*_reg *add_q*_reg}
  count           {*count_i*_reg *count_q*_reg *count_shift*_reg *count_zero*_reg}
  normalize_write {*g_register*value*_reg}
  recip_count     {*count_sum*_reg *count_leading*_reg *count_exp*_reg *count_below*_reg *count_equal*_reg}
  recip_seed      {*seed_divisor*_reg *seed_value*_reg *seed_exp*_reg}
  newton_slices_1 {*estimate_slice*_reg}
  newton_sum_1    {*newton_correction*_reg}
  newton_slices_2 {*refine_slice*_reg}
  recip_write     {*recips*_reg}
  instruction     {*instruction*_reg}
  slots           {*g_slot*_reg}
  output_pick     {*pick_*_reg}
  output_pack     {*eq_*_reg}
}
foreach {stage patterns} $stages {
  set cells {}
  foreach pattern $patterns {
    foreach cell [get_cells -hierarchical $pattern -quiet] {
      if {[string match DFF* [get_name [get_lib_cells -of_objects $cell]]]} {
        lappend cells $cell
      }
    }
  }
  if {[llength $cells] == 0} {
    puts "STAGE $stage no endpoints"
    continue
  }
  foreach path [find_timing_paths -path_delay max -to $cells -group_path_count 1] {
    puts [format "STAGE %-16s endpoints %6d slack %7.1f ps" $stage [llength $cells] [get_property $path slack]]
  }
}
foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 1] {
  puts [format "STAGE %-16s endpoints %6d slack %7.1f ps" outputs [llength [all_outputs]] [get_property $path slack]]
}
report_checks -path_delay max -group_path_count 3 -digits 1
report_wns
report_tns
