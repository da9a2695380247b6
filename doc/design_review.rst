Neiva-DET design review
=======================

The plan was reviewed before design work by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. Every
finding below comes with the case that fails, and the specification has been
fixed for each one. Findings R12 to R15 came from a second reading of the fixed
plan.

The last column names what covers the case: a run of the top testbench
(``test=NAME``, described in *Neiva-DET verification*), a flow run, or a
sign-off check. A cover marked planned has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Full carrier, N = 8, S = 14, decoder always ready. With 32-tone blocks
       per lane, lane 0's second chunk completes only at the end of the round,
       so the merge waits for it and lane 7 has no free reorder buffer for
       6,272 cycles. A round of 3,584 REs takes 44,800 cycles, 12,500 per
       1,000 REs against 11,556.
     - high
     - Deal 16-tone chunks round-robin, lane *l* taking chunks *l* and *l* + N
       of a round of 2N, so all A units finish together in ascending order and
       drain while the B units compute.
     - ``test=workload``, reporting ``cycles_per_kre`` and the decoder port's
       occupancy, and ``test=backpressure``: both pass, 10,701 cycles per 1,000
       REs with the port busy 37% of the time (commit ``a0721f7``)
   * - R2
     - 3,276 tones leave a last chunk of 12 tones. Routing word *j* to lane
       *j* mod N sends the second RE of that round's first chunk to a lane with
       no work, and every later word of the pass, a-priori words too, lands on
       the wrong lane. 1,596 tones at N = 4 fail alike.
     - high
     - Route by RE index and lane from the configured tone count, skipping lanes
       with no RE at that index. Both a-priori words of an RE go to one lane.
       The merge uses the same counts for the short chunk.
     - ``test=partial`` (133 PRBs, N = 4, S = 12) and ``test=workload``
       (273 PRBs, N = 8, S = 14), both passes, every chunk and
       ``dec_llr_last`` against the model: both pass (``a0721f7``)
   * - R3
     - N was taken from the configuration but forced to 4 while
       ``pwr_south_iso`` was high. An N = 8 configuration during the south
       reset hold, or iso falling in mid-pass, changed the routing in mid-slot,
       and channel words a round ahead were routed under the old N.
     - high
     - N from the configuration alone, latched for the slot. An N = 8
       configuration is not accepted while iso is high or the south row is in
       reset. Channel words of a pass are routed only after its configuration
       is decoded.
     - ``test=power``: an N = 8 configuration during the reset hold, iso
       falling in mid-pass of an N = 4 slot, slots of N = 4, 8, 4 and 8 back
       to back with the channel running ahead. ``test=config``: ``lanes8`` of a
       pass two ignored: both pass (``a0721f7``)
   * - R4
     - ``rst_n`` alone with ``fe_smp_valid`` held: the front-end side learns of
       the reset only through its synchronizer, so the port takes 2 or 3 words
       into a FIFO being emptied, and the read pointer's jump to zero changes
       several Gray bits at once. ``rst_fe_n`` alone left the distributor in
       mid-round, so the next sample went to the wrong lane.
     - high
     - Either reset pin resets the data path of both domains to the slot
       boundary. Each FIFO side is held until both are out of reset, ports stay
       not ready until then, and words taken in the window are discarded.
     - ``test=resets``: each reset alone in mid-traffic with valid held on
       every port, at many phases of ``clk`` against ``clk_fe``, an access in
       the first cycle after release, later results against the model:
       passes (``a0721f7``)
   * - R5
     - M7 is vertical and the lanes own M1 to M6, so every east-west top wire
       runs in the spine. With 64-bit work and soft links about 836 nets cross
       its middle, against about 656 usable M4 and M6 tracks in 24 um.
     - high
     - Work and soft-symbol links narrowed to 32 bits (loads about a third and
       under a tenth), about 590 nets at the middle, spine sized from the wire
       count and planned at 32 um.
     - top run 3 (*Top placement and global route*): no overflow on any
       layer, 371 nets across the spine's middle. It read stand-in lane views,
       so it is an estimate until the top is routed with the lane's own views.
   * - R6
     - Every fakeram pin is on the macro's long west edge on M4 (521 signal pins
       on a ``fakeram7_64x256``, 139 on a ``fakeram_256x64``). Turned to face
       the logic, the six macros need a 261.6 um band. Unturned in a 150 um
       lane, each pin edge faces a neighbour with 16.6 um left for about 33 um
       of escapes.
     - high
     - A tall lane of about 110 x 180 um: channel RAMs stacked on the west edge
       (MY, pins east), LLR RAMs stacked on the east edge (R0, pins west),
       logic between, room at the pin edges for hold buffers.
     - the CI floorplan check (orientation, pin sides, halos) passes on lane
       run 5, and its global route, with 10,950 hold buffers after the tree,
       has no overflow on M2 to M6 (*Lane routing*). The lane is larger than
       planned, so the outline is derived from synthesis (*Lane implementation
       flow*).
   * - R7
     - With VDD and VSS bumps alternating on one 50 um grid, each rail has half
       the bumps. The top would drop about 2.1%, or about 4.4% with point
       sources, against its 1.7% share.
     - high
     - Each rail on its own 50 um bump array, the arrays offset by half a
       pitch. Pad-sized source regions on the M9 straps. The 2.4% split as
       lane 0.5% and top 1.9%.
     - sign-off IR drop at both levels with the real bump sites and the lanes'
       own powers. The lane's is run: 0.47% on VDD and 0.41% on VSS over its
       M6 pins, within its 0.5% (lane run 7, *Lane routing*, an estimate on
       the fakeram typical view). The top's first run, without the lanes' power,
       drops 19.9% on VDD in the spine (top run 15), so R7 is not yet covered.
   * - R8
     - One Newton step is two dependent multiplies, each ending in a
       carry-propagate adder. In one stage they need about 1,300 ps at SS
       against 943 ps, and splitting them made the pivot loop exactly 7 cycles
       with the exponent shift still unplaced.
     - medium
     - Reciprocal as normalize and seed, multiply, multiply. Exponent shift
       folded into the subtract. A 6-cycle loop.
     - *Solver synthesis* records the slack of every stage at SS, and every
       MAC-cell stage meets 943 ps after placement. Open: the loop is 11 cycles
       in the RTL, not 6, because the pivot passes through a whole MAC cell
       (*Lane solver*). It does not set the initiation interval, but it breaks
       the specification's 7-cycle limit.
   * - R9
     - At three MAC cells a group-RE takes 48 cycles, about 12,000 cycles per
       1,000 REs against 11,556, yet the rule "nearest 231,000 cells" could
       pick three.
     - medium
     - Keep only the values that meet the throughput limit with the specified
       operation count, then take the one nearest the cell target.
     - the elaboration check on ``MAC_CELLS`` in the solver rejects three and
       six in Verilator and Yosys, and ``test=workload`` passes at four
       (``a0721f7``)
   * - R10
     - Pass one needs about 5 cycles per group-RE, so eight lanes offer 1.6 LLR
       words a cycle to a port that takes one. The plan's 9,000 cycles per
       1,000 REs (78% load) cannot be reached.
     - medium
     - The figure derived from both bounds: about 9,750 cycles per 1,000 REs
       (84%), still inside 11,556.
     - ``test=workload`` reports 122,256 cycles for pass one and 368,546 for
       pass two, 10,701 cycles per 1,000 REs in all (``a0721f7``). Pass one runs
       at 9.3 cycles per group-RE in a lane, above the port's 8.
   * - R11
     - The south lanes' ``idle`` went through a clamp to 0, so a
       ``pwr_south_idle`` built from it fell as soon as iso rose and stayed low
       through the power cycle, hanging a controller that checks it again.
     - medium
     - ``idle`` clamps to 1. ``pwr_south_idle`` rises once no N = 8 pass is open
       and lanes 4 to 7 are drained, and the top holds it high until iso falls.
     - ``test=power``, which checks ``pwr_south_idle`` from its rise until
       iso falls and that no LLR of an N = 8 pass leaves meanwhile: passes
       (``a0721f7``). The four-state power cycle passes on the RTL; on the
       netlists it has not finished (*Neiva-DET project checks*).
   * - R12
     - The controller cuts the south row once ``pwr_south_idle`` is high. An
       N = 8 configuration that arrives after idle has risen, but before iso
       rises, is accepted and its work goes to lanes that then lose power.
     - high
     - A power-down request input, ``pwr_south_req``. While it is high no
       N = 8 pass is opened, and idle rises only under it.
     - ``test=power``: N = 8 configurations held through the power cycle, a
       request withdrawn before iso, and a short request inside an open N = 8
       pass: passes (``a0721f7``)
   * - R13
     - The front end sends channel words early. They fill the work link of a
       lane whose banks both still serve unfinished rounds, so the samples that
       would finish a round, and free its bank, cannot reach the lane.
     - high
     - The top sends round *r* + 2's channel to a lane only after that lane's
       last round-*r* sample. A lane holds ``wk_ready`` low on channel beats for
       a busy bank.
     - ``test=channel_ahead``: the channel of a whole slot taken before its
       first sample, then an N = 4 slot of three rounds whose samples start
       only after the channel link has stalled. The lane bench's
       ``channel_ahead`` run sends a round's channel before the samples of the
       round before: both pass (``a0721f7``)
   * - R14
     - After a reset of one domain, the decoder still holds the a-priori word it
       offered before the reset, and the detector takes it as the first word of
       the new slot.
     - high
     - The ``dec_restart`` and ``dec_restart_ack`` handshake: the decoder drops
       any held a-priori word and any part of an output chunk before the
       detector takes a word again.
     - ``test=resets``, with valid held on every input link across each
       reset, and the restart checks of every run: passes (``a0721f7``)
   * - R15
     - The order of channel words at the port is not defined, so the front end
       and the distributor can disagree on which tone and TRP a word holds.
     - medium
     - The order is specified: tones ascending, TRP 0 then TRP 1 for each tone,
       sent again in pass two.
     - every bench run drives that order, and ``test=channel_ahead`` runs it
       ahead of the samples: passes (``a0721f7``)

Also checked and found sound: the carrier rate of 91.73 M RE/s and the limit of
11,556 cycles, the port budgets (330, 559 and 471 ps inside), the word widths,
the chunk of at most 224 LLR words and the budget of 144 MAC operations per
group-RE. The Gray pointer race at a one-domain reset is part of R4.
