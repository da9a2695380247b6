# KEEP TOP CELLS OUT OF THE LANE ROWS
# The south row is on VDD_SW, so no top cell or tap may sit between or beside its lanes. The north row
# is kept alike, which leaves the top its columns and the spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "det_lane"} {
    lappend lanes [$inst getName]
  }
}
set lanes [lsort -dictionary $lanes]
set west [[$block findInst [lindex $lanes 0]] getBBox]
set east [[$block findInst [lindex $lanes 3]] getBBox]
set north [[$block findInst [lindex $lanes 0]] getBBox]
set south [[$block findInst [lindex $lanes 4]] getBBox]
set band_x0 [expr {[$west xMin] - round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set band_x1 [expr {[$east xMax] + round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
odb::dbBlockage_create $block $band_x0 [$core yMin] $band_x1 [$south yMax]
odb::dbBlockage_create $block $band_x0 [$north yMin] $band_x1 [$core yMax]

# Rows that cross a lane row keep only their column ends, so that no tap lands in the band either
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [$south yMax] && [$box yMax] <= [$north yMin]} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set y [$box yMin]
  set orient [$row getOrient]
  set west_sites [expr {([$box xMin] < $band_x0) ? ($band_x0 - [$box xMin]) / $site_width : 0}]
  set east_start [expr {[$box xMin] + (($band_x1 - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {([$box xMax] > $east_start) ? ([$box xMax] - $east_start) / $site_width : 0}]
  set x [$box xMin]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $site_width
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $site_width
  }
  incr cut
}
puts "rows cut at the lane rows: $cut"
