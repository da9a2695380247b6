Neiva-DET integration notes
===========================

The detector is delivered as one hard block, ``det_top``, that holds the top
logic and eight hardened ``det_lane`` partitions with their 48 fakeram macros.
It needs two clocks, two resets, two supplies and a ground, a power controller
for the south row, and the front-end and decoder links of
*Neiva-DET interface*. These notes list what the chip must provide and what it
receives. The design itself is described in *Neiva-DET specification*.

Hand-off views
--------------

The Makefile builds every view from a clean checkout with the installed tools.

.. list-table::
   :header-rows: 1

   * - view
     - ``det_top``
     - ``det_lane``
     - notes
   * - GDS
     - yes
     - yes
     - the fakeram macros are empty cells, because the kit ships only their
       abstracts, and the chip's memory layouts replace them
   * - LEF
     - yes
     - yes (lane abstract)
     - supply pins on M9 for the top and on M6 for the lane
   * - Liberty
     - SS, TT, FF
     - SS, TT, FF (lane abstract)
     - each corner written in a session of its own, from constraints without a
       driving cell
   * - netlist
     - yes
     - yes
     - final Verilog, lanes as instances of ``det_lane``
   * - SPEF
     - each corner
     - each corner
     - the top's lane instances are read with the lane's own SPEF
   * - SDC
     - ``func``, ``south_off``, ``shift``
     - ``func``, ``shift``
     - a lane's ``south_off`` reads its ``func`` constraints
   * - UPF
     - yes
     - no
     - IEEE 1801 (UPF 2.0), domains ``PD_TOP`` and ``PD_SOUTH``

The static IR-drop results of both levels and the four-state power-cycle run on
the final netlists are handed off with the views, as run records.

The fakeram macros have only a typical Liberty view, so every timing and power
figure that passes through them is an estimate, derated by 10% at sign-off.
Flat timing across both levels must read both netlists and each level's SPEF,
because the top's Liberty view of a lane leaves out its inner paths.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - provide
   * - ``clk``
     - 1.06 GHz (943 ps), 100 MHz in scan shift
   * - ``clk_fe``
     - 983.04 MHz (1,017 ps), asynchronous to ``clk``, 100 MHz in scan shift
   * - ``rst_n``
     - active low, asserted and released at any time
   * - ``rst_fe_n``
     - active low, asserted and released at any time

Both clocks must run while either reset is low, because every register resets
synchronously behind a two-flop synchronizer. A reset pin is held low for at
least three cycles of ``clk_fe``, the slower clock, so that both domains see
it. At power-on both resets are applied. The decoder restart handshake then runs
once before the first slot, and the decoder must answer it.

``clk`` must also run while ``pwr_south_rst_n`` is low, for at least 16 of its
cycles.

Port timing budgets
-------------------

The budgets count from the mean clock arrival at the block's port registers.
The chip keeps the outside share, and the block keeps the rest.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside share
     - outside, ps
     - inside, ps
   * - ``fe_*``
     - ``clk_fe``
     - 45%
     - 458
     - 559
   * - ``dec_*``
     - ``clk``
     - 65%
     - 613
     - 330
   * - ``pwr_*``
     - ``clk``
     - 50%
     - 471
     - 471
   * - ``scan_*``
     - shift clocks
     - 50%
     - 5,000
     - 5,000

Input hold is checked with no delay outside, so an input may change right after
the clock edge. The block is timed with every input driven by a
``BUFx4_ASAP7_75t_R`` and every output loaded with 4 fF, or 10 fF on the decoder
outputs. The decoder ports have the largest outside share because the decoder
sits across the modem. Every ``fe_*`` and ``dec_*`` input is captured by a
flop at the pin and every output leaves a flop, except ``dec_llr_valid``,
``dec_llr_data`` and ``dec_llr_last``, which pass a two-way multiplexer after
their flops. The power-controller inputs pass at most one gate level before
their flops. The only combinational path through the block runs from ``scan_en`` to
``scan_out``, which is held at 0 while ``scan_en`` is low.

Power controller
----------------

The chip's power controller drives ``pwr_south_req``, ``pwr_south_iso`` and
``pwr_south_rst_n``, reads ``pwr_south_idle``, and switches VDD_SW through the
PMIC. Its sequence for a half-width carrier is:

1. Raise ``pwr_south_req``.
2. Wait for ``pwr_south_idle``.
3. Raise ``pwr_south_iso``.
4. Switch VDD_SW off, at least two ``clk`` cycles after iso rose, since the
   clamps take iso through a flop. Switch it on again before lanes
   4 to 7 are needed.
5. Hold ``pwr_south_rst_n`` low for at least 16 ``clk`` cycles with VDD_SW
   stable and the clock running, then release it.
6. Lower ``pwr_south_iso`` and ``pwr_south_req``.

``pwr_south_idle`` stays high from its rise until iso falls. Slots with four
lanes run throughout, and slots with eight lanes wait until step 6. What the
detector does when the sequence is broken is stated in
*Neiva-DET specification* (section Power domains and the power cycle). All
four pins are on ``clk``. The three inputs pass at most one gate level before
their flops and ``pwr_south_idle`` leaves a flop, so the controller must drive
the inputs synchronously to ``clk``.

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1

   * - rail
     - feeds
     - bumps
   * - VDD
     - the top and lanes 0 to 3, and every clamp
     - own array, 50 um pitch, over the north row and the spine
   * - VDD_SW
     - lanes 4 to 7
     - own array, 50 um pitch, over the south row only
   * - VSS
     - everything
     - own array, 50 um pitch, over the whole block

The arrays of the rails are offset from each other by half a pitch. Both supply
rails run at 0.7 V nominal and 0.63 V at the slow corner, so no level shifters
are needed. M8 and M9 carry the rails inside the block, and the chip's bumps
land on the M9 straps. The static drop inside the block is budgeted at 2.4% of
the supply at the full-carrier pass-two power (0.5% in a lane, 1.9% in the
top), with the bumps as pad-sized sources. The drop between the bumps and the
PMIC is the chip's.

Clamps
------

Every output of lanes 4 to 7 passes through its own ``det_clamp`` in the spine,
on VDD, before it reaches any top logic. The clamps are in the RTL and the
netlist, so the chip's flow must not insert isolation cells of its own for
``PD_SOUTH``. ``pwr_south_iso`` enables all of them, through a flop for each
south lane beside its clamps. The UPF names each lane's flop output
(``g_south[4..7].clamp_enable``) as the isolation signal of that lane's two
strategies, and lists every clamp gate with ``-instance`` against the lane port
that it isolates.

.. list-table::
   :header-rows: 1

   * - lane output
     - clamped to
     - clamps per lane
   * - ``idle``
     - 1
     - 1
   * - ``wk_ready``, ``sf_ready``, ``llr_valid``, ``llr_last``
     - 0
     - 4
   * - ``llr_data[63:0]``
     - 0
     - 64
   * - ``scan_out[3:0]``
     - 0
     - 4

That is 73 clamps for each south lane and 292 in all. Inputs of lanes 4 to 7 are
not isolated, because they are driven from VDD into gate inputs only.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - connect
   * - ``scan_en``
     - high for shift, low for capture and in functional use
   * - ``scan_in[2:0]``, ``scan_out[2:0]``
     - top chains on ``clk``
   * - ``scan_in[3]``, ``scan_out[3]``
     - top chain on ``clk_fe``
   * - ``scan_in[4+4l +: 4]``, ``scan_out[4+4l +: 4]``
     - the four chains of lane *l*, on ``clk``

All 36 chains shift at 100 MHz, with ``clk`` and ``clk_fe`` as the shift clocks,
and with VDD_SW on and ``pwr_south_iso`` low. Scan inputs enter on the west
edge and outputs leave on the east edge. No chain crosses a clock or power
domain, and none needs a lockup latch. The chains invert at every ``SDFHx1``,
which has only an inverted output, so the pattern generator must read the chain
netlist rather than assume the data passes through unchanged. While the south
row is off, ``scan_out[35:20]`` read 0.

In functional use ``scan_en`` must be tied low and ``scan_in`` may be tied to
either level.

Not signed off yet
------------------

The block is not signed off. What stands open:

- The lane synthesizes to about 3.5 times the specification's 27,000 cells,
  so its outline is 164.16 x 252.72 um instead of 110 x 180 um, and the top's
  die, derived from the lane's LEF, is 726.64 x 545.94 um instead of about
  510 x 400 um.
- The pivot loop of the solver is 11 cycles against the limit of 7.
- The south row's clamp enable flops and every synchronizer's first stage are
  kept out of the top's chains by the flow, and no chain ends on a
  synchronizer's first stage.

The README's table of targets and results gives each figure with the run
that measured it, and its open items list what else remains.
