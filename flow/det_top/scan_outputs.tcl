# SCAN OUTPUT BUFFERS
# The last flop of a chain also feeds logic, and with no buffer between it and scan_out the port's load
# lands on that logic (sign-off's electrical check flagged scan_out[0] and [1] in run 14). A chain of the
# top's own ends on a flop that may hold an unknown after power-up, so its output gets an AND gate with
# scan_en beside its pin, as the RTL gives the lanes' outputs. Every other scan output, a lane chain's
# gated output that crosses 130 um or more of the spine, gets a buffer beside its pin, whether or not
# placement has put repeaters on it. Without one, six ports were left on a repeater's long wire in run 17
# (scan_out[9] at 356 ps slew against 320).
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set port_gate [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan outputs: scan_en has no net"
}
set added 0
set gated 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]_buffer
  set master $port_buffer
  if {[string match SDF* [[[$driver getInst] getMaster] getName]]} {
    set master $port_gate
  }
  # The port keeps a net of its own name, so that the netlist names no inner net after the port
  if {[$net getName] eq [$bterm getName]} {
    $net rename ${name}_input
  }
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block [$bterm getName]]
  $bterm disconnect
  $bterm connect $output
  if {$master eq $port_gate} {
    [$buffer findITerm B] connect $scan_enable
    incr gated
  }
  [$buffer findITerm A] connect $net
  # An AND gate does not count as a port buffer, so a buffer follows it to the pin (top run 22 failed
  # sign-off's port buffer check on scan_out[0] to [3])
  if {$master eq $port_gate} {
    set gated_net [odb::dbNet_create $block ${name}_gated]
    [$buffer findITerm Y] connect $gated_net
    set gate $buffer
    set buffer [odb::dbInst_create $block $port_buffer ${name}_drive]
    [$buffer findITerm A] connect $gated_net
  }
  [$buffer findITerm Y] connect $output
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 270)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {$master eq $port_gate} {
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  }
  incr added
}
utl::info FLW 915 "Scan outputs: $added port buffers added, $gated of them AND gates with scan_en."
