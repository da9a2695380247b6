Top placement and global route
==============================

These runs took ``det_top`` through floorplan, power grid, placement, clock
tree and global route, to test the top's flow and to show whether the spine
carries its wires (design review R5). The lane was not yet placed, so the top
read stand-in lane views: a LEF of 110.16 x 180.36 um with the lane's ports on
its south edge in the lane's pin order and its supply pins on M6, and Liberty
views with a 300 ps setup and 280 ps clock-to-output on every port and a
250 ps clock tree path. Every figure below rests on those views and is an
estimate. The stand-in is not part of the repository.

The top's RTL was the version of 05:40 UTC. In runs 2 and 3 its
``det_clamp`` was replaced by a version that instantiates the kit's AND2 and
OR2 gates, for the reason given under run 1.

Run 1: clamps merged by synthesis
---------------------------------

The first placement of the actual RTL failed the floorplan check on 280 of
the 292 clamps::

    FAIL u_lane7/llr_data[62] drives AO32x1_ASAP7_75t_R _56960_, not a two-input clamp gate
    FAIL u_lane7/llr_data[63] drives AO32x1_ASAP7_75t_R _56958_, not a two-input clamp gate
    lanes 8, spine 32.400 um, clamps 12
    FLOORPLAN CHECK FAILED (280)

``det_clamp`` is written as ``d & ~clamp`` and ``d | clamp``. Flat synthesis
merges each of these into the LLR merge's multiplexers (AO32, AO221) and the
idle AND tree, so most lane outputs reach a gate that is not a clamp and that
has other inputs besides the enable. When the south row is off, such a gate
sees a floating input. The fix belongs in the RTL: the wrapper must
instantiate the kit's gate (AND2 with the inverted enable, OR2 for ``idle``),
as ``det_clock_gate`` does for the ICG. Runs 2 and 3 used such a wrapper.

Run 2: exceptions emptied by the scan swap
------------------------------------------

With scan, the flow stopped in macro placement, reading the constraints that
the floorplan step had written::

    [ERROR STA-0560] set_false_path -from missing value.
    Error: 2_1_floorplan.sdc, 1228 STA-0560

The scan swap rebuilds every flop under its own name. The exceptions on the
front-end FIFO entries and on the synchronizer inputs lost their flops and were
written with empty ends. ``post_floorplan.tcl`` now drops every exception while
its flops still exist and reads the constraints again after the swap; the eight
exceptions then bind to the scan flops.

Run 2 then placed, and the floorplan check failed on two clamps::

    FAIL u_lane6/idle drives BUFx2_ASAP7_75t_R place8936, not a two-input clamp gate
    FAIL u_lane7/idle drives BUFx2_ASAP7_75t_R place8935, not a two-input clamp gate

Timing-driven global placement had pulled the ``idle`` clamps toward their
loads and buffered the wire from the lane, before the clamp strip existed. A
buffer there floats with the lane. ``clamps.tcl`` now takes such buffers out
and moves every clamp next to its lane pin before timing repair.

Run 2 went on through the clock tree and global route, with timing repair left
out to get the congestion figures sooner. An earlier run also showed that the
legalizer cannot place a repair buffer dropped over a lane row (DPL-0036 on a
wire repeater 90 um from the spine), which ``legalize.tcl`` settles.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - clamps that are a two-input gate in their strip
     - 12 of 292
     - 290 of 292 (run 2), 292 (run 3)
   * - exceptions read back after the scan swap
     - stops (STA-0560)
     - 8 of 8
   * - buffers legalized out of the lane rows
     - stops (DPL-0036)
     - all

Figures of run 2
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 510.6 x 401.1 um (stand-in lane)
   * - cells after synthesis
     - 32,081
   * - placed cells (no taps)
     - 34,652, of which 7,342 flops and clock gates
   * - placed cell area
     - 5,120 um2, 17.9% of the top's rows (columns and spine)
   * - scan chains
     - 1,765 flops on each of chains 0 to 2 (``clk``), 1,963 on chain 3
       (``clk_fe``)
   * - global route overflow
     - 0 on every layer
   * - nets across the spine's middle
     - 337 (M2 158, M4 154, M6 25)

Global route had no overflow anywhere. At the spine's middle the router used
158 of 839 M2 tracks, 154 of 675 M4 tracks and 25 of 506 M6 tracks. The plan
counted about 590 nets there. The RTL has fewer, because the LLR merge is a
chain of one 66-bit link from column to column and the soft-symbol data is one
bus for all lanes. At 24.8 nets a micron (``doc/flow_top.rst``) the 337 nets
need 13.6 um, so the 32.4 um spine has wide margin for wires, and it is held by
the cells rather than the wires.

.. list-table:: Setup slack by clock, placement parasitics (3_place)
   :header-rows: 1

   * - corner
     - clock
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - slow
     - ``clk``
     - -1,264
     - -3,640,314
     - 6,153
   * - slow
     - ``clk_fe``
     - -992
     - -1,838,784
     - 1,974
   * - fast
     - ``clk``
     - -484
     - -911,025
     - 4,523
   * - fast
     - ``clk_fe``
     - -786
     - -1,487,355
     - 1,973

The setup figures are far from closure and come from two causes outside the
floorplan:

- ``clk``: the soft-symbol maker's axis arithmetic (``det_soft_axis``) is one
  stage of about 2,040 ps at SS, a chain of about 20 adder cells from
  ``last_gain`` to ``full_mean``. It needs pipelining.
- ``clk_fe``: the flow's constraints free ``scan_en``, which is an input on
  ``clk``, so its path to the scan enable of every ``clk_fe`` flop is timed
  between the two asynchronous clocks at their closest edges (2 ps apart).
  Each of the 1,974 ``clk_fe`` endpoints fails that way. The flow's
  constraints need a bound of their own for ``scan_en`` into ``clk_fe``.

After the clock tree, the lanes' clock pins are reached at 454 to 479 ps at
SS, and the top's ``clk`` flops at 454 to 830 ps, 747 ps on average, so the
lane pins lead by about the stand-in's 250 ps clock tree path, as intended. The
spread of 376 ps among the top's own flops comes from the gated branches, and
is the next work on the tree.

Not run or not checked
----------------------

- Timing repair after the clock tree and after global route, detailed route,
  and everything after it.
- The real lane abstract, which the lane flow had not yet written.
- IR drop: the grid passed ``check_power_grid`` on all three nets (every shape
  connected), but no drop analysis was run.
- ``signoff run --early`` on the placed top.
