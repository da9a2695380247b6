Neiva-DET interface
===================

The detector has no software-visible registers. Everything that it does is set
by the configuration word on the sample port and by the power-controller pins,
and everything that it produces leaves on the LLR port. This note gives what is
seen at the ports of ``det_top`` and of ``det_lane``, fully enough to build a
testbench from it. Bit ``[0]`` is the least significant bit of every field, and
every signed field is two's complement.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - main clock, 943 ps (1.06 GHz); lanes, decoder and power-controller ports
   * - ``clk_fe``
     - in
     - front-end clock, 1,017 ps (983.04 MHz), asynchronous to ``clk``
   * - ``rst_n``
     - in
     - asynchronous assertion, active low, sampled into both domains
   * - ``rst_fe_n``
     - in
     - asynchronous assertion, active low, sampled into both domains

Either reset pin alone returns the whole data path, in both clock domains, to
the slot boundary: both sides of both front-end FIFOs are emptied, and the tone
distributor, the lanes, the soft-symbol maker and the LLR merge are cleared. No
configuration is then active and the latched lane count is four. Only ``rst_n``
resets the power-controller interface. Each pin is passed through a two-flop
synchronizer into each domain, so a reset takes effect within three cycles of
the clock of the side concerned (``pwr_south_idle`` from the fourth). The
front-end side leaves reset only after the ``clk`` side, through three
synchronizers in turn, so ``fe_chan_ready`` and ``fe_smp_ready`` rise within
13 ``clk_fe`` cycles after the later pin rises. A reset pin must stay low for
at least three cycles of ``clk_fe``, with both clocks running.

Every valid, ready, last and status output is at a known level from the third
cycle of either reset on (``pwr_south_idle`` from the fourth). Port ready
signals are low while either side of the FIFO behind the port is in reset. Words accepted on a front-end port between a reset pin falling and that
port's ready falling (at most three ``clk_fe`` cycles) are discarded. The front
end must then start again with a configuration word. The decoder side is
restarted by the handshake described under `Decoder restart`_.

Links
-----

Every data port is a valid/ready link. A word moves in a cycle in which both
valid and ready are high at the rising edge of the link's clock. A source must
hold valid and the word stable until the word is taken, except where
`Decoder restart`_ says otherwise. The front end may also drop valid or change
its word while a reset pin is low. Ready may rise and fall in any cycle and
never depends combinationally on valid. Every data input of ``det_top``
(``fe_*`` and ``dec_*``) is captured by a flop at its pin, and every output
leaves a flop. The exceptions are ``dec_llr_valid``, ``dec_llr_data`` and
``dec_llr_last``, which pass a two-way multiplexer after their flops, selected
by a flop of ``dec_llr_ready``. The power-controller inputs pass one gate
level before their flops, so that ``pwr_south_idle`` can follow
``pwr_south_iso`` by one cycle. The links between the top and a lane follow
the same rule, except the LLR link (section `Lane ports`_).

.. list-table:: Top-level ports
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - description
   * - ``fe_chan_valid``, ``fe_chan_ready``
     - 1
     - in, out
     - ``clk_fe``
     - channel-estimate link
   * - ``fe_chan_data``
     - 256
     - in
     - ``clk_fe``
     - channel of one tone and one TRP
   * - ``fe_smp_valid``, ``fe_smp_ready``
     - 1
     - in, out
     - ``clk_fe``
     - sample and configuration link
   * - ``fe_smp_data``
     - 128
     - in
     - ``clk_fe``
     - samples of one resource element, or a configuration word
   * - ``fe_smp_cfg``
     - 1
     - in
     - ``clk_fe``
     - high when ``fe_smp_data`` is a configuration word
   * - ``dec_apriori_valid``, ``dec_apriori_ready``
     - 1
     - in, out
     - ``clk``
     - a-priori LLR link (pass two)
   * - ``dec_apriori_data``
     - 64
     - in
     - ``clk``
     - sixteen a-priori LLRs of one group and resource element
   * - ``dec_llr_valid``, ``dec_llr_ready``
     - 1
     - out, in
     - ``clk``
     - LLR output link
   * - ``dec_llr_data``
     - 64
     - out
     - ``clk``
     - sixteen LLRs of one group and resource element
   * - ``dec_llr_last``
     - 1
     - out
     - ``clk``
     - high on the last word of each chunk
   * - ``dec_restart``
     - 1
     - out
     - ``clk``
     - decoder restart request
   * - ``dec_restart_ack``
     - 1
     - in
     - ``clk``
     - decoder restart acknowledge
   * - ``pwr_south_req``
     - 1
     - in
     - ``clk``
     - power-down request for lanes 4 to 7
   * - ``pwr_south_iso``
     - 1
     - in
     - ``clk``
     - clamp enable for every output of lanes 4 to 7
   * - ``pwr_south_rst_n``
     - 1
     - in
     - ``clk``
     - reset of lanes 4 to 7, active low
   * - ``pwr_south_idle``
     - 1
     - out
     - ``clk``
     - lanes 4 to 7 hold no work and may be powered down
   * - ``scan_en``
     - 1
     - in
     - shift clocks
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - 36
     - in, out
     - shift clocks
     - chains 0 to 3 are the top's (chain 3 on ``clk_fe``), chains
       4 + 4 *l* to 7 + 4 *l* are lane *l*'s; each chain's length, and
       whether it inverts (the kit's scan flops have only QN), come from
       the netlist; ``scan_out`` is 0 while ``scan_en`` is low

Word formats
------------

All sample, channel and soft values are complex, packed as ``{Q, I}`` with the
real part in the lower half.

.. list-table:: Channel word ``fe_chan_data[255:0]``
   :header-rows: 1

   * - bits
     - field
   * - ``[32*k +: 16]``
     - I of element *k*, signed, value = code / 4096
   * - ``[32*k+16 +: 16]``
     - Q of element *k*
   * - element *k*
     - antenna *a* = *k* / 2, layer *l* = *k* mod 2, for *k* = 0 to 7

.. list-table:: Sample word ``fe_smp_data[127:0]``, ``fe_smp_cfg`` = 0
   :header-rows: 1

   * - bits
     - field
   * - ``[32*a +: 16]``
     - I of antenna *a*, signed, value = code / 4096
   * - ``[32*a+16 +: 16]``
     - Q of antenna *a*

.. list-table:: Configuration word ``fe_smp_data[127:0]``, ``fe_smp_cfg`` = 1
   :header-rows: 1

   * - bits
     - field
     - values
   * - ``[11:0]``
     - ``tones``
     - 12 to 3,276, a multiple of 12
   * - ``[15:12]``
     - ``symbols`` (*S*)
     - 1 to 14
   * - ``[16]``
     - ``pass``
     - 0 for pass one, 1 for pass two
   * - ``[17]``
     - ``lanes8``
     - 1 for N = 8, 0 for N = 4; read only in pass one
   * - ``[19:18]``
     - ``mod0``
     - group 0 modulation: 0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM
   * - ``[21:20]``
     - ``mod1``
     - group 1 modulation, coded alike
   * - ``[31:24]``
     - ``scale0``
     - group 0 LLR scale, unsigned, value = code / 16
   * - ``[39:32]``
     - ``scale1``
     - group 1 LLR scale
   * - ``[55:40]``
     - ``n0``
     - noise variance, unsigned, value = code / 16384
   * - other bits
     - reserved
     - must be zero and are ignored

.. list-table:: LLR word ``dec_llr_data[63:0]`` and a-priori word ``dec_apriori_data[63:0]``
   :header-rows: 1

   * - bits
     - field
   * - ``[4*(8*l+j) +: 4]``
     - LLR of bit *j* of layer *l*, signed, value = code in nats for
       a-priori words

Bit *j* of a layer is the *j*-th bit of its symbol in the 3GPP TS 38.211
mapping (section 5.1), so bits 0, 2, 4 and 6 select the in-phase level and
bits 1, 3, 5 and 7 the quadrature level. A positive LLR favours a bit of 0.
Bits beyond the modulation order (two bits for QPSK, four for 16-QAM, six
for 64-QAM) are zero in output words and ignored in a-priori words. The output
LLR of bit *j* is ``scale`` times its max-log value (the difference of the
nearest squared distances over the unit-power constellation, in nats),
computed and rounded as *Neiva-DET demapper* defines and saturated to -7 to
+7. The code -8 is never produced.

Configuration and passes
------------------------

A slot is processed in two passes, each opened by a configuration word. The
fields ``tones``, ``symbols``, the modulations, the scales and ``n0`` are taken
from each configuration word. The lane count N is taken from the pass-one
configuration and latched for the slot, so the ``lanes8`` bit of a pass-two
configuration is ignored. After a reset N is four until a pass-one
configuration sets it.

A pass is open from the cycle in which its configuration word is taken until
its last LLR word has left the decoder port. The front end sends every sample
word of a pass before the next configuration word. A configuration word that
arrives earlier waits at the head of the sample FIFO, so the open pass never
completes and only a reset recovers.

A configuration word with ``tones`` that is zero, not a multiple of 12 or over
3,276, or with ``symbols`` of zero or over 14, is discarded. Sample words that
arrive while no pass is open, or beyond the pass's ``tones`` × ``symbols``, are
discarded. Channel words wait in their FIFO until a pass opens and are never
discarded. ``dec_apriori_ready`` is low until a pass-two configuration has been
decoded and after the pass's ``2 × tones × symbols`` a-priori words have been
taken, so a-priori words are never discarded.

A pass-one configuration with ``lanes8`` = 1 waits in the sample FIFO,
without stopping channel traffic already routed, while any of these holds:
``pwr_south_req`` is high, ``pwr_south_iso`` is high, ``pwr_south_rst_n`` is
low, or ``pwr_south_idle`` is high. A pass-two configuration of a slot whose N
is eight waits under the same conditions. A configuration also waits until
every LLR of the previous pass has left the decoder port.

The pass has ``tones`` × ``symbols`` resource elements (RE). Within the pass:

- The front end sends ``2 × tones`` channel words, in rounds ascending, tones
  ascending within a round, and TRP 0 then TRP 1 for each tone. The words are
  sent again in pass two.
- The front end sends ``tones × symbols`` sample words in detector order.
- In pass two the decoder sends ``2 × tones × symbols`` a-priori words in
  detector order, group 0 then group 1 for each RE.
- The detector sends ``2 × tones × symbols`` LLR words in decoder order.

Channel words and sample words of a pass may arrive in any interleaving. The
detector never waits for a sample word to take a channel word, or the reverse,
beyond the buffering given in the specification's throughput section, so a
front end that sends the channel of the whole pass ahead of the samples is
served without deadlock.

Orders
------

Tones are dealt in chunks of 16 tones, chunk *c* holding tones 16 *c* to
16 *c* + 15. A round is 2N chunks, and lane *l* takes chunks *l* (its unit A)
and *l* + N (its unit B) of each round. The last round, unit and chunk can be
partial: 3,276 tones end with chunk 204, of 12 tones.

**Detector order.** Within a round, a lane's RE index is
*i* = *t* × *S* + *s* for tone *t* of unit A and symbol *s*, continuing with
unit B from ``16 × S`` (units are numbered as if full). The RE index runs
slowest and the lane fastest, and a lane with no RE at index *i* is skipped.
Rounds follow each other.

**Decoder order.** Chunks ascending; within a chunk, symbols ascending and
tones ascending within a symbol; group 0's word then group 1's for each RE.
``dec_llr_last`` is high on the group 1 word of the chunk's last RE.

Decoder restart
---------------

``dec_restart`` and ``dec_restart_ack`` are a four-phase handshake that
brings the decoder back to the slot boundary after a reset of either domain.

1. ``dec_restart`` rises within three ``clk`` cycles of either reset pin
   falling, and stays high while either domain is in reset.
2. While ``dec_restart`` is high, the decoder drops any a-priori word that it
   holds (valid may fall without the word being taken) and any part of an
   output chunk that it has taken, and then raises ``dec_restart_ack``.
3. Once both domains are out of reset and ``dec_restart_ack`` is high,
   ``dec_restart`` falls.
4. The decoder lowers ``dec_restart_ack``.

``dec_apriori_ready`` and ``dec_llr_valid`` are low while ``dec_restart`` or
``dec_restart_ack`` is high. At power-on both resets are applied, so the
handshake runs once before the first slot.

Power controller
----------------

Lanes 4 to 7 are on VDD_SW. Their outputs reach the top through clamps that
``pwr_south_iso`` enables: a clamped lane shows ``wk_ready``, ``sf_ready``,
``llr_valid`` and ``scan_out`` low, ``llr_data`` and ``llr_last`` zero, and
``idle`` high. In the shift mode ``pwr_south_iso`` must be low and
``pwr_south_rst_n`` high, because chains 20 to 35 pass the clamps of lanes 4
to 7.

.. list-table:: Power-down sequence
   :header-rows: 1

   * - step
     - controller
     - detector
   * - 1
     - raises ``pwr_south_req``
     - stops opening N = 8 passes
   * - 2
     -
     - raises ``pwr_south_idle`` once no pass with N = 8 is open and every LLR
       of lanes 4 to 7 has left the merge, within 16 ``clk`` cycles after the
       later of ``pwr_south_req`` being sampled high and the last LLR word of
       the last N = 8 pass leaving the decoder port
   * - 3
     - raises ``pwr_south_iso``, switches VDD_SW off and on, drives
       ``pwr_south_rst_n`` low for at least 16 ``clk`` cycles, releases it
     -
   * - 4
     - lowers ``pwr_south_iso`` and ``pwr_south_req``
     - lowers ``pwr_south_idle`` in the cycle after iso falls

The clamps follow ``pwr_south_iso`` through a flop, so VDD_SW may be switched
off no earlier than two ``clk`` cycles after iso rises.

``pwr_south_idle`` stays high from its rise until the first ``clk`` edge at
which ``pwr_south_iso`` is sampled low. If ``pwr_south_req`` is still high
then, ``pwr_south_idle`` rises again once the conditions of step 2 hold, so
the controller should lower ``pwr_south_req`` no later than
``pwr_south_iso``. ``rst_n`` lowers ``pwr_south_idle``, which rises again
after the reset by step 2 if ``pwr_south_req`` is high. If ``pwr_south_req`` falls before
``pwr_south_iso`` rises, ``pwr_south_idle`` falls in the next cycle and N = 8
passes are opened again. Passes with N = 4 run throughout the sequence.

A broken sequence is not recovered by the detector. If ``pwr_south_iso`` rises
while ``pwr_south_idle`` is low, an open N = 8 pass stalls and its remaining
LLRs are lost. If ``pwr_south_rst_n`` falls while iso is low, an open N = 8
pass gives undefined LLRs. In both cases a reset pin returns the detector to
the slot boundary.

Lane ports
----------

A lane (``det_lane``) has one clock, ``clk``, and a synchronous reset
``rst_n`` driven by the top, which may be low for as little as one cycle.
All its outputs leave flops. ``rst_n`` is registered once at the pin, so the
lane is reset at every rising edge that follows an edge with ``rst_n`` low. A
reset that holds ``rst_n`` low at *n* edges therefore acts as follows:

- The lane is reset at *n* edges, from the second edge after ``rst_n`` falls
  to the first edge after it rises. One edge with ``rst_n`` low resets the
  whole lane.
- After each of these edges ``wk_ready``, ``sf_ready`` and ``llr_valid`` are
  low and ``idle`` is high.
- Work and soft-symbol beats that move from the first edge after ``rst_n``
  falls to the first edge after it rises are discarded, and the receiver must
  drop LLR words that move in that time.
- ``wk_ready`` and ``sf_ready`` rise at the second edge after ``rst_n`` rises,
  so a beat offered in the first cycle after the reset is taken at the third.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``clk``, ``rst_n``
     - 1
     - in
     - clock and synchronous reset, active low
   * - ``wk_valid``, ``wk_ready``
     - 1
     - in, out
     - work link
   * - ``wk_type``
     - 2
     - in
     - 0 control, 1 channel of TRP 0, 2 channel of TRP 1, 3 sample
   * - ``wk_data``
     - 32
     - in
     - one beat
   * - ``sf_valid``, ``sf_ready``
     - 1
     - in, out
     - soft-symbol link, pass two
   * - ``sf_data``
     - 32
     - in
     - soft symbol and residual variance of one layer
   * - ``llr_valid``, ``llr_ready``
     - 1
     - out, in
     - LLR link, with ``llr_ready`` one cycle ahead of the word
   * - ``llr_data``
     - 64
     - out
     - one LLR word
   * - ``llr_last``
     - 1
     - out
     - high on the last word of a unit
   * - ``idle``
     - 1
     - out
     - the lane holds no work: no round queued or open, the work, sample
       and soft queues empty and the LLR buffers empty; rises within 16
       cycles after the last LLR word has left, and falls within two cycles
       after a beat is taken on either link
   * - ``scan_en``
     - 1
     - in
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - 4
     - in, out
     - four chains

**Work link.** Beats of type 0 are control beats, with an opcode in
``wk_data[31:28]``:

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - fields
   * - 0
     - pass
     - ``[3:0]`` symbols, ``[4]`` pass, ``[6:5]`` mod0, ``[8:7]`` mod1
   * - 1
     - scales
     - ``[7:0]`` scale0, ``[15:8]`` scale1
   * - 2
     - noise
     - ``[15:0]`` n0
   * - 3
     - round
     - ``[4:0]`` tones of unit A, ``[9:5]`` tones of unit B (0, or 4 to 16 each)

Opcodes 4 to 15 are reserved, and a lane discards them. The top sends the
pass, scales and noise beats, in that order, to every active lane when a pass
opens. A lane applies these three beats only when it holds no work, so until
then they wait at the head of its work queue and later beats wait behind
them. The top sends one round beat for each round in which
the lane has a unit, before any channel beat of that round. A round beat with
both counts zero is never sent, and unit A of a round is never empty when
unit B has tones. Beats of different words may interleave, but the beats of one
word arrive in order. A sample beat of a tone is sent only after both channel
words of that tone. A channel word becomes eight beats of type 1 or 2,
beat *k* carrying element *k* as ``{Q, I}``; a lane receives its channel words
in tone order, unit A then unit B. A sample word becomes four beats of type 3,
beat *a* carrying antenna *a*.

A lane stores two rounds of channel words, one bank each. It holds
``wk_ready`` low on a channel beat whose bank still serves a round that has
not finished, and the top sends the round beat and the channel of round
*r* + 2 to a lane only after that lane has taken its last sample beat of
round *r*.

**Soft-symbol link.** Soft beats of a pass may reach a lane before that pass's
pass beat on the work link, so a lane never clears its soft queue at a pass
beat. In pass two the top sends four beats for each RE of the
lane, in the lane's RE order: group 0 layer 0, group 0 layer 1, group 1 layer
0, group 1 layer 1. A beat is ``[11:0]`` soft symbol I and ``[23:12]`` Q,
signed, value = code / 1024, and ``[31:24]`` residual variance, unsigned,
value = code / 128, saturated at 255.

**Rate.** With its links always ready, a lane takes at most 72 cycles per RE
in pass two (36 per group-RE, the specification's 144 operations on four MAC
cells) and at most 20 cycles per RE in pass one at S = 14. The rate is
measured on the work link over a round of two full units, from the first
sample beat of the round's second tone to the round's last sample beat.

**LLR link.** A lane sends the words of each unit in the unit's decoder order
(symbol-major, group 0 then group 1), unit A before unit B of a round, with
``llr_last`` on the last word of each unit.

The LLR link has a ready latency of one cycle. A word moves at a rising edge
of ``clk`` at which ``llr_valid`` is high, if ``llr_ready`` was high at the
edge before. ``llr_ready`` at the edge itself has no effect on that word. The
lane registers ``llr_ready`` at its pin and sends on the registered value,
because the pin arrives 60% into the cycle. The rule has three consequences:

- The lane holds ``llr_valid``, ``llr_data`` and ``llr_last`` stable until the
  word moves, and never lets a word go at an edge whose previous edge saw
  ``llr_ready`` low, however long ``llr_ready`` stays low.
- A receiver that drives ``llr_ready`` high at an edge must take the word that
  the lane may offer at the next edge, whatever happens in between, so it
  needs room for that word when it raises ready.
- After a word with ``llr_last`` has moved, ``llr_valid`` is low at the next
  edge. A receiver that has ``llr_ready`` low at that next edge therefore
  takes no word of the lane's next unit until it raises ``llr_ready`` again.

With ``llr_ready`` held high a lane sends one word per cycle within a unit.
The top's merge follows this rule for every lane, north and south. A south
lane's clamp forces ``llr_valid`` low, which is no move.
