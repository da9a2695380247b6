# LLR MERGE STAGES
# Each column's merge stage takes its two lanes' LLR links and passes the chain east, but its unit
# sequence registers (remaining, unit, row, eight, granted, token) load the tone count at a pass start,
# and the placer pulled all four sets to the west, next to the configuration. Column 3's row register
# then reached its grant register through 1,000 um of wire in one cycle (-144 ps after repair). Before
# global placement, each stage's sequence registers are put in the middle row of the spine below its
# lanes' LLR pins and held there, so that the comparators gather around them. They are released with
# the decoder port cells after global placement (global_place.tcl).
set block [ord::get_db_block]

set spine_y0 [[[$block findInst u_lane4] getBBox] yMax]
set spine_y1 [[[$block findInst u_lane0] getBBox] yMin]
set spine_middle [expr {($spine_y0 + $spine_y1) / 2}]

set held 0
for {set column 0} {$column < 4} {incr column} {
  set pin [[[$block findInst u_lane$column] findITerm llr_valid] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]

  set row NULL
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] <= $spine_middle && $spine_middle < [$box yMax] && [$box xMin] <= $x && $x < [$box xMax]} {
      set row $candidate
    }
  }
  if {$row eq "NULL"} {
    error "merge stages: no row in the spine at column $column"
  }
  set site_width [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]

  set prefix "g_merge\\\[$column\\\].u_llr_stage."
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first $prefix $name] != 0 || [string first ${prefix}u_slice. $name] == 0} {
      continue
    }
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend ::held_cells $name
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    incr held
  }
}
utl::info FLW 914 "LLR merge: $held sequence registers held in the spine below their lanes through global placement."
