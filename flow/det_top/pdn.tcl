# LANES BY ROW
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set north_lanes {}
set south_lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "det_lane"} {
    continue
  }
  if {[$inst getOrient] eq "MX"} {
    lappend south_lanes [$inst getName]
  } else {
    lappend north_lanes [$inst getName]
  }
}
set north_lanes [lsort -dictionary $north_lanes]
set south_lanes [lsort -dictionary $south_lanes]
if {[llength $north_lanes] != 4 || [llength $south_lanes] != 4} {
  error "expected four R0 and four MX lanes, found $north_lanes and $south_lanes"
}

# SUPPLY NETS
# The south lanes' rule comes first, so that the general VDD rule leaves their pins alone.
foreach {name type} {VDD POWER VDD_SW POWER VSS GROUND} {
  if {[$block findNet $name] eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
  }
}
foreach name $south_lanes {
  add_global_connection -net VDD_SW -inst_pattern "^$name\$" -pin_pattern {^VDD$} -power
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# BUMP STRAPS
# Each rail has its own bump array on a 50 um pitch. Supply bumps stand half a pitch either side of the
# die's centre line and VSS bumps on it, so every M9 strap lies under one column of its own rail's
# bumps. VDD and VSS cover the north row and the spine, VDD_SW and VSS the south row only, and the VSS
# straps run the whole height, which joins the two halves' ground in metal. Straps on M8 and M9 are
# 2.0 um wide, the most that the deck allows on either layer.
set pitch [expr {$::env(BUMP_PITCH) * $dbu}]
set strap_width [expr {round(2.0 * $dbu)}]
set half_width [expr {$strap_width / 2}]
set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
set spine_y0 [[[$block findInst [lindex $south_lanes 0]] getBBox] yMax]
set band_x0 [expr {[[[$block findInst [lindex $south_lanes 0]] getBBox] xMin] - round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set band_x1 [expr {[[[$block findInst [lindex $south_lanes end]] getBBox] xMax] + round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set gap [expr {round(1.0 * $dbu)}]

proc add_strap {net layer x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  odb::dbSBox_create $wire [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
}

set first_column [expr {$center_x - (($center_x - [$core xMin] - $half_width) / $pitch) * $pitch}]
for {set x $first_column} {$x + $half_width <= [$core xMax]} {incr x [expr {$pitch / 2}]} {
  set x0 [expr {$x - $half_width}]
  set x1 [expr {$x + $half_width}]
  if {(($x - $center_x) / ($pitch / 2)) % 2 == 0} {
    add_strap VSS M9 $x0 [$core yMin] $x1 [$core yMax]
  } else {
    add_strap VDD M9 $x0 [expr {$spine_y0 + $gap}] $x1 [$core yMax]
    if {$x0 >= $band_x0 && $x1 <= $band_x1} {
      add_strap VDD_SW M9 $x0 [$core yMin] $x1 [expr {$spine_y0 - $gap}]
    }
  }
}

# The columns' south halves lie under the south row's bumps, none of which is VDD. Each column gets a
# VDD strap of its own on M9 along the core's edge, fed from the north row through the M8 straps,
# because the M7 and M5 straps alone dropped 2.6% down the west column.
set last_column [expr {$first_column + (([$core xMax] - $half_width - $first_column) / ($pitch / 2)) * ($pitch / 2)}]
set west_x0 [expr {[$core xMin] + $gap}]
set east_x1 [expr {[$core xMax] - $gap}]
if {$west_x0 + $strap_width + $gap > $first_column - $half_width || $east_x1 - $strap_width - $gap < $last_column + $half_width} {
  error "no room for the columns' VDD straps beside the outer bump straps"
}
add_strap VDD M9 $west_x0 [$core yMin] [expr {$west_x0 + $strap_width}] [$core yMax]
add_strap VDD M9 [expr {$east_x1 - $strap_width}] [$core yMin] $east_x1 [$core yMax]

# M8 straps twelve to a bump pitch, alternating with VSS. Below the spine the supply strap is VDD_SW
# over the south row and VDD over the two columns, which are the top's.
set row_pitch [expr {$pitch / 12}]
set k 0
for {set y [expr {[$core yMin] + $row_pitch / 2}]} {$y + $half_width <= [$core yMax]} {incr y $row_pitch} {
  set y0 [expr {$y - $half_width}]
  set y1 [expr {$y + $half_width}]
  if {$k % 2 == 1} {
    add_strap VSS M8 [$core xMin] $y0 [$core xMax] $y1
  } elseif {$y0 > $spine_y0} {
    add_strap VDD M8 [$core xMin] $y0 [$core xMax] $y1
  } elseif {$y1 < $spine_y0} {
    add_strap VDD M8 [$core xMin] $y0 [expr {$band_x0 - $gap}] $y1
    add_strap VDD_SW M8 $band_x0 $y0 $band_x1 $y1
    add_strap VDD M8 [expr {$band_x1 + $gap}] $y0 [$core xMax] $y1
  }
  incr k
}

# BUMP PINS
# One pin a bump, the size of its pad, on the M9 strap beneath it. Rows are half a pitch apart, VSS on
# the spine's centre line and the supply rows between, so no pad crosses into the other row's half.
set pad_half [expr {round($::env(BUMP_PAD) * $dbu / 2)}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach name {VDD VDD_SW VSS} {
  set bterm [odb::dbBTerm_create [$block findNet $name] $name]
  $bterm setIoType INOUT
  $bterm setSigType [[$block findNet $name] getSigType]
}

proc add_bump {net x y half_width pad_half} {
  set block [ord::get_db_block]
  set bpin [odb::dbBPin_create [$block findBTerm $net]]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M9] [expr {$x - $half_width}] [expr {$y - $pad_half}] [expr {$x + $half_width}] [expr {$y + $pad_half}]
  $bpin setPlacementStatus FIRM
}

set first_row [expr {$center_y - (($center_y - [$core yMin] - $pad_half) / ($pitch / 2)) * ($pitch / 2)}]
for {set y $first_row} {$y + $pad_half <= [$core yMax]} {incr y [expr {$pitch / 2}]} {
  set vss_row [expr {(($y - $center_y) / ($pitch / 2)) % 2 == 0}]
  for {set x $first_column} {$x + $half_width <= [$core xMax]} {incr x [expr {$pitch / 2}]} {
    set vss_column [expr {(($x - $center_x) / ($pitch / 2)) % 2 == 0}]
    if {$vss_row && $vss_column} {
      add_bump VSS $x $y $half_width $pad_half
    } elseif {!$vss_row && !$vss_column && $y - $pad_half > $spine_y0} {
      add_bump VDD $x $y $half_width $pad_half
    } elseif {!$vss_row && !$vss_column && $y + $pad_half < $spine_y0 && $x - $half_width >= $band_x0 && $x + $half_width <= $band_x1} {
      add_bump VDD_SW $x $y $half_width $pad_half
    }
  }
}
foreach name {VDD VDD_SW VSS} {
  puts "$name bumps: [llength [[$block findBTerm $name] getBPins]]"
}

# CORE GRID
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -nets {VDD VSS} -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -nets {VDD VSS} -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -nets {VDD VSS} -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -nets {VDD VSS} -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid top -layer M7 -nets {VDD VSS} -width 0.544 -spacing 0.806 -pitch 2.7 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.08

# LANE PINS
# Each lane brings its supply up on M6, which the M7 straps above it pick up. Over the south lanes the
# straps carry VDD_SW. pdngen reads a halo in the lane's own frame, whose bottom edge holds the pins and
# faces the spine, so both rows take one halo. The halo reaches the die's edge strip, where the top has
# nothing to feed. Toward the spine it ends half a row inside the placement halo, so that the rail of
# the spine's outermost row gets its vias: on the placement halo's edge it got none.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spine_halo [expr {$::env(MACRO_ROWS_HALO_Y) - $row_height / 2.0 / $dbu}]
set lane_halo [list 1.08 $spine_halo 1.08 3.0]
define_pdn_grid -name north_lanes -macro -instances $north_lanes -voltage_domains CORE -halo $lane_halo
add_pdn_connect -grid north_lanes -layers {M6 M7} -cut_pitch 0.08
define_pdn_grid -name south_lanes -macro -instances $south_lanes -voltage_domains CORE -halo $lane_halo
add_pdn_stripe -grid south_lanes -layer M7 -nets {VDD_SW VSS} -width 0.544 -spacing 0.806 -pitch 2.7 -offset 2.0
add_pdn_connect -grid south_lanes -layers {M6 M7} -cut_pitch 0.08

# M7 TO THE BUMP STRAPS
define_pdn_grid -name bumps -existing
add_pdn_connect -grid bumps -layers {M7 M8}
add_pdn_connect -grid bumps -layers {M8 M9} -cut_pitch 0.114
