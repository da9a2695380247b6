yosys -import

set root [file normalize [file join [file dirname [info script]] .. .. ..]]
set out $::env(OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set top $::env(TOP)

# MAP=flow maps any lane module as the lane flow does: the lane's files with the
# flow's clock-gate view, no Booth map, three Vt sets and ABC's delay script at
# 943 ps. Its counts come within about 1% of the flow's synthesis report, which
# the unit mapping below underestimates by about 14%
if {[info exists ::env(MAP)] && $::env(MAP) eq "flow"} {
  set libs {}
  foreach vt_name {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libs [glob $lib_dir/asap7sc7p5t_${group}_${vt_name}_SS_nldm_2*.lib.gz]
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt_name}_SS_nldm_220123.lib
  }
  lappend libs $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram_256x64.lib
  read_liberty -lib $lib_dir/fakeram7_64x256.lib
  read_liberty -lib $lib_dir/fakeram_256x64.lib
  read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
  set files [exec python3 $root/flow/common/rtl_files.py designs/det_lane.json $root]
  read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top {*}$files
  hierarchy -check -top $top
  opt_clean -purge

  set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
  synth -flatten -run :fine -noabc -extra-map $adder_map
  synth -top $top -run fine: -noabc -extra-map $adder_map
  chformal -remove
  delete t:\$print
  renames -wire
  opt -purge
  techmap -map $::env(FLOW_HOME)/platforms/asap7/yoSys/cells_latch_L.v

  set liberty_args {}
  set dont_use {}
  foreach lib $libs {
    lappend liberty_args -liberty $lib
  }
  foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*} {
    lappend dont_use -dont_use $cell
  }
  dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use
  opt
  setundef -zero
  set constraints [open $out/abc.constr w]
  puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
  puts $constraints "set_load 3.898"
  close $constraints
  abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use \
    -D 943 -constr $out/abc.constr
  splitnets
  opt_clean -purge
  hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
  insbuf -buf BUFx2_ASAP7_75t_L A Y
  tee -o $out/stat.txt stat {*}$liberty_args -top $top
  exit
}

set cells $::env(MAC_CELLS)
set vt $::env(VT)

set libs {}
foreach vt_name $vt {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs [glob $lib_dir/asap7sc7p5t_${group}_${vt_name}_SS_nldm_2*.lib.gz]
  }
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt_name}_SS_nldm_220123.lib
}

set parameters {}
if {$top in {det_solver det_solver_output det_sequencer}} {
  set parameters [list -G MAC_CELLS=$cells]
}
read_slang {*}$parameters --top $top --keep-hierarchy \
  $root/rtl/common/det_clock_gate.sv \
  $root/rtl/lane/det_recip_seed.sv \
  $root/rtl/lane/det_schedule.sv \
  $root/rtl/lane/det_leading_zeros.sv \
  $root/rtl/lane/det_complex_multiply.sv \
  $root/rtl/lane/det_mac_cell.sv \
  $root/rtl/lane/det_recip.sv \
  $root/rtl/lane/det_sequencer.sv \
  $root/rtl/lane/det_solver_output.sv \
  $root/rtl/lane/det_solver.sv

# the MAC cells are synthesized alone, once, and stay black boxes here;
# BLACK_BOX names other modules to leave out, for a netlist in another Vt.
# FLAT keeps the cells and flattens, as the lane flow does: the operand and
# write masks of the cells are constants of the program table, and only a
# flat netlist drops the multiplexer inputs that they tie off
set flat [expr {[info exists ::env(FLAT)] && $::env(FLAT)}]
set black_boxes {}
if {$top eq "det_solver" && !$flat} {
  lappend black_boxes {det_mac_cell*}
}
if {[info exists ::env(BLACK_BOX)]} {
  lappend black_boxes $::env(BLACK_BOX)
}
foreach pattern $black_boxes {
  yosys blackbox $pattern
}
hierarchy -top $top
if {$flat} {
  synth -top $top -flatten -booth -run :fine
} else {
  synth -top $top -booth -run :fine
}
opt -fast -full
memory_map
opt -full
# parallel-prefix carry chains, because ripple carries do not close one stage
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast

set liberty_args {}
set dont_use {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
  lappend dont_use -dont_use $cell
}
yosys rename -wire -suffix _reg {t:$_*DFF*}
dfflibmap {*}$liberty_args {*}$dont_use
abc -D 800 {*}$liberty_args {*}$dont_use
setundef -zero
set tie_tag [dict get {LVT L RVT R SLVT SL} [lindex $vt 0]]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tie_tag H -locell TIELOx1_ASAP7_75t_$tie_tag L
opt_clean -purge
tee -o $out/stat.txt stat {*}$liberty_args -top $top
if {[info exists ::env(MODULE_NAME)]} {
  yosys rename $top $::env(MODULE_NAME)
}
write_verilog -noattr $out/$top.v
if {[llength $black_boxes] > 0} {
  # empty black boxes, so that the netlist links for timing of the rest
  write_verilog -noattr -blackboxes $out/black_boxes.v
  set handle [open $out/$top.v a]
  puts $handle [read [open $out/black_boxes.v]]
  close $handle
}
