Lane routing
============

These runs took the lane of run 4 (RTL of commit ``28a3a5a``, ``LANE_VARIANT=base``) from its repaired
clock tree (*Lane clock tree*) into routing. Figures rest on the fakeram typical view.

Route 1: global route without overflow, detailed route stopped at the LLR RAMs
-------------------------------------------------------------------------------

Global routing on M2 to M6 found no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              943359        334886           35.50%             0 /  0 /  0
    M3             1311125        631606           48.17%             0 /  0 /  0
    M4             1006414        155378           15.44%             0 /  0 /  0
    M5             1032563        228219           22.10%             0 /  0 /  0
    M6              713295          5653            0.79%             0 /  0 /  0
    Total          5006756       1355742           27.08%             0 /  0 /  0

Repair at global route then ran for 15 minutes and 650 passes with its worst path fixed on a clock gate
enable (-54 ps at global-route parasitics, against -37.5 ps after the tree) and was stopped. The flow now
skips that repair (``SKIP_INCREMENTAL_REPAIR``) and the routed lane is to be repaired on extracted
parasitics instead.

The detailed router stopped in its first pass, after 40 minutes, with 22 workers along the pin edge of
the four LLR RAMs (x = 143.64 to 147.63 um, at every height from 24 to 187 um)::

    [ERROR DRT-0255] Maze Route cannot find path of net u_llr_reorder.g_group\[0\].g_half\[0\].u_sram.read_data\[10\] in worker of routeBox ( 143640 23940 ) ( 147630 27930 ).
    Failed to find a path between pin u_llr_reorder.g_group\[0\].g_half\[0\].u_sram.u_ram/wd_in[7] and source aps:
    ( 519 738 4 ) (Idx) / ( 146364 43890 ) (coords)

Pin access had warned of every signal pin of those RAMs, and of none of the channel RAMs::

    [WARNING DRT-0418] Term u_llr_reorder.g_group\[0\].g_half\[0\].u_sram.u_ram/rd_out[0] has no pins on routing grid

The fakeram pins are 24 nm (``fakeram_256x64``) and 36 nm (``fakeram7_64x256``) tall on M4, whose tracks
are 48 nm apart from y = 12 nm, and every pin's centre lies 12 nm above a multiple of 48 nm in the
macro's own frame. The LLR RAMs stood at y = 22.68 um, 24 nm off that phase, so no M4 track passed
through any of their pins. The channel RAMs stood 6 nm off, so every pin still held a track.

A first guess, M5 straps over the pin edge, was tested by cutting them there on the globally routed
database (2 straps, 440 vias); pin access warned as before, and that run was stopped.

Fix: ``macros.tcl`` now moves each RAM column up to the next origin that puts the pins' centres on M4
tracks (at most 47 nm). On the floorplan this gives the LLR RAMs y = 22.704 um and the channel RAMs
y = 87.216 um.

Route 2: the LLR RAMs moved onto the track grid
-----------------------------------------------

To test the fix without placing the lane again, the four LLR RAMs were moved on the globally routed
database of route 1 by 24 nm up (and 23 nm west, which the fix does not do), with their 1,320 supply vias
to the M5 straps, and detailed routing was started again from there. Pin access then gave no DRT-0418
warning.

Route 1 had stopped between 20% and 30% of the first pass. Route 2 passed that point without an error and
was at 50% of the first pass (18,070 violations open, as is usual for the first pass) when it was stopped
after 45 minutes, to free the machine for other runs::

    Completing 30% with 18070 violations.
    Completing 50% with 18070 violations.
    elapsed time = 00:32:34, memory = 28380.66 (MB).

.. list-table::
   :header-rows: 1

   * - figure
     - route 1
     - route 2
   * - DRT-0418 warnings (pins off the routing grid)
     - 1,112, every LLR RAM signal pin twice
     - none
   * - first pass
     - stopped by DRT-0255 between 20% and 30%
     - past 50%, stopped by hand
   * - peak memory
     - 30.5 GB
     - 28.4 GB at 50%

Not run
-------

The detailed route has not finished on any lane, so there is no DRC count, antenna check after routing,
fill, GDS, extraction or sign-off run of the lane yet. The next lane run places the RTL of the second area
pass in its new outline, with the macros on the track grid from the start.
