# SCAN OUTPUT BUFFERS
# The last flop of a chain also feeds logic, and with no buffer between it and scan_out the port's load
# lands on that logic (sign-off's electrical check flagged scan_out[0] and [1] in run 14). Each scan output
# that is not driven by a buffer of its own gets one beside its pin.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set added 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  if {$loads == 0 && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]_buffer
  set buffer [odb::dbInst_create $block $port_buffer $name]
  set output [odb::dbNet_create $block ${name}_net]
  $bterm disconnect
  $bterm connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 270)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr added
}
utl::info FLW 915 "Scan outputs: $added port buffers added."
