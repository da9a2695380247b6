set upf_file [expr {[info exists ::env(UPF)] ? $::env(UPF) : "upf/det_top.upf"}]

proc verdict {result figure} {
  puts "CHECK upf $result $figure"
  exit [expr {$result eq "PASS" ? 0 : 1}]
}

# DATABASE
if {![info exists ::env(TOP_ODB)] || ![file readable $::env(TOP_ODB)]} {
  verdict FAIL "no top database ([expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : {TOP_ODB unset}}])"
}
if {[catch {read_db $::env(TOP_ODB)} message]} {
  verdict FAIL "database not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "det_top"} {
  verdict FAIL "no det_top block in $::env(TOP_ODB)"
}

# POWER INTENT
# OpenROAD's read_upf sources the file into its own commands, which have no supply sets, port states or
# -instance and keep every name as a string without looking it up. The file is sourced here in an
# interpreter of its own, whose UPF commands only record their options, and each name is then looked
# up in the database. A command or option outside this list stops the check.
set upf_commands {
  upf_version create_supply_port create_supply_net connect_supply_net create_supply_set
  create_power_domain set_isolation set_level_shifter add_port_state create_pst add_pst_state
}
set upf_flags {-include_scope -no_shift -force_shift -no_isolation -update}
set upf_options {
  -ports -function -elements -supply -domain -applies_to -isolation_supply_set -clamp_value
  -isolation_signal -isolation_sense -location -instance -state -supplies -pst
}
set records {}

proc record {command args} {
  global upf_flags upf_options records
  set names {}
  set options [dict create]
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in $upf_flags} {
      dict set options $word {}
    } elseif {$word in $upf_options && $i + 1 < [llength $args]} {
      dict lappend options $word [lindex $args [incr i]]
    } elseif {[string match -* $word]} {
      error "$command: option $word is not read by this check"
    } else {
      lappend names $word
    }
  }
  lappend records [list $command [lindex $names 0] $options]
}

if {[catch {open $upf_file} channel]} {
  verdict FAIL "UPF not read: $channel"
}
set text [read $channel]
close $channel
set reader [interp create -safe]
foreach command $upf_commands {
  interp alias $reader $command {} record $command
}
if {[catch {$reader eval $text} message]} {
  verdict FAIL "UPF not read: $message"
}

# Every value of an option, flattened over repeats
proc values {options key} {
  if {![dict exists $options $key]} {
    return {}
  }
  return [concat {*}[dict get $options $key]]
}

proc value {options key} {
  return [lindex [values $options $key] 0]
}

# NAME LOOKUP
# The database escapes the brackets of flattened generate names, never those of a pin's bus bit
set problems {}
set resolved 0

proc problem {text} {
  lappend ::problems $text
}

proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  return [$::block findInst [odb_name $name]]
}

proc find_net {name} {
  return [$::block findNet [odb_name $name]]
}

proc find_port {name} {
  set slash [string last / $name]
  set inst [find_inst [string range $name 0 [expr {$slash - 1}]]]
  if {$slash < 1 || $inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

proc known {kind name table} {
  if {$name in $table} {
    incr ::resolved
  } else {
    problem "$kind $name is not declared"
  }
}

# DECLARATIONS
set supply_ports {}
set supply_nets {}
set supply_sets {}
set domains [dict create]
set strategies {}
set psts {}
foreach entry $records {
  lassign $entry command name options
  switch $command {
    create_supply_port { lappend supply_ports $name }
    create_supply_net { lappend supply_nets $name }
    create_supply_set {
      lappend supply_sets $name
      foreach {role net} [values $options -function] {
        known "supply net of $name" $net $supply_nets
      }
    }
    connect_supply_net {
      known "supply net" $name $supply_nets
      foreach port [values $options -ports] {
        known "supply port" $port $supply_ports
      }
    }
    create_power_domain {
      foreach {role set} [values $options -supply] {
        known "supply set of $name" $set $supply_sets
      }
      dict set domains $name [values $options -elements]
    }
    set_isolation { lappend strategies [list $name $options] }
    add_port_state { known "supply port" $name $supply_ports }
    create_pst {
      lappend psts $name
      foreach supply [values $options -supplies] {
        known "supply of $name" $supply [concat $supply_ports $supply_nets]
      }
    }
    add_pst_state { known "power state table" [value $options -pst] $psts }
    set_level_shifter { known "domain" [value $options -domain] [dict keys $domains] }
  }
}

# DOMAIN ELEMENTS
dict for {domain elements} $domains {
  foreach element $elements {
    if {[find_inst $element] eq "NULL"} {
      problem "element $element of $domain is not an instance"
    } else {
      incr resolved
    }
  }
}

# ISOLATION STRATEGIES
# The isolation signal must reach the strategy's cells through buffers and inverters only, with the
# polarity that closes an AND clamp on a high enable and opens an OR clamp
proc enable_path {pin signal} {
  set net [$pin getNet]
  set inversions 0
  while {$net ne "NULL"} {
    if {$net eq $signal} {
      return $inversions
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName] -> kind]} {
      break
    }
    if {[string match *INV $kind]} {
      incr inversions
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return -1
}

set mapped [dict create]
set cells 0
foreach strategy $strategies {
  lassign $strategy name options
  set domain [value $options -domain]
  if {![dict exists $domains $domain]} {
    problem "$name: domain $domain is not declared"
    continue
  }
  incr resolved
  known "isolation supply set of $name" [value $options -isolation_supply_set] $supply_sets
  foreach element [values $options -elements] {
    set owner [lindex [split $element /] 0]
    if {$owner ni [dict get $domains $domain]} {
      problem "$name: $element is not in $domain"
    } elseif {$owner eq $element && [find_inst $element] eq "NULL"} {
      problem "$name: element $element is not an instance"
    } elseif {$owner ne $element && [find_port $element] eq "NULL"} {
      problem "$name: element $element is not a port"
    } else {
      incr resolved
    }
  }
  set signal [find_net [value $options -isolation_signal]]
  if {$signal eq "NULL"} {
    problem "$name: isolation signal [value $options -isolation_signal] is not a net of the netlist"
  } else {
    incr resolved
  }
  set clamp [value $options -clamp_value]
  set sense [expr {[dict exists $options -isolation_sense] ? [value $options -isolation_sense] : "high"}]
  foreach pair [values $options -instance] {
    lassign $pair cell_name port_name
    set cell [find_inst $cell_name]
    set port [find_port $port_name]
    if {$cell eq "NULL" || $port eq "NULL"} {
      problem "$name: [expr {$cell eq "NULL" ? "cell $cell_name" : "port $port_name"}] is not in the netlist"
      continue
    }
    incr resolved 2
    dict lappend mapped $port_name $name
    incr cells
    set on_port 0
    set enable NULL
    foreach iterm [$cell getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[$iterm getNet] eq [$port getNet]} {
        set on_port 1
      } else {
        set enable $iterm
      }
    }
    set master [[$cell getMaster] getName]
    if {!$on_port || $enable eq "NULL"} {
      problem "$name: $cell_name ($master) is not a two-input gate on $port_name"
      continue
    }
    if {$signal eq "NULL"} {
      continue
    }
    set inversions [enable_path $enable $signal]
    set gate [expr {$clamp eq "1" ? "OR" : "AND"}]
    set odd [expr {($gate eq "AND") == ($sense eq "high")}]
    if {$inversions < 0} {
      problem "$name: $cell_name is not enabled by [value $options -isolation_signal]"
    } elseif {![string match ${gate}* $master] || $inversions % 2 != $odd} {
      problem "$name: $cell_name ($master, [expr {$inversions % 2 ? "inverted" : "plain"}] enable) does not clamp to $clamp"
    }
  }
}

# PORTS WITHOUT A CELL
# Every output of a domain element must be mapped by the strategy that takes precedence on it, or a
# tool would insert an isolation cell there. A strategy that names the port comes before one that names
# its instance, and that before one that names neither.
proc rank {options port inst} {
  set elements [values $options -elements]
  if {$port in $elements} {
    return 0
  }
  set applies [expr {[dict exists $options -applies_to] ? [value $options -applies_to] : "both"}]
  if {$applies ni {outputs both}} {
    return -1
  }
  if {$inst in $elements} {
    return 1
  }
  return [expr {[llength $elements] == 0 ? 2 : -1}]
}

set ports 0
dict for {domain elements} $domains {
  set isolated {}
  foreach strategy $strategies {
    if {[value [lindex $strategy 1] -domain] eq $domain} {
      lappend isolated $strategy
    }
  }
  if {[llength $isolated] == 0} {
    continue
  }
  foreach element $elements {
    set inst [find_inst $element]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set port $element/[[$iterm getMTerm] getName]
      incr ports
      set best 3
      set owners {}
      foreach strategy $isolated {
        set level [rank [lindex $strategy 1] $port $element]
        if {$level >= 0 && $level < $best} {
          set best $level
          set owners {}
        }
        if {$level == $best} {
          lappend owners [lindex $strategy 0]
        }
      }
      set mappers [expr {[dict exists $mapped $port] ? [dict get $mapped $port] : {}}]
      if {[llength $owners] == 0} {
        problem "$port: no strategy applies"
      } elseif {[llength $owners] > 1} {
        problem "$port: strategies [join $owners {, }] apply alike"
      } elseif {[lindex $owners 0] ni $mappers} {
        problem "$port: [lindex $owners 0] maps no cell to it, so a cell would be inserted"
      }
    }
  }
}
dict for {port mappers} $mapped {
  if {[llength $mappers] > 1} {
    problem "$port: mapped by [join $mappers {, }]"
  }
}

# VERDICT
foreach text [lrange $problems 0 19] {
  puts "unresolved: $text"
}
set figure "[llength $strategies] isolation strategies, $cells clamps mapped, $ports domain outputs, $resolved names resolved"
if {[llength $problems] > 0} {
  verdict FAIL "[llength $problems] names or ports unresolved; $figure"
}
if {$cells == 0} {
  verdict FAIL "no isolation cell mapped; $figure"
}
verdict PASS $figure
