# SCAN CHAINS
# SCAN_CHAINS pairs a clock with its number of chains, for example "clk 3 clk_fe 1". Chains are numbered
# in that order, and chain k runs from port scan_in[k] to port scan_out[k]. The scan flops of each clock
# are cut into bands by height, one a chain, and each band is walked in columns from west to east,
# alternately up and down, so that a chain starts near the west edge and ends near the east edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {5 * $dbu}]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The RTL ties each chain output low. The tie cell, and any port buffer after it, is replaced by the
# last flop of the chain.
proc drive_port {block name source_net} {
  set net [port_net $block $name]
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      [$block findBTerm $name] connect $source_net
      return
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match TIE* $master_name]} {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $source_net
        }
      }
      foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $source_net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      return
    }
    if {![string match BUF* $master_name]} {
      error "scan: $name is driven by [$inst getName] ($master_name), not by a tie cell"
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc chain_order {flops column_width} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {$x / $column_width}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
  return [lmap entry $sorted {lindex $entry 3}]
}

set chain 0
foreach {clock count} $::env(SCAN_CHAINS) {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $y [$inst getName] $inst]
    }
  }
  set flops [lmap entry [lsort -integer -index 0 [lsort -index 1 $flops]] {lindex $entry 2}]
  set total [llength $flops]
  if {$total < $count} {
    error "scan: $total scan flops on $clock for $count chains"
  }

  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst [chain_order [lrange $flops $first $last] $column_width] {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $previous
      }
    }
    drive_port $block "scan_out\[$chain\]" $previous
    utl::info FLW 901 "Scan chain $chain on $clock: [expr {$last - $first + 1}] flops."
    incr chain
  }
}
