# DATABASE
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

proc verdict {ok text} {
  puts "CHECK [expr {$ok ? "PASS" : "FAIL"}] $text"
}

# CONSTRAINTS
# The SDC is read between two markers, so that any warning there (a name that matches nothing) fails
puts "CHECK SDC BEGIN $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
puts "CHECK SDC END"

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
# In the shift mode OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so
# the registers behind every gate look unclocked there. Endpoints are judged in the functional mode, and
# the sign-off tool's early run judges them in every mode.
if {$::env(CHECK_ENDPOINTS)} {
  puts "CHECK SETUP BEGIN"
  set clean [check_setup -verbose]
  puts "CHECK SETUP END"
  verdict $clean "check_setup: no unconstrained endpoint, unclocked register, loop or missing port delay"
}

# MACROS
# Every macro fixed inside the core, and no two macros overlap
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict [expr {[llength $macros] == 6}] "six macros ([llength $macros] found)"
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && \
    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  verdict [expr {$inside && [$inst isFixed]}] "[$inst getName] fixed inside the core"
  foreach other $macros {
    if {[$other getName] <= [$inst getName]} {
      continue
    }
    set a $box
    set b [$other getBBox]
    set overlap [expr {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]}]
    verdict [expr {!$overlap}] "[$inst getName] clear of [$other getName]"
  }
}

# SUPPLIES
# Every supply pin on its net, and each net one connected grid that reaches the macros. Standard cells
# join the rails only once legalized, so the grid is checked as at the floorplan.
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
verdict [expr {$loose == 0}] "supply pins connected ($loose loose)"
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net -floorplanning} connected]
  verdict [expr {!$failed && $connected}] "$net grid connected"
}

puts "CHECK END"
