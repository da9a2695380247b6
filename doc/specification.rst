Neiva-DET specification
=======================

Neiva-DET is the interference-aware MMSE detector of a multi-TRP handset
modem, built in ASAP7 for 1.06 GHz. Two TRPs each send two layers, on separate
DMRS CDM groups, to four antennas. For every resource element (RE) and group the
detector whitens the other TRP's interference, applies a two-layer MMSE filter
and writes max-log LLRs for QPSK up to 256-QAM. The group index and the TRP
index are the same, so group 0 is the layer pair sent by TRP 0.

The design has eight identical lane partitions (``det_lane``) and the shared top
logic (``det_top``). The lanes sit in two rows of four on either side of a
horizontal spine that holds the top logic. The south row (lanes 4 to 7) runs on
the switchable rail VDD_SW, which the handset's PMIC drops for half-width
carriers. The top and lanes 0 to 3 stay on VDD.

.. list-table:: Levels
   :header-rows: 1

   * - level
     - instances
     - cells (estimate)
     - macros
   * - ``det_lane``
     - ``u_lane0`` to ``u_lane7``
     - 27,000 each
     - two ``fakeram7_64x256``, four ``fakeram_256x64``
   * - ``det_top``
     - one
     - 15,000
     - none of its own
   * - whole detector
     -
     - 231,000
     - 48

The cell counts are the planned sizes. They are replaced by the synthesized
counts once the first full synthesis has been run.

Function
--------

For group *g*, with the other group *o* = 1 - *g*, a lane takes these steps:

- It builds the 4x4 covariance of the interference, ``R = H_o V_o H_o^H + N0 I``,
  where ``V_o`` is the diagonal of the other group's residual variances.
- It factors R by LDL^H, which needs one reciprocal per pivot and no square root.
- It whitens the desired channel and the sample, and solves the two-layer MMSE
  problem. This gives the post-MMSE SINR and the scaled estimate of each layer.
- It writes the max-log LLRs of both layers, scaled and saturated to 4 bits.

A slot is processed in two passes. In pass one ``V_o = I`` and nothing is
subtracted, so R depends on the tone only. A lane then factors R once per tone
and reuses the factors for every symbol of the slot. After one decode, pass two
takes the decoder's a-priori LLRs, turns them into soft symbols ``s_o`` and
residual variances, subtracts ``H_o s_o`` from the sample and refactors R for
every RE.

The fixed-point steps of the solver, the demapper and the soft-symbol maker are
defined by the reference model and described in *Lane solver*,
*Neiva-DET demapper* and *Neiva-DET soft symbols*. The reference model is bit
accurate, so every LLR at the port is compared exactly.

Units
-----

.. list-table:: Lane units
   :header-rows: 1

   * - unit
     - function
   * - ingress
     - takes the work link (channel, samples, control) and the soft-symbol link,
       and writes the channel store
   * - channel store
     - one ``fakeram7_64x256`` per TRP, 32 tones in each of two banks, one
       256-bit word per tone
   * - covariance builder
     - operands of ``H_o V_o H_o^H + N0 I`` and the Hermitian accumulators
   * - MAC array
     - ``MAC_CELLS`` complex MAC cells (4 planned, 5 also meets the limit)
       and the pivot reciprocal
   * - equalizer
     - forward substitution, 2x2 MMSE solve and post-filter SINR
   * - demapper
     - max-log LLRs from the scaled estimate and the SINR, with no division
   * - LLR reorder
     - four ``fakeram_256x64``, one per group and ping-pong side, each holding
       one unit of up to 16 tones x 14 symbols = 224 words
   * - sequencer
     - schedules all matrix work of both passes on the MAC array from a table
       for each value of ``MAC_CELLS``

.. list-table:: Top units
   :header-rows: 1

   * - unit
     - function
   * - front-end interface
     - port registers, two asynchronous FIFOs from ``clk_fe`` to ``clk``
       (Gray pointers, two-flop synchronizers, flop storage) and the
       configuration decode
   * - tone distributor
     - routes channel and sample words to the lanes' work links in detector order
   * - soft-symbol maker
     - turns a-priori LLRs into soft symbols and residual variances for the
       lanes' soft-symbol links
   * - LLR merge
     - drains the lanes' reorder buffers to the decoder port in decoder order
   * - clamps
     - one ``det_clamp`` on every output of lanes 4 to 7, on VDD in the spine
   * - power-controller interface
     - power-down request, ``pwr_south_idle`` and the south-row reset
   * - decoder restart
     - the ``dec_restart`` handshake after a reset of either domain
   * - link slices
     - valid/ready register slices on the spine, at most about 150 um apart

The lane and top units are described in *Neiva-DET lane* and *Neiva-DET top*.
``MAC_CELLS`` is the only sizing parameter of the design.

Ports and words
---------------

Every data port of ``det_top`` is a valid/ready link and is registered at the
pin. The full port list, the word layouts and the handshakes are given in
*Neiva-DET interface*. The table below adds where each group of ports is placed
and how much of its period is spent outside the block.

.. list-table:: Top ports
   :header-rows: 1

   * - interface
     - ports
     - clock
     - edge
     - outside budget
   * - channel estimates
     - ``fe_chan_valid``, ``fe_chan_ready``, ``fe_chan_data[255:0]``
     - ``clk_fe``
     - west
     - 45%
   * - samples and configuration
     - ``fe_smp_valid``, ``fe_smp_ready``, ``fe_smp_data[127:0]``, ``fe_smp_cfg``
     - ``clk_fe``
     - west
     - 45%
   * - a-priori LLRs
     - ``dec_apriori_valid``, ``dec_apriori_ready``, ``dec_apriori_data[63:0]``
     - ``clk``
     - east
     - 65%
   * - LLRs out
     - ``dec_llr_valid``, ``dec_llr_ready``, ``dec_llr_data[63:0]``, ``dec_llr_last``
     - ``clk``
     - east
     - 65%
   * - decoder restart
     - ``dec_restart``, ``dec_restart_ack``
     - ``clk``
     - east
     - 65%
   * - power controller
     - ``pwr_south_req``, ``pwr_south_iso``, ``pwr_south_rst_n``, ``pwr_south_idle``
     - ``clk``
     - west
     - 50%
   * - clocks and resets
     - ``clk``, ``clk_fe``, ``rst_n``, ``rst_fe_n``
     -
     - west
     -
   * - scan
     - ``scan_en``, ``scan_in[35:0]``, ``scan_out[35:0]``
     - shift clocks
     - inputs west, outputs east
     - 50% in ``shift``

Every port is timed with a driver no stronger than ``BUFx4_ASAP7_75t_R`` and a
load of at least 4 fF, or 10 fF on the decoder outputs.

.. list-table:: Word summary
   :header-rows: 1

   * - word
     - width
     - content
   * - channel
     - 256
     - one tone of one TRP, eight complex elements (antenna *k* / 2, layer
       *k* mod 2), 16-bit I and Q scaled by 1/4096
   * - sample
     - 128
     - one RE, four antennas, 16-bit I and Q scaled by 1/4096
   * - configuration
     - 128
     - the fields of `Configuration`_, sent on the sample link with
       ``fe_smp_cfg`` high
   * - LLR out
     - 64
     - one group of one RE, 16 LLRs of 4 bits (eight for each layer), -7 to +7,
       zero beyond the modulation order
   * - a-priori
     - 64
     - same layout as the LLR word, codes in nats
   * - lane work beat
     - 32
     - a control beat, an eighth of a channel word or a quarter of a sample word
   * - lane soft beat
     - 32
     - soft symbol (12-bit I and Q) and residual variance (8 bits) of one layer

The work and soft-symbol links inside the detector are 32 bits wide. In pass
one the work link of a lane runs at about a third of its capacity and in pass
two the soft-symbol link runs at under a tenth (see `Throughput`_), so 32 bits
are enough and the spine keeps its width. The LLR link of a lane stays 64 bits
wide, so that the merge can feed the decoder port in every cycle.

Configuration
-------------

A slot is processed in two passes, each opened by a configuration word on the
sample link.

.. list-table:: Configuration fields
   :header-rows: 1

   * - field
     - range
     - meaning
   * - ``tones``
     - 12 to 3,276, a multiple of 12
     - tones of the pass, a whole number of PRBs
   * - ``symbols`` (*S*)
     - 1 to 14
     - data symbols of the slot
   * - ``pass``
     - 0, 1
     - pass one or pass two
   * - ``lanes8``
     - 0, 1
     - N = 4 or N = 8 active lanes, read in pass one only
   * - ``mod0``, ``mod1``
     - QPSK to 256-QAM
     - modulation of each group
   * - ``scale0``, ``scale1``
     - code / 16
     - LLR scale of each group
   * - ``n0``
     - code / 16384
     - noise variance

The rules for accepting a configuration are these:

- A word with ``tones`` of zero, not a multiple of 12 or over 3,276, or with
  ``symbols`` of zero or over 14, is discarded. So is any sample word that
  arrives while no pass is open.
- N comes from the pass-one configuration alone and is latched for the slot, so
  both passes use the same lanes. The power-controller pins never change N.
- A configuration with N = 8 (a pass-one word with ``lanes8`` set, or a
  pass-two word of a slot whose N is 8) waits in the sample FIFO while
  ``pwr_south_req`` or ``pwr_south_iso`` is high, ``pwr_south_rst_n`` is low or
  ``pwr_south_idle`` is high. Channel traffic that is already routed goes on.
- Every configuration waits until every LLR of the previous pass has left the
  decoder port, so two passes never share a lane or the merge.
- Channel words of a pass are routed only after that pass's configuration has
  been decoded.

After a reset no configuration is active and N is four.

Order of work
-------------

Tones are dealt in chunks of 16, chunk *c* holding tones 16 *c* to
16 *c* + 15. A round is 2N chunks. Lane *l* takes chunks *l* (its unit A) and
*l* + N (its unit B) of every round, which is 32 tones and fills one bank of its
channel store. All lanes finish their A units together near mid-round, in
ascending chunk order, so the merge drains them while the B units are being
computed.

Three orders are seen at the ports. *Neiva-DET interface* (section Orders)
gives them in full.

- Channel order: tones ascending, TRP 0 then TRP 1 for each tone. The channel
  words are sent again in pass two.
- Detector order, used by samples and a-priori words: within a round, a lane's
  RE index *i* = *t* x *S* + *s* (unit A tone-major, then unit B from
  16 x *S*) runs slowest and the lane fastest. A lane with no RE at index *i*
  is skipped. Both a-priori words of an RE go to the same lane, group 0 first.
- Decoder order, used by the LLRs out: chunks ascending, symbols ascending
  within a chunk, tones ascending within a symbol, group 0 then group 1.
  ``dec_llr_last`` marks the group 1 word of the last RE of each chunk.

The distributor routes each word by its RE index and lane, which it derives
from the configured tone count. It never routes by a bare count modulo N,
because the last round is usually short.

The top sends the channel of round *r* + 2 to a lane only after that lane has
taken its last sample beat of round *r*, since both rounds would otherwise need
the same bank. A lane also holds ``wk_ready`` low on a channel beat for a bank
that still serves an unfinished round. A lane is sent a sample word only after
it has been sent the whole channel of that sample's unit, so a sample never
blocks the channel beats that it waits for.

Partial last round
~~~~~~~~~~~~~~~~~~

A carrier of 273 PRBs has 3,276 tones, which is 204 full chunks and a chunk 204
of 12 tones, 205 chunks in all. The table works it through for both lane counts
with *S* = 14.

.. list-table:: Last round of a 3,276-tone pass, S = 14
   :header-rows: 1

   * - 
     - N = 8
     - N = 4
   * - chunks a round
     - 16 (256 tones)
     - 8 (128 tones)
   * - full rounds
     - 12 (chunks 0 to 191)
     - 25 (chunks 0 to 199)
   * - last round
     - round 12, chunks 192 to 204, 204 tones
     - round 25, chunks 200 to 204, 76 tones
   * - unit A of the last round
     - every lane, 16 tones
     - every lane, 16 tones
   * - unit B of the last round
     - lanes 0 to 3 16 tones, lane 4 12 tones, lanes 5 to 7 none
     - lane 0 12 tones, lanes 1 to 3 none
   * - round beats of the last round
     - lane 4 (16, 12), lanes 5 to 7 (16, 0)
     - lane 0 (16, 12), lanes 1 to 3 (16, 0)
   * - detector order in unit B
     - *i* = 224 to 391 cycles lanes 0 to 4, *i* = 392 to 447 lanes 0 to 3
     - *i* = 224 to 391 lane 0 only
   * - rounds in the pass
     - 13
     - 26

The last chunk gives 12 x 14 x 2 = 336 LLR words, and ``dec_llr_last`` is set
on the group 1 word of tone 3,275 in symbol 13. A half-width carrier of
133 PRBs (1,596 tones) at N = 4 gives the other kind of short round. It has
99 full chunks and a chunk 99 of 12 tones, so its last round has unit A on all
four lanes (lane 3 with 12 tones) and no unit B.

Throughput
----------

The carrier is 100 MHz at 30 kHz spacing, so 3,276 tones and 28,000 symbols a
second, which is 91.73 M RE/s. At 1.06 GHz that allows 11,556 cycles of ``clk``
for every 1,000 REs taken through both groups and both passes. The sustained
workload reports this figure as ``FIGURE cycles_per_kre``.

The detector has two bounds:

- The decoder port takes one LLR word a cycle, and every pass writes two words
  per RE, so every pass needs at least 2,000 cycles per 1,000 REs. In pass one
  this gives each of eight lanes 8 cycles per group-RE.
- A lane has a budget of 144 complex MAC operations per group-RE for both
  passes together, which is 144 / ``MAC_CELLS`` cycles, 36 with four cells.
  The limit leaves each of eight lanes 11,556 x 8 / 2,000 = 46.2 cycles per
  group-RE for both passes, so four and five cells fit and three (48 cycles) do
  not.

The factorization of pass one is shared by the S symbols of a tone, so the
budget holds at S = 14, and a slot with fewer symbols takes more cycles per RE
in pass one. *Lane solver* (section Operation count) counts 131.4 operations
per group-RE at S = 14, and the table below is built on the cycles per
group-RE that its unit testbench measures (*Lane solver*, section Throughput).

.. list-table:: Throughput per 1,000 REs (cycles of ``clk``, S = 14)
   :header-rows: 1

   * - case
     - pass one
     - pass two
     - both
     - limit
     - load
   * - 3,276 tones, N = 8, four MAC cells
     - 2,320 (lanes)
     - 7,830 (lanes)
     - 10,150
     - 11,556
     - 88%
   * - 3,276 tones, N = 8, five MAC cells
     - 2,350 (lanes)
     - 6,250 (lanes)
     - 8,600
     - 11,556
     - 74%
   * - 1,596 tones, N = 4, four MAC cells
     - 4,650 (lanes)
     - 15,650 (lanes)
     - 20,300
     - 23,720
     - 86%

Both passes are bound by the lanes, pass one above the port's 2,000. The
pass boundary adds the fill and drain of one round on top, because a
configuration waits until the previous pass has left the port. With four cells
the margin is 12%. These figures rest on the solver's unit testbench. The
sustained workload run measures the figure at the top (README, section
Targets and results).

Link loads
~~~~~~~~~~

At *S* = 14 a lane receives 16 channel beats and 56 sample beats per tone, about
5.1 work beats per RE. In pass one the port allows a lane 16 cycles per RE, so
its work link is about a third busy. In pass two a lane spends about 63 cycles
per RE and receives four soft beats, so its soft-symbol link is busy for under a
tenth of the time.

Buffering between the front-end links
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The channel and sample links are independent, and the detector takes a word on
one of them without waiting for the other within these limits:

- Channel words are taken while their lane has a free bank. A lane holds two
  rounds, so the channel link can run up to two rounds ahead of the samples
  (1,024 words at N = 8, 512 at N = 4), plus the words in the channel FIFO.
  It then waits for the samples that finish the older round.
- Sample words are taken while the sample FIFO has room. A sample leaves the
  FIFO once the channel of its unit has been sent to its lane.

A front end that sends the channel of a whole pass ahead of its samples is
therefore served, since its samples keep flowing while the channel link waits.
A front end that sends samples first must keep offering channel words. The FIFO
depths are given in *Neiva-DET top*.

Lane arithmetic
---------------

Every stage is pipelined for 943 ps at SS (0.63 V, 100 C). An 18 x 18 multiply
closes in one stage (about 550 ps at SS), no stage has more than one
carry-propagate adder, and every SRAM read lands in a flop before any logic.
The solver keeps 22-bit mantissas for accuracy (*Lane solver*, section
Accuracy), so its multiply stage is wider than this and is the first result
that the solver's synthesis run must confirm.

The operation count by step and pass is listed in *Lane solver*. It must stay
within 144 complex MAC operations per group-RE for both passes at S = 14. If it
ever exceeds 144, the schedule is redesigned and the budget is kept.

Pivot loop
~~~~~~~~~~

The LDL^H factorization of R has four pivots, and each one depends on the
reciprocal of the one before. The loop ``d_k`` to ``1/d_k`` to ``d_(k+1)`` must
close in at most 7 cycles, since four dependent pivots share the work of each
group-RE (4 x 7 = 28 of the 36 cycles with four cells).

- The reciprocal takes three stages: normalize with the seed table, then the two
  dependent multiplies of one Newton step. Each multiply ends in its own
  carry-propagate adder, so they cannot share a stage (together about 1,300 ps
  at SS).
- The trailing products ``R_ik conj R_jk`` are formed before ``1/d_k`` is known,
  so a new pivot needs only one MAC operation after its reciprocal: operand
  read, multiply, and the subtract with the exponent shift folded into it.

The loop is therefore planned at 6 cycles, one under the limit. The solver as
built does not meet it: its pivot passes through a whole MAC cell and the
shared reciprocal, so the next operation on a new pivot issues 11 cycles
after the last (*Lane solver*, section Pivot loop). The loop does not set the
initiation interval, which the operation count does, but the 7-cycle limit
is open until the pivot gets a path of its own. The per-stage slack at SS
comes from the solver's synthesis run.

Choosing MAC_CELLS
~~~~~~~~~~~~~~~~~~

We keep only the values of ``MAC_CELLS`` that meet the throughput limit with
the operation budget, which are 4 and 5, and then take the one whose design is
nearest 231,000 cells after synthesis. The solver stops elaboration on a value
outside 3 to 5, or on one whose 144 / ``MAC_CELLS`` cycles exceed the 46.2 that
the limit leaves a lane, so three cells are rejected.

Resets
------

``rst_n`` belongs to the ``clk`` domain and ``rst_fe_n`` to the ``clk_fe``
domain. Both are asserted asynchronously at the pins, and each is passed
through a two-flop synchronizer into both domains. Every register resets
synchronously, because ASAP7 has no scan flop with an asynchronous reset. A
reset takes effect within three cycles of the clock of the side concerned
(``pwr_south_idle`` from the fourth). The front-end side leaves reset only
after the ``clk`` side, and *Neiva-DET interface* (section Clocks and resets)
gives when its ports are ready again. The lanes' ``rst_n`` is synchronous and
driven by the top.

.. list-table:: What each reset does alone
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - at the ports
   * - ``rst_n``
     - both FIFOs on both sides, the distributor, all lanes, the soft-symbol
       maker, the merge and the power-controller interface, and sets N to 4
     - nothing
     - ``fe_*_ready`` low while either side of its FIFO is in reset,
       ``dec_restart`` high within three ``clk`` cycles, ``pwr_south_idle`` low
       during the reset (from the fourth ``clk`` cycle)
   * - ``rst_fe_n``
     - the same data path as ``rst_n`` in both domains, and sets N to 4
     - the power-controller interface
     - as for ``rst_n``, except that ``pwr_south_idle`` keeps following its rule
   * - ``pwr_south_rst_n``
     - lanes 4 to 7
     - the top, lanes 0 to 3 and every open N = 4 pass
     - none while ``pwr_south_iso`` is high, as in the power cycle

After ``rst_n`` or ``rst_fe_n`` the detector is at the slot boundary. Words
accepted on a front-end port between the reset pin falling and that port's
ready falling (at most three ``clk_fe`` cycles) are discarded, and the front end
starts again with a configuration word. No port accepts a transfer while the
logic behind it is in reset. A port's ready rises once both sides of its FIFO
are out of reset, and a word offered in that first cycle is taken.

On the decoder side the restart handshake of *Neiva-DET interface* (section
Decoder restart) brings the decoder back to the slot boundary. It makes the
decoder drop any a-priori word that it holds and any part of an output chunk
that it has taken, so nothing from before the reset is taken as part of the new
slot. ``dec_apriori_ready`` and ``dec_llr_valid`` stay low while ``dec_restart``
or ``dec_restart_ack`` is high. At power-on both resets are applied, so the
handshake runs once before the first slot.

Power domains and the power cycle
---------------------------------

VDD feeds the top and lanes 0 to 3, and VDD_SW feeds lanes 4 to 7. Every output
of a south lane reaches the top through a clamp on VDD in the spine, enabled by
``pwr_south_iso`` one cycle after the pin, through a flop for each south lane
beside its clamps. A
clamped lane looks empty and idle, with ``idle`` at 1 and ``wk_ready``,
``sf_ready``, ``llr_valid``, ``llr_data``, ``llr_last`` and ``scan_out`` at 0.
The power intent is in the UPF file of the hand-off.

The chip's power controller runs this sequence, which *Neiva-DET interface*
(section Power controller) gives cycle by cycle:

1. The controller raises ``pwr_south_req``, and the detector stops opening
   N = 8 passes.
2. Once no N = 8 pass is open and every LLR of lanes 4 to 7 has left the merge,
   the detector raises ``pwr_south_idle``.
3. The controller raises ``pwr_south_iso``, switches VDD_SW off no earlier than
   two ``clk`` cycles later and on again, and holds ``pwr_south_rst_n`` low for
   at least 16 ``clk`` cycles with the clock running.
4. The controller lowers ``pwr_south_iso`` and ``pwr_south_req``. The detector
   lowers ``pwr_south_idle`` in the cycle after iso falls.

``pwr_south_idle`` is held high by the top from its rise until iso falls,
whatever the clamped lanes show, so a controller that checks it again during
the cycle never sees it drop. Passes with N = 4 run
throughout. No work reaches lanes 4 to 7 while ``pwr_south_idle`` is high.

The request input closes a race that the idle flag alone would leave open. An
N = 8 configuration that arrives after ``pwr_south_idle`` has risen, but before
iso rises, would otherwise be accepted and sent to lanes that are about to lose
power. With ``pwr_south_req`` high it waits instead.

A broken sequence has these outcomes:

- If ``pwr_south_req`` falls before ``pwr_south_iso`` rises, ``pwr_south_idle``
  falls in the next cycle and N = 8 passes are opened again.
- If ``pwr_south_iso`` rises while ``pwr_south_idle`` is low, the clamps cut
  lanes 4 to 7 off and an open N = 8 pass stalls. Its remaining LLRs are lost,
  and ``rst_n`` or ``rst_fe_n`` returns the detector to the slot boundary.
- If ``pwr_south_rst_n`` falls while ``pwr_south_iso`` is low, lanes 4 to 7 lose
  their work. An open N = 8 pass then gives undefined LLRs, and a reset pin
  returns the detector to the slot boundary. With only N = 4 passes open nothing
  is seen at the ports.

Modes
-----

The same three mode names are used at both levels.

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - clocks
     - what is timed
   * - ``func``
     - ``scan_en`` = 0, ``pwr_south_iso`` = 0
     - ``clk``, ``clk_fe``
     - everything
   * - ``south_off``
     - ``scan_en`` = 0, ``pwr_south_iso`` and the clamp enable = 1
     - ``clk``, ``clk_fe``
     - the top and lanes 0 to 3, with paths from lanes 4 to 7 ending at their
       clamps
   * - ``shift``
     - ``scan_en`` = 1
     - ``scan_clk`` on ``clk``, ``scan_fe_clk`` on ``clk_fe``, 10 ns each
     - the chains, with every lane on

Case analysis does not pass through a register, so ``south_off`` sets the clamp
enable at the outputs of the four clamp enable flops as well as at the pin. At
the lane level ``south_off`` reads the lane's ``func`` constraints, because a north lane keeps
running and a south lane has no supply to time.

Clocks and timing budgets
-------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - pin
     - period
     - setup uncertainty
     - hold uncertainty
     - domain
   * - ``clk``
     - ``clk``
     - 943 ps (1.06 GHz)
     - 28.3 ps (3%)
     - 8 ps
     - lanes, top, decoder and power-controller ports
   * - ``clk_fe``
     - ``clk_fe``
     - 1,017 ps (983.04 MHz)
     - 30.5 ps (3%)
     - 8 ps
     - front-end ports and the write side of both FIFOs
   * - ``scan_clk``, ``scan_fe_clk``
     - ``clk``, ``clk_fe``
     - 10 ns (100 MHz)
     - 300 ps
     - 8 ps
     - shift mode only

``clk_fe`` is asynchronous to ``clk``. The only crossings are the two front-end
FIFOs and the reset synchronizers, and each crossing keeps a bound with a
written reason in the constraints. Setup is timed at SS (0.63 V, 100 C) and
hold at SS and FF (0.77 V, 0 C), with 5% OCV early and late on cells and nets.
The fakeram macros have only a typical view, so every path through them is
derated by 10%, and figures that rest on them are estimates.

``clk`` enters on the west edge. The top's clock tree drives its own flops and
the eight lane clock pins, and each lane has its own tree behind its pin. The
top balances its flops against the insertion delay that the lane abstract
gives. Clock gates are ``ICGx1`` behind ``det_clock_gate``, and ``clk_fe``
serves only the west column.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - period
     - outside
     - left inside
     - rule inside
   * - ``fe_*``
     - 1,017 ps
     - 45%
     - 559 ps
     - a flop at the pin, FIFO storage behind it
   * - ``dec_*``
     - 943 ps
     - 65%
     - 330 ps
     - inputs go straight into a flop beside the pin, outputs leave a flop
       beside the pin (``dec_llr_valid``, ``dec_llr_data`` and
       ``dec_llr_last`` through a two-way multiplexer after it)
   * - ``pwr_*``
     - 943 ps
     - 50%
     - 471 ps
     - inputs pass at most one gate level before their flops,
       ``pwr_south_idle`` leaves a flop
   * - ``scan_*``
     - 10 ns
     - 50%
     - 5 ns
     - shift mode only

The decoder ports are the tightest, because the decoder sits across the modem.
``dec_llr_ready`` feeds only a two-entry skid buffer, so no logic lies between
the pin and its flop.

Lane boundary
~~~~~~~~~~~~~

Every lane input is captured by a flop within 40% of the period of its pin
(377 ps), and every lane output leaves a flop and reaches its pin within 40%.
The top owns the other 60% (566 ps). On an output of a south lane this covers
the clamp, the wire across the spine and the setup of the top flop, all in one
cycle. The lanes sit with their pins on the spine, and every lane output lands
in a top flop in its own column (a merge stage or a link slice), so this wire
is at most about the spine's height.

The top is timed with the lanes read from their Liberty, which leaves out paths
inside them. Our own flat timing script therefore reads both netlists and their
parasitics in every mode and corner. Hold inside a lane can read 4 to 6 ps worse
flat than alone, so the lane keeps 6 ps of hold margin of its own.

Floorplan
---------

Lane outline
~~~~~~~~~~~~

Every pin of a fakeram macro is on its long west edge, on M4. Turned so that
all six pin edges face the logic, the macros would need a band 261.6 um wide.
We therefore stack the channel RAMs on the lane's west edge, mirrored (MY) so
that their pins face east, and stack the LLR RAMs on the east edge in R0, pins
facing west. No pin edge faces another macro or the lane's side. The logic
fills the band between the columns and flows from west to east.

.. list-table:: Lane macros
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um²)
     - column
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 2
     - 3,112
     - west, 93.6 um tall, MY
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 4
     - 2,809
     - east, 168.0 um tall, R0
   * - total
     -
     - 6
     - 5,921
     -

The east column sets the height, since 168 um of macros and their halos give
about 180 um. The utilization target of 52% counts cells and macros. With the
planned 27,000 cells at about 0.16 um² each as placed (scan flops and repair
buffers included), the cells take about 4,400 um², so the lane needs (5,921 +
4,400) / 0.52 = 19,800 um², which is 110 x 180 um. The cell area is an estimate
until the first synthesis, and the outline is then recomputed from the
synthesized area.

The fakeram inputs need about 50 ps of hold at every corner, so each macro pin
edge keeps room for about five hold buffers an input. The lane routes on M2 to
M6, with M1 and M2 rails, M5 and M6 straps and its supply pins on M6. All lane
ports sit on the edge that faces the spine, inputs west of centre and LLR
outputs east of centre.

Top and spine
~~~~~~~~~~~~~

The top has a west column of about 20 um for the front-end interface, four
lanes in each row with channels of at most 12 um between them (planned 10 um),
and an east column of about 20 um for the decoder interface. The north row is
in R0 and the south row in MX, so every lane's pins face the spine.

M7 runs vertically, so every east-west wire of the top runs in the spine on M4
and M6. We size the spine from the nets that cross its middle:

.. list-table:: Nets across the middle of the spine
   :header-rows: 1

   * - nets
     - count
   * - work links of the four east lanes (36 each)
     - 144
   * - soft-symbol links of the four west lanes (34 each)
     - 136
   * - LLR links of the four west lanes (67 each)
     - 268
   * - scan of the lanes (west lanes' outputs, east lanes' inputs)
     - 32
   * - top chains, lane resets, ``idle``, ``scan_en``
     - about 10
   * - total
     - about 590

M4 has a 48 nm pitch and M6 a 64 nm pitch, which together give 36.5 tracks per
um. At 70% use that is 25.5 nets per um, so 590 nets need about 23 um. The spine
is planned at 32 um to leave room for its own logic and the link slices.

The die is then 20 + 4 x 110 + 3 x 10 + 20 = 510 um wide and
2 x 180 + 32 = 392 um plus edge margins, about 400 um, tall. Both figures are
recomputed from the lanes once the lane outline is fixed.

Power grid
~~~~~~~~~~

M8 and M9 carry both rails as straps fed from bumps. Each rail has its own bump
array on a 50 um pitch, and the arrays are offset by half a pitch. VDD and VSS
cover the north row and the spine, and VDD_SW and VSS the south row only. M7
straps tie the lanes' M6 supply pins up to M8. The sign-off sources are
pad-sized regions on the M9 straps under each bump, not single points, because
M9 is thin and a bump's width counts.

Static IR drop must stay within 3% on each rail at 1.25 times the full-carrier
pass-two power. Static drop scales with current, so that is 2.4% at the
full-carrier pass-two power itself. We take that power from the pass-two window
of the sustained workload run, since pass one draws less and would understate
it. The lane and top drops add, so we share the 2.4% out:

.. list-table:: IR-drop budget at workload power
   :header-rows: 1

   * - level
     - share
     - reason
   * - ``det_lane``
     - 0.5%
     - fed over its whole M6 grid from the M7 straps above it
   * - ``det_top``
     - 1.9%
     - M7 to M9 and the bumps, including the lanes' currents
   * - total
     - 2.4%
     -

Each ``fakeram7_64x256`` counts 2.5 mW and each ``fakeram_256x64`` 1.5 mW, so
the macros of a lane draw 11 mW and those of the detector 88 mW. The logic's
power comes from the activity of the sustained workload run. The measured
drops are given in the README (section Targets and results).

Scan
----

Every lane has four chains and the top has four, three on ``clk`` and one on
``clk_fe``, so the detector has 36 chains. Each lane's chains go straight to
their own top ports, so no chain crosses a clock or power domain and none needs a
lockup latch. The chain numbering at ``scan_in`` and ``scan_out`` is given in
*Neiva-DET interface*.

- Flops are swapped to ``SDFHx1`` by script after the floorplan and stitched by
  location after global placement. ``SDFHx1`` has only QN, so the chains invert.
- Clock gates are ``ICGx1`` behind ``det_clock_gate``, with SE tied to
  ``scan_en``.
- No chain ends on the first stage of a synchronizer.
- In ``south_off`` the chains of lanes 4 to 7 read 0 at ``scan_out``.
- Every ``scan_out`` bit is 0 while ``scan_en`` is low. A chain ends on a
  register without reset, which is unknown after power-up until it is written,
  and an output that follows it would carry that unknown out of the block.

Shift through every chain is checked in simulation by our own script.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
   * - clock ``clk``, SS, 5% OCV
     - 943 ps, setup and hold met in every mode
   * - clock ``clk_fe``
     - 1,017 ps
   * - throughput at 3,276 tones, S = 14, N = 8
     - 11,556 cycles per 1,000 REs
   * - SLVT share of cells
     - at most 32%
   * - lane utilization
     - 52%
   * - channels between lanes
     - at most 12 um
   * - static IR drop at 1.25 times pass-two power
     - 3% a rail (lane 0.5%, top 1.9% at pass-two power)
   * - power cycle on the final netlists, four-state
     - no unknown at a top flop or output, later results match the model
   * - pivot loop
     - at most 7 cycles

The status of each target, with the figure and the run that measured it, is in
the README's table of targets and results.
