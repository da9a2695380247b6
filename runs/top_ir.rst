Top static IR drop
==================

Top run 15 (``t9``, RTL ``7bef8a8``) failed the sign-off IR check on VDD by a factor of ten, with
the top's own power alone (20.13 mW, the lanes counted as nothing)::

    fail drop/VDD: 19.868 % (at most 1.9), 139 mV at clkbuf_leaf_3_clk (259.092, 288.09)
    drop/VSS: 0.78186 % (at most 1.9), 5.47 mV at clkbuf_1_0_0_clk (377.784, 278.64)
    drop/VDD_SW: 0 % (at most 1.9), 0 mV at u_lane7 (624.576, 130.593)

Cause
-----

Binned by position, the VDD map is flat except in one band. In the spine,
cells between y = 280 and 290 um drop 110 to 139 mV at x = 200 to 350 um,
while every other spine row drops 3 to 11 mV. The worst pins all sit on the
rail at y = 288.09 um, the top rail of the spine's last cell row. That rail lies
exactly on the edge of the north lanes' grid halo (289.17 - 1.08 um), so
``pdngen`` gave it no via. Its M2 to M5 stacks stand only in the two columns
and the three lane channels (x = 17.5, 184.9, 190.3, 363.1, 535.9, 541.3 and
708.7 um), so a whole row of cells (0.35 mW, with clock leaf buffers) hung on
an 18 nm M1 and M2 rail up to 173 um long. The core grid's M5 straps in the
spine ended at y = 287.57 um, just past the last rail that they reached.

The spine's south edge had the same fault in a milder form. ``pdngen`` reads a
macro grid's halo in the instance's own frame, so the south lanes' halo
``{1.08 3.0 1.08 1.08}``, meant to put 3 um toward the die's edge, put it
toward the spine (MX). The M5 straps there started at y = 259.99 um, and the
rails from 257.85 to 259.74 um were fed only in the columns and channels. Their cells draw 0.08 mW, so they dropped about 10 mV.

The same map showed a second miss, hidden behind the first. The columns'
south halves lie under the south row's bumps, none of which is VDD, and are fed
only down the column's M7 and M5 straps from the spine. The west column
dropped 16.7 to 18.3 mV (2.6%) from y = 0 to 240 um, the east column about
11 mV.

The lanes' power was not counted. Each lane showed 0 W in the power run, and
the check noted it::

    note: the power of det_lane is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

Sign-off takes a hardened block's power from the block's own run on the same
GDS. Lane run 7's sign-off left out drc and lvs, which are what record the GDS,
so it could not be matched. A full lane run, as ``make signoff`` does first,
is matched. Counted by hand at lane run 7's 64.55 mW each, the lanes add
258 mW to VDD and VDD_SW and 516 mW to VSS, which the old bump straps did not
carry: VSS dropped 2.59% and VDD_SW 3.28%.

The solver enters a macro's current at one node on each of its supply pin
shapes, at the shape's centre, which for a lane is its centre line (about
2 mA on each of the 47 M6 stripes). The current must then spread along the
lane's M6 stripes to the top's M7 straps. On an intermediate grid, VDD_SW
dropped 9.8 mV, and 0.9 mV with M6 set to almost no resistance. The figure is
therefore pessimistic, and the top's M7 and M8 near each lane's centre line
set most of it.

Fix
---

``pdn.tcl`` now:

- gives both lane rows one halo, in the lane's own frame (bottom edge toward
  the spine), ending half a row inside the placement halo on the spine side, so
  that the outermost rail of the spine gets its vias on both edges;
- draws the M8 and M9 straps 2.0 um wide, the deck's largest width on both
  layers, instead of 1.6 um;
- puts twelve M8 straps to a bump pitch (4.17 um, alternating with VSS)
  instead of four;
- halves the M7 pitch to 2.7 um, in the core grid and over the south lanes
  (the top had 79 M7 signal segments in run 15, none over a lane);
- adds one VDD strap on M9 along the core's edge in each column, fed from the
  north row's M8 straps.

Figures
-------

Apart from the sign-off line, the figures come from a scratch OpenROAD session
that repeats sign-off's solve: its layer and via resistances, run 15's
instance powers from its power run, and the bump pins as sources. On run 15's
database it gave sign-off's 19.87% on VDD at the same cell, and it gave the
same again after the supply wiring was stripped and rebuilt with the old
script. For the new grid, the supply wiring of run 15's final database was
stripped (signal routes too) and rebuilt with the new script. The grid is the
same, shape for shape, as the script builds on run 15's floorplan database. All
figures are estimates, since nothing was routed again, and the lanes' power
rests on the fakeram typical view and the specification's macro powers.

.. list-table::
   :header-rows: 1

   * - grid
     - power counted
     - VDD
     - VSS
     - VDD_SW
   * - run 15
     - top, 20.13 mW (sign-off)
     - 19.87%
     - 0.78%
     - 0%
   * - run 15
     - top and eight lanes at 64.55 mW
     - 20.18%
     - 2.59%
     - 3.28%
   * - new
     - top, 20.13 mW
     - 0.97%
     - 0.66%
     - 0%
   * - new
     - top and eight lanes at 64.55 mW
     - 1.11%
     - 1.02%
     - 1.15%

The limit is 1.9% on each rail. With the lanes counted, the worst VDD node is
lane 0's supply (7.8 mV), then the west column (7.0 mV). Without them it is the
west column's clock_fe leaf buffer at y = 158 um (6.8 mV, from 18.3 mV). Each
step, on VDD_SW with the lanes' power:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD_SW drop (mV)
   * - run 15
     - 23.0
   * - M8 2.0 um, eight to a bump pitch
     - 10.9
   * - M8 twelve to a bump pitch, M9 2.0 um
     - 9.0
   * - and M7 every 2.7 um over the lanes
     - 8.0

Not checked
-----------

- Routing on the new grid. M7 is now 40% supply in the spine and the columns,
  and the spine's M5 straps now end 1.06 um from the lanes' pin edges
  (1.6 um before on the north edge, 3.2 um on the south).
- DRC of the 2.0 um M8 and M9 straps and their via arrays. The deck's largest
  width on both layers is 2.0 um.
- Sign-off's own ir check on the new grid, and the lanes' power through the
  path that ``make signoff`` takes (a lane run with drc and lvs).
