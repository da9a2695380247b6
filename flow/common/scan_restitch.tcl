# SCAN ORDER AFTER THE TREE
# The chains are stitched by location before the tree exists, so neighbours on a chain often hang on
# different clock branches, and a direct QN to SI connection has no delay to cover their skew. Each
# chain keeps its flops and its ends, and is stitched again here so that the flops of one clock leaf net
# follow each other, the leaves taken in the order of the old chain.
set block [ord::get_db_block]

proc scan_source {iterm} {
  # The flop or port that drives a scan input, through buffers and inverters
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name]} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|INV|HB)} $master_name]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

proc clock_leaf {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

# Successor of each scan flop, and the first flop of each chain
set next [dict create]
set heads [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set source [scan_source [$inst findITerm SI]]
  if {[lindex $source 0] eq "flop"} {
    dict set next [[lindex $source 1] getName] $inst
  } elseif {[lindex $source 0] eq "port" && [string match scan_in* [lindex $source 1]]} {
    dict set heads [lindex $source 1] $inst
  }
}

set restitched 0
dict for {port head} $heads {
  set order {}
  set inst $head
  while {1} {
    lappend order $inst
    if {![dict exists $next [$inst getName]]} {
      break
    }
    set inst [dict get $next [$inst getName]]
  }
  set tail [lindex $order end]
  regexp {scan_in\[(\d+)\]} $port -> index

  # The pin that takes the chain from the last flop towards scan_out, past the port buffers that serve
  # the port alone. A repeater that also drives logic stays on the old last flop, whose loads it is.
  # Moving such a repeater's input changed the next state of five registers in lane run 10.
  set tail_net [[$tail findITerm QN] getNet]
  set pin [$block findBTerm "scan_out\[$index\]"]
  set exit $pin
  set net [$pin getNet]
  set alone 1
  while {$net ne $tail_net} {
    set driver NULL
    set sinks [llength [$net getBTerms]]
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      } else {
        incr sinks
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    if {$sinks > 1} {
      set alone 0
    }
    set pin [[$driver getInst] findITerm A]
    if {$alone} {
      set exit $pin
    }
    set net [$pin getNet]
  }
  if {$net ne $tail_net} {
    utl::warn FLW 930 "Scan order: chain $index does not reach its port from its last flop; left as it is."
    continue
  }

  # Leaves in the order in which the old chain first reaches them
  set leaves {}
  set members [dict create]
  foreach inst $order {
    set leaf [clock_leaf $inst]
    if {![dict exists $members $leaf]} {
      lappend leaves $leaf
    }
    dict lappend members $leaf $inst
  }
  set new_order {}
  foreach leaf $leaves {
    lappend new_order {*}[dict get $members $leaf]
  }

  set previous [[$head findITerm SI] getNet]
  foreach inst $new_order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  # A net left behind under the port's own name would be the port itself in the written netlist, and
  # would short the old last flop's loads to the new one (lane run 10, five registers changed)
  set left [$exit getNet]
  $exit disconnect
  if {[$left getName] eq [$exit getName]} {
    $left rename scan_chain_${index}_left
  }
  $exit connect $previous
  incr restitched
  utl::info FLW 931 "Scan order: chain $index, [llength $new_order] flops on [llength $leaves] clock leaf nets."
}
if {$restitched != [dict size $heads]} {
  utl::warn FLW 932 "Scan order: $restitched of [dict size $heads] chains stitched again."
}
