# SCAN FLOPS
# Every edge-triggered flop becomes its scan twin of the same drive, with its scan enable on scan_en.
# The kit's scan flops have QN only, like the DFFHQN and DFFLQN flops that synthesis maps to, and none has
# an asynchronous reset. Scan inputs stay open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm scan_en] getNet]
set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

proc excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The scan flop has two pins more than the flop, so the instance is rebuilt under its own name
proc replace_flop {block inst scan_master enable_net} {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    continue
  }
  if {[excluded [$inst getName] $exclude]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan: no scan twin for $master_name"
  }
  replace_flop $block $inst $scan_master $enable_net
  incr swapped
}

utl::info FLW 900 "Scan: $swapped flops swapped to scan flops, $kept kept out of the chains."
