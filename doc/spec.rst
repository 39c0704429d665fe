Promontory-TLSU specification
=============================

Promontory-TLSU is the tile-memory load/store unit of a mobile GPU shader
core, one per core. It copies 32x32 tiles between system memory and the
core's 32 KB tile buffer, and it serves the blend unit's quad reads and
writes into that buffer. We build it in ASAP7 at 1.06 GHz (943 ps). The
ports, the register map and the outcome of every pair of requests that can
meet are in the Promontory-TLSU interface document. This document gives the
design and every rule behind those ports.

Design
------

The unit has two levels. ``tlsu_top`` holds the shared logic in a strip along
the south edge, and ``tlsu_slice`` is hardened and placed eight times
(``u_slice_0`` to ``u_slice_7``) above it.

The top holds:

* the AXI4 master to the L2 (40-bit address, 4-bit ID, 256-bit data), with
  a registered skid buffer on AW, W, AR and R, and a response register on
  B, whose responses the store engine takes in every cycle
* the command queue (four entries) and the tile sequencer, whose load engine
  runs on the read channel and store engine on the write channel at the same
  time, each with up to two tiles, and which returns one completion per tile
* the distribution path, which takes each read beat into a central register
  and then into four column copies, under credits per slice
* the gather path, which ORs the slices' 256-bit outputs (each zero when not
  valid) into a column gather register per column, ORs the four columns into
  the gather register and queues the beat in the write data FIFO ahead of the
  W channel
* the blend router, which registers blend requests in four column copies
  beside the pins, steers them to a slice, and ORs the slices' read data back
  through four column gather registers
* the AXI4-Lite register file on the register clock, with its inputs
  registered at the pins
* the clock divider (``tlsu_clock_divider``), the clock gates
  (``tlsu_clock_gate``) and the reset pipeline

Each slice owns a stripe of four pixel columns of both tile slots and holds:

* load staging with the decompressor, the unpacker and the row-to-quad
  assembly
* store staging with the quad-to-row split, the packer and the beat
  assembly
* one arbiter per bank
* one blend write queue per bank
* four ``tlsu_sram`` wrappers, each around one ``fakeram7_128x64`` macro

A load issues read bursts, takes each beat into the distribution register
and hands the slices their shares. Each slice unpacks or decodes its share
into staging rows and writes them into its banks. A store runs the other way.
Each slice reads its stripe row by row into store staging and packs beat
shares, and the top pulls every share of a beat at once, ORs them into one
beat and queues it for the W channel. Blend requests cross the strip to one
slice, access one bank, and their data crosses back.

A column is the pair of slices k and k+4, one in each row, and one copy of
a register placed below the column feeds both. The column copies and column
gather registers keep every wide net across the strip to one cycle.

The package ``tlsu_pkg`` holds the sizes and codes that every module uses.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Name
     - Value
     - Meaning
   * - ``STAGE_ROWS``
     - 7
     - staging entries per slice and direction (sections Loads and Sizes)
   * - ``BLEND_QUEUE_DEPTH``
     - 4
     - blend write queue entries per bank
   * - ``SLICES``
     - 8
     - slices
   * - ``SLICE_CHAINS``
     - 20
     - scan chains per slice
   * - ``TOP_CHAINS``
     - 40
     - scan chains of the top's own flops
   * - ``SCAN_CHAINS``
     - 200
     - ``SLICES * SLICE_CHAINS + TOP_CHAINS``

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Clock
     - Source
     - Functional mode
     - Shift mode
   * - ``clk``
     - port
     - 943 ps
     - 10 ns
   * - ``clk_reg``
     - output of ``u_clock_divider/u_clock_mux``
     - 1,886 ps, ``clk`` divided by 2
     - ``clk``

The divider's test mux is two named kit cells, the inverter
``u_test_mode_inverter`` and the AO22 ``u_clock_mux``, which passes ``clk``
when ``test_mode`` is high and the divider flop otherwise. ``clk_reg`` is
generated on the output of ``u_clock_mux``, never on the divider flop, and
the named cells let the constraints find it by the same hierarchical name in
the synthesized and the laid-out netlist. In the shift mode every chain
shifts on ``clk``. The two clocks are synchronous, and nothing in the unit
is asynchronous, so it has no synchronizers and no crossings. The modes are
``func`` (``test_mode`` and ``scan_en`` at 0) and ``shift`` (both at 1), and
the constraints hold both pins by case analysis.

Register clock and its phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The divider flop ``div_q`` toggles in every core cycle while it runs, and
``clk_reg`` rises when ``div_q`` goes from 0 to 1. Two flops see the reset:

* The divider is cleared by ``rst_n`` registered once (``rst_q``), so
  ``div_q`` is forced to 0 from the cycle after ``rst_q`` is low.
* The phase flop is cleared by the ``rst_n`` pin itself. Its input is
  ``rst_n & ~div_next``, where ``div_next`` is the divider's next value, and
  its output is the port ``clk_reg_phase``.

In cycle c, ``clk_reg`` rises at the end of the cycle exactly when
``div_q`` is 0 and ``rst_q`` is 1, and ``rst_q`` in cycle c is the pin in
cycle c-1. ``clk_reg_phase`` in cycle c equals ``rst_n`` in cycle c-1 and
the inverse of ``div_q`` in cycle c. Both conditions are the same, so
``clk_reg_phase`` is high in exactly the core cycles that end on a
``clk_reg`` rising edge. An edge already announced always occurs, even when
``rst_n`` falls in the announcing cycle, and no edge occurs unannounced.
Had the divider been cleared by the pin, a reset falling in an announcing
cycle would have suppressed an edge that the neighbour had already counted.

During a core reset ``clk_reg`` makes at most one more rising edge, at the
end of the first cycle with ``rst_n`` low, and it is low from the end of the
second. If cycle r is the first with ``rst_n`` high again, the first edge
ends cycle r+1, with ``clk_reg_phase`` high in that cycle.

Values between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~

The register file reads STATUS, the counters and LAST_ERROR from a snapshot
in the core domain, which loads only in the core cycles that do not end on a
``clk_reg`` rising edge. ``clk_reg`` comes from a flop, so in a zero-delay
simulation it rises after the core flops have taken their new values, and
the register file would sample values one core cycle newer than the
hardware does. The snapshot holds still across every ``clk_reg`` edge, so
simulation and hardware sample the same value.

CONFIG and CLEAR go the other way. They change only at a ``clk_reg`` rising
edge, and the core registers that sample them at that edge take the old
value, in the hardware and in simulation alike. The interface document gives
the resulting timing at the ports (section Registers against copies).

Resets
~~~~~~

Both resets are synchronous and active low.

* ``rst_n`` is the core reset and the reset of the AXI4 interface. The L2
  relay, the blend unit and the command source share it. It clears every
  core-domain flop (command and completion queues, engines, credits, blend
  write queues, STATUS, counters and LAST_ERROR) and the divider, but not the
  SRAM contents.
* ``s_axil_aresetn`` resets the AXI4-Lite interface and CONFIG. It is sampled
  at ``clk_reg`` rising edges and registered once before its fanout.
* The register domain keeps its state through a core reset, because its
  clock stops low. A register transfer in progress pauses and goes on after
  the reset.
* Tiles in flight at a core reset are abandoned with no completion, and the
  memory that they were writing may hold old and new data. The relay is
  reset too, so no beat or response of an abandoned burst arrives afterwards.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Minimum length
   * - ``rst_n``
     - 8 core cycles low
   * - ``s_axil_aresetn``
     - low across 3 ``clk_reg`` rising edges, which occur only while
       ``rst_n`` is high

Each reset is pipelined before its wide fanout, in step with the data. A
pipeline stage k takes ``rst_n`` delayed by k core cycles, so a request that
enters in the first cycle after the reset flows through behind the reset
and is not cleared by it. The stage 0 registers at the pins qualify their
valid with the ``rst_n`` pin. The valid and ready output registers take the
pin as well, so they are low from the second cycle of a reset. The logic
behind them in the top (sequencer, engines, blend credits and gathers,
counters and divider) takes ``rst_n`` registered once. The slice's
``rst_n`` pin is driven by a top register (one cycle late), and the slice
registers it again for its deeper stages, which therefore take the reset 2
cycles late. No stage takes it later.

After the reset the registered readies (``cmd_ready``, ``blend_wr_ready``,
``m_axi_rready``, ``m_axi_bready``) rise in the second cycle with ``rst_n``
high, so an access presented in the first cycle is held and taken in the
second. A blend read has no handshake, and one presented in the first cycle
is taken in that cycle.

The length of 8 follows from those stages. With 8 cycles, every stage is in
reset at once in at least one cycle, the divider's clear (one cycle late) is
covered, and every request taken before the reset leaves its pipeline while
``rst_n`` is still low. The longest pipeline is a store beat from its pull
to the W pins, 7 cycles, and a blend read takes 6 from pin to pin. So
nothing taken before the reset appears after it.

``s_axil_aresetn`` works the same way in the register domain. The AXI4-Lite
valid and ready registers take the pin, so they are low from the
``clk_reg`` cycle after the first edge that samples it low. The rest of the
domain (CONFIG, CLEAR, the holding registers and the response codes) takes
the copy registered once, which clears it at the second edge. The third
edge of the minimum length is a margin.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The core domain is cleared and ``clk_reg`` stops low. The register
       domain keeps its state and resumes with the first announced edge.
   * - ``s_axil_aresetn`` alone
     - The AXI4-Lite interface and CONFIG are cleared. Copies and blend
       traffic go on.
   * - Both
     - Both effects. ``s_axil_aresetn`` must stay low until three
       ``clk_reg`` edges have occurred after ``rst_n`` rises, since no edge
       samples it before.

The outcome at each port, in mid-traffic and in the first cycles after each
reset, is given in the interface document, section Concurrent requests.

Tile buffer
-----------

The buffer holds two tile slots of 32x32 pixels, each of four 32-bit planes.
A 64-bit format takes two adjacent planes. The size follows from both
sides:

* 2 slots x 4 planes x 32 x 32 pixels x 4 bytes = 32 KB
* 8 slices x 4 macros x 128 words x 64 bits = 262,144 bits = 32 KB

Slice s holds the columns 4s to 4s+3 of both slots. A buffer word is one 2x2
quad of one plane, 128 bits. For pixel (x, y) the quad column is
``qx = x >> 1`` and the quad row ``qy = y >> 1``, and the quad index at the
blend port is ``{qy[3:0], qx[3:0]}``. Then:

* the slice is ``qx[3:1]`` and the bank inside it is ``qx[0]``
* the word address inside the bank is ``{slot, plane[1:0], qy[3:0]}``
  (7 bits, 128 words)
* a bank is two macros side by side, the low macro holding bits 63:0 and
  the high macro bits 127:64

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Word bits
     - Pixel
     - Macro
   * - 31:0
     - (2qx, 2qy)
     - low
   * - 63:32
     - (2qx+1, 2qy)
     - low
   * - 95:64
     - (2qx, 2qy+1)
     - high
   * - 127:96
     - (2qx+1, 2qy+1)
     - high

The low macro holds the even row and the high macro the odd row, so a write
of one stripe row enables one macro alone. Stripe row y goes to macro
``y[0]`` of both banks, bank 0 taking stripe columns 0 and 1 and bank 1
columns 2 and 3. A pixel row of a stripe therefore lands in both banks, and
blend traffic spreads over both.

Formats and conversions
-----------------------

Every buffer pixel is 32 bits. In memory, pixel i of a beat occupies bits
``[i*bpp +: bpp]``.

.. list-table::
   :header-rows: 1
   :widths: 8 14 12 10 56

   * - Code
     - Format
     - Bits in memory
     - Planes
     - Conversion
   * - 0
     - RGBA8
     - 32
     - 1
     - none, with R [7:0], G [15:8], B [23:16], A [31:24]
   * - 1
     - RGB10A2
     - 32
     - 1
     - none, stored as it is
   * - 2
     - RGB565
     - 16
     - 1
     - to RGBA8 on load and back on store, with R [15:11], G [10:5],
       B [4:0] in memory
   * - 3
     - RGBA16F
     - 64
     - 2
     - none, with R [15:0], G [31:16], B [47:32], A [63:48], bits 31:0 in
       the named plane p and bits 63:32 in plane p+1

RGB565 is unpacked by bit replication with alpha at 1.0:

* ``R8 = {R5, R5[4:2]}``, ``G8 = {G6, G6[5:4]}``, ``B8 = {B5, B5[4:2]}``,
  ``A8 = 8'hFF``

It is packed with rounding to nearest, and alpha is dropped:

* ``R5 = round(R8 * 31 / 255)``, ``G6 = round(G8 * 63 / 255)``,
  ``B5 = round(B8 * 31 / 255)``

No ties occur, because ``2 * v * M`` is even and ``255 * (2k + 1)`` is odd.
The exact integer form, for M of 31 or 63, is
``round(v * M / 255) = (t + 1 + (t >> 8)) >> 8`` with ``t = v * M + 127``.
It matches the rounded quotient for every v from 0 to 255.

Memory layouts
--------------

A command gives the tile's base address A (``cmd_addr``), and bpp is the
format's bits in memory. A row of the tile takes ``R = 32 * bpp / 8`` bytes
(64, 128 or 256). Every burst is a whole number of 32-byte beats.

Row-linear
~~~~~~~~~~

Row y starts at ``A + y * pitch`` and holds its 32 pixels in x order. Each
row is one burst, issued for y from 0 to 31. Beat j of a row holds pixels
16j to 16j+15 (16 bits), 8j to 8j+7 (32 bits) or 4j to 4j+3 (64 bits).

Morton
~~~~~~

The tile is contiguous from A in Morton order over 32x32, the index
interleaving the bits of y and x with x in bit 0. Inside a 4x4 block the
pixel order is ``m = {y[1], x[1], y[0], x[0]}``. Each 4x4 block is one
burst. Block (bx, by) starts at ``A + morton6(bx, by) * 16 * bpp / 8``, where
``morton6 = {by[2], bx[2], by[1], bx[1], by[0], bx[0]}``. The bursts are
issued for by from 0 to 7 and, inside, for bx from 0 to 7, so consecutive
bursts step through the slices. In address order, a 32-bit tile would send
beats 0, 1, 4 and 5 to slice 0, eight rows within six beats.

Compressed
~~~~~~~~~~

Compressed tiles are loads only, in a 32-bit format. Block k = 8 by + bx has
a 64-byte slot at ``A + 64k``, and the header has its own 64-byte slot at
``A + 4096``, so every slot starts on a beat and none crosses 4 KB. Bits
``[2k+1:2k]`` of the header's first 128 bits are block k's mode. The header
is read as one beat with ID 1, and then the blocks are read with ID 0 for k
from 0 to 63, which steps through the slices.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 68

   * - Mode
     - Name
     - Beats
     - Content of the block's slot
   * - 0
     - constant
     - 1
     - bits 31:0 are the colour of all 16 pixels
   * - 1
     - base-plus-delta
     - 1
     - Bits 31:0 are the base. For pixel p = 4 row + column of the block
       and byte lane c, a 3-bit signed delta sits at bits
       ``[32 + 3 * (4p + c) +: 3]``, and the pixel byte is the base byte
       plus the delta modulo 256. Bits 255:224 are ignored.
   * - 2
     - raw
     - 2
     - 16 pixels in raster order inside the block, beat 0 rows 0 and 1,
       beat 1 rows 2 and 3
   * - 3
     - reserved
     - 0
     - the tile completes with status 1 after the header read, and no
       block is read and nothing written

Bursts
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 34

   * - Burst
     - 16 bits
     - 32 bits
     - 64 bits
     - Bursts per tile
   * - row-linear row
     - 2 beats
     - 4 beats
     - 8 beats
     - 32
   * - Morton block
     - 1 beat
     - 2 beats
     - 4 beats
     - 64
   * - compressed header
     -
     - 1 beat
     -
     - 1
   * - compressed block
     -
     - 1 or 2 beats
     -
     - 64

A 32-bit tile is therefore 128 beats, a 16-bit tile 64 and a 64-bit tile
256. A compressed tile is 65 to 129 beats.

Alignment and illegal commands
------------------------------

The alignment keeps every burst inside one aligned block of its own size,
so none crosses 4 KB.

* Row-linear: A and ``cmd_pitch`` are multiples of R. A pitch of 0 is legal,
  and every row then uses the same memory row.
* Morton: A is a multiple of ``16 * bpp / 8`` (32, 64 or 128 bytes).
* Compressed: A is a multiple of 64.

A command is illegal when it breaks an alignment, is a compressed store, is
compressed with format 2 or 3, or has format 3 with plane 3. An illegal
command completes with status 1 and touches neither memory nor the buffer.
``cmd_morton`` and ``cmd_pitch`` are ignored for a compressed tile, and
``cmd_pitch`` for a Morton tile. Ranges that wrap past the top of the 40-bit
address space are outside this specification.

Copy flow
---------

Each engine holds up to two tiles. The next tile's addresses issue as soon
as the current tile's last ones have, subject to the ordering rules, so the
L2 round trip is hidden behind the current tile's data.

Loads
~~~~~

A staging entry is four 32-bit pixels of one plane (128 bits), one stripe row
of one plane. Each slice has ``STAGE_ROWS`` entries per direction. The top
counts credits per slice, takes a read beat only while every slice that it
feeds holds credits for all of its entries, and takes the credits back from
``ld_credit``. A beat whose R handshake is at the pins in cycle t is
registered at the end of t, leaves that register in t+1 (the pop, which
spends the credits) into the central distribution register, and is copied
into its column copy at the end of t+2. ``ld_valid`` is at the slice pins
in t+3, and the first bank write of the beat takes place in t+6 at the
earliest.

.. list-table::
   :header-rows: 1
   :widths: 20 10 14 12 44

   * - Kind
     - Format
     - Slices per beat
     - Entries per slice
     - Placement
   * - row-linear
     - 16 b
     - 4
     - 1
     - ``ld_lane`` = slice % 4, 64 bits each
   * - row-linear
     - 32 b
     - 2
     - 1
     - ``ld_lane`` = slice % 2, 128 bits each
   * - row-linear
     - 64 b
     - 1
     - 2
     - four pixels, two planes
   * - Morton
     - 16 b
     - 1
     - 4
     - the whole block
   * - Morton
     - 32 b
     - 1
     - 2
     - rows 2h and 2h+1 of the block, ``ld_row`` = 4 by + 2h
   * - Morton
     - 64 b
     - 1
     - 2
     - quad q, ``ld_row`` = 4 by + 2 (q >> 1), ``ld_part`` = q & 1, two
       planes
   * - compressed
     - constant or base-plus-delta
     - 1
     - 4
     - the decoded block
   * - compressed
     - raw
     - 1
     - 2 per beat
     - ``ld_row`` = 4 by + 2h, ``ld_part`` = h

A credit is away for at least 9 cycles, from the pop in cycle p to the
first pop that can spend it again:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Loaded at the end of
     - Register
   * - p
     - central distribution register, with the credits of its slices spent
   * - p+1
     - column copy
   * - p+2
     - slice input register
   * - p+3
     - staging entry, after the decode
   * - p+4
     - the bank's write candidate register
   * - p+5
     - the bank's macros, if no blend access holds the bank
   * - p+6
     - ``ld_credit`` output register, once every bank write of the entry is
       done
   * - p+7
     - the top's credit return register
   * - p+8
     - the slice's credit counter, so a pop in p+9 can spend the credit

At one beat per cycle a slice must hold a credit for every entry spent in 9
consecutive cycles. For the 32-bit tiles of the throughput target, and for
raw compressed blocks, that is at most 4 entries. A row-linear beat gives
each of its two slices one entry every fourth cycle (3 in 9 cycles), and a
Morton block or a raw block gives its slice 4 entries in two beats and then
none for 14. The floor of ``STAGE_ROWS`` is 4, because a decoded 4x4 block
takes four entries in one beat, and a beat is only taken when every entry
has its credit. Entries beyond 4 cover the bank cycles that blend traffic
takes, which lengthen the loop.

Other formats and modes need more entries in some cases:

* A constant or base-plus-delta block, like a Morton 16-bit block, gives
  its slice 4 entries in one beat and the next 4 eight beats later, so one
  cycle in 9 is lost. Such tiles are 64 beats.
* A row-linear 16-bit beat gives each of four slices one entry every second
  cycle, 5 in 9 cycles, which 7 entries cover.
* A Morton 64-bit block gives one slice 8 entries in four beats, so its
  fourth beat waits for the first beat's credits. By this loop such a tile
  takes about 10 cycles per block, near 640 cycles.

Only 32-bit tiles carry the 160-cycle target.

Stores
~~~~~~

Every slice reads its stripe in row order, y from 0 to 31, whatever the
memory order, and builds beat shares in the order in which the top pulls
them. ``st_share`` counts each share that becomes ready.

.. list-table::
   :header-rows: 1
   :widths: 20 10 14 56

   * - Kind
     - Format
     - Slices per beat
     - Share
   * - row-linear
     - 16 b
     - 4
     - one row, 64 bits in lane slice % 4
   * - row-linear
     - 32 b
     - 2
     - one row, 128 bits in lane slice % 2
   * - row-linear
     - 64 b
     - 1
     - one row, 256 bits, both planes
   * - Morton
     - 16 b
     - 1
     - one block
   * - Morton
     - 32 b
     - 1
     - two rows of the block in Morton order
   * - Morton
     - 64 b
     - 1
     - one quad, two planes

Row-linear beats go row by row, and a row's beats take the slices from west
to east. Morton beats go block by block in the load order. The top pulls a
beat only when every slice that contributes to it holds a ready share and
the write data FIFO has room for every beat in flight. A beat is therefore
never split, and a low ``m_axi_wready`` never loses one.

The gather runs per column. Each column's two ``st_data`` outputs are ORed
into its column gather register, the four columns into the gather register,
and the beat then enters the write data FIFO. The FIFO's head is always
entry 0. A pop moves every entry down by one, and an arriving beat takes the
lowest entry that is free after that move, so the W output register reads a
fixed entry. The FIFO depth follows from the loop between a pull and the
moment its FIFO entry is free again:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Step
   * - c
     - The pull is decided, a FIFO entry is reserved, and ``st_pull`` is
       registered.
   * - c+1
     - ``st_pull`` is at the slice pins and enters the slice input register.
   * - c+2
     - The share is read from staging into the slice output register.
   * - c+3
     - ``st_data`` is at the slice pins, and the OR of the column's two
       slices enters the column gather register.
   * - c+4
     - The OR of the four columns enters the gather register.
   * - c+5
     - The gather register is written into the FIFO.
   * - c+6
     - Entry 0 moves into the W output register, and its reservation is
       released.
   * - c+7
     - The beat is on the W pins, and the pull logic sees the free room.

Each reservation is held from cycle c to c+6, seven cycles, so one pull per
cycle needs seven entries, and the FIFO has seven. A beat pulled in cycle c
is on the W pins from c+7, where it is taken at once while ``m_axi_wready``
is high. A slice refills the staging entry of a pulled share from its banks
from cycle c+5 at the earliest.

Compressed loads and the header prefetch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block modes set the burst lengths, so a tile's data reads cannot start
before its header is back. With the L2 answering after 64 cycles, a tile of
raw blocks would cost 1 + 64 + 128 = 193 cycles (header beat, round trip,
data beats). The header is therefore read early, with ID 1, while earlier
tiles' data streams with ID 0:

* The sequencer issues the header read of a compressed load as soon as the
  load is settled at the head of the command queue (its decode and ordering
  compares done), is legal, and no ordering rule holds it. This happens even
  while the load engine holds two tiles.
* The header read goes onto AR ahead of any data read that waits.
* The load is dispatched once its header is back and the engine has room,
  and its data reads follow the earlier tile's at once.

A header read can therefore appear on AR before the load's dispatch and
before the data reads of the tiles ahead of it end. Only the command at the
head has a header read open, so at most one is outstanding. The sustained
workload measures the compressed stream at 129.8 cycles a tile (section
Sustained workload).

Blend port
----------

Blend read
~~~~~~~~~~

A read presented in cycle t returns in cycle t+6. The latency is fixed and
has no back-pressure.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Loaded at the end of
     - Register
   * - t
     - the four column copies of the top input register, which all sample
       the pins, each with a valid for its two slices decoded from
       ``blend_rd_quad[3:1]``
   * - t+1
     - slice input register
   * - t+2
     - SRAM address and control, with the bank's grant and address mux
       settling in this cycle
   * - t+3
     - slice output register, holding the SRAM data or a queued write
   * - t+4
     - four column gather registers, each the OR of its two slices
   * - t+5
     - top output register beside the pins, the OR of the four column
       gather registers that hold a read

Both long trips, from the strip to the slices and back, must get one full
cycle each, and no stage is spare. With the mirrored near row the slices'
pins face the channel between the rows, so the column input registers must
stay in the strip beside the blend pins; on the first routes of that
floorplan they were placed in the channel instead, which moved the trip into
the pin stage (design review, mirrored near row, finding 1). A column gather register keeps its last
read until its column is read again, so the output register takes only the
columns whose valid is set. It also loads zero in the cycle after a read,
so ``blend_rd_rdata`` is zero while ``blend_rd_rvalid`` is low.

Blend write
~~~~~~~~~~~

A write enters its bank's queue in the slice, at the SRAM stage (the end
of t+2 for a write transferred in cycle t), and drains in a later cycle with
no blend read on that bank. The top keeps a credit counter per bank (16
banks, ``BLEND_QUEUE_DEPTH`` each), and the slice returns a credit on
``bl_wr_free`` for each drained entry. ``blend_wr_ready`` is registered, and
the top lowers it unless every bank holds credits for every write that can
still be taken before ready falls. Blend writes pass the same four column
copies at the pins as blend reads. A write is counted against its bank one
cycle after its transfer, and a ready computed for the next cycle can still
admit the write of this cycle and one more, so ready needs two credits in
every bank.

Each bank grants one access per cycle, in this priority:

1. a blend read
2. the oldest queued blend write
3. a copy access, a load write or a store read, alternating when both
   wait.

A copy therefore reaches a bank only when the bank's queue is empty. A blend
read compares its address with its bank's queue at the SRAM stage and takes
the youngest matching entry in place of the SRAM data. A write transferred
in cycle t is in the queue from the end of t+2, so a read presented in t+1
or later sees it, and one presented in t does not. Writes to one word drain
in transfer order. The outcomes at the ports are in the interface document,
section Concurrent requests.

Ordering
--------

The sequencer orders copies against each other. Two sets are compared:

* The plane set of a command is ``{plane}``, or ``{plane, plane+1}`` for
  RGBA16F, in its slot. Two commands share a slot plane when their slots are
  equal and their plane sets intersect.
* The memory range of a command is ``A`` to ``A + 31 * pitch + R - 1``
  (row-linear), ``A`` to ``A + 1024 * bpp / 8 - 1`` (Morton) or ``A`` to
  ``A + 4159`` (compressed). Two commands share a memory tile when their
  ranges overlap.

The rules, each against every earlier command:

1. A load waits until every earlier store sharing a slot plane has read its
   last word from the buffer.
2. A store waits until every earlier load sharing a slot plane has
   completed.
3. A load waits for the write responses of every earlier store sharing a
   memory tile.
4. A store waits for the last read beat of every earlier load sharing a
   memory tile.

The head of the command queue waits while a rule holds it, and so do the
commands behind it. Loads write the buffer in command order and stores
issue their writes in command order with one ID. Blend traffic is not
ordered against copies. These rules and the bank pipeline are checked in
Murphi before their RTL is written, as the note Murphi models of ordering
and the bank pipeline describes.

Throughput
----------

A 32-bit tile is 32 x 32 x 4 bytes = 4,096 bytes, or 128 beats of 32
bytes. At one beat per cycle the channel needs 128 cycles. The target is one
completion every 160 cycles in each direction, loads and stores at once,
while blend traffic holds half of the cycles of the banks that the copies
use.

The bank budget of a 32-bit tile per direction:

* the slice's stripe of one plane is 32 rows, and a load writes each row
  into one macro of both banks, so each bank takes 32 load cycles
* a store reads its stripe row by row, so each bank takes 32 store cycles
* blend holds half the bank's cycles, 80 of 160

That is 80 + 32 + 32 = 144 of 160 cycles per bank, with 16 to spare. The
blend port carries at most one read and one write per cycle, two bank
accesses, not the eight that half of 16 banks would take, so the workload
aims them at the banks that the copies use.

Sustained workload
~~~~~~~~~~~~~~~~~~

The workload run of the testbench (``+test=workload``) measures the target
and gives the activity for power.

* It runs RGBA8 tiles in row-linear and Morton order, loads and stores at
  once, and a stream of compressed loads whose blocks are all raw.
* Its L2 model answers every read 64 cycles after the address.
* Its blend agent issues one read and one write in every cycle. Each is
  aimed at a bank that a copy will access in the cycle when the request
  reaches the bank.

The agent aims by these latencies:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Bank access
   * - blend request at the pins in cycle t
     - cycle t+2
   * - load beat at the R pins in cycle t
     - its first bank write in cycle t+6 or later
   * - store pull decided in cycle c (beat on the W pins from c+7)
     - refill read of the same slices from cycle c+5

So a request presented in cycle t aims at the slices of the R beat taken in
cycle t-4, or at the slices of the store beat that will be on the W pins in
cycle t+4 while the W channel is not stalled.

It prints two figures:

* ``FIGURE tile_cycles N`` is the mean interval between completions of the
  slowest stream (direction and order) after its first two tiles. It must
  be 160 or less.
* ``FIGURE blend_read_cycles N`` is the longest blend read latency seen. It
  must be 6.

At the commit "Prefetch compressed headers early, register the AXI4-Lite
inputs, name the clock mux" (``STAGE_ROWS`` = 6), the run gave
``tile_cycles`` 130, set by the compressed stream:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Stream
     - Cycles a tile
   * - load, row-linear
     - 128.9
   * - store, row-linear
     - 129.0
   * - load, Morton
     - 128.8
   * - store, Morton
     - 129.0
   * - load, compressed (all raw)
     - 129.8

The same run at every depth from 4 to 7 is recorded in
``runs/stage-rows-sweep.rst`` (section Sizes).

Scan and clock gating
---------------------

Every flop is a scan flop. Chains hold at most 300 flops and never leave
their partition. There are ``SCAN_CHAINS`` = 200 chains.

* Slice s brings its ``SLICE_CHAINS`` chains to its own ``scan_in`` and
  ``scan_out`` pins. Its chain c is top chain ``s * SLICE_CHAINS + c``
  (chains 0 to 159).
* The top's own chains are ``8 * SLICE_CHAINS + j`` for j below
  ``TOP_CHAINS`` (chains 160 to 199). In the RTL their outputs are the wire
  ``top_scan_out[j]``, tied 0 until the stitcher rewires it.
* Top chain k enters on ``m_axi_rdata[k]`` and leaves on ``m_axi_wdata[k]``
  while ``test_mode`` is high, through a mux after the W output register.
  Scan thus costs two pins (``test_mode``, ``scan_en``), and up to 256
  chains fit, 56 of them spare for the late drop.
* The chains hold up to 6,000 flops per slice and 12,000 at the top. The
  base has 4,533 flops in a slice (chains of at most 227) and 9,798 at the
  top (chains of at most 248).
* A chain holds the flops of one clock. The register clock's 162 flops form
  a top chain of their own, because in shift mode that clock comes through
  the test mux with a latency of its own.
* Scan shifts at 100 MHz.

Clock gates are ICG cells behind ``tlsu_clock_gate``, with their test enable
on ``scan_en``.

Floorplan
---------

The outline was sized from the synthesis of the base at ``STAGE_ROWS`` = 7
(scripts/floorplan.py, flow/floorplan.mk), and is fixed at RTL freeze.

* The die is 333.072 x 221.94 um (1.501:1, long edge south). The plan's
  estimate was about 336 x 224 um.
* Utilization starts at 51.0% of the die (51.5% of the core) with the base
  netlist, counted flat as all standard cells of both levels as synthesized
  plus the 32 SRAMs. The macros take 32 x 16.72 x 21.6 um = 11,557 um2.
* A strip 16.2 um tall along the south edge holds the top logic behind its
  pin groups: the AXI write channel and the gather at the west, the read
  channel and the distribution next, the blend router in the middle, and
  the sequencer, queue and register file at the east.
* The slices, 77.868 x 96.12 um each, stand in two rows of four above the
  strip, the near row ``u_slice_0`` to ``u_slice_3`` and the far row
  ``u_slice_4`` to ``u_slice_7``, west to east, on a 144 nm step so their
  pins meet the top's tracks. Channels are about 5.4 um inside a row and
  10.8 um between the rows, within the 12 um limit.
* The near row is mirrored about the x axis, so the pins of both rows face
  the channel between the rows. The column copies of the load beat and the
  column gather registers stand in that channel beside the two slices of
  their column. The column copies of the blend requests sample the pins and
  belong in the strip (section Blend read). Only the traffic between the
  strip and the columns crosses the near row, on M7. With the plan's
  south-facing near row every slice pin had to cross, and global routing
  failed (runs/19-top-global-route.rst, runs/20-top-mirrored-rows.rst).
* In each slice the four SRAMs stand in one column on the east side, pins
  facing the logic, bank 0 below bank 1, on the M4 track grid and 0.288 um
  apart. The slice's pins are on its own south edge and stop west of the
  SRAM column.
* Slices route on M1 to M5, the top on M1 to M7.
* All signal pins of the top are on the south edge, in the order of the
  interface document, section Ports. The 1,208 pins stand 2 um in from
  each corner at a pitch of 0.272 um, alternately on M3 and M5
  (flow/tlsu_top/pins.tcl).

The hot spots are the strip behind the pins, where the 256-bit broadcast,
the blend fanout and the gather OR trees meet, and each bank's grant and
address mux. We read the congestion map of the strip at global routing
before each change.

Routing across the rows
~~~~~~~~~~~~~~~~~~~~~~~

The slices block M1 to M5, so over a row of slices the top has only M6,
which runs east to west, and M7, which runs north to south. Nothing needs
to cross the far row, because its pins face the channel. Every net between
the strip and a column crosses the near row once on M7, and each column
needs its own crossing for every bit, whichever side of the near row its
copy or gather register is placed. The widths per column (slices k and
k+4) follow from the slice ports in rtl/tlsu_top.sv and the column logic
of rtl/tlsu_blend_router.sv and the load and store engines:

.. list-table::
   :header-rows: 1
   :widths: 50 16 14 20

   * - Traffic
     - Direction
     - Nets
     - Of which
   * - load beat, descriptor and two valids
     - to the slices
     - 273
     - 256 data
   * - blend write request (data, address, bank, two valids)
     - to the slices
     - 138
     - 128 data
   * - blend read request (address, bank, two valids)
     - to the slices
     - 10
     -
   * - store setup, pulls, lane layout and shares
     - both
     - 13
     -
   * - resets, clock and scan enable
     - to the slices
     - 4
     -
   * - scan inputs and outputs, 20 chains a slice
     - both
     - 80
     -
   * - store gather, column valid and ``st_valid``
     - to the strip
     - 259
     - 256 data
   * - blend read data, column valid and ``bl_rd_rvalid``
     - to the strip
     - 131
     - 128 data
   * - ``ld_credit`` and ``bl_wr_free``
     - to the strip
     - 8
     -
   * - total per column
     -
     - 916
     -

The four columns need 3,664 crossings. They belong to 2,401 distinct nets,
because the beat, its descriptor and the blend requests are one net per bit
for all four columns. The column gather registers save about 380 crossings
per column, since without them the store and blend read data of both slices
would cross.

The tracks follow from the ASAP7 pitches and the top grid
(flow/tlsu_top/pdn.tcl). M6 and M7 have a 64 nm pitch. An M6 strap pair
(two 0.288 um straps 0.096 um apart) repeats every 5.4 um, and an M7 pair
(two 0.544 um straps 0.128 um apart) every 10.8 um. A signal wire keeps
0.072 um from a strap, so an M6 pair takes 13.25 of 84.4 tracks and an M7
pair 21.75 of 168.75. The global router keeps back a further share on each
layer pair (flow/tlsu_top/fastroute.tcl): 0.25 on M2 and M3, 0.15 on M4
and M5, 0.10 on M6 and M7. Up to flow-35 it kept back the stock 0.25 on
every layer.

.. list-table::
   :header-rows: 1
   :widths: 26 10 14 16 16 18

   * - Region
     - Layer
     - Nets needed
     - Tracks clear of the grid
     - Usable at 0.10 (0.25)
     - Use at 0.10 (0.25)
   * - near row, one column (about 83 um wide)
     - M7
     - 916
     - 1,117 to 1,149
     - 1,005 to 1,034 (838 to 862)
     - 89 to 91% (106 to 109%)
   * - near row, one column's pin span (58.6 um)
     - M7
     - 916
     - 786 to 808
     - 707 to 727 (590 to 606)
     - 126 to 130%
   * - strip, near row and channel, worst east-west cut (x = 87 um)
     - M6, with M4 in the strip and channel
     - 1,506
     - 1,610 on M6, 551 on M4
     - 1,917 (1,676)
     - 79% (90%)
   * - channel, along it
     - M6 and M4
     - up to about 200 turns per column
     - 143 on M6, 225 on M4
     - 320 (298)
     - about 63% (67%)
   * - far row
     - M6 and M7
     - 0 crossing
     - 1,263 on M6, 4,513 on M7
     - 1,137 on M6, 4,062 on M7
     - 0

The east-west cut counts each net from the pin or register where it starts
in the strip to the pins of its column. It is worst between columns 0 and
1, where the store gather and the scan outputs of three columns run west to
the W pins. The wiring of the strip's own logic is not counted in it. If
every column copy of the beat took its own way from the strip, the worst
cut would need 1,832 nets (96% at 0.10).

From these figures:

* The broadcast must spread along the strip and the near row and climb once
  for each column. Climbing once and running along the channel, the beat
  and the blend write request (411 nets) would need 128% of the channel's
  M6 and M4 tracks. This was the crowding above slice 2 in flow-23 to
  flow-25 (runs/20-top-mirrored-rows.rst).
* With 0.25 kept back, each column's crossing needs 106 to 109% of its M7
  tracks, so every row of gcells over the near row overflows. The first
  global route of flow-32 ended 14,264 tracks over, most of them on M7
  where the near row meets the channel. With 0.10, a column uses 89 to 91%,
  and the first global route of flow-36 ended 265 over, 253 after repair
  (M7 129, M4 63, M2 52, M6 7; runs/22-top-closure.rst).
* A column's pin span alone holds only about 720 usable M7 tracks, so about
  200 of its nets climb beside it, over the SRAM column or the channel
  inside the row, and turn toward the pins. Turned in the channel they
  would take about 63% of its horizontal tracks. Nothing crosses the far
  row, so its M6 and M7 are free for such turns, and the congestion map of
  flow-36 (runs/img/tlsu_top_congestion.png) shows M6 in use over the far
  row's lower part. Its last overflow lies along both edges of the channel
  over the pins of column 2, x from about 200 to 230 um, where the nets
  drop to the slice pins.
* At 0.10 each column keeps 89 to 118 M7 tracks free.
* The channels inside a row add M3 and M5 for crossing, but hold cells and
  are not counted.

Room for the late drop
~~~~~~~~~~~~~~~~~~~~~~

The rows of the top are 0.27 um tall and 331.992 um long. The strip holds
56 of them, 5,020 um2, and the channel between the rows 36, 3,227 um2. All
the top's rows come to about 11,930 um2, the core of 73,324 um2 less the
eight slices with their 0.54 um halos. The drop adds about 8% of logic. At
the top that is 8% of the used row area, about 630 um2, or about 370 um2 for
the 2,300 cells of the drop's own estimate (section Size and floorplan of
the late drop) at the 0.161 um2 per cell of the top's synthesis
(flow/floorplan.mk).

.. list-table::
   :header-rows: 1
   :widths: 22 14 18 12 18 16

   * - Region
     - Rows (um2)
     - Used
     - Free (um2)
     - Share of the drop (um2)
     - Used after
   * - strip
     - 5,020
     - 70.4% (flow-44)
     - 1,486
     - about 90, tied to the pins
     - 72%
   * - channel between the rows
     - 3,227
     - 61.8% (flow-30)
     - 1,233
     - 280 to 540
     - 70 to 78%
   * - all rows of the top
     - 11,913
     - 63.9% (flow-44)
     - 4,301
     - 370 to 630
     - 67 to 69%

* The drop fits the channel by area. Only the part tied to the pins goes
  into the strip. With the blend pin registers held beside their pins and
  the chains restitched after the tree, flow-44 leaves the strip 70.4%
  used, against 88.5% in flow-32, so the strip has room for the drop's pin
  registers and their hold buffers.
* The CRC group (``crc_valid``, ``crc_slot``, ``crc_plane``, ``crc_wide``,
  ``crc_done`` and ``crc_value``) stands on the slice's north edge, the one
  departure from the base's pin rules. In the top the far row's CRCs leave
  into the die's north margin and the near row's into the strip, and the
  capture registers are placed beside them, so no CRC bus takes a track of
  the channel between the rows. The CRC start is one set of nets to all
  eight slices.
* On the south edge with the other pins, the CRC buses and the captures'
  outputs ran along the channel to the combine. The first layout of the drop
  stopped in global routing with 6,923 tracks over on its last pass
  (flow-46), two thirds in the channel over column 2, and let through to the
  detailed router it ended with 24,307 violations (flow-51). A region for the
  captures and the combine in the far row's middle gap made it worse (45,882,
  flow-50). With the group on the north edge the global route ends 1,790
  tracks over (flow-52), against 691 in the base, and the detailed router
  leaves 916 violations, in the channel over column 2 and on M7 at column 2.
  On the final RTL (flow-53) every capture went into the strip, because
  synthesis mixes near and far captures in the first gates of the combine's
  word select, and the far row's CRCs then crossed the die (4,045 tracks
  over, 5,532 violations left, runs/26-drop-channel.rst).
* Each row's captures and the select of its 64-bit combine word therefore
  stand in a module of their own (``tlsu_signature_word``) that synthesis
  keeps, so that only the two selected words reach the combine in the strip.
  The far row's captures then stand in the north margin, and the first global
  route ends 3,235 tracks over, with 2,147 violations left by the detailed
  router (flow-54), nearly all in the channel over column 2.
* The channel over column 2 holds no more cells in the drop than in the base
  (about 1,200), but 31% more wiring runs along it. The drop's top is placed
  with cells swelling more steeply under routing congestion (inflation
  exponent 4 against 2, at most five times the cell area against three), which
  spreads the cells beside the channel and leaves room for the wires. The
  first global route then ends 1,586 tracks over and the detailed router
  leaves no violation (flow-64, runs/28-drop-top-routes.rst).
* The synthesized drop adds about 14% of cells to the slice and 18% to the
  top, twice the estimate (section Size and floorplan of the late drop), and
  the starting utilization is 57.2% of the core against the base's 51.0% at
  7 staging rows. The drop sets 6 rows and starts at 55.2% (same section).

RTL freeze
----------

The RTL is frozen, with the outline below, from the commit that adds this
section. From then on an RTL change needs a reason from a report, a review or
a failing test, and the commit that makes it gives that reason. The late drop
goes into this outline and these placements, with the block pins unchanged.

* Die 333.072 x 221.94 um, core inset 0.54 um on every side, so the base
  starts at 51.0% of the die (51.5% of the core).
* Slice 77.868 x 96.12 um, placed as follows (lower left corner in um, DEF
  orientation):

  .. list-table::
     :header-rows: 1

     * - Instance
       - x
       - y
       - Orientation
     * - ``u_slice_0``
       - 2.592
       - 16.2
       - FS
     * - ``u_slice_1``
       - 85.968
       - 16.2
       - FS
     * - ``u_slice_2``
       - 169.2
       - 16.2
       - FS
     * - ``u_slice_3``
       - 252.432
       - 16.2
       - FS
     * - ``u_slice_4``
       - 2.592
       - 123.12
       - N
     * - ``u_slice_5``
       - 85.968
       - 123.12
       - N
     * - ``u_slice_6``
       - 169.2
       - 123.12
       - N
     * - ``u_slice_7``
       - 252.432
       - 123.12
       - N

* The pins of the top stay in the order of flow/tlsu_top/pin_order.csv.

Room for the drop was measured on the routed top of flow-31
(runs/21-top-routed.rst). The slice's rows are 63.1% used after routing and
the top's 65.7%, and the floorplan check holds each level to free row area
for 8% more of its cells. The strip along the south edge is 88.5% used, 637
um2 of it hold buffers, so the top's share of the drop goes into the channel
between the rows, which is 61.8% used, and the channels inside the rows.

Clock tree and power
--------------------

* The top tree starts at the ``clk`` pin near the middle of the south edge
  and reaches the top's flops and the eight slice clock pins. Each slice
  has its own tree, and the top's flops are balanced to the latency that the
  slice views give.
* ``clk_reg`` is balanced with ``clk``, because the register file and the
  core-domain state exchange data in both directions within one core
  period.
* Slice grid: M1 and M2 rails and M5 straps, supply pins on M5. M4 runs
  east to west like the rails, and straps there blocked the rail vias.
* Top grid: rails in the strip and the channels, M6 and M7 straps over the
  whole die, supply pins on M7.
* Static IR drop is at most 3% per rail (18.9 mV at 0.63 V), shared out as
  2.0% for the top (12.6 mV) and 1.0% inside a slice (6.3 mV), because the
  drops of the two levels add.
* Each active SRAM counts 3 mW, an estimate, so the macros of one slice
  draw 12 mW.

Clock plan
~~~~~~~~~~

The port budgets count from the mean arrival of ``clk`` at the top's own
flops (the constraints document, section Port budgets), and a boundary path
between the top and a slice is one cycle from register to register. The
clock plan keeps every sink close to that mean, in both modes and at the
slow and the fast corner:

* Every register and SRAM clock pin of ``clk``, in the top and in every
  slice, and every register of ``clk_reg``, arrives within 47 ps of the
  mean arrival of ``clk`` at the top's flops. 47 ps is 5% of 943 ps. A
  port register at the edge of this window gives up at most 47 ps of the
  share that its budget leaves inside the unit (445 ps on the AXI4 master,
  535 ps on the blend port, 490 ps on the command port), and a slice
  register at the edge at most 47 ps of the top's 566 ps on a boundary
  path.
* The registers of one clock spread over at most 94 ps, the width of the
  window.
* On every checked path the capture clock arrives at most 47 ps after the
  launch clock. Every ps beyond that must be made up by data delay, so the
  limit bounds the hold repair.
* Clock gates are reported but not held to the window. Their enables are
  timed by the clock gating checks.
* The divider flop in front of the register clock's mux is that clock's
  source, not a sink. It is tapped about 140 ps ahead of the registers so
  that ``clk_reg`` lands on the window (section Register clock and its
  phase), so it and its paths (to ``clk_reg_phase``, and its scan input)
  are reported apart and timed by setup and hold alone.
* The shift mode keeps the functional limits, because its tree is the same
  and hold does not scale with the period.

Flat timing across both levels checks the plan on the sign-off netlists
and parasitics (scripts/flat_timing.py).

Vt
--

SLVT cells are at most 32% of the cells, counted over all levels and within
each level.

Sizes
-----

The trial estimates mix the base with the late drop, so we keep them apart.
The base targets set ``STAGE_ROWS`` and the die, and the final sizes serve
the check near 55% utilization.

.. list-table::
   :header-rows: 1
   :widths: 14 18 30 16 14 8

   * - Level
     - Plan, base as placed
     - Measured
     - Run
     - Plan, final drop
     - SRAMs
   * - ``tlsu_slice``
     - about 24,100 each
     - 16,520 synthesized, 21,838 placed, at ``STAGE_ROWS`` = 7
     - flow-21
     - about 26,000 each
     - 4
   * - ``tlsu_top``
     - about 15,700
     - 26,762 synthesized, 50,267 placed and routed
     - flow-32
     - about 17,000
     - 0
   * - whole
     - about 208,000
     - 224,971 placed (8 x 21,838 + 50,267)
     - checks-01 on flow-32
     - about 225,000
     - 32

``STAGE_ROWS`` moves the size most. It may be set from 4 to 7, and among the
depths at which ``tile_cycles`` meets 160 we choose the one nearest the base
size. Where the design stays off these sizes, the planned size is corrected,
and no logic is added or removed to reach it.

The sweep in ``runs/stage-rows-sweep.rst`` ran the workload and synthesized
the slice at each depth. Every depth met 160 (``tile_cycles`` 135, 130, 130
and 130 for 4 to 7 rows), and the slice at 7 rows comes nearest the base
size. ``STAGE_ROWS`` is therefore 7. Laid out at that depth, the slice has
21,838 cells as placed (flow-21), and the planned slice size of about
24,100 cells is corrected to it.

The top is about three times its planned size. Its long trips are
registered per column (runs/top-restructure.rst), and 10,257 of its 50,267
cells in flow-32 are hold buffers, most of them on scan inputs
(runs/22-top-closure.rst). The planned top size is corrected to the
measured one, and the whole comes to 224,971 cells as placed.

Late drop: tile signature skip
------------------------------

The final RTL drop adds tile signature skip to stores. Each slice computes a
CRC-32 over the buffer words that a store reads, and the top combines the
eight slice CRCs with the tile's descriptor into a 32-bit signature. The
signature is compared with the entry that the previous store of the same
``cmd_tile_id`` left in a table in memory. On a match the tile's writes are
suppressed and the store completes with status 3 (skipped). Otherwise the
tile is written and its new signature is saved. The base holds none of this
logic, and everything in this section applies to the final drop only. The
block outline, the pins and the slice placement are those of the base. Slice
pins may be added.

With skip disabled (SIG_CONTROL bit 0 at 0 when the store is dispatched) a
store makes no CRC pass and no signature access, and it completes with
status 0 or 2 as in the base. It still reads whole buffer words and presents
each data AW at the pull of the burst's first beat, as every store of the
drop does, which changes neither its data nor its burst order. Illegal
commands are not changed by the drop, and loads only in the pace of their
reads (section Read pacing).

Signature table
~~~~~~~~~~~~~~~

Each ``cmd_tile_id`` has a 32-byte entry at ``SIG_BASE + 32 * cmd_tile_id``,
so the table spans 2 MB. An entry holds the signature in bits 31:0 and a
valid bit in bit 32, and it is read and written as one beat. The reserved
invalid value is the all-zero entry, so a table cleared to zero holds no
match. The layout is a proposal that awaits the driver team's approval. It
is given in full, with the rules that software must keep, in the interface
document, section Signature skip.

Slice CRC
~~~~~~~~~

The CRC is the CRC-32 of IEEE 802.3, as computed by zlib:

* polynomial 0x04C11DB7, with input and output reflected
* initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF

A slice covers the buffer words of the store's slot and planes in its
stripe, in this order:

* for each plane of the command (plane p, then p+1 for RGBA16F)
* for qy from 0 to 15
* for bank 0, then bank 1
* the 16 bytes of the 128-bit word, bits 7:0 first and bits 127:120 last,
  so that with the reflected input the word enters from bit 0 to bit 127

Each plane gives 32 words (512 bytes) per slice, and an RGBA16F tile gives
1,024 bytes. Inside a word the byte order puts pixel (2qx, 2qy) first, then
(2qx+1, 2qy), (2qx, 2qy+1) and (2qx+1, 2qy+1), each least significant byte
first. The CRC covers the buffer form of the pixels, not the memory form:

* RGBA8 and RGB10A2 pixels are covered as they are held, so the CRC covers
  the bytes that memory would receive.
* RGB565 pixels are covered as the 32-bit RGBA8 words of the buffer, before
  packing. Two buffers that pack to the same memory tile can therefore give
  different signatures, which costs a write and never a wrong skip.
* RGBA16F pixels are covered as plane p (R and G) for the whole stripe, and
  then plane p+1 (B and A).
* Row-linear and Morton tiles are covered in the same buffer order. The
  descriptor tells them apart.

The CRC pass reads each word whole, both macros of the bank in one access,
and the slice takes one 128-bit word a cycle into its CRC. A pass over one
plane is therefore 32 cycles at the least, with each bank read in alternate
cycles. Each bank holds one word read ahead of the CRC, so a bank that blend
traffic holds for a cycle does not stop the reads of the other bank. The
CRC logic may be split into pipeline stages, provided that the value is the
one defined here.

Combine and compare
~~~~~~~~~~~~~~~~~~~

The top computes the signature once a tile, as the same CRC-32 over a
40-byte string in this order:

========  ====================================================
Bytes     Content, least significant byte first
========  ====================================================
0 to 31   the eight slice CRCs, slice 0 first, four bytes each
32 to 36  ``cmd_addr[39:0]``
37 to 38  ``cmd_pitch[15:0]``
39        ``{5'b00000, cmd_morton, cmd_format[1:0]}``
========  ====================================================

The descriptor keeps a tile stored in another place, pitch, order or format
from matching. ``cmd_pitch`` is included as given, even for a Morton tile.
A match is taken as equal content. Changed content gives an equal signature
with a chance near 1 in 2^32, and that tile then keeps its old data in
memory.

The combine and compare are registered. With the last ``crc_done`` at the
slice pins in cycle u:

* each slice's ``crc_value`` is captured beside its column, valid in u + 1
* the combine takes 8 bytes of the string a step in five registered steps,
  the last valid in u + 6
* the entry is held in a register two cycles after its R beat, and must be
  held by u + 6
* the compare is registered, and its result is valid in u + 7

Worked examples
~~~~~~~~~~~~~~~

The CRC of the ASCII string ``123456789`` (bytes 0x31 to 0x39) is
0xCBF43926.

For the combine, take an RGBA8 store of a row-linear tile at
``cmd_addr`` 0x0000080000 with ``cmd_pitch`` 128, whose buffer pixel (x, y)
is ``0xFF000000 | (y << 8) | x`` (R = x, G = y, B = 0, A = 255). The 512
bytes of slice 0 begin ``00 00 00 ff 01 00 00 ff 00 01 00 ff 01 01 00 ff``
(the quad at qx = 0, qy = 0), and the slice CRCs are:

=====  ==========  =====  ==========
Slice  CRC         Slice  CRC
=====  ==========  =====  ==========
0      0x18123FC9  4      0x938C795A
1      0xA1916CDD  5      0x2A0F2A4E
2      0xB0659FA0  6      0x3BFBD933
3      0x09E6CCB4  7      0x82788A27
=====  ==========  =====  ==========

The 40-byte string is, in hex and in order:

::

    c93f1218 dd6c91a1 a09f65b0 b4cce609 5a798c93 4e2a0f2a 33d9fb3b 278a7882
    0000080000 8000 00

Its CRC, the signature, is 0x9B2977E9. Its entry holds 0x9B2977E9 in bits
31:0 and 1 in bit 32.

The descriptor bytes of that example read the same in either byte order, so
a second example changes every one of them. The same buffer pixels, and so
the same slice CRCs, are stored as RGB10A2 to a row-linear tile at
``cmd_addr`` 0x1234567880 with ``cmd_pitch`` 0x1000. The string then ends in

::

    8078563412 0010 01

and the signature is 0x5350BDED.

Sequence of a store
~~~~~~~~~~~~~~~~~~~

A store samples SIG_CONTROL bit 0 and SIG_BASE when it is dispatched, and
keeps them to its end. Cycles below are core cycles, and the cycle of a
transfer is the one in which it is at the unit's pins. With skip enabled a
store runs as follows:

1. The store is dispatched in cycle d, and the rule c window opens in that
   cycle. The top starts the CRC pass in all slices, with ``crc_valid`` at
   the slice pins in cycle d + 2. Rule 2 is met at dispatch, so the pass may
   read the buffer at once.
2. The signature read (ID 2) issues once rule a allows it, alongside the CRC
   pass.
3. When all eight slice CRCs and the entry have arrived, the top combines
   and compares (section Combine and compare).
4. On a match, with no rule c hit recorded by the compare, the store writes
   nothing. It completes with status 3 once the store ahead of it has
   completed.
5. Otherwise the invalid value is written into the entry (ID 1). Once its
   response is back and OKAY, the store sets up the slices (``st_setup_``),
   and the write pass reads the buffer again and runs the data writes
   (ID 0) as in the base.
6. Once all data write responses are back and OKAY, and no rule c hit has
   been recorded, the new entry is written (ID 1). The completion follows
   its response, with status 0.

In the base a tile's data AWs are presented as soon as the tile is set up,
so the AW channel can run a whole tile ahead of W, and a signature beat would
wait behind the next tile's data. In the final drop a data AW is presented
in the cycle in which the pull of its burst's first beat is decided. A
signature write takes the place of a pull at the next burst boundary (or at
once when no burst is being pulled), with its AW in that cycle, and its beat
enters the write data FIFO behind the beats pulled before it. When an AW is
first presented, at most seven W beats of earlier AWs are therefore still to
be transferred (six reserved FIFO entries and the W output register).

The drop adds three rules to the four of section Ordering:

a. A store's signature read waits until every earlier store with skip
   enabled and the same entry address has matched, has received the
   response of its last write, or has completed. The entry address is
   ``SIG_BASE + 32 * cmd_tile_id``, each store with its own sampled base.
b. No data write of a tile issues before the invalid value's response is
   back, and the new entry is written only after all data responses of the
   tile are back and OKAY.
c. A blend write to the store's slot and one of its planes is a hit when it
   is transferred in the window, from cycle d to cycle e. Cycle e is the
   compare on a match, the cycle of an error response to the invalid value
   on B, or else the cycle in which the top decides the pull of the tile's
   last share. The blend router records a hit against the store by the end
   of cycle t + 2 for a write transferred in cycle t. A hit recorded by the
   compare forces the write path, and any hit drops the final write, so the
   entry stays invalid.

Rule a compares entries, not memory ranges, because neighbouring tiles of a
row-linear surface overlap (at a pitch of 4096 the tiles at A and A + 128
do), and the interface document requires a memory tile to be written under
one tile ID. Rule b keeps a store cut by a reset or a write error from
leaving an entry that would suppress its repair. Rule c keeps a tile whose
buffer changed after its CRC from being skipped in the next frame.

A blend write transferred in cycle d - 1 or earlier is in its bank queue by
the end of d + 1. The first CRC grant of a bank comes in d + 3 at the
earliest, the cycle after ``crc_valid`` is at the slice pins, and the queue
drains ahead of copies, so the CRC covers the write. The bound is a first
CRC grant at least two cycles after the window opens, which leaves one cycle
of margin. Two assertions in the drop's RTL hold it: the top drives
``crc_valid`` at the slice pins no earlier than d + 2, and the slice grants
no CRC read before the cycle after ``crc_valid`` is at its pins.

The last pull comes after the last buffer read of the write pass, and the
final write is decided more than two cycles after cycle e, so every hit is
recorded in time. The forced write path is a choice. The Murphi model finds
no error without it (the note Murphi models of ordering and the bank
pipeline, section Signature decisions), because a skipped tile leaves memory
with the data that its CRC read.

Rules 1 and 3 count the drop's accesses too:

* A load that shares a slot plane with an earlier store waits until the
  store has matched, has read its last word for the write pass, or has
  completed. The end of the CRC pass does not count, because the write pass
  reads the buffer again. A store whose invalid value gets an error response
  never starts its write pass and releases the load at its completion.
* A load that shares a memory tile with an earlier store waits until the
  store has matched, has all its data write responses back, or has
  completed.

Stores still complete in command order, skipped ones included.

Errors
~~~~~~

=============================  ==============================================
Error response on              Outcome
=============================  ==============================================
the signature read             The entry counts as a mismatch. The invalid
                               value and the data are written, the final
                               write is dropped, and the status is 2.
the invalid value's write      No data write and no final write. The memory
                               tile is unchanged, the entry holds the old
                               entry or the invalid value, and the status
                               is 2.
a data write                   The tile runs to its end as in the base, the
                               final write is dropped and the entry stays
                               invalid. The status is 2.
the final write                The data is written, the entry holds the
                               invalid value or the new entry, and the
                               status is 2.
=============================  ==============================================

These outcomes need a write answered with an error to have taken effect in
full or not at all, which the interface document requires of the L2
(section Signature skip).

Resets
~~~~~~

A core reset abandons a store with no completion, as in the base. Because of
rule b, its memory then holds one of three states:

* the old entry and the old data, when the reset came before the invalid
  value's write took effect
* the invalid entry, with old or new data in each beat of the tile
* the new valid entry and all of the new data, which can only happen once
  the final write has been issued

No later store is therefore skipped against data that does not match its
entry. These states need the L2 and its relay to finish or drop the writes
that they took before the reset, as the interface document requires. Rule a
cannot cover such writes, because the unit forgets the abandoned store.

A register-domain reset alone changes nothing in a store already
dispatched, which keeps its sampled enable and base. Stores dispatched
afterwards see SIG_CONTROL and SIG_BASE at 0, so skip is disabled.

Bank arbitration and slice ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A CRC read is a copy access of the bank, below blend reads and queued blend
writes. Among copy accesses the CRC read goes first, and load writes and
store reads alternate behind it. A pass asks for at most 16 grants a bank per
plane, so it holds the other copies back for a bounded time. In the final
drop a store read takes a whole word, both macros of the bank, into two
staging entries (stripe rows 2qy and 2qy + 1), so a store takes 16 grants a
bank per plane, as the CRC pass does. Passes finish in request order, and at
most two are outstanding, one for each tile of the store engine.

The slice gains these ports, registered inside the slice like the others.
Rule c is detected at the blend router in the top, so no slice port carries
it.

=============  ===  =====  ==================================================
Port           Dir  Width  Meaning
=============  ===  =====  ==================================================
``crc_valid``  in   1      start a CRC pass over one store's slot and planes
``crc_slot``   in   1      tile slot
``crc_plane``  in   2      first plane
``crc_wide``   in   1      two planes (RGBA16F)
``crc_done``   out  1      high for one cycle when the pass has read every
                           word and ``crc_value`` holds its CRC
``crc_value``  out  32     the slice CRC with the final XOR applied, zero
                           while ``crc_done`` is low
=============  ===  =====  ==================================================

New scan chains, if any, use the spare ``m_axi_rdata`` and ``m_axi_wdata`` bits
(56 in the base), with ``SLICE_CHAINS`` and ``TOP_CHAINS`` grown to fit.

Read pacing
~~~~~~~~~~~

The top holds the load engine's reads on AR to one beat a cycle. A counter
adds the beats of every read that enters the AR skid buffer, signature reads
included, and drops by one in each cycle in which it is above zero. A data
or header read of the load engine enters only while the counter is 0 or 1,
so it follows a read of n beats by n cycles at the earliest. A signature
read is never held, and it still goes ahead of a load read that waits.

R carries one beat a cycle, so a load read presented earlier only waits in
the L2, and an L2 that answers oldest first, as the workload's model does,
returns a signature read behind every load beat presented before it.
Without the pacing a compressed load presents its 64 block reads in 64
cycles, and the signature beats of the workload came 70 to 146 cycles after
their AR. With it the load beats ahead of a signature read are those of the
64 cycles before it, and while ``m_axi_rready`` stays high the beat comes
within a few cycles of the 64 that the budget allows (64 to 72 in the
workload). Each cycle with ``m_axi_rready`` low can add one.

The pacing costs no load throughput, because one beat a cycle is the rate
of R. The L2 no longer hides a pause in the load reads, for example while
``m_axi_arready`` is low, behind reads queued earlier.

Throughput with skip
~~~~~~~~~~~~~~~~~~~~

A changed 32-bit tile adds one R beat (its entry) and two W beats (the
invalid value and the new entry) to its 128 data beats. Per bank, a plane of
a tile is 16 words, touched once each by the load, the CRC pass and the
store. Loads still write one stripe row, a half word, per access:

========================  =====  ======
Bank user in 160 cycles   Words  Grants
========================  =====  ======
blend (half the cycles)   80     80
load writes               16     32
CRC reads                 16     16
store reads               16     16
total                     128    144
========================  =====  ======

A bank that blend traffic holds in half of its cycles therefore has 16
grants to spare. In the 64 cycles allowed for a CRC pass such a bank has 32
cycles free of blend, and the CRC takes its 16 first. Loads and stores fall
about three grants a bank behind during the pass and catch up in the rest of
the 160 cycles.

The store engine holds two tiles, so the next tile's CRC pass, signature
read and invalid write must fit into the current tile's write pass. The
budget below follows a stream of changed row-linear RGBA8 tiles (4-beat
bursts) at one tile per 160 cycles, with the workload's read latency of 64
cycles and a write response delay of D cycles (from the last W transfer of a
burst to its ``m_axi_bvalid`` at the pins). Cycle 0 is the first data W beat
of tile n at the pins, and the figures for tile n+1 are the latest allowed,
at D = 24.

==============================================================  =================  =======
Event                                                           Cycle              D = 24
==============================================================  =================  =======
tile n: last data W beat (130 W beats from cycle 0)             129                129
tile n+1: dispatched, 5 cycles after tile n-1's final response  d = 2D - 14        34
tile n+1: ``crc_valid`` at the slice pins                       d + 2              36
tile n+1: signature read on AR                                  d + 4              38
tile n+1: ``crc_done`` from the last slice                      d + 66             100
tile n+1: signature on R, 64 cycles after AR                    d + 68             102
tile n+1: compare result                                        d + 73             107
tile n+1: invalid value's W beat taken                          d + 84             118
tile n+1: its response on B                                     d + 84 + D         142
tile n: last data response on B                                 129 + D            153
tile n+1: first data W beat                                     d + 102 + D        160
tile n: final entry's W beat taken                              141 + D            165
tile n: final response on B                                     141 + 2D           189
tile n: ``cpl_valid``                                           145 + 2D           193
tile n+2: dispatched                                            160 + d            194
==============================================================  =================  =======

The allowances that the RTL must meet are the differences in the second
column. The CRC pass gets 64 cycles, twice its minimum, because blend takes
up to half of the bank cycles. A signature beat waits for at most three
pulls to end a 4-beat burst, and a pull reaches the W pins seven cycles
after it is decided, so the invalid value's beat gets 11 cycles from the
compare result and the final entry's beat 12 from the last data response. A
first data beat gets 18 cycles from the invalid value's response, through
the slice setup, the first share and the pull. The completion gets 4 cycles
from the final response, through the B input register, the store engine's
completion register, the completion queue and the completion buffer.

The signature beat at d + 68 assumes the read pacing and ``m_axi_rready``
high. In a stream where every other tile matches, the matched tile holds
the second engine entry, so the next changed tile is dispatched only 5
cycles after the final response of the changed tile ahead. A changed and a
matched tile then take 248 + 3D cycles together, 320 at D = 24, with no
cycle to spare. The workload's third phase runs this stream.

The first data beat of tile n+1 comes at ``88 + 3D``, so the target holds for
D of 24 or less, and a longer delay stretches a changed tile to ``88 + 3D``
cycles (208 at D = 40). The interface document states the limit as a
requirement on the L2. The workload's L2 model answers a write one cycle
after its last beat, and at that delay the W channel sets the pace at about
130 cycles a tile. The workload also runs at D = 24, where the budget has
no cycle to spare.

A matching tile uses no W beats. It reaches its compare at d + 73 and
completes once the store ahead of it has completed. With skip enabled the
workload must still give ``tile_cycles`` of 160 or less and
``blend_read_cycles`` of 6.

Two costs are known and kept:

* If the drop's RTL keeps the base's half-word store reads, a store takes
  32 grants a bank and the table comes to 160 of 160, so ``tile_cycles``
  cannot be under 160 with blend in half of a bank's cycles. If the CRC
  also takes plain turns with the other copies, it gets about 10 of 30 free
  grants in a 60-cycle window, ``crc_done`` comes near d + 98, and the first
  data beat of tile n+1 at about ``120 + 3D``, which meets 160 only for D of
  13 or less.
* The command queue still dispatches in order, so a load held by rule 1
  holds the stores behind it. In a stream of a store from slot 0, a load
  into slot 0, a store from slot 1, a load into slot 1 and so on, each load
  waits for the write pass of the store ahead, which now follows the CRC
  pass, the signature read and the invalid value's response. A store then
  takes about 220 + D cycles against about 140 in the base (221 at the
  workload's D = 1, 244 at D = 24). The workload runs this stream with skip
  enabled and prints its figure apart from ``tile_cycles``.

Size and floorplan
~~~~~~~~~~~~~~~~~~

The drop adds about 1,900 cells to each slice. At the top the registered
combine above needs about 420 new flops and, for an 8-byte step, about
1,390 XOR2 gates before sharing, so the top's share comes to about 2,300
cells and not the 1,300 of the trial estimate. With the base figures of
section Sizes (a slice of about 21,700 cells and a top of about 15,700) the
base is about 8 x 21,700 + 15,700 = 189,300 cells and the final about
8 x 23,600 + 18,000 = 206,800, not the 208,000 and 225,000 of the trial
estimates. The top as synthesized is near 27,000 cells
(runs/top-restructure.rst), and its share of the drop is under 9% of that.

At the base's 7 staging rows the drop adds 2,254 cells to the slice (18,795
against 16,541) and 4,764 to the top (31,491 against 26,727) as synthesized,
twice the trial estimate's 8%, and the starting utilization comes to 57.2% of
the core against the base's 51.0%. Of the top's share, 1,242 are flops (965 in the
signature unit, most of them the 512 CRC captures) and 3,522 are logic
cells, among them the combine's XOR network (not counted apart).

``STAGE_ROWS`` is the parameter that brings the drop to 55%, and the drop
sets it to 6 (``eco/05-stage-rows.patch``). The slice then synthesizes to
17,766 cells and the drop starts at 55.2% of the core. The workload gives
130 cycles a tile, 136 with skip and 153 with skip at D = 24. At 5 rows the
drop would start at 53.0%.

The top depends on the depth only through the reset value of the load
engine's slice credits, bit 0 of which is 0 at 6 rows and 1 at 7. A top
synthesized and placed anew at 6 rows came out 207 cells larger, placed its
blend read gather in the channel over column 2, and did not route
(runs/31-drop-stage-rows.rst). The drop's top is therefore the routed
7-row top with a functional ECO: each credit's bit-0 OR with the asserted
reset becomes an AND with its inverse, from one new inverter, and the same
edit is made on the synthesized netlist, which is proved equal to the 6-row
RTL (runs/33-drop-top-eco.rst).

The sequencer takes the skip enable and the signature entry address through
one register each (``eco/07-skip-enable.patch``), since a register-domain
reset changes both at one ``clk_reg`` edge and a store must take both from
before that edge or both from after it. The routed top took the enable
through two registers, so the same ECO also connects ``skip_q`` to the net
at the first register's input and removes that register, with the inverter
behind it, and closes its scan chain over it (runs/34-drop-skip-enable.rst).
The 7-row top is laid out in a second drop tree that holds every patch but
these two.

The captures belong beside the CRC pins, which are on the slice's north edge
(section Room for the late drop): the far row's in the die's north margin
and the near row's in the top rows of the strip. In flow-53 the placer put
them all in the strip. Each row's captures and word select now stand in a
kept module (``u_signature.u_near`` and ``u_signature.u_far``), and the far
word's pick is registered beside it a cycle ahead, so the far captures stand
in the north margin (flow-54). The combine, the compare,
the AR and AW address muxes, the signature beat insert, the capture of ID 2
beats, SIG_BASE_LO, SIG_BASE_HI, SIG_CONTROL, SKIP_COUNT and its snapshot are
tied to logic at the pins and stand in the strip.
