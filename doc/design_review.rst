Promontory-TLSU design review
=============================

The plan was reviewed before any design work by reviewers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show. The plan was then
fixed, and the specification carries the fixes. Bench runs are named by
their ``+test=NAME`` argument of ``tb/tlsu_tb.sv``, and run records are kept
in ``runs/``.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A row-linear RGBA8 store fed a two-entry W skid buffer. A pull at
       edge 0 landed at edge 3 and freed its entry at edge 4, so stores ran
       at half a beat per cycle (256 cycles a tile). With no reservation, a
       low ``m_axi_wready`` with three beats in flight lost one, and a beat
       shared by two slices went out half zero when blend reads delayed one
       slice.
     - high
     - Slices report ready shares. The top pulls a beat only when every
       contributing slice holds its share and a write data FIFO of at least
       six beats has room for every beat in flight. The FIFO has seven
       entries, because the registered gathers made the loop seven cycles
       long (specification, section Stores).
     - ``+test=stalls`` (random ``m_axi_wready`` stalls, blend reads
       holding one slice's bank, every beat checked), ``+test=blend``, and
       the store streams of ``+test=workload``
   * - 2
     - In address order a Morton RGBA8 tile sent beats 0, 1, 4 and 5 to
       slice 0, eight rows within six beats, so the fourth beat waited for
       credits. A cycle model gave 168 to 184 cycles a tile at 6 staging
       rows and 210 at 4. The bench ran row-linear tiles only, and its blend
       agent aimed at the slices of the beat at the pins, whose bank writes
       come later, so it never met a copy.
     - high
     - Morton and compressed tiles move in bursts of one 4x4 block per
       slice, stepping through the slices. The workload adds Morton tiles
       and a 64-cycle L2, and its blend agent aims at the banks that a copy
       accesses when the request arrives. ``STAGE_ROWS`` is chosen among
       the depths that meet 160.
     - ``tile_cycles`` of ``+test=workload`` for row-linear and Morton in
       both directions, and the ``STAGE_ROWS`` sweep from 4 to 7 in
       ``runs/stage-rows-sweep.rst``
   * - 3
     - With one tile in flight per direction, the next tile's addresses
       waited for the completion, so a tile cost 128 beats, about eight
       cycles of our registers and the L2 round trip. 160 cycles held only
       for a round trip under 25 cycles. In the late drop the CRC pass (32
       cycles at half the bank cycles) had to end before the first W beat,
       giving at least 167 cycles.
     - high
     - Up to two tiles in flight per direction, the next tile's addresses
       issued right after the current tile's. The store engine reads the
       buffer a stage ahead of its write stage, where the drop's CRC pass
       overlaps the previous write pass.
     - ``tile_cycles`` of ``+test=workload`` with the 64-cycle L2. In the
       drop, the same run with signature checking on.
   * - 4
     - The functional pins already came to about 1,205 against the
       roughly 1,150 expected, and a scan input and output per chain would
       add about 110 pairs. A drop slice crossing a multiple of 300 flops
       would add a chain per slice and 16 pins to a frozen top.
     - high
     - Top chains enter on ``m_axi_rdata[k]`` and leave on
       ``m_axi_wdata[k]`` under ``test_mode``. Scan costs two pins, and up
       to 256 chains fit with no pin change.
     - The scan shift simulation through every chain, at the base and in
       the drop, and the empty pin comparison of the drop against the base
   * - 5
     - No port carried the register clock or its phase, so a neighbour on
       the wrong core edge launched 943 ps late into a 1,886 ps period. The
       divider, realigned at the release of ``rst_n``, could move
       ``clk_reg`` by one core cycle under a live register master. The
       divider had no reset, so ``clk_reg`` stayed unknown in four-state
       simulation.
     - high
     - The registered output ``clk_reg_phase`` marks each core cycle that
       ends on a ``clk_reg`` rising edge. ``rst_n`` clears the divider, so
       ``clk_reg`` stops low during a core reset while the register domain
       keeps its state. The minimum length of ``s_axil_aresetn`` counts
       ``clk_reg`` edges.
     - ``+test=resets`` (a register transfer with a core reset in each of
       its cycles, each reset alone and both together at their minimum
       lengths from a random start), ``+test=regs``, and the four-state
       simulation after each reset
   * - 6
     - With ``rst_n`` clearing the AXI4 master while the relay stayed live,
       the rest of an open W burst was taken from the next store, and stale
       R beats filled the next load. A register read taken just before the
       reset lost its response. A blend read in the first cycle after the
       release met the pipelined reset and got no ``blend_rd_rvalid``.
     - high
     - ``rst_n`` is the reset of the AXI4 interface too, shared by the
       relay, the blend unit and the command source. Tiles in flight are
       abandoned with no completion. The register domain keeps its state
       through a core reset. Each reset is pipelined in step with the data,
       so an access presented in the first cycle after its reset is taken,
       a blend read in that cycle and a handshake in the next, when the
       registered ready rises.
     - ``+test=resets`` (each reset alone in mid-traffic, with the bench's
       agents reset as specified, and an access on every port in the first
       cycle after each reset)
   * - 7
     - An RGBA16F store from slot 0 plane 0 uses planes 0 and 1, and a
       later RGBA8 load into slot 0 plane 1 did not wait, so memory got
       RGBA8 bytes as blue and alpha. RGBA16F at plane 3 carried into the
       slot bit. A store of slot 1 to memory tile T after a load of T had no
       rule, and AXI does not order reads against writes.
     - medium
     - The rules compare the set of planes that each command touches.
       RGBA16F at plane 3 is illegal and completes with status 1 and no
       access. A store to a memory tile waits for the last read beat of an
       earlier load of that tile.
     - The command ordering model at two commands (Murphi models of
       ordering and the bank pipeline, section Command ordering model),
       ``+test=ordering`` (a case for each rule), ``+test=formats``
       (RGBA16F across two planes) and ``+test=errors`` (the plane 3 case)
   * - 8
     - With a 16-byte header first, block k started at A + 16 + 64k, off a
       beat. A base-plus-delta block then spanned two beats and a raw block
       three, and block 63 crossed 4 KB.
     - medium
     - Block k sits at A + 64k, and the header has its own 64-byte slot
       at A + 4096.
     - ``+test=compressed`` (all three modes at every block position,
       against the model)
   * - 9
     - The estimates of 26,000 cells a slice and 17,000 at the top include
       the late drop. Tuning ``STAGE_ROWS`` to them at the base's first
       synthesis would drive it to 7, and a die sized from them would put
       the base near 48% and the final near 51%, not 51% and 55%.
     - medium
     - The base targets are about 24,100 cells a slice and 15,700 at the
       top. ``STAGE_ROWS`` and the die are set against the base, and the
       final sizes serve the 55% check.
     - The first-synthesis cell counts and the flat utilization of the
       first placement, recorded in ``runs/``

Review of the late drop
-----------------------

A later review worked cases through the design with tile signature skip in
place. Cases 1 and 4 were fixed in the base design. Cases 2, 3 and 5 are
answered by rules that the specification states for the drop (section Late
drop: tile signature skip), to be built with it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 32 24

   * - #
     - Failing case
     - Status
     - Covered by
   * - 1
     - With the divider cleared by the ``rst_n`` pin, a core reset falling
       in a cycle whose ``clk_reg_phase`` had announced an edge suppressed
       that edge. The neighbour counted a register transfer that the unit
       never took.
     - Fixed in the design. The phase flop is cleared by the ``rst_n``
       pin and the divider by ``rst_n`` registered once, so an announced
       edge always occurs.
     - ``+test=resets``
   * - 2
     - Two close stores to one memory tile. The second read the signature
       before the first had written its own, compared against a stale
       signature and skipped wrongly.
     - Late drop, not built yet. Rule a: a store reads its signature only
       after every earlier store with the same signature entry has its last
       write response, has matched or has completed. The memory-tile clause
       was dropped later (review of the signature skip specification,
       finding 2).
     - none until the drop is built
   * - 3
     - A store cut by a core reset or a write error left a signature that
       matched the next frame, so the repair store was skipped and memory
       kept the bad tile.
     - Late drop, not built yet. Rule b: a reserved invalid signature is
       written, and its response awaited, before the tile's first data
       write, and the new signature only after every data response is
       OKAY.
     - none until the drop is built
   * - 4
     - A compressed load waited for its header before its data reads, so
       with a 64-cycle L2 a tile of raw blocks took 1 + 64 + 128 = 193
       cycles.
     - Fixed in the design, further than the suggested prefetch. The
       header read (``m_axi_arid`` 1) is issued as soon as the load is
       settled at the head of the command queue, is legal and is held by no
       ordering rule, even while the load engine holds two tiles, and the
       load is dispatched once its header is back. With the prefetch alone
       the header read waited behind the data of the tile ahead, and the
       stream took 163 cycles a tile in ``+test=workload`` before that
       change.
     - The all-raw compressed stream of ``+test=workload``. At the commit
       "Prefetch compressed headers early, register the AXI4-Lite inputs,
       name the clock mux" it ran at 129.8 cycles a tile, and
       ``tile_cycles`` was 130.
   * - 5
     - A blend write to the store's slot and planes between the start of
       its CRC pass and the end of its write pass put new data in memory
       under a signature of the old data, so the next frame could skip the
       tile wrongly.
     - Late drop, not built yet. Rule c: the tile's signature is then
       saved as invalid.
     - none until the drop is built

Review of the signature skip specification
------------------------------------------

The late drop's section of the specification and the interface document's
section Signature skip were reviewed independently, from the requirements
and the specification alone. The Murphi model of the
drop (Murphi models of ordering and the bank pipeline, section Signature
skip model) added its own items, which the specification carries.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The bank budget had no spare grant (80 + 32 + 16 + 32 = 160). In
       the CRC window blend took half the grants and tile n's store and
       the concurrent load the rest, so under plain turns the CRC got
       about 10 of 30, ``crc_done`` came near d + 98, and 160 held only
       for a write response delay of 12 or less.
     - high
     - The store pass reads whole words (16 grants a bank per plane) and
       the CRC read goes first among copies, 144 of 160 grants
       (specification, section Throughput with skip). If the drop's RTL
       keeps half-word store reads, this stays open at the cost stated
       there.
     - ``tile_cycles`` of ``+test=workload +skip``
   * - 2
     - Rule a compared memory ranges. At a pitch of 4096 the tiles at A
       and A + 128 overlap, so each store of a tile row held the next
       one's signature read until its final B, about 241 + 3D cycles a
       tile.
     - high
     - Rule a compares the entry address alone. The interface document
       requires a memory tile to be written under one tile ID.
     - ``+test=signature`` (rule a cases) and the Murphi variant Rule a
       off. A workload stream over a real row-linear surface: not yet
       covered
   * - 3
     - In-order dispatch: in a stream S0, L1, S2, L3 through both slots,
       L1 waits for S0's write pass, which now follows the CRC, the
       signature read and the invalid value's response, and S2 waits
       behind L1. About 220 + D cycles a store against about 140 in the
       base.
     - high
     - Open. In-order dispatch stays in this drop, and the specification
       states the cost (section Throughput with skip).
     - the alternating stream of ``+test=workload +skip`` (222.1 cycles
       a store at D = 1, function-04)
   * - 4
     - Two store-engine tiles cover three serial write round trips only
       for a write response delay D of 24 or less. At D = 40 tile n+1's
       first data beat comes at 208.
     - high
     - Kept. The slice setup stays after the invalid value's OKAY
       response, and D of 24 or less is stated as a requirement on the L2
       for the 160-cycle target (interface document, section Requirements
       on the L2 and its relay).
     - ``+test=workload +skip +write_delay=24`` (``tile_cycles`` 152,
       bench-02)
   * - 5
     - The budget relied on an unstated AW rule. With data AWs issued as
       early as allowed, at D = 1 the next tile's 32 AWs went out ahead
       of tile n's final entry, whose beat then waited behind 128 data
       beats, about 235 + 2D cycles a tile.
     - medium
     - In the final drop a data AW is presented at the pull of its
       burst's first beat, and a signature write takes a pull slot at the
       next burst boundary (the base presents AWs early). At the ports at
       most seven earlier W beats are owed when an AW is first presented.
     - ``tile_cycles`` of ``+test=workload +skip``. A bench check of the
       seven-beat bound: not yet covered
   * - 6
     - The rule c window opened at an internal cycle with no margin.
       Opened at d + 2, a blend write at the pins in d + 1 reached bank
       0's queue after the first CRC grant in d + 3 read the word, the
       entry took the signature without it, and the next frame skipped
       wrongly.
     - medium
     - The window opens at dispatch d, two cycles before the earliest CRC
       grant (d + 3 gives one cycle of margin), and closes at the
       compare, an error on the invalid value or the last pull. The
       router records a hit within two cycles. Two RTL assertions hold
       the first grant.
     - the directed case of the Murphi variant
       ``CRC_AFTER_EARLIER_BLEND`` in ``+test=signature``, and the drop's
       RTL assertions
   * - 7
     - The interface said that a skipped store leaves memory equal to the
       buffer before a rule c write. A store held 300 cycles by rule 2
       with a blend write in the wait covers that write, so memory equals
       the buffer after it.
     - medium
     - Restated: memory equals the buffer of some cycle between the
       command transfer and the signature AR. The invariant that a valid
       entry holds the signature of its memory tile is stated.
     - random blend writes beside stores in ``+test=signature``, with the
       entry checked after every completion and reset. The Murphi
       signature model's Signature check
   * - 8
     - Rules 1 and 3 released a load only when the store had matched,
       read its last word or had its data B. A store whose invalid value
       got SLVERR did neither, so the load waited forever.
     - medium
     - Rules 1, 3 and a also release at the store's completion. Rule 1
       counts the write pass's last read, not the CRC pass's.
     - the directed case of the Murphi variant
       ``LAST_READ_AFTER_WRITE_PASS`` with SLVERR on the invalid value,
       in ``+test=signature``
   * - 9
     - The combine's width and register points were not given. Eight
       cycles from the last ``crc_done`` to the compare did not fit a
       4-byte combine, and the top's drop would pass its 1,300-cell
       estimate.
     - low
     - Captures one cycle from the slice pins, five registered 8-byte
       steps, a held entry and a registered compare. The top's share is
       recounted at about 2,300 cells.
     - the two worked examples in the model's tests, and the final drop's
       synthesis (31,491 cells at the top) and its top's timing in
       sign-off (signoff-28)
   * - 10
     - About 140 flops and 300 gates of the drop are tied to the pins and
       cannot go into the channel, which takes the strip from 88.5% to
       about 90.2%.
     - low
     - The strip-bound part is listed in the specification, section Size
       and floorplan, with the room to be made for it.
     - scripts/check_floorplan.py on the final drop's placement (checks-08:
       the strip is 73.6% used after routing)
   * - 11
     - The CRC allowance of 60 cycles was called twice the 32-cycle
       minimum. The size sums kept the uncorrected slice. The worked
       example's descriptor bytes read the same in either byte order.
     - low
     - The allowance is 64 cycles. The sums are restated in the drop's
       text. A second example (RGB10A2, 0x1234567880, pitch 0x1000) gives
       0x5350BDED, checked with zlib.
     - the second worked example in the model's tests
   * - 12
     - An abandoned store's data write that the L2 applied after the
       reissued store's data and final entry left a valid entry over
       mixed memory.
     - low
     - Stated as a requirement on the L2 and its relay, in the form that
       the Murphi model needs.
     - the Murphi variant ``STALE_WRITES_KEEP_ORDER`` and its directed
       case in ``+test=signature_resets``, with the testbench's L2 model
       flagging a breach
   * - 13
     - Software could not tell which stores ran with skip enabled,
       because the enable is sampled at dispatch.
     - low
     - Software rules stated: clear the table before the first enable,
       and invalidate the entries of stores not completed before an
       enable, base change or register-domain reset.
     - the Murphi variants ``ONE_ENTRY_PER_TILE`` and
       ``SKIP_STAYS_ENABLED``, and the misuse runs of ``+test=signature``

The review found the worked example, the budget's arithmetic, rules 1 to 4,
the edges of the rule c window, the error outcomes and the three reset
states sound. Each bank's one-cycle grant and address mux, which gains a
third copy requester and a fifth address input, could not be checked from
the documents.

Review of the mirrored near row
-------------------------------

The first global route of the top overflowed, because every pin of the far
row had to cross the near row on M7 (runs/19-top-global-route.rst). The
floorplan was changed: the near row is mirrored about the x axis, so the pins
of both rows face the channel between them, and the top's column logic stands
in that channel (runs/20-top-mirrored-rows.rst). A reviewer with no part in
the change read the requirements, the plan, the specification and both run
records, and parsed the layout files of the first runs on the new floorplan.
The status column gives the outcome of the later runs (runs/21-top-routed.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The column copies of the blend input register were placed in the
       middle channel, so the pin-to-register stage (535 ps after the
       380 ps outside delay) carried the long trip: about 270 um from
       ``blend_wr_data[0]`` to column 0, -57.6 ps at global route, while
       the next stage is a hop of a few um.
     - high
     - Tried and dropped: placement regions for these registers took their
       area from every other cell and made routing worse (flow-26 to
       flow-28). Fixed otherwise: with the scan inputs cut from the R pins
       (finding 2) and global routing spread along the slice pin edges, the
       stage meets timing where the placer puts it (flow-29, flow-30).
     - the top's timing at global route and sign-off; flat timing, blend
       read stage 1
   * - 2
     - ``m_axi_rdata`` bits also feed the slices' ``scan_in`` pins, now on
       the far side of the near row (up to about 258 um), which loads the
       R input stage: -50.1 ps into the R skid buffer, -40.8 ps into
       ``scan_in``.
     - medium
     - Fixed. Setup from ``m_axi_rdata`` to the slices' ``scan_in`` is cut
       in the functional mode, with the slice's equivalence proof at
       ``scan_en`` 0 as its reason, and listed as a static crossing in that
       mode. Hold stays timed, and the shift mode times both.
     - sign-off of the top (exceptions, crossings)
   * - 3
     - The clock tree reaches every strip flop through the middle channel,
       about 420 um of clock wire to a flop 52 um from the clock pin, and
       11,868 hold buffers were added, 8,731 of them in the strip.
     - medium
     - Open. Flow-30 still has 10,257 hold buffers, most of them on scan
       inputs (3,723 scan inputs took hold buffers in flow-29). The
       register clock's flops now have a chain of their own, which removed
       the shift-mode hold misses but few buffers.
     - the top's clock tree report and hold at sign-off
   * - 4
     - The strip rows were 91.5% full after global route, so the late
       drop's 8% of top logic does not fit there.
     - medium
     - Open. The strip is 88.4% used on flow-30, 637 um2 of it hold
       buffers. The top's rows as a whole are 65.6% used, so the drop's
       combine and compare go into the channel between the rows (61.8%
       used) or the channels of a row.
     - scripts/check_floorplan.py, room for the late drop
   * - 5
     - A third of the column cells stood outside the middle channel.
     - low
     - Tried and dropped. In this placer a region takes its area from every
       other cell, and with the column regions the first global route came
       out twice as far over (flow-26).
     - runs/21-top-routed.rst
   * - 6
     - Hold at global route was +2.4 ps, under the flow's own 10 ps
       margin.
     - low
     - Checked. Sign-off read +2.2 ps at FF on flow-31 (signoff-05) and
       flat timing +2.3 ps, both positive but thin. The flat figure equals
       the top's own, so no slice path is the worst.
     - sign-off of the top; flat timing
   * - 7
     - The specification still described the far row reached on M7 over the
       near row and ``TOP_CHAINS`` of 24.
     - low
     - Fixed in the specification, sections Floorplan and Scan and clock
       gating.
     - this document

The reviewer found no fault in the routing capacity across the near row
(about 2,000 to 2,600 crossing nets against about 3,390 usable M7 tracks),
in the middle channel's area (65% after repair), in the load credit loop and
the write FIFO reservation loop, which keep a full cycle for every long trip,
in the power grid of the mirrored slices, in the channel widths (10.8 um
between the rows, 5.4 um within them) or in the scan chain lengths.
