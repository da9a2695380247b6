Neiva-DET lane
==============

A lane (``det_lane``) takes its share of the tones from the work link, keeps
their channel in two banks, hands its solver one resource element (RE) at a
time and returns the LLRs of each unit in decoder order on the LLR link. This
note describes the lane's own control: the queues, the banks of the channel
store, the halves of the LLR reorder, ``idle``, and why the lane cannot
deadlock. The arithmetic is described in *Lane solver* and
*Neiva-DET demapper*, and the ports in *Neiva-DET interface*.

.. list-table:: Lane modules
   :header-rows: 1

   * - module
     - function
   * - ``det_ingress``
     - work and soft-symbol links, pass settings, round queue, sample and soft
       queues
   * - ``det_beat_queue``
     - two 128-bit words, each filled by four beats (samples, soft symbols)
   * - ``det_channel_store``
     - channel word assembly, one ``det_sram_64x256`` per TRP, the channel
       registers of the tone in work
   * - ``det_re_feeder``
     - walks each round in the lane's RE order and drives the solver's RE port
   * - ``det_solver``
     - covariance builder, MAC array, equalizer and sequencer
   * - ``det_demapper``
     - LLR word of each group-RE
   * - ``det_llr_reorder``
     - unit descriptors, four ``det_sram_256x64``, read-out pipeline and the
       output queue
   * - ``det_sram_64x256``, ``det_sram_256x64``
     - wrappers of the ``fakeram7_64x256`` and ``fakeram_256x64`` macros

.. list-table:: Storage outside the solver and the demapper
   :header-rows: 1

   * - storage
     - size
     - bits
   * - work link stage and queue
     - 1 + 4 beats of 34 bits
     - 170
   * - soft-symbol link stage
     - 1 beat
     - 33
   * - sample queue, soft queue
     - 2 words of 128 bits each
     - 512
   * - round queue
     - 4 places of two 5-bit tone counts
     - 40
   * - channel assembly
     - one 256-bit word per TRP
     - 512
   * - channel registers
     - one 256-bit word per TRP
     - 512
   * - reorder landing registers
     - one 64-bit word per RAM
     - 256
   * - output queue
     - 4 entries of 65 bits
     - 260
   * - unit descriptors
     - 4 places of 5 bits
     - 20

Data flows west to east through the lane in the order of the module table. Every
output of the lane leaves a flop, and every input is captured by a flop
beside its pin, because the lane keeps only 40% of the period on each side of
its boundary. ``rst_n`` reaches one flop, and that flop drives every reset in
the lane, so the lane resets and leaves reset one cycle after the pin.
``llr_ready`` is also registered at its pin, and the output queue moves on that
register, so the LLR link's ready leads its word by one cycle (*Neiva-DET
interface*, section Lane ports).

Ingress
-------

A work beat is captured in a stage flop and then written into a queue of four
beats. ``wk_ready`` is a flop. It counts a beat for every cycle in which it is
high and leaves out the beat that the head may give up in the same cycle, so it
depends neither on ``wk_valid`` nor on the dispatch logic. It is high when the
queue, the stage, the beat that may be arriving and one more beat fit in four
entries, which still sustains one beat per cycle. The beat at the head of the queue is dispatched by its type, and it
waits at the head until its destination can take it.

.. list-table:: Dispatch of the head beat
   :header-rows: 1

   * - beat
     - destination
     - waits while
   * - pass, scales, noise
     - pass settings
     - the lane is not quiet (a round queued or open, or a word in flight)
   * - round
     - round queue
     - three rounds are queued
   * - channel, TRP *k*
     - assembly register of TRP *k*
     - the register holds a complete word not yet written
   * - sample
     - sample queue
     - both sample words are complete and not yet taken
   * - other opcodes
     - dropped
     - never

The pass settings (symbols, pass, mod0, mod1, scale0, scale1, n0) change only
while the lane is quiet, so the solver, the demapper and the reorder read them
directly for the whole pass. A pass beat also sets the round counters to zero,
so the first round of every pass uses bank 0.

The round queue holds the unit A and unit B tone counts of up to three rounds,
indexed by the round number modulo four. The round at its head is the one that
the feeder works on. The channel writers and the feeder index it with their
own round numbers.

The soft-symbol link has its own stage flop and a queue of two words of four
beats. ``sf_ready`` is a flop computed in the same way as ``wk_ready``, from
the eight beat places of that queue.

Channel store
-------------

The channel store has one ``fakeram7_64x256`` per TRP. A channel word is
written at

    address = bank x 32 + unit x 16 + tone

where the bank is bit 0 of the round number, the unit is 0 for A and 1 for B,
and the tone counts within the unit. Each TRP has its own assembly register of
eight beats and its own writer, which counts rounds, units and tones from the
round queue. TRP 0 and TRP 1 beats may therefore interleave on the link, as
long as the beats of one word arrive in order.

A complete word is written when its bank is free and the feeder does not read
in that cycle, because the macro has a single port. The bank of round *r* + 2
is free once the feeder has left round *r*, that is, once the solver has taken
round *r*'s last RE. A word is also held until its round's beat is in the round
queue.

The feeder reads both TRPs of a tone in one cycle, once the writers of both
TRPs have passed that tone. The read data lands in the channel registers (two
256-bit registers behind one clock gate) in the next cycle, and these drive
``re_h0`` and ``re_h1`` for all *S* symbols of the tone. A tone therefore
costs two cycles of reading before its first RE.

RE feeder
---------

The feeder walks the head round in the lane's RE order: unit A tone by tone,
each tone's *S* symbols, then unit B. A unit B of no tones is skipped. For each
unit it first pushes the unit's tone count to the LLR reorder, then for each
tone it reads the channel and offers the REs. An RE is offered when a complete
sample word is in the sample queue and, in pass two, a complete soft word is in
the soft queue. ``re_new_tone`` is high on the first symbol of each tone. After
the round's last RE the feeder pops the round queue, which frees the bank.

LLR reorder
-----------

The reorder has one ``fakeram_256x64`` per group and half. Units alternate
between the halves. A unit's words arrive in RE order, group 0 then group 1 of
each RE, and are written at

    address = symbol x 16 + tone

in the RAM of their group in the unit's half. After the last word of a unit
its half is full, and the reader takes it out in decoder order: symbols
ascending, tones ascending within a symbol, group 0 then group 1. The half is
free again once the read of its last word has been issued. While the next half
to be written is still full, ``eq_ready`` is low through the demapper and the
solver stalls.

The unit descriptors (tone counts) come from the feeder through a queue of
four. The symbol count comes from the pass settings.

Every read lands in a flop beside its RAM in the next cycle, and the word then
enters an output queue of four entries whose first entry drives ``llr_data``,
``llr_last`` and ``llr_valid``. A read is issued only when the words in flight
and the words in the queue are three or fewer, so every read has a queue entry
waiting for it and the RAM outputs never need to hold. ``llr_last`` is set on
the last word of each unit. The first entry leaves when the registered
``llr_ready`` is high, so one word per cycle leaves while ``llr_ready`` stays
high. The registered ready reaches the load enables, the valid bits and the
count of the queue, but never a data multiplexer. After a unit's last word
``llr_valid`` is held low for one cycle. The top may already have raised its
ready for that cycle before it saw the last word, and the next unit's first
word must wait for its own turn in the merge. The output queue is cleared by reset, so ``llr_data`` and
``llr_last`` are never unknown at the top's link registers.

idle
----

``idle`` is a flop. It is high when no round is queued or open, the feeder is
idle, no channel beat is held, every queue of the lane is empty, no unit
descriptor is left (so no word is in the solver or the demapper), both halves
of the reorder are read out and the output queue is empty. It is high after
reset.

Progress
--------

The lane relies on three rules of the top:

- A round beat comes before any channel beat of its round.
- The round beat and the channel of round *r* + 2 are sent only after the lane
  has taken its last sample beat of round *r*.
- A sample word is sent only after the channel of its tone.

The pass, scales and noise beats of a pass may come before the previous pass
has left the lane. Such beats wait at the head of the work queue until the lane
has drained, so the lane does not rely on their order. Under these rules a beat
waits at the head of the work queue only for work that is already ahead of it.
Let *r* be the round at the feeder.

- A round beat never waits. When the beat of round *q* arrives, every sample
  beat of round *q* - 2 has been taken. A round has at least four REs (a unit
  has at least four tones), which is more than the 13 beats that the stage,
  the work queue and the sample queue hold, so the feeder has reached round
  *q* - 2. At most rounds *q* - 2 to *q* are then queued, and the round queue
  has three places.
- A channel beat can wait only while a word of round *r* + 2 is held for the
  bank of round *r*. Every sample beat and channel word of round *r* was on the
  link before the channel of round *r* + 2 and has already left the head. The
  feeder finishes round *r*, the bank is freed and the word is written.
- A sample beat waits only for the feeder to take the RE at the head of the
  sample queue. The channel of that RE's tone came before it and has been
  written, because its bank belongs to round *r*, so the feeder goes on.
- A pass, scales or noise beat waits only for the lane to drain the previous
  pass, whose beats are all ahead of it.

The soft-symbol link is independent of the work link. Its beats come in the
lane's RE order, so the soft word that the feeder waits for is always the next
one to arrive. The LLR link drains when the top's merge reads the lane's
units, which is the top's part of the argument.

Throughput
----------

The lane adds two cycles of channel reading to each tone and one cycle to the
start of each unit. The sample queue is filled at one beat per cycle, so the
work link can deliver an RE every four cycles, well above the solver's rate in
either pass. The reorder reads out one word per cycle, so a full unit of
448 words leaves in 448 cycles plus the three cycles of the read pipeline, and
the link is idle for one cycle after it.
