Neiva-DET top
=============

``det_top`` holds the logic that the eight lanes share: the front-end FIFOs,
the configuration decode, the tone distributor, the soft-symbol path, the LLR
merge, the power-controller interface and the clamps of the south row. It runs
on ``clk`` except for the write side of the two front-end FIFOs, which runs on
``clk_fe``. Every link inside the top is valid/ready, and a word moves when
both are high at a clock edge. The lanes' LLR links are the exception, with a
ready one cycle ahead of the word (section LLR merge). What is seen at the ports is specified in
*Neiva-DET interface*, and this note covers how the top gets there.

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - ``det_reset_ctrl``
     - reset synchronizers for both domains, the decoder restart handshake
   * - ``det_fe_fifo``
     - port register, asynchronous FIFO and head register, one per front-end
       link
   * - ``det_config``
     - configuration checks, the waits before a pass opens, the pass settings
   * - ``det_distributor``
     - channel and sample words to the work links, with ``det_chan_router``,
       ``det_re_walker`` and one ``det_work_mux`` a lane
   * - ``det_soft_router``
     - a-priori port, ``det_soft_maker`` and the soft-symbol beats
   * - ``det_llr_stage``, ``det_llr_port``
     - LLR merge chain, one stage a column, and the decoder output port
   * - ``det_power_ctrl``
     - ``pwr_south_idle``, the registered iso and south-row reset
   * - ``det_south_clamp``
     - one ``det_clamp`` on every output of a south lane
   * - ``det_link_pipe``, ``det_link_slice``
     - register slices on the spine

Resets
------

Each reset pin goes through a ``det_sync`` into each domain, so both pins are
seen in both domains. The data path of a domain is held while either pin is
low there. A pulse that only one domain catches is passed on to the other
through a synchronizer, so both sides of a FIFO are always reset together.

.. list-table::
   :header-rows: 1

   * - signal
     - domain
     - low while
   * - ``clk_rst_n``
     - ``clk``
     - either pin is low in ``clk``, or the front-end side is in reset as seen
       through its synchronizer
   * - ``fe_rst_n``
     - ``clk_fe``
     - either pin is low in ``clk_fe``, or the ``clk`` side has not yet left
       reset
   * - ``pwr_rst_n``
     - ``clk``
     - ``rst_n`` is low (power-controller interface only)
   * - lane ``rst_n``
     - ``clk``
     - ``clk_rst_n`` is low, and for lanes 4 to 7 also while
       ``pwr_south_rst_n`` is low

The lane's ``rst_n`` is a flop of its own for each lane, kept apart in
synthesis so that it is placed beside its lane, and the lane registers it once
more, so a lane enters and leaves reset two cycles after the ``clk`` data
path. The top meets this only on its links to the lanes, which wait for the
lane's ready, and a lane's ``idle`` is high while it is reset.

The front-end side leaves reset only after the ``clk`` side has, so a port's
ready never rises while the read side of its FIFO is still held. Ready is
computed from the same synchronizer outputs as the reset, so it falls in the
third ``clk_fe`` cycle after a pin falls. Words taken in those cycles sit in
the capture register or the FIFO and are cleared with it.

``dec_restart`` is set whenever the ``clk`` data path is in reset and clears
once ``dec_restart_ack`` is seen high with both domains out of reset. The
a-priori ready and the LLR valid are computed from the next state of the
handshake, so they are already low in the cycle in which ``dec_restart``
rises.

Front-end FIFOs
---------------

A front-end word lands in a port register on ``clk_fe`` with no logic before
it, then in flop storage written through a clock gate per entry. The pointers
cross in Gray code through ``det_sync``, and the read side keeps the head word
in a register on ``clk``, so the configuration decode and the beat multiplexers
work from a ``clk`` flop. Ready is registered and counts a word as taken in
every cycle that it is high, so it has no path from the valid pin. Two entries
are therefore always reserved for words in flight.

The depths follow from the rates of the workload (*S* = 14, N = 8). A written
slot is seen free again by the writer about seven cycles later (the write
pointer's synchronizer, the head load and the read pointer's synchronizer).
With the two reserved entries, a FIFO of 2, 4 or 8 entries therefore carries
at most about 0.28, 0.54 or 0.93 words a cycle.

- Samples. Pass one is bound by the decoder port at two words a resource
  element, so the sample link must carry a word every two cycles. Four entries
  (0.54 words a cycle) are the smallest that keep up.
- Channel. A channel word leaves as eight beats on one lane's work link, so
  the FIFO never drains faster than a word in eight cycles (0.125), against two
  words a tone, or one in 14 cycles, in pass one. Two entries are enough.

Configuration and passes
------------------------

``det_config`` judges the word at the head of the sample FIFO. The range check
(tones a multiple of 12 from 12 to 3,276, symbols from 1 to 14) is registered,
so a new head word is decided one cycle after it arrives. A bad word is dropped
at once. A good one waits while a pass is open, and also, when it would open an
N = 8 pass, while ``pwr_south_req`` or ``pwr_south_iso`` is high,
``pwr_south_rst_n`` is low or ``pwr_south_idle`` is high (all through their
flops). N is taken from a pass-one word and kept until the next pass-one word
or a reset, which sets it to four.

A pass opens when its word is taken, and ``pass_start`` follows one cycle later
with the settings in registers. The pass closes when the LLR port has sent the
last word of its last chunk, counted from ``ceil(tones / 16)`` chunks, so the
next configuration also waits for the previous pass to leave the port. Sample
words that find no open pass, or that come after the pass's
``tones x symbols`` samples, are dropped. Channel words wait in their FIFO
until a pass opens.

Tone distributor
----------------

Every lane has a ``det_work_mux`` that drives its work link from two sources:
its own sample holder and the channel router, which is shared by all lanes.
The multiplexer switches only between words, so the beats of a channel word or
of a sample word are never interleaved on the link. A waiting sample word goes
first, because the lanes compute from samples while the channel runs ahead.

Channel router
~~~~~~~~~~~~~~

When a pass starts, the router sends the pass, scales and noise beats to lanes
0 to N - 1 in turn. It then takes the channel FIFO head word by word and sends
each as eight beats to the lane that owns its tone. Before the first word of a
lane's round it sends the round beat, with the tones of the lane's unit A and
unit B. Its position is held in counters rather than derived from a word count:

.. list-table::
   :header-rows: 1

   * - counter
     - range
     - steps
   * - ``trp``
     - 0, 1
     - every word
   * - ``tone``
     - 0 to 15
     - after TRP 1, up to the last tone of the chunk
   * - ``lane``
     - 0 to N - 1
     - at the end of a chunk, while the next chunk of the unit type exists
   * - ``unit``
     - A, B
     - after lane N - 1, or earlier in a short round
   * - ``round``, ``remaining``
     - 0 to 25, tones left at the round's start
     - after the last chunk of a round, ``remaining`` less 32 N

Chunk *k* of a round (*k* = unit x N + lane) holds tone *t* when
16 *k* + *t* < ``remaining``, which is one 12-bit comparison and covers every
short chunk, unit and round. A word of round *r* is held back until its lane
has been sent its last sample of round *r* - 2, because both rounds use the
same bank in the lane. The check is registered and cleared whenever the router
moves to a new word.

The beat of a word is taken from the head word by a one-hot register that steps
with ``word_beat``. The counter then only ends the word and takes the FIFO
head, and the select of the 32 eight-way multiplexers comes from the one-hot
register.

Sample routing
~~~~~~~~~~~~~~

``det_re_walker`` follows detector order with the same comparison. Its
counters, from fastest to slowest, are ``lane``, ``symbol``, ``tone``,
``unit`` and ``round``. ``lane`` returns to 0 at the first lane whose chunk
has no tone at the current index, because the lanes that hold a tone always
form a prefix of 0 to N - 1. The walker also flags each lane's last RE of a
round. A sample word is taken from the head into its lane's holder when the
holder is free, and the holder sends it as four beats once the lane has been
sent the whole channel of the sample's unit.

Two counters in each ``det_work_mux`` carry these rules:

- ``chan_units`` counts the units whose channel words have all been sent
  (2 *r* + *u* + 1 after unit *u* of round *r*). A sample of unit *u* of round
  *r* waits until it exceeds 2 *r* + *u*.
- ``sample_rounds`` counts the rounds whose last sample has been sent. A
  channel word of round *r* waits until *r* is below ``sample_rounds`` + 2.

Neither rule can deadlock. The channel FIFO is in round order, so a word held
back for round *r* + 2 has only words of round *r* + 2 or later behind it,
while every sample of round *r* is ahead of it in the sample order and needs
only channel that has already gone. A sample held for its unit's channel needs
words that are ahead of any held-back word in the channel FIFO. In the lane,
the word of round *r* + 2 waits only for the REs of round *r*, which are
already in the lane.

Soft-symbol path
----------------

In pass two the a-priori port takes words into a port register and a
four-entry queue, with a ready that counts words in flight as the front-end
ports do. It stays low outside pass two and after the pass's
``2 x tones x symbols`` words. ``det_soft_maker`` gets each word with its
group's modulation (group 0 and group 1 alternate). Its two outputs leave as
two beats, layer 0 then layer 1, to the lane that a second ``det_re_walker``
names, which steps after the group 1 word of every RE. A ``det_link_slice``
holds the maker's two outputs before the beats, so the maker stalls on a
registered ready, and the lanes' ready signals reach only the slice, the beat
counters and the walker. The slice adds a cycle of latency. The path sends one
beat a cycle, four cycles an RE, against about eight that the lanes take in
pass two.

LLR merge
---------

The merge is a chain of four ``det_llr_stage`` from west to east, one per
column of lanes, ending in ``det_llr_port`` beside the decoder pins. Each stage
is a full-rate slice whose input comes either from the stage to its west or
from one of its own lanes (north lane *c* or south lane *c* + 4). A south
lane's LLR outputs pass their clamp and land in the stage's flops in the same
cycle. The clamps are plain gates and change nothing in the link's rule.

Decoder order visits the columns from west to east in segments: unit A of the
north row, unit A of the south row (N = 8 only), unit B north, unit B south.
In a short round a segment stops at the first column whose chunk is empty.
Every stage keeps its own copy of this sequence (``remaining``, ``unit``,
``row``) and grants one of its lanes at a time:

- Stage 0 grants when a pass starts and when a segment ends further east, which
  a token tells it, passed west one stage a cycle.
- Stage *c* > 0 grants when the last word of column *c* - 1's unit passes it
  from the west, marked by a bit that the chain carries with each word.
- A stage drops its grant after its lane's ``llr_last`` word, and sends the
  token when its column ends the segment.

The LLR link's ready leads its word by one cycle (*Neiva-DET interface*,
section Lane ports), so a stage drives each lane's ``llr_ready`` from a flop of
its own and keeps a copy of it from the cycle before. A lane word is taken
when the lane's valid is high and that copy is high, whatever else happens in
the cycle, so the stage must have room for every word that it has allowed:

- A spare entry of 65 bits takes the lane's word when the slice is full, and
  empties into the slice ahead of any other word.
- The stage raises ``llr_ready`` for the next cycle only if the words in the
  slice and the spare entry, the words that the lane may still send under the
  ready of this cycle and of the cycle before, and the one word that the new
  ready allows come to at most three, less the slice's word that leaves east
  in this cycle. With the chain moving the slice holds one word, so the ready
  stays high and a lane still sends one word per cycle.
- The ready is high only while the lane is granted, and is low in the cycle
  after the lane's ``llr_last`` word has been taken. The lane keeps its valid
  low in that cycle, so no word of its next unit is taken early.

Only one lane sends at a time and the words of one chunk never mix with the
next. The stage's grant ends when the last word is taken, and words from the
west wait until the spare entry is empty. A new segment costs a few cycles
while the token travels, well under 1% at *S* = 14.

``det_llr_port`` is a two-entry skid buffer, and ``dec_llr_ready`` feeds only
flops, because the pin leaves 330 ps inside the block: one for the port's own
control, and nine copies that select the output bytes and the valid and last
pair, kept apart in synthesis. At each edge the port
loads both entries for the next cycle, since it does not yet know whether the
word shown has been taken. One holds the word shown in the cycle before, or
the first word if none was shown, and the other holds the word after it. The
registered ready selects between them, so ``dec_llr_valid``,
``dec_llr_data`` and ``dec_llr_last`` leave flops through a two-way
multiplexer and the decoder sees the usual rule of *Neiva-DET interface*
(section Links). The port takes a word from the chain only when it has an
entry free for it, which the registered ready also decides. The entries take
plain enables rather than clock gates, because a gate is clocked earlier than
the port registers. The port counts the chunks that leave, one cycle later
from the registered ready, and closes the pass after the last.

Power-controller interface
--------------------------

``det_power_ctrl`` is reset by ``rst_n`` alone. The iso, request and reset
pins are registered without a reset. The clamps of each south lane take
``pwr_south_iso`` through a register of their own, also without a reset, so
they follow the pin one cycle late even while the top is in reset.

.. list-table::
   :header-rows: 1

   * - state
     - ``pwr_south_idle``
     - leaves when
   * - run
     - 0
     - the registered request is high, no N = 8 pass is open and lanes 4 to 7
       show ``idle`` (to idle)
   * - idle
     - 1
     - the iso pin is high (to isolated), or else the request pin is low
       (to run)
   * - isolated
     - 1
     - the iso pin is low (to run)

The pass record is the top's own: an N = 8 pass is open until its last LLR has
left the port, so every LLR of lanes 4 to 7 has then left the merge. The lanes'
``idle`` outputs are taken only as a further condition for the rise, through
their clamps and a flop beside each clamp. A clamped lane shows ``idle`` high,
so ``pwr_south_idle`` never depends on a lane that is powered down. The falls
are decided from the pins, so ``pwr_south_idle`` is low in the cycle after
``pwr_south_iso`` falls, or after ``pwr_south_req`` falls before iso has risen.
If the request is still high after iso falls, ``pwr_south_idle`` rises again
in the following cycles, since the south row is idle and a request stands.

Spine, clamps and scan
----------------------

Work links start at the front-end FIFOs on the west side, and soft-symbol links
at the a-priori port on the east side. Each has one full-rate slice to the
lanes of the two nearer columns and two slices to the two farther ones. With
about 120 um a column this keeps the wire between flops near 150 um or less. The
channel router's output has a slice of its own before the lane multiplexers,
because the word multiplexer and the lane choice together take most of a
cycle. A slice's registers load through an enable rather than a clock gate.
Its valid and ready come from slices up to 150 um away, and a gate's enable is
checked against the gate's own clock, which arrives well ahead of the
registers' clock.

``det_south_clamp`` puts a ``det_clamp`` on each of the 73 outputs of a south
lane: ``idle`` is clamped to 1 and the others to 0. Each south lane's clamps
are enabled by a register of ``pwr_south_iso`` of their own, kept apart in
synthesis and placed beside them, because a single register for all 292
clamps broke the slew limit at lane 4. Each lane's scan chains go straight to
their own top ports, through the clamps for lanes 4 to 7. The top's chains 0
to 3 are stitched by the flow, so ``scan_out[3:0]`` is tied low in the RTL.
The lanes' scan outputs pass an AND gate with ``scan_en`` before their pins,
and the flow puts the same gate after the last flop of each of the top's
chains, so every scan output is low outside shift.

Size
----

The top has about 6,550 flops, 20 clock gates and 292 clamps, counted from the
widths:

.. list-table::
   :header-rows: 1

   * - part
     - flops
   * - front-end port registers, FIFOs and head registers
     - 1,820
   * - sample holders and lane multiplexers, eight lanes
     - 1,210
   * - spine slices on work and soft-symbol links (24) and the router's slice
     - 1,710
   * - LLR merge stages and port
     - 1,030
   * - a-priori port, queue, word count and the maker's slice
     - 550
   * - configuration, walkers, router, resets and clamp enables
     - about 220

Most registers with an enable sit behind a ``det_clock_gate``, because an
ASAP7 flop has no enable and a multiplexer per bit would cost more than the
gate.
