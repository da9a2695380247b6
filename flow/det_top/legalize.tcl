# LEGALIZATION RANGE
# Repair and clock buffers can be dropped over a lane row, which has no rows of its own, up to 90 um
# from the spine, beyond the legalizer's default reach of 27 um. Every later legalization of the stage
# is given the range to move them out.
if {[info commands ::detailed_placement_stock] eq ""} {
  rename ::detailed_placement ::detailed_placement_stock
  proc ::detailed_placement {args} {
    ::detailed_placement_stock -max_displacement {200 120} {*}$args
  }
}
