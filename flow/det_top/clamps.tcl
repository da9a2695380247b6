# CLAMP STRIP
# Every output of a south lane drives exactly one clamp. The clamps are kept in a strip of the spine
# just above their lane's pins, on VDD, so that an unpowered lane drives no more than that short wire.
# The strip is made after global placement, which mishandles a small region (negative utilization).
# Each clamp is then moved next to its lane pin, before timing repair sees the wire, and the legalizer
# finds it a site in the strip.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_height [expr {round(3.24 * $dbu)}]

set clamps 0
set unbuffered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "det_lane" || [$inst getOrient] ne "MX"} {
    continue
  }
  set box [$inst getBBox]
  set region [odb::dbRegion_create $block [$inst getName]_clamps]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region [$inst getName]_clamps]
  odb::dbBox_create $region [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $strip_height}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    # Timing-driven placement may have buffered the wire to a clamp that it had pulled away. A buffer
    # there would float with the lane, so it goes, and the clamp is moved back below.
    set buffers {}
    while {1} {
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $inst} {
          lappend loads [$load getInst]
        }
      }
      if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
        error "[$inst getName]/[[$iterm getMTerm] getName] drives [llength $loads] cells, not one clamp"
      }
      set clamp [lindex $loads 0]
      if {![string match BUF* [[$clamp getMaster] getName]]} {
        break
      }
      lappend buffers [$clamp getName]
      foreach output [$clamp getITerms] {
        if {[$output isOutputSignal]} {
          set net [$output getNet]
        }
      }
    }
    if {[llength $buffers] > 0} {
      foreach pin [$clamp getITerms] {
        if {[$pin getNet] eq $net} {
          $pin disconnect
          $pin connect [$iterm getNet]
        }
      }
      foreach name $buffers {
        set buffer [$block findInst $name]
        foreach pin [$buffer getITerms] {
          if {[$pin isOutputSignal]} {
            set dead [$pin getNet]
          }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $dead
      }
      incr unbuffered [llength $buffers]
    }
    $group addInst $clamp
    set pin [$iterm getBBox]
    $clamp setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [$box yMax]
    incr clamps
  }
}
puts "clamps kept in the spine strip: $clamps, buffers taken out before them: $unbuffered"
