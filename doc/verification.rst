Neiva-DET verification
======================

The detector is verified at its ports by two self-checking testbenches, one
for ``det_top`` and one for ``det_lane``. Both compare every LLR word that
leaves the design with a bit-accurate reference model in Python, written from
*Neiva-DET interface* and *Neiva-DET specification* and not from the RTL. The
benches run in Verilator (``--binary --timing``), read their expected results
with ``$readmemh`` from ``tests/cases/`` and end with ``BENCH PASS`` or
``BENCH FAIL``.

Reference model
---------------

The model is built in layers, each with integer codes in and out.

- ``model/solver.py``, ``model/demapper.py`` and ``model/soft_symbols.py``
  model one lane's arithmetic for one RE: the whitened MMSE solve of both
  groups, the max-log LLR word, and the soft symbols made from an a-priori
  word. They define the fixed-point rules (*Lane solver*).
- ``model/detector.py`` models the detector at its ports on top of them:
  configuration decode and the latched lane count, the channel, detector and
  decoder orders with partial rounds and chunks, both passes, and the streams
  that one lane sees on its work, soft-symbol and LLR links.
- ``model/gen_cases.py`` defines every run of both benches and writes its
  expected results to ``tests/cases/``. It is deterministic and takes about
  five minutes on three processes (``python3 model/gen_cases.py``, or name
  single runs such as ``workload`` or ``lane_reset``). Before writing, it
  checks its orders against the last round of a 3,276-tone pass as the
  specification works it through (section Partial last round).

Pass one of the RTL factors R once per tone and reuses it for the S symbols,
while the model solves every RE from scratch. The solver's fixed-point rules
make both give the same bits, so the bench checks that reuse too.

Stimulus
--------

The stimulus of a pass is a pure function of its seed and of the RE that it
belongs to, so the top bench regenerates every channel, sample and a-priori
word itself and the case files hold only the pass parameters and the expected
LLRs. Both sides use the same 64-bit hash, and the bench's copy has been
compared with the model word for word. The passes of ``definition`` are the
exception: their channel and sample words are stored in the case file.

- Channels are drawn per tone and TRP, each element complex Gaussian (a sum of
  four uniform draws), with TRP 1 3 dB below TRP 0.
- Symbols follow the Gray mapping of 3GPP TS 38.211 section 5.1 with unit
  average power, from random bits.
- Samples are H0 x0 + H1 x1 plus Gaussian noise of the configured N0, rounded
  and saturated to the 16-bit port codes. Some passes add noise of another
  power, so that the configured N0 can be set apart from the channel (an N0
  code of zero, or one that puts the noise floor in another binade).
- A-priori LLRs are consistent Gaussian LLRs of the true bits (mean mu and
  variance 2 mu nats), saturated to -8 to +7. Nibbles beyond the modulation
  order carry random filler, which the detector must ignore.
- Some lane passes draw every channel and sample code instead as a small
  integer (0 to 7) times a power of two (64 to 4,096), with either sign. The
  products of such operands have few significant bits, so many sums land
  exactly on a truncation step and an error of one unit in a product's last
  bit changes the truncated sum. It reaches an LLR code only rarely. These
  passes are not meant to be decoded, and the top bench never uses them.
- Lane work streams can carry control beats of the reserved opcodes, taking
  4 to 15 in turn, after the pass beat, after the last beat and at scattered
  points in between, including between the beats of one channel or sample
  word, as the interface allows.

The model prints the bit error rate of the hard decisions of each pass as a
sanity figure. On the workload (256-QAM, N0 = 49/16384, a-priori mean 4 nats)
it is 6.7% after pass one and 5.7% after pass two.

Expected results
~~~~~~~~~~~~~~~~

A stream of up to 20,000 words is stored word by word. Longer streams
(the passes of ``workload``) are stored as one 64-bit signature per chunk,
folded over the chunk's words in decoder order, so a failure is located to its
chunk. ``dec_llr_last`` is checked on every word in both cases, from the chunk
sizes that the bench derives from the configuration. The case files total
about 2.2 MB.

Top-level testbench
-------------------

``tb/det_top_tb.sv`` (top module ``det_top_tb``) drives all four links and the
power-controller pins and acts as the decoder in the restart handshake. The
runs start from the project's root and are selected with ``+test=NAME``. Each
reads ``tests/cases/top_NAME.hex``. ``clk_fe`` is derived from the ``clk``
period as 1,017/943 of it, with an offset that drifts through every phase.

.. list-table:: Top-level runs
   :header-rows: 1
   :widths: 14 46 22 18

   * - run
     - what it covers
     - pass criterion
     - design review
   * - ``workload``
     - 3,276 tones, S = 14, N = 8, 256-QAM on both groups, both passes. The
       front end is always valid and the decoder always ready. Prints
       ``FIGURE cycles_per_kre`` (cycles of ``clk`` from the pass-one
       configuration to the last pass-two LLR, per 1,000 REs), the cycles of
       each pass and the decoder port's occupancy. Gives the activity for
       power.
     - every chunk's signature and every ``dec_llr_last``;
       ``cycles_per_kre`` at most 11,556
     - R1, R2, R9, R10
   * - ``partial``
     - 1,596 tones (133 PRBs), S = 12, N = 4, both passes: a last round with
       unit A only and a 12-tone chunk. The 3,276-tone short round at N = 8 is
       in ``workload``, at S = 14.
     - every chunk's signature and every ``dec_llr_last``
     - R2
   * - ``modulations``
     - Four slots of 24 tones (an 8-tone last chunk), S = 2, with every
       modulation on each group, scales from 1 to 255, N0 codes from 0 to
       65,535, a-priori means from 0 to 6 nats, N = 4 and 8. Then three
       corners of the arithmetic at S = 1: channels 18 and 12 dB up with no
       noise, N0 = 0 and scales 0 and 255 (saturated samples), no channel
       from TRP 0, and no channel and no noise at all.
     - every word
     -
   * - ``arithmetic``
     - Four N = 8 slots of 132 tones, so that every lane computes, at S = 6,
       2, 1 and 7 (pass-one batches of six REs, of fewer, and of six and
       one). In the first slot (256-QAM, N0 = 200), the third (QPSK and
       16-QAM) and the last pass, most LLR codes stay below 7 in magnitude,
       where an error in the last bit of a pivot reciprocal changes codes,
       and the other passes have high SINR. The N0 codes (0, 9, 200, 2,049, 5,000 and
       40,001) put the noise floor of the reciprocal at bit lengths 1, 4, 8,
       12, 13 and 16. N0 = 0 puts the last two pivots of pass one at the
       floor, since R then has rank two. A pass two with saturated a-priori
       LLRs on QPSK and 16-QAM leaves almost no residual variance, so with
       the odd code 40,001, which loses its last bit in the MAC array, most
       pivots fall below the floor.
     - every word
     -
   * - ``backpressure``
     - A pass one of 516 tones, S = 6, N = 8, then a slot of 264 tones, S = 2,
       N = 8, both passes, with random gaps on the three input links, random
       ``dec_llr_ready`` (60%) and held stalls of 400 cycles on every source
       and of 1,000 cycles on the decoder. The decoder also stops for 10,000
       to 11,000 cycles from the moment that the first pass may open, which
       fills the reorder buffers of every lane and stops every lane's
       demapper with pass-one results inside, and each lane stops again at
       its later units because the lanes make more words than the decoder
       takes. The pass two stops the decoder for 6,000 to 7,000 cycles.
     - every word
     - R1
   * - ``resets``
     - Eight resets of passes of 72 tones, ``rst_n`` and ``rst_fe_n`` alone in
       turn, in pass one and pass two, with valid held on every input link, at
       phases of ``clk_fe`` against ``clk`` spread over 1 ns. The next
       configuration and channel word are offered in the first ``clk_fe``
       cycle after the pin rises. A pass two with ``lanes8`` set follows one
       reset, so N must be four.
     - words before the reset match the model's prefix; every later pass
       matches in full
     - R4, R14
   * - ``power``
     - The power cycle with an N = 4 slot running through it, an N = 8
       configuration waiting through the south reset hold, iso falling in
       mid-pass of the N = 4 slot, slots of N = 4, 8, 4, 8 and 8 back to back
       with the channel link running ahead, a request withdrawn before iso, a
       short request inside an open N = 8 pass, and full cycles between the
       two passes of N = 8 slots, one of which leaves lanes 4 to 7 without
       work (48 tones), so that only the open pass holds idle low. The first
       of these pass-two configurations has ``lanes8`` clear, which must not
       let it open early. The last cycle lowers iso with the request still
       high, so idle must fall, rise again, and keep the N = 8 pass waiting
       until the request falls.
     - every word, the power-controller checks below, and
       ``dec_apriori_ready`` low while a pass-two configuration waits through
       the cycle
     - R3, R11, R12
   * - ``channel_ahead``
     - A slot of 300 tones at N = 8 whose whole channel is taken before its
       first sample is offered (it fits the lanes' two banks), then a slot of
       300 tones (three rounds) at N = 4 whose samples start only after the
       lanes have taken at least a round of its channel and the channel link
       has then stalled for 300 cycles. S = 1.
     - every word, no stall of 200,000 cycles
     - R13, R15
   * - ``config``
     - Samples with no pass open (after reset and after a pass), configuration
       words with tones 0, 13, 3,288 and 4,092 and with symbols 0 and 15, a
       pass two first after reset, a pass two with ``lanes8`` clear in an
       N = 8 slot, and a pass of 12 tones with S = 14.
     - every word of the valid passes, nothing else on the port
     - R3
   * - ``definition``
     - Seven passes of 12 tones at N = 4 with ``n0`` codes of 16,383 to 65,535
       and low SINR, among them a pass of 4096-code channels and noiseless
       samples and its twin with every code halved and ``n0`` quartered. The
       expected words come from the double-precision definition of the LLR
       (``model/definition.py``), not from the model, and every LLR is at
       least 0.15 of a code from a rounding boundary. Pass two runs with zero
       a-priori LLRs only.
     - every word
     -

Every run also applies these checks in every cycle after the power-on reset:

- No word leaves the LLR port when none is expected, and ``dec_llr_valid`` is
  low 500 cycles after the last one.
- ``dec_restart`` is high from the third ``clk`` edge after either reset pin
  falls, never rises without a reset, and falls only while
  ``dec_restart_ack`` is high and both pins are high.
- ``dec_llr_valid`` and ``dec_apriori_ready`` are low while ``dec_restart`` or
  ``dec_restart_ack`` is high, and ``fe_chan_ready``, ``fe_smp_ready`` and
  ``dec_apriori_ready`` are low from the third edge of their clock after a
  reset pin falls until it rises. ``pwr_south_idle`` is low during ``rst_n``.
- ``pwr_south_idle`` rises only with ``pwr_south_req`` high, is never high
  while an N = 8 pass is still sending LLRs, stays high until iso falls, and
  falls in the cycle after iso falls (after the first rising edge of ``clk``
  that sees iso low), or in the cycle after a request withdrawn before iso.
  No LLR of an N = 8 pass leaves while iso is high or ``pwr_south_rst_n`` is
  low.
- Control outputs are never unknown.

The decoder's side of the restart handshake answers ``dec_restart`` after
zero to four cycles, or up to 40 in ``resets`` so that the detector must wait
for the acknowledge after its reset ends, and drops any a-priori word that it
holds. A-priori words of a pass two are offered once its configuration has
been taken and every LLR of the pass before has arrived, as a real decoder
would.

Lane testbench
--------------

``tb/det_lane_tb.sv`` (top module ``det_lane_tb``) drives ``det_lane``'s work
and soft-symbol links with the beats that the top would send one lane, taken
from the model's per-lane streams, and checks the LLR link word by word with
``llr_last``. Each run reads ``tests/cases/lane_NAME.hex``. Except in
``passes``, a pass is opened only after the last LLR of the pass before has
left the lane, as at the top.

.. list-table:: Lane runs
   :header-rows: 1
   :widths: 16 60 24

   * - run
     - what it covers
     - pass criterion
   * - ``passes``
     - Lane 1 of a 384-tone slot at N = 4, three full rounds, S = 14, pass one
       and pass two, then lane 1 of the three arithmetic corners of the top's
       ``modulations`` run, then three 96-tone slots whose symbols,
       modulations, scales and N0 all differ from the slot before. The beats
       of every pass follow the last work beat of the pass before at once, so
       the lane must hold them on its link until it holds no work, and a pass
       beat that is not taken in time changes the results. Reserved beats are
       scattered through the first slot and the last three.
     - every word and ``llr_last``, the rate bound
   * - ``partial``
     - A 12-tone slot (unit A of 12 tones, unit B empty) at S = 1 and at
       S = 14, and a 72-tone slot (unit B of 8 tones) at S = 3, both passes.
       Then two 96-tone slots of grid operands at S = 6 and S = 5, with N0
       codes of 1,024 and 16,384.
     - every word and ``llr_last``, the rate bound
   * - ``backpressure``
     - Lane 0 of a 264-tone slot at N = 8, S = 3, with random gaps on both
       input links, random ``llr_ready`` and held stalls of 600 and 1,000
       cycles. The LLR link also stalls for 9,000 to 9,600 cycles from each
       pass beat, so that both halves of the reorder buffer fill while the
       lane's third unit is in the solver, and the stall ends at a random
       phase. Reserved beats are scattered through the work stream.
     - every word and ``llr_last``
   * - ``reset``
     - ``rst_n`` in mid-pass with valid held on both links: for four cycles
       after 40 LLR words of a pass one, for one cycle after 10 LLR words of a
       pass two, for eight cycles after 100 LLR words of a pass two, for one
       cycle after 700 work beats of a pass one, while its first REs are in
       the solver, and for one cycle inside a channel word of TRP 0 (pass
       one) and of TRP 1 (pass two), after 42 and 49 work beats. The next
       pass's first beat is offered in the first cycle after reset, and a
       last slot runs in full.
     - words before each reset match the prefix, later passes match in full,
       no link moves from the third edge after ``rst_n`` falls to the second
       after it rises, the rate bound
   * - ``channel_ahead``
     - Lane 2 of a 384-tone slot with the channel of round *r* + 1 sent before
       the samples of round *r*, the most that two banks allow. Then a slot
       whose round *r* + 1 channel beats are interleaved beat by beat with
       round *r*'s sample beats, with a control beat of a reserved opcode
       after the pass beats and after every round's samples.
     - every word and ``llr_last``, the rate bound
   * - ``idle``
     - A short slot with pauses of 100 cycles after each round beat, random
       stalls on the LLR link and scattered reserved beats.
     - the idle checks below
   * - ``arithmetic``
     - Lane 0 of eight 24-tone slots at N = 4, both passes, whose scales and
       N0 keep most LLRs inside the code range: 256-QAM at a scale of 1/16
       with N0 codes of 0 to 16, every modulation on each group, scale codes
       of every bit length (1 to 130), N0 codes up to 40,001 whose floors have
       nine lengths, a-priori means of 0 to 50 nats and S = 1 to 7, so that
       pass-one batches of one to six REs occur. Pivots fall below the floor
       in two slots: one with an N0 code of 0, and one with both channels
       18 dB above unit power, no added noise and N0 codes of 183 and 365.
     - every word and ``llr_last``
   * - ``stops``
     - Lane 1 of two 768-tone pass twos at S = 1 and a 384-tone pass one at
       S = 6 (N = 4, 12 and 6 units). The LLR link is held after each unit for
       one to one and a half times what the lane takes to make a unit (1,300
       and 3,300 cycles), and for twice that from each pass beat, so that
       both reorder halves are full and the demapper stops at the start of 24
       of the 30 units, for stops of random length. The scales put about half
       of the LLRs inside the code range and the rest far beyond it.
     - every word and ``llr_last``
   * - ``trickle``
     - Lane 0 of two 96-tone slots at S = 3 and S = 2, both passes, with a
       random pause of 0 to 150 cycles after every sample word and every soft
       word. The solver is then short of input, so it starts pass-two batches
       of one RE (about 50 of them while the run before is still going) and
       pass-one batches of fewer than six REs, at every phase of the run before.
     - every word and ``llr_last``

In every run ``idle`` must be low while a round is open (from its round beat
until its last LLR word has left), high within 16 cycles after the last word
of every open round has left, high after every edge at which the lane resets
(from the second edge after ``rst_n`` falls to the first after it rises), and
high at the end. Beats and words that move from the first edge after ``rst_n``
falls to the first after it rises are not counted. A build whose ingress takes
its reset from the pin instead of the lane's reset register leaves reset a
cycle early, and every run then fails at the end of the power-on reset with
``a link is ready or valid in reset``.

The bench is the LLR link's receiver under the rule of *Neiva-DET interface*
(section Lane ports). A word moves at an edge at which ``llr_valid`` is high if
``llr_ready`` was high at the edge before, and the bench takes every such
word. At every edge it also checks the lane's side of the rule:

- A word offered and not moved is offered again, unchanged, at the next edge.
  A lane that lets a word go on the ready of the same edge, or drops it,
  fails here.
- ``llr_valid`` is low at the edge after a word with ``llr_last`` has moved.
- ``backpressure`` and ``stops`` each hold a word waiting for at least 1,000
  edges, so that a long stall is seen to be honoured. On the RTL at the time
  of writing the longest waits are 5,182 and 5,327 edges.

A build whose output FIFO moves on ``llr_ready`` itself fails
``backpressure`` and ``stops`` with ``LLR word ... went without llr_ready at
the edge before``, and a build without the idle cycle after a last word fails
both with ``llr_valid high at the edge after a last word moved``. Both builds
pass ``passes``, whose ready is always high.

The rate bound of *Neiva-DET interface* (section Lane ports) is checked in
the runs whose links are always ready. It is measured on the work link over
every round of two full units, from the first sample beat of the round's
second tone to its last sample beat, so that the lane's sample queue is full
at both ends. The cycles are divided by the REs of the 31 tones in between,
and must not exceed 72 per RE in pass two and 20 per RE in pass one at
S = 14. The bench prints each measurement, and ``passes`` fails if it has not
measured a round of each pass. On the RTL at the time of writing a round takes
62.2 cycles per RE in pass two at S = 14 (59 to 62 at S = 2 to 6) and 18.5 in
pass one at S = 14. A build with the pass-two limit lowered to 61 fails
``passes`` with this message::

   lane too slow: 62.2 cycles per RE in pass 2 with every link ready, above the limit of 61

Lane at five MAC cells
----------------------

The sign-off benches build the lane at its default of four MAC cells, and the
mutant draw and coverage read the RTL at that count, so the code that only a
five-cell lane uses (its schedule, the sequencer's wide batches and the solver
output's cell order) is not seen by them. ``tests/unit/lane/run.sh 5`` builds
the lane bench with ``det_lane #(.MAC_CELLS(5))`` from a copy of
``tb/det_lane_tb.sv`` and runs all nine lane runs against the same case
files, since the LLRs do not depend on the cell count. ``make test`` runs it
after the sign-off checks, and it fails when any run fails or when the copy
has no ``dut`` to set.

Every run passes on the RTL at the time of writing. A build whose solver
output takes a five-cell batch's results in the wrong cell order (source
``position + 1`` in place of ``position - 1`` in ``det_solver_output``) fails
all nine runs, ``passes`` with its first error at word 2 of pass 1::

   ERROR 39284919 ns cycle 41659: pass 1 word 2: LLR 7257797977799797 last 0, expected c997969779979977 last 0

Three cells are outside the throughput limit and do not build.

Watchdogs and run time
----------------------

Each run fails when no word moves on any link for 200,000 cycles (100,000 in
the lane bench) or when it passes its cycle limit, and prints the progress of
every link when it does.

Every run passes on the RTL at the time of writing. The times below are the
processor seconds of each run in ``signoff run --only
lock,design,bench,coverage,mutants`` of each level, on a shared machine with a
load average of 14 to 16, so they are upper bounds.

.. list-table:: Runs on the RTL
   :header-rows: 1

   * - bench
     - run
     - cycles of ``clk``
     - seconds
     - result
   * - top
     - ``workload``
     - 491,360
     - 95.0
     - pass, ``cycles_per_kre`` 10,702
   * - top
     - ``partial``
     - 409,450
     - 75.7
     - pass
   * - top
     - ``modulations``
     - 39,361
     - 9.3
     - pass
   * - top
     - ``arithmetic``
     - 56,664
     - 10.7
     - pass
   * - top
     - ``backpressure``
     - 45,047
     - 8.6
     - pass
   * - top
     - ``resets``
     - 57,527
     - 9.3
     - pass
   * - top
     - ``power``
     - 75,330
     - 14.0
     - pass
   * - top
     - ``channel_ahead``
     - 54,626
     - 9.5
     - pass
   * - top
     - ``config``
     - 31,214
     - 5.5
     - pass
   * - lane
     - all nine runs
     - 536,263
     - 9.2
     - pass

The workload spends 122,264 cycles in pass one (2,666 per 1,000 REs, against
the port's bound of 2,000) and 368,554 in pass two (8,036 per 1,000 REs), and
the decoder port is busy 37% of the time over both passes. The margin to the
limit of 11,556 is 7%.

The top-level runs take 1,261,000 cycles together, 238 s in all in the
sign-off run. The workload alone, at the full carrier, takes more than the
budget of 40 seconds for all runs of a level, and ``partial``, which keeps the
133-PRB carrier at S = 12 as the design review asks, costs nearly as much
again.

Mutants
-------

The top's mutant check draws over the whole detector, each lane as its own
copy, so a mutant in a lane's arithmetic sits in one lane only. With
``signoff run signoff/det_top.toml --only lock,design,bench,mutants`` on the
RTL at the time of writing, the top runs catch 29 of the 30 mutants over all
modules (26 are required) and 18 of the 20 in control logic (14 are
required). Three runs were added or changed for classes of mutant that had
survived:

- ``arithmetic`` catches a bit of the noise floor's length stuck in lane 7's
  reciprocal and an inverted seed index of lane 3's noise floor. Before, no
  lane beyond lane 1 saw an N0 code whose floor has a length other than 6 or
  10, and none saw a pivot below the floor.
- The held decoder of ``backpressure`` catches a lane's reorder buffer that
  takes a word while full (lane 3), and demapper registers that change while
  the demapper is stopped (lanes 0 and 5). The latter show only when a stop
  begins with pass-one results in the demapper, and one of them only with a
  stop of odd length, so each stop of a lane catches it about half the time.
- ``power`` catches a pass-two configuration that is judged by its own
  ``lanes8`` bit instead of the slot's N, through the a-priori ready that it
  raises during the power cycle.

Three mutants survive, and none can change the ports:

- The reset value of bit 1 of ``pass_load`` stuck at 1 (``det_soft_router``).
  After a reset the a-priori word count is loaded with the count of the last
  pass, but ``dec_apriori_ready`` also needs an open pass two, and the start
  of every pass clears the count before it is loaded again.
- ``launch_two`` stuck at 1 where it sets ``run_cell4`` (``det_sequencer``).
  ``run_cell4`` steers only a fifth MAC cell, and the lanes have four.
- The reset of merge stage 0's ``north_ready``, ``south_ready`` and their
  copies of the cycle before lost (``det_llr_stage``). The grant is reset at
  the same edge, so the ready falls one cycle later all the same. A lane
  enters reset two cycles after the top's data path, so a word that it sends
  on the ready of that extra cycle is dropped like every other word that moves
  in the reset.

The lane's mutant check draws 30 mutants over all modules and 20 more in
control logic. With ``signoff run signoff/det_lane.toml --only
lock,design,bench,mutants`` on the RTL at the time of writing, the lane runs
catch 28 of the first 30 (26 are required) and 18 of the 20 (14 are
required). The rate bound catches a program whose initiation interval is
lost (76.2 cycles per RE in pass two at S = 14), and the stalls from each pass
beat catch a solver that captures a result while its output buffer is still
full. A copy of the complex multiplier whose lowest correction bit is
inverted in every partial-product sum changes 8 words in ``passes``, 5 in
``channel_ahead`` and 2 in the grid passes of ``partial``, so a product's
last bit is seen but not often.

Three runs were added. The first two answer mutants of a second draw
(``--seed 2``) that the first six runs could not see:

- ``arithmetic`` catches bit 7 of the N0 code stuck at 0 where the
  reciprocal forms the floor's mantissa (11 words differ). Before, no lane
  pass had an N0 code with that bit set and a pivot below the floor, and
  most LLRs were saturated, which hides small errors.
- ``stops`` catches the saturation flag of one bit's LLR that is loaded
  while the demapper is stopped (9 words differ in its three passes). It
  stops the demapper 24 times, where the first six runs stop it once, in
  ``backpressure``. The flag shows only when the two layers in the last
  stages differ in it, so the scales put about half of the LLRs far beyond
  the code range.
- ``trickle`` starves the solver, which no other run does. It was written
  for the batch rule of the last survivor below, and has not caught it.

Each new run alone catches 40 to 45 of the 50 mutants of either draw. With
all nine runs the second draw gives 30 of 30 and 19 of 20. Its survivor is
the reset value of the solver's chain of program words inverted
(``det_solver``). The cells then run all-ones words for up to ten cycles after
a reset, but the first RE of a pass reaches the solver far later, and every
program writes its registers and reciprocals before it reads them.

A third draw (``--seed 3``) gave 25 of 30 and 17 of 20. Two checks were
added for it, and it now gives 27 of 30 and 17 of 20:

- ``reset`` also resets for one cycle inside a channel word of each TRP.
  This catches a channel beat counter that counts the beat arriving at the
  reset edge instead of clearing, which hangs the next pass.
- Every run checks ``idle`` high after every edge at which the lane resets,
  which catches the reset value of ``idle`` inverted.

Six of its mutants survive:

- Two bits of a MAC cell's leading-zero count, which matter only for a sum
  with at most four significant bits in its 34-bit frame. The model gave no
  such sum in trial slots of grid operands and of an N0 code of zero.
- A clock gate of the soft queue that also opens at an earlier beat of the
  same word. That slot is written again before the word is complete.
- ``round_full`` stuck at 0 (``det_ingress``). The rule for round *r* + 2
  leaves at most two rounds queued when a round beat arrives (*Neiva-DET
  lane*, section Progress).
- ``!mode_pass_two`` stuck at 1 where apply batches start
  (``det_sequencer``). No pass-one sample field is full in pass two.
- ``running`` stuck at 1 where slots are released (``det_sequencer``).
  ``step`` rests at the capture step while no program runs.

Four mutants of the first draw survive. We believe that none of them can change
the LLR words, ``llr_last`` or ``idle`` under the interface's rules, but this
is not proved:

- ``opcode == OP_PASS`` with bit 2 inverted (``det_ingress``). A pass beat
  is taken only while the lane holds no work, so this only stops the round
  pointers from returning to zero at a pass beat. They are all equal by then
  and keep counting together.
- The RE feeder's ``idle`` stuck at 1 (``det_re_feeder``). The lane is quiet
  only when no round is open either, and the feeder is busy only while a
  round is open.
- The reset of the sequencer's ``running``, ``step`` and ``program_select``
  lost (``det_sequencer``). After a reset the program that was running goes
  on to its end, and its results are dropped because the reset cleared the
  batch's slot and sample masks. The first RE of the next pass waits for it,
  at most one program, and no port bounds that time.
- ``mode`` inverted in ``joins_two`` (``det_sequencer``). A pass-two batch
  then starts with one RE while a second is being offered. If that happens in
  the one cycle at which a run may follow the run before, the second RE is
  taken into the batch's slot and lost, which a run would see. It needs an RE
  to become ready in exactly that cycle. ``trickle`` gives about 50 chances a
  run, at about one in 80 each, and none was hit. A run long enough to hit it
  reliably would cost about four times as much.

Coverage
--------

``signoff run signoff/det_top.toml --only lock,design,coverage`` counts 99.2%
of the lines (2,105 of 2,122) and 99.0% of the branches (1,126 of 1,137) of
the RTL under all top runs, against 90% each, with no exclusion. What is not
reached is the exponent overflow in a MAC cell, the reciprocal and the solver
output, which no input of 16-bit codes can drive, the straddle of a fifth MAC
cell in the sequencer, the reserved opcodes of the ingress (the top never
sends them, the lane bench does) and the default program of the table, a
negative residual variance in the soft-symbol maker, the demapper's shift for
a rho with its top bit set, and the RE feeder's wait for a free unit
descriptor.

``signoff run signoff/det_lane.toml --only lock,design,coverage`` counts
99.6% of the lines (1,434 of 1,440) and 99.7% of the branches (857 of 860) of
the lane under the nine lane runs, against 90% each. The lane's sign-off
configuration excludes five places, each with its reason:

- the fourth program code of the table, which the sequencer never selects;
- the straddle and the third slot of a fifth MAC cell, since a pass-two batch
  holds two REs with four cells;
- the default item of the pass-settings case, which only opcodes 0 to 2
  reach;
- the RE feeder's wait for a free unit descriptor, which needs three whole
  units (at least 36 REs) inside the solver and the demapper while the
  reorder is full, where at most about 20 fit;
- the demapper's shift for a rho with its top bit set, since the solver
  places a positive 16-bit mantissa two bits up in the 18-bit field.

What is not reached is the exponent overflow in a MAC cell, the reciprocal and
the solver output, which no input of 16-bit codes can drive. These are left
counted, so that a change to those lines shows here.

RTL freeze
----------

The RTL is frozen at commit ``95ac30c``, the RTL that the routed runs are built from. From then on an
RTL change needs a reason from a report, a review or a failing test, named in its commit. Coverage is
part of the test command (``make test``) from the freeze on, so CI fails when either level falls below
90% of its lines or branches.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - ``dd8871e``
     - the lane registers ``rst_n`` once and resets every unit from that
       flop, a cycle after the pin
     - after the lane's tree, ``rst_n`` reached the LLR output FIFO's clock
       gate enables at -138 ps and the solver's synchronous resets at -50 to
       -90 ps (lane run 6 and trial ``p7``, *Lane clock tree*)
   * - ``7bef8a8``
     - the decoder output word takes a plain enable instead of a clock gate
     - ``dec_llr_ready`` reached the output gate's enable at -85.5 ps after
       the top's tree, since the gate is clocked 250 ps before the port's
       reference register (top run 14, *Top placement, clock tree and
       routing*)
   * -
     - a register slice between the soft-symbol maker and the walker, a
       cycle more on the soft-symbol links
     - the maker's stall crossed the spine to the lanes' ready signals and
       back into 658 endpoints at -82.4 ps (top run 14)
   * -
     - the channel router selects a word's beat with a one-hot register of
       its own
     - ``word_beat`` drove the select of the beat multiplexers and reached
       the channel FIFO's head gate enable at -87.9 ps (top run 12)
   * -
     - one clamp enable register for each south lane, kept apart in
       synthesis, each loading ``pwr_south_iso``
     - one register drove all 292 clamps, with a slew of 0.49 to 0.52 ns at
       lane 4's clamps and -61 ps into the merge and spine gate enables (top
       run 14)
   * -
     - one lane reset register for each lane, kept apart in synthesis
     - synthesis merged the reset registers of lanes 4 to 7, and
       ``u_lane7/rst_n`` missed by 31.3 ps (top run 14)
   * -
     - every register slice on the spine, in the merge and after the
       soft-symbol maker loads its registers through an enable instead of
       two clock gates (60 gates fewer)
     - on trial ``s1``'s tree the maker's new slice missed its gate enable by
       227 ps and a soft-symbol spine slice by 221 ps, since each gate is
       clocked about 300 ps ahead of the registers that drive its enable
       from up to 150 um away (*Top placement, clock tree and routing*)
   * - ``805530d``
     - the LLR output FIFO's gate enables take the push without the pop
     - ``llr_ready`` reached the gates through the push's count compare at
       -40.4 ps after trial ``p8``'s tree (*Lane clock tree*)
   * - ``2ae6e21``
     - the LLR output FIFO's entries load through an enable instead of four
       clock gates
     - after lane run 7's tree ``llr_ready`` still missed the gates by
       45.5 ps, since a gate is clocked ahead of the registers and needs
       56 ps of setup (*Lane routing*)
   * - ``6456ca8``
     - the lane registers ``llr_ready`` at its pin and its LLR output FIFO
       moves on that register, so the LLR link's ready leads its word by one
       cycle, and ``llr_valid`` is low for the cycle after a unit's last word
     - ``llr_ready`` arrives 60% into the cycle and fans out to the enables
       of all 260 FIFO data registers. It missed the FIFO's gate enables by
       45.5 ps after lane run 7's tree (RTL ``805530d``), and trial ``p9``
       still missed by 60.9 ps with the enables of ``2ae6e21`` (*Lane
       routing*). The specification's lane boundary rule asks that every lane
       input be captured by a flop within 40% of the period.
   * -
     - each merge stage drives its lanes' ``llr_ready`` from flops and takes
       an allowed word into a spare entry when its slice is full
     - the same rule on the top's side of the LLR link
   * -
     - ``dec_llr_ready`` feeds only one flop, and the decoder output word is
       chosen by that flop between two entries
     - top run 15's sign-off setup missed by 60.3 ps from ``dec_llr_ready`` to
       the 65 ``dec_llr_data`` and ``dec_llr_last`` registers (TNS -3.1 ns,
       108 endpoints), while the specification lets ``dec_llr_ready`` feed
       only a register (*Top placement, clock tree and routing*)
   * - ``4482e61``
     - each merge stage's spare entry loads only a word that it takes
     - the four-state power cycle on the RTL found the spare entry of merge
       stage 0 unknown at cycle 14,568, loaded from a lane that sent nothing
       (*Own checks on the final netlists*)
   * - ``b87f806``
     - a MAC cell inverts a subtracted product in its align stage and adds
       the carry in its add stage, and a load picks its port format in the
       read cycle instead of after the load register
     - after lane run 8's tree the add/subtract bit reached MAC cell 0's sum
       through five buffers and a 34-bit adder at -48.3 ps, and the load
       format decode with the normalization and the fanout to MAC cell 2's
       register files missed by 41 to 45 ps (*Lane routing*)
   * - ``301f786``
     - the lanes' scan outputs pass an AND gate with ``scan_en``
     - the four-state power cycle on the netlists of lane run 7 and top run
       15 failed on ``scan_out`` bits 35:20 and 5:4, whose chains end on data
       registers without reset (*Own checks on the final netlists*)
   * -
     - the decoder output multiplexers take their selects from nine copies of
       the registered ready
     - top run 16's sign-off missed output setup by 17.1 ps from
       ``ready_seen``, which drove about 200 loads (*Top placement, clock tree
       and routing*)
   * -
     - the soft-symbol maker holds the modulation one-hot in the stage ahead
       of the energy terms
     - top run 16's sign-off missed setup by 19.3 ps from ``mod_delay[5]`` to
       ``energy_low`` (13 endpoints)
   * - ``a0eda6e``
     - the reciprocal holds the noise floor's length and forms its exponent
       from it
     - the exponent's upper six bits are constant, synthesis merged their
       flops, and sign-off's RTL comparison proved ``count_below``,
       ``count_equal`` and ``seed_exp[6]`` to ``[10]`` different from a start
       with those flops apart (trials ``n1`` and ``n2``, *Lane RTL
       comparison*)

Two known misses are left in the frozen RTL and stand as open items: the lane is larger than the
specification's cell bar (``signoff/pending``), and the solver's pivot loop takes 11 cycles against the
limit of 7. Either change would alter the solver's arithmetic or schedule and is a reason for a change
after the freeze.

What is not covered
-------------------

- The lane's rate is bounded only with every link ready. A lane that runs
  slower when its input arrives in gaps is not caught.
- The cycles that a lane waits for a reorder buffer (R1) and the work sent to
  lanes 4 to 7 while ``pwr_south_idle`` is high (R11) are not visible at the
  ports. The throughput figure and the port occupancy stand in for the first.
- The pivot loop's bound of 7 cycles (R8) is inside the solver, which a
  port-level bench cannot see. It needs an assertion in the RTL.
- Broken power sequences other than a withdrawn request (iso rising while
  ``pwr_south_idle`` is low, ``pwr_south_rst_n`` falling while iso is low)
  have undefined LLRs and are not run.
- The data outputs while their valid is low are not checked, since the
  specification leaves them free.
- A fault that shows only while a lane's demapper is stopped is met at about
  two stops for each lane, all in ``backpressure``, so one that depends on the
  length of the stop can still be missed.
- A port's ready is checked low from the third edge after a reset pin falls
  until the pin rises. In the few cycles after the pin rises, before both
  sides of its FIFO are out of reset, it is not checked.
- Scan, the four-state power cycle and the gate-level runs are separate
  checks.
- The top bench, coverage and mutants see four-cell lanes only. A lane of
  five cells is run alone, in the nine lane runs (section Lane at five MAC
  cells), and no mutant is drawn in its code.
