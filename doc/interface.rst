Promontory-TLSU interface
=========================

``tlsu_top`` sits beside the blend and load/store cluster, which abuts its
south edge, relays its L2 traffic and drives its blend, command and register
ports. All 1,208 signal pins are on that edge. They are placed west to east in
the order of the port tables below, group after group and row after row, and
every bus runs in ascending bit order so that it crosses the boundary
straight. The pin order of the floorplan is generated from these tables, so
their first column holds the port name exactly as in the RTL and the width
column the bit count. The design behind the ports is in the Promontory-TLSU
specification, cited below as the specification.

Every input reaches its first register through no more than a decode, a
skid buffer's select or the reset qualifier, and every output comes straight
from a register. The exceptions are ``m_axi_wdata``, which passes the scan
mux after its output register, and ``s_axil_bready`` and ``s_axil_rready``,
which reach the response valid registers through one gate. Every other
AXI4-Lite input, ``s_axil_aresetn`` included, is registered at the pins.
Stage 0 registers at the pins take their valid qualified by the ``rst_n``
pin.

Pin groups and budgets
----------------------

Delays are the neighbour's share of the clock period at our pins. The share
left for our own path from pin to first register, or from last register to
pin, is the period less the delay and the 28 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 24 8 14 12 12 14

   * - Group (west to east)
     - Pins
     - Clock
     - Input delay
     - Output delay
     - Left for us
   * - AXI4 write
     - 370
     - ``clk``
     - 470 ps
     - 470 ps
     - 445 ps
   * - AXI4 read
     - 336
     - ``clk``
     - 470 ps
     - 470 ps
     - 445 ps
   * - clock and reset
     - 2
     - ``clk``
     - 470 ps (``rst_n``)
     -
     - 445 ps
   * - blend write
     - 141
     - ``clk``
     - 380 ps
     - 380 ps
     - 535 ps
   * - blend read
     - 141
     - ``clk``
     - 380 ps
     - 380 ps
     - 535 ps
   * - command and completion
     - 102
     - ``clk``
     - 425 ps
     - 425 ps
     - 490 ps
   * - AXI4-Lite
     - 114
     - ``clk_reg`` (``clk_reg_phase``: ``clk``)
     - 945 ps
     - 945 ps (``clk_reg_phase``: 470 ps)
     - 913 ps (``clk_reg_phase``: 445 ps)
   * - test
     - 2
     - held constant in each mode
     -
     -
     -
   * - total
     - 1,208
     -
     -
     -
     -

``clk_reg`` is the register clock, ``clk`` divided by two inside the unit
(1,886 ps). The AXI4-Lite ports are timed against it. ``clk_reg_phase`` is a
core-clock output and takes the 470 ps budget of the other core-clock
control pins (``rst_n``). ``test_mode`` and
``scan_en`` are held by case analysis, so they carry no budget. In the shift
mode the chains on ``m_axi_rdata`` and ``m_axi_wdata`` shift at 10 ns.

Ports
-----

Directions are seen from ``tlsu_top``. Every port is a scalar or a packed
vector with bit 0 the least significant.

.. list-table:: AXI4 write (370 pins)
   :header-rows: 1
   :widths: 24 6 6 8 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``m_axi_awvalid``
     - out
     - 1
     - ``clk``
     - write address valid
   * - ``m_axi_awready``
     - in
     - 1
     - ``clk``
     - write address ready
   * - ``m_axi_awid``
     - out
     - 4
     - ``clk``
     - 0 for data, 1 for a signature entry (final drop only)
   * - ``m_axi_awaddr``
     - out
     - 40
     - ``clk``
     - byte address of the burst
   * - ``m_axi_awlen``
     - out
     - 8
     - ``clk``
     - beats less one
   * - ``m_axi_awsize``
     - out
     - 3
     - ``clk``
     - always 5 (32 bytes)
   * - ``m_axi_awburst``
     - out
     - 2
     - ``clk``
     - always 1 (INCR)
   * - ``m_axi_awlock``
     - out
     - 1
     - ``clk``
     - always 0
   * - ``m_axi_awcache``
     - out
     - 4
     - ``clk``
     - CONFIG awcache
   * - ``m_axi_awprot``
     - out
     - 3
     - ``clk``
     - CONFIG awprot
   * - ``m_axi_awqos``
     - out
     - 4
     - ``clk``
     - CONFIG awqos
   * - ``m_axi_wvalid``
     - out
     - 1
     - ``clk``
     - write data valid
   * - ``m_axi_wready``
     - in
     - 1
     - ``clk``
     - write data ready
   * - ``m_axi_wdata``
     - out
     - 256
     - ``clk``
     - write beat (with ``test_mode`` high, bit k is the output of scan
       chain k)
   * - ``m_axi_wstrb``
     - out
     - 32
     - ``clk``
     - always all ones
   * - ``m_axi_wlast``
     - out
     - 1
     - ``clk``
     - last beat of the burst
   * - ``m_axi_bvalid``
     - in
     - 1
     - ``clk``
     - write response valid
   * - ``m_axi_bready``
     - out
     - 1
     - ``clk``
     - write response ready
   * - ``m_axi_bid``
     - in
     - 4
     - ``clk``
     - write response ID
   * - ``m_axi_bresp``
     - in
     - 2
     - ``clk``
     - write response, where SLVERR and DECERR are errors

.. list-table:: AXI4 read (336 pins)
   :header-rows: 1
   :widths: 24 6 6 8 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``m_axi_arvalid``
     - out
     - 1
     - ``clk``
     - read address valid
   * - ``m_axi_arready``
     - in
     - 1
     - ``clk``
     - read address ready
   * - ``m_axi_arid``
     - out
     - 4
     - ``clk``
     - 0 for data, 1 for a compressed tile's header, 2 for a signature
       entry (final drop only)
   * - ``m_axi_araddr``
     - out
     - 40
     - ``clk``
     - byte address of the burst
   * - ``m_axi_arlen``
     - out
     - 8
     - ``clk``
     - beats less one
   * - ``m_axi_arsize``
     - out
     - 3
     - ``clk``
     - always 5 (32 bytes)
   * - ``m_axi_arburst``
     - out
     - 2
     - ``clk``
     - always 1 (INCR)
   * - ``m_axi_arlock``
     - out
     - 1
     - ``clk``
     - always 0
   * - ``m_axi_arcache``
     - out
     - 4
     - ``clk``
     - CONFIG arcache
   * - ``m_axi_arprot``
     - out
     - 3
     - ``clk``
     - CONFIG arprot
   * - ``m_axi_arqos``
     - out
     - 4
     - ``clk``
     - CONFIG arqos
   * - ``m_axi_rvalid``
     - in
     - 1
     - ``clk``
     - read data valid
   * - ``m_axi_rready``
     - out
     - 1
     - ``clk``
     - read data ready, low while the target slices lack staging room
   * - ``m_axi_rid``
     - in
     - 4
     - ``clk``
     - read data ID, used to route the beat
   * - ``m_axi_rdata``
     - in
     - 256
     - ``clk``
     - read beat (with ``test_mode`` high, bit k is the input of scan
       chain k)
   * - ``m_axi_rresp``
     - in
     - 2
     - ``clk``
     - read response, where SLVERR and DECERR are errors
   * - ``m_axi_rlast``
     - in
     - 1
     - ``clk``
     - last beat of the burst

.. list-table:: clock and reset (2 pins)
   :header-rows: 1
   :widths: 24 6 6 8 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 943 ps in the functional mode, 10 ns in the shift mode
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, synchronous and active low, which is also the reset of
       the AXI4 interface, the blend port and the command port

.. list-table:: blend write (141 pins)
   :header-rows: 1
   :widths: 24 6 6 8 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``blend_wr_valid``
     - in
     - 1
     - ``clk``
     - write request valid
   * - ``blend_wr_ready``
     - out
     - 1
     - ``clk``
     - write request ready, registered
   * - ``blend_wr_slot``
     - in
     - 1
     - ``clk``
     - tile slot
   * - ``blend_wr_plane``
     - in
     - 2
     - ``clk``
     - 32-bit plane
   * - ``blend_wr_quad``
     - in
     - 8
     - ``clk``
     - quad index ``{qy[3:0], qx[3:0]}``
   * - ``blend_wr_data``
     - in
     - 128
     - ``clk``
     - the quad's four pixels in buffer word layout

.. list-table:: blend read (141 pins)
   :header-rows: 1
   :widths: 24 6 6 8 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``blend_rd_valid``
     - in
     - 1
     - ``clk``
     - read request, taken in every cycle it is high
   * - ``blend_rd_slot``
     - in
     - 1
     - ``clk``
     - tile slot
   * - ``blend_rd_plane``
     - in
     - 2
     - ``clk``
     - 32-bit plane
   * - ``blend_rd_quad``
     - in
     - 8
     - ``clk``
     - quad index ``{qy[3:0], qx[3:0]}``
   * - ``blend_rd_rvalid``
     - out
     - 1
     - ``clk``
     - read data valid, exactly 6 cycles after the request
   * - ``blend_rd_rdata``
     - out
     - 128
     - ``clk``
     - the quad in buffer word layout, zero while ``blend_rd_rvalid`` is
       low

.. list-table:: command and completion (102 pins)
   :header-rows: 1
   :widths: 24 6 6 8 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``cmd_valid``
     - in
     - 1
     - ``clk``
     - command valid
   * - ``cmd_ready``
     - out
     - 1
     - ``clk``
     - command ready, registered, high while a queue entry is free
   * - ``cmd_op``
     - in
     - 1
     - ``clk``
     - 0 load (memory to buffer), 1 store (buffer to memory)
   * - ``cmd_slot``
     - in
     - 1
     - ``clk``
     - tile slot
   * - ``cmd_plane``
     - in
     - 2
     - ``clk``
     - first 32-bit plane
   * - ``cmd_format``
     - in
     - 2
     - ``clk``
     - 0 RGBA8, 1 RGB10A2, 2 RGB565, 3 RGBA16F
   * - ``cmd_morton``
     - in
     - 1
     - ``clk``
     - 1 Morton layout, 0 row-linear (ignored when ``cmd_compressed`` is 1)
   * - ``cmd_compressed``
     - in
     - 1
     - ``clk``
     - 1 compressed layout (loads only)
   * - ``cmd_addr``
     - in
     - 40
     - ``clk``
     - tile base address A in bytes
   * - ``cmd_pitch``
     - in
     - 16
     - ``clk``
     - row pitch in bytes, row-linear only
   * - ``cmd_tile_id``
     - in
     - 16
     - ``clk``
     - returned with the completion
   * - ``cpl_valid``
     - out
     - 1
     - ``clk``
     - completion valid
   * - ``cpl_ready``
     - in
     - 1
     - ``clk``
     - completion ready
   * - ``cpl_tile_id``
     - out
     - 16
     - ``clk``
     - the command's ``cmd_tile_id``
   * - ``cpl_status``
     - out
     - 2
     - ``clk``
     - 0 okay, 1 illegal command or reserved block mode, 2 bus error,
       3 skipped (final drop only, never returned by the base)

.. list-table:: AXI4-Lite (114 pins)
   :header-rows: 1
   :widths: 24 6 6 8 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``s_axil_awvalid``
     - in
     - 1
     - ``clk_reg``
     - write address valid
   * - ``s_axil_awready``
     - out
     - 1
     - ``clk_reg``
     - write address ready, registered, high for one ``clk_reg`` cycle at
       most (section Registers)
   * - ``s_axil_awaddr``
     - in
     - 12
     - ``clk_reg``
     - register byte address, bits [1:0] ignored
   * - ``s_axil_awprot``
     - in
     - 3
     - ``clk_reg``
     - ignored
   * - ``s_axil_wvalid``
     - in
     - 1
     - ``clk_reg``
     - write data valid
   * - ``s_axil_wready``
     - out
     - 1
     - ``clk_reg``
     - write data ready, registered, high for one ``clk_reg`` cycle at
       most (section Registers)
   * - ``s_axil_wdata``
     - in
     - 32
     - ``clk_reg``
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``clk_reg``
     - byte enables, honoured byte by byte
   * - ``s_axil_bvalid``
     - out
     - 1
     - ``clk_reg``
     - write response valid
   * - ``s_axil_bready``
     - in
     - 1
     - ``clk_reg``
     - write response ready
   * - ``s_axil_bresp``
     - out
     - 2
     - ``clk_reg``
     - OKAY, or SLVERR for an unmapped address
   * - ``s_axil_arvalid``
     - in
     - 1
     - ``clk_reg``
     - read address valid
   * - ``s_axil_arready``
     - out
     - 1
     - ``clk_reg``
     - read address ready, registered, high for one ``clk_reg`` cycle at
       most (section Registers)
   * - ``s_axil_araddr``
     - in
     - 12
     - ``clk_reg``
     - register byte address, bits [1:0] ignored
   * - ``s_axil_arprot``
     - in
     - 3
     - ``clk_reg``
     - ignored
   * - ``s_axil_rvalid``
     - out
     - 1
     - ``clk_reg``
     - read data valid
   * - ``s_axil_rready``
     - in
     - 1
     - ``clk_reg``
     - read data ready
   * - ``s_axil_rdata``
     - out
     - 32
     - ``clk_reg``
     - read data, 0 with SLVERR
   * - ``s_axil_rresp``
     - out
     - 2
     - ``clk_reg``
     - OKAY, or SLVERR for an unmapped address
   * - ``s_axil_aresetn``
     - in
     - 1
     - ``clk_reg``
     - reset of the AXI4-Lite interface and of CONFIG, synchronous, active
       low
   * - ``clk_reg_phase``
     - out
     - 1
     - ``clk``
     - high in exactly the core cycles that end on a ``clk_reg`` rising edge

.. list-table:: test (2 pins)
   :header-rows: 1
   :widths: 24 6 6 8 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``test_mode``
     - in
     - 1
     - 
     - 0 in the functional mode and 1 in the shift mode, where ``clk_reg``
       is ``clk`` and the chains use ``m_axi_rdata`` and ``m_axi_wdata``
   * - ``scan_en``
     - in
     - 1
     - 
     - scan enable of every flop and test enable of every clock gate,
       0 in the functional mode and 1 in the shift mode

Handshakes
----------

The ``cmd_``, ``cpl_`` and ``blend_wr_`` ports follow the AXI valid and ready
rules, like the two AXI interfaces. A transfer takes place at the rising
edge of ``clk`` ending a cycle in which valid and ready are both high and
``rst_n`` is high. The unit takes no transfer in a cycle with ``rst_n`` low,
and neither does any other party on these ports, because they all share
``rst_n``. AXI4-Lite transfers take place at ``clk_reg`` rising edges only,
which end the core cycles marked by ``clk_reg_phase``.

Commands and completions
------------------------

The command queue holds four commands. The sequencer takes the oldest into
its own head register, where it is decoded and compared with the tiles in
flight, and commands leave the head in order. A legal command goes to the
load engine or the store engine, each of which holds up to two tiles. The
head waits while its engine is full or while one of the ordering rules holds
it (the specification, section Ordering), and the commands behind it wait
too. The queue's four entries fill behind a fifth command that waits at the
head in the sequencer. While both tiles of an engine are held (for loads, by
``m_axi_arready`` low), seven commands of that direction are therefore
accepted. An illegal command (the specification, section Alignment and
illegal commands) takes no engine entry, touches neither memory nor the
buffer, and completes with status 1.

Every command gets exactly one completion, which carries its
``cmd_tile_id``. The rules for completions are:

* Completions of one direction return in command order, illegal commands
  included. Between loads and stores the order is free.
* A load completes when its last pixel has been written into the buffer.
* A store completes when every write response of the tile is back.
* A tile that saw SLVERR or DECERR on any of its beats or responses runs
  to its end and completes with status 2. A load that did so leaves its slot
  planes undefined, and a store that did so leaves its memory tile undefined.
* A compressed load's header beat that carries SLVERR or DECERR is used as
  returned, and the load completes with status 2, also when the header shows
  a reserved mode.
* In the final drop a store with skip enabled whose signature matches
  writes nothing and completes with status 3 (section Signature skip).
* A completion queue holds completions while ``cpl_ready`` is low. When it
  is full, the engines stop.

L2 master
---------

Every burst has size 5 (32 bytes), INCR type, lock 0 and no more than 8
beats, and none crosses a 4 KB boundary. Cache, protection and QoS come from
CONFIG. Data writes use ID 0 and all strobes. Reads use ID 0 for tile data and
ID 1 for the header of a compressed tile. The unit issues the bursts of one
tile in the order that the specification gives (section Memory layouts),
and the next tile's bursts right after. The header of a compressed load is
read as soon as the load is settled at the head of the command queue, is
legal and is held by no ordering rule. That read can therefore appear on AR
while up to two earlier loads still stream their data, and before the load
is dispatched. The load's data reads follow once the header is back. R
beats of IDs 0 and 1 may arrive interleaved in any way that AXI4 allows, and
the unit routes them by ``m_axi_rid``. W beats follow the order of their
AW requests. Bursts of up to two tiles per direction can be outstanding.
The signature accesses of the final drop are in section Signature skip.

Registers
---------

The registers sit in the ``clk_reg`` domain. They are 32 bits wide at byte
addresses. The rows marked final drop exist only in the final drop. In the
base every address from 0x020 up is unmapped, and in the final drop every
address from 0x030 up.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 12 58

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x544C5301
     - constant
   * - 0x004
     - CONFIG
     - RW
     - 0x00000033
     - [3:0] arcache, [7:4] awcache, [10:8] arprot, [14:12] awprot,
       [19:16] arqos, [23:20] awqos, other bits read 0
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] a tile of the load engine, [1] a tile of the store engine, is
       between its dispatch and its completion, [2] a command waits in the
       command queue or at its head in the sequencer
   * - 0x00C
     - LOAD_COUNT
     - RO
     - 0
     - loads completed with status 0
   * - 0x010
     - STORE_COUNT
     - RO
     - 0
     - stores completed with status 0
   * - 0x014
     - ERROR_COUNT
     - RO
     - 0
     - completions with status 1 or 2
   * - 0x018
     - LAST_ERROR
     - RO
     - 0
     - [15:0] tile ID, [17:16] status of the latest completion with status
       1 or 2
   * - 0x01C
     - CLEAR
     - WO
     - 
     - writing 1 to bit 0 clears the counters (SKIP_COUNT included in the
       final drop) and LAST_ERROR
   * - 0x020
     - SIG_BASE_LO
     - RW
     - 0
     - final drop: [31:5] SIG_BASE[31:5], [4:0] read 0
   * - 0x024
     - SIG_BASE_HI
     - RW
     - 0
     - final drop: [7:0] SIG_BASE[39:32], other bits read 0
   * - 0x028
     - SIG_CONTROL
     - RW
     - 0
     - final drop: [0] skip enable, other bits read 0
   * - 0x02C
     - SKIP_COUNT
     - RO
     - 0
     - final drop: stores completed with status 3

* CONFIG is register-domain state, and so are SIG_BASE_LO, SIG_BASE_HI and
  SIG_CONTROL in the final drop. Only ``s_axil_aresetn`` resets them.
  STATUS, the counters and LAST_ERROR are core-domain state that ``rst_n``
  clears.
* A completion counts in the cycle in which it is handed over
  (``cpl_valid`` and ``cpl_ready`` high). The counters are 32 bits and wrap.
* A write to a read-only register, and a read of CLEAR, answers OKAY and
  does nothing (reads return 0). An unmapped address answers SLVERR, with
  read data 0.
* Every AXI4-Lite input but the two response readies is registered at the
  pins, so the unit sees a transfer one ``clk_reg`` cycle after it. Each of
  ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` is high for
  one ``clk_reg`` cycle at most and then low until the unit has seen whether
  a transfer took place and, if one did, until its holding register is free
  again. Each of these channels therefore takes at most one transfer every
  two ``clk_reg`` cycles.
* AW and W are taken into holding registers independently. The write is
  performed, and ``s_axil_bvalid`` rises, at the second ``clk_reg`` edge
  after the later of the two transfers or at the first edge after the
  previous B transfer, whichever is later.
* Reads are answered in order, one R per AR. ``s_axil_rvalid`` rises, and
  the read data is loaded, at the second ``clk_reg`` edge after the AR
  transfer or at the first edge after the previous R transfer, whichever is
  later.

Signature skip
--------------

This section belongs to the final drop. A store that is dispatched with
SIG_CONTROL bit 0 set compares the signature of its buffer content with an
entry in memory. On a match it writes nothing and completes with status 3.
The signature and the CRCs behind it are defined in the specification,
section Late drop: tile signature skip. A store dispatched with skip
disabled, a load and an illegal command look at the ports as in the base.

Signature entry
~~~~~~~~~~~~~~~

The table layout is a proposal that awaits the driver team's approval. The
entry of a store is the 32-byte beat at ``SIG_BASE + 32 * cmd_tile_id``,
where SIG_BASE is ``{SIG_BASE_HI[7:0], SIG_BASE_LO[31:5], 5'b00000}``. It
is read with ID 2 and written with ID 1, each time as one burst of one beat
(length 0, size 5, INCR, all strobes), with cache, protection and QoS from
CONFIG like the data.

==========  ==========================================================
Entry bits  Content
==========  ==========================================================
31:0        signature
32          valid
255:33      written as 0 and ignored when read
==========  ==========================================================

The all-zero entry is the invalid value. An entry matches only when bit 32
is 1 and bits 31:0 equal the store's signature. The table must not overlap
a memory tile that a command reads or writes. An entry is only trusted
while its memory tile is written by stores with skip enabled under one
``cmd_tile_id``. Software that writes a tile by other means, or gives its
tile ID to another tile, must first write the invalid value into the entry
or clear SIG_CONTROL bit 0. Software must also keep these rules, because
the enable and base are sampled at dispatch and no port shows which stores
ran with skip enabled:

* Before skip is first enabled, the table, or every entry whose tile ID
  will be used, must hold the invalid value.
* After a write of SIG_CONTROL, SIG_BASE_LO or SIG_BASE_HI, or a
  register-domain reset, the entries of every store that had not completed
  before it must be written with the invalid value.
* A store with skip disabled leaves its entry untouched, so before skip is
  enabled again the entries of the tiles stored in the meantime must be
  written with the invalid value.

With these rules kept, and the L2 keeping the requirements below, a valid
entry always holds the signature of the data in its memory tile (for RGB565,
or a row-linear tile with pitch 0, of the buffer data that was stored). The
testbench checks this after every completion and every reset.

Bus order of a store
~~~~~~~~~~~~~~~~~~~~

A store with skip enabled shows the following order on the bus:

1. The signature read (``m_axi_arid`` 2) appears after the store's command
   transfer. It also follows the last B, or the signature R beat of a
   skipped store, or the completion, of every earlier store with skip
   enabled and the same entry address (rule a). Stores with different
   entries are not ordered by rule a, even where their memory tiles
   overlap.
2. A skipped store presents nothing more, and its completion follows its
   signature R beat.
3. Otherwise the invalid value is written (``m_axi_awid`` 1) after the
   signature R beat. The store's first data address and first data beat
   appear only after the B of the invalid value (rule b).
4. The data bursts (ID 0) follow in the base order.
5. After the B of all data bursts, each OKAY, the new entry is written with
   valid set (ID 1), unless rule c dropped it. The completion follows the
   last B, with status 0 in both cases.

Each signature write has one W beat, and W beats follow the order of their
AW requests. The unit places a signature write between two data bursts, so
its beat can sit between the data bursts of another store. A changed tile
therefore costs one extra R beat and two extra W beats. In the final drop
every store, with skip enabled or not, presents an AW only when the beats
before it are near the W channel: when a data or signature AW is first
presented, at most seven W beats of earlier AWs are still to be transferred.

The order is free in these cases:

* The signature read against the data and header reads of loads on AR.
  R beats of IDs 0, 1 and 2 may interleave in any way that AXI4 allows, and
  the unit routes them by ``m_axi_rid``.
* Signature writes against the data bursts of other stores, within the
  order above.
* B responses of IDs 0 and 1 between each other. Within one ID they follow
  AW order as AXI4 requires, and the unit routes them by ``m_axi_bid``.
* Completions of loads against stores, as in the base. Stores complete in
  command order, skipped ones included.

In the final drop the reads of IDs 0 and 1 are paced to one beat a cycle
where they enter the AR skid buffer (specification, section Read pacing). A
read of ID 0 or 1 enters no earlier than n cycles after a read of n beats of
any ID before it, and a signature read enters as soon as it is ready. Reads
that queued there behind a low ``m_axi_arready`` can be presented back to
back once it rises. The pace changes no order.

Rules and outcomes
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Signature matches and no blend write hit the store (rule c)
     - No data or signature write. Memory and entry keep their content,
       and the status is 3. SKIP_COUNT counts it.
   * - Signature differs, or the entry is invalid
     - Invalid value, data, then the new valid entry. The status is 0, and
       STORE_COUNT counts it. Between the B of the invalid value and the B
       of the new entry, the entry holds the invalid value.
   * - Two stores with skip enabled and the same entry (rule a)
     - The later store reads the entry after the earlier one is finished,
       so it compares against the earlier store's final entry (new, invalid
       or, for a skipped store, unchanged).
   * - Blend write to the store's slot and one of its planes, transferred
       after the command transfer and before the completion transfer
       (rule c)
     - Memory gets old or new data per half word, as in the base. A store
       that would have been skipped may be written instead, with status 0,
       and the entry of a written store may be left invalid. A skipped
       store leaves memory unchanged, and memory then equals the buffer
       content of some cycle x between the command transfer and the first
       presentation of the signature read on AR, with every blend write to
       the store's slot planes transferred before x and none after it.
   * - Blend write transferred before the store's command transfer or after
       its completion transfer
     - Covered by the signature, or no effect on the store.
   * - Load sharing a memory tile with an earlier store
     - The load reads the stored data. For a skipped store that is the
       memory content, which the signature matched.
   * - Load sharing a slot plane with an earlier store
     - The store's signature and data are taken from the buffer before the
       load.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Error response (SLVERR or DECERR) on
     - Outcome
   * - the signature read
     - Treated as a mismatch. The invalid value and the data are written,
       no new entry is written, and the status is 2.
   * - the invalid value's write
     - No data write and no new entry. The memory tile is unchanged, the
       entry holds the old entry or the invalid value, and the status is 2.
   * - a data write
     - The tile runs to its end as in the base, no new entry is written,
       and the status is 2. The entry holds the invalid value.
   * - the new entry's write
     - The data is written, the entry holds the invalid value or the new
       entry, and the status is 2.

A status 2 counts in ERROR_COUNT and LAST_ERROR as in the base.

Requirements on the L2 and its relay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outcomes of this section hold only if the L2 and the relay keep these
rules:

* A write answered with SLVERR or DECERR has taken effect in full or not at
  all, so an entry write leaves the old or the new entry.
* Every write that they accepted before ``rst_n`` fell takes effect or is
  dropped before ``rst_n`` rises. The outcomes need only that such a write
  takes effect in ID order with the writes issued after the reset, or is
  dropped, and the testbench's L2 model checks that form.

The throughput target with skip enabled (160 cycles a tile) also needs a
write response delay of at most 24 cycles, from the last W transfer of a
burst to its ``m_axi_bvalid``. A longer delay is allowed, and a stream of
changed tiles then takes about 88 + 3 x delay cycles a tile (specification,
section Late drop: tile signature skip).

Concurrent requests
-------------------

This section gives the outcome wherever two requests can meet on one
address or resource, or states that the order is free. A load or store is
*in flight* from its command transfer to its completion transfer. Two
commands share a *slot plane* when their slots are equal and their plane sets
intersect, and share a *memory tile* when their byte ranges overlap (the
specification, section Ordering, defines both).

Blend port
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Read of a word presented in a later cycle than the transfer of a
       write to that word
     - Returns the youngest such write's data, whether or not it has
       reached the SRAM.
   * - Read and write transfer of one word in the same cycle
     - The read returns the data before that write (the youngest write
       transferred in an earlier cycle, else the SRAM).
   * - Two writes to one word
     - They take effect in transfer order. There is one write port, so two
       writes never meet in one cycle.
   * - Reads in consecutive cycles
     - Each returns exactly 6 cycles after its request, so data returns in
       request order with no back-pressure.
   * - Write stream against ``blend_wr_ready``
     - Ready may fall in any cycle. A write waits with valid high, and none
       is lost or reordered.

Blend port against copies
~~~~~~~~~~~~~~~~~~~~~~~~~

Blend traffic is not ordered against copies. The unit of old or new data is
a half word of 64 bits (two pixels of one row of one plane), because a copy
writes and reads the buffer one stripe row at a time.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Blend read of a slot plane while a load into it is in flight
     - Each half word returns old or new data. A read presented after the
       load's completion transfer returns new data.
   * - Blend write to a slot plane while a load into it is in flight
     - Each half word ends as the blend write or the load, in free order. A
       write transferred before the load's command transfer is overwritten
       by the load, and one transferred after the completion transfer stays.
   * - Blend read of a slot plane while a store from it is in flight
     - Exact, because a store does not change the buffer.
   * - Blend write to a slot plane while a store from it is in flight
     - Each half word in memory gets old or new data. A write transferred
       before the store's command transfer reaches memory, and one
       transferred after the completion transfer does not.
   * - Blend access to a plane or slot that no copy in flight touches
     - Exact.

Copies
~~~~~~

The four ordering rules give the first four rows. Each outcome holds for
every pair of commands in command order, illegal commands aside.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Store, then load sharing a slot plane
     - The store writes the buffer content from before the load (rule 1).
   * - Load, then store sharing a slot plane
     - The store writes the loaded data (rule 2).
   * - Store, then load sharing a memory tile
     - The load reads the stored data (rule 3).
   * - Load, then store sharing a memory tile
     - The load reads the data from before the store (rule 4).
   * - Two loads sharing a slot plane
     - After both complete, the later load's data is in the buffer.
   * - Two stores sharing a memory tile
     - After both complete, the later store's data is in memory, provided
       that the L2 keeps the order of writes with one ID, as AXI4 requires.
   * - Two loads sharing a memory tile, or two stores sharing a slot plane
     - No interaction.
   * - Copies sharing neither a slot plane nor a memory tile
     - They run at once in both directions.
   * - Completions of a load and a store
     - The order between directions is free. Within one direction
       completions follow command order.
   * - Illegal command among legal ones
     - Its completion keeps its place among the completions of its
       direction. It holds no rule against other commands.

Registers against copies
~~~~~~~~~~~~~~~~~~~~~~~~

CONFIG and CLEAR reach the core directly, and the core samples them at the
``clk_reg`` edge on which they change, so it still sees the old value at
that edge. The register file reads the counters, LAST_ERROR and STATUS from
a core snapshot that loads only in core cycles that do not end on a
``clk_reg`` edge (the specification, section Values between the clocks).
The outcomes below are therefore fixed to the core cycle. Let cycle b be
the first core cycle in which the write's ``s_axil_bvalid`` is high, and
cycle v the first core cycle in which the read's ``s_axil_rvalid`` is high.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - CONFIG write while tiles are in flight
     - A burst first presented on its address channel in cycle b or
       earlier carries the old value, and one first presented from cycle
       b+1 on carries the new value, so one tile can carry both. One burst
       is an exception: when a burst was presented but not yet accepted in
       cycle b-1, the burst presented after it may carry either value.
   * - CLEAR write while completions are handed over
     - A completion handed over in cycle b or earlier is cleared, and one
       handed over from cycle b+1 on is counted from zero.
   * - Counter or LAST_ERROR read while completions are handed over
     - The value counts every completion handed over in cycle v-4 or
       earlier and none handed over later.
   * - STATUS read while tiles run
     - The state of core cycle v-2.
   * - SIG_CONTROL, SIG_BASE_LO or SIG_BASE_HI write while stores wait or
       run (final drop)
     - A store samples the three at its dispatch. It uses the old values
       when it presented an address on the bus before cycle b, and the new
       values when its command was transferred in cycle b or later. Any
       other store may use either. A base written as two registers is
       whole only for stores whose commands follow both writes.
   * - Read and write of CONFIG
     - The read returns the new value when its ``s_axil_rvalid`` rises at a
       later ``clk_reg`` edge than the write's ``s_axil_bvalid``, and the old
       value when it rises at the same edge or earlier. A read whose AR
       transfer follows the write's B transfer therefore returns the new
       value.

Resets
~~~~~~

A reset length and the cycles below are counted as the specification gives
them (section Clocks and resets). Let cycle r be the first core cycle with
``rst_n`` high after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``rst_n`` alone in mid-traffic
     - Queued commands, tiles in flight and completions not yet handed
       over are dropped, with no completion. Memory that an abandoned store
       was writing may hold old and new data, and slot planes that an
       abandoned load was writing are undefined. Blend writes that had not
       yet drained from their bank queue (specification, section Blend
       write) when ``rst_n`` fell may or may not reach the buffer. The rest
       of the buffer keeps its content. Blend reads whose data falls due
       during the reset return nothing. STATUS, the counters and LAST_ERROR
       read 0 afterwards.
   * - Outputs during ``rst_n`` low
     - In the first cycle of the reset the registered outputs still show
       what was registered before it. From the second cycle on,
       ``cmd_ready``, ``blend_wr_ready``, ``m_axi_rready``,
       ``m_axi_bready``, every ``m_axi_*valid``, ``cpl_valid`` and
       ``blend_rd_rvalid`` are low, as is ``clk_reg_phase``.
   * - Register domain during ``rst_n`` low
     - ``clk_reg`` stops low, so no AXI4-Lite transfer takes place. The
       interface and CONFIG keep their state and go on when the reset ends.
   * - ``s_axil_aresetn`` alone in mid-traffic
     - AXI4-Lite transfers in progress are dropped with no response. A
       write performed at the first ``clk_reg`` edge that samples the reset
       low takes effect, and its response is dropped. CONFIG returns to
       0x00000033 at the second ``clk_reg`` edge that samples the reset low.
       Bursts take the reset value as they take a CONFIG write (section
       Registers against copies), with cycle b the core cycle that starts at
       that edge. Copies and blend traffic go on, and the counters keep
       counting.
   * - AXI4-Lite outputs during ``s_axil_aresetn`` low
     - From the ``clk_reg`` cycle after the first edge that samples it low,
       the AXI4-Lite readies and valids are low.
   * - Both resets
     - Both outcomes above. ``s_axil_aresetn`` is sampled only at ``clk_reg``
       edges, which run only while ``rst_n`` is high, so it must stay low
       for three ``clk_reg`` rising edges after ``rst_n`` rises.
   * - First access after ``rst_n``
     - A blend read presented in cycle r or later is taken and returns 6
       cycles later. The registered readies (``cmd_ready``,
       ``blend_wr_ready``, ``m_axi_rready`` and ``m_axi_bready``) are low
       in cycle r and high in cycle r+1, so a transfer presented in cycle r
       is held and taken in cycle r+1. The first ``clk_reg`` rising edge
       ends cycle r+1, with ``clk_reg_phase`` high in that cycle.
   * - First access after ``s_axil_aresetn``
     - Let e be the first ``clk_reg`` edge that samples it high. The
       readies are high in the ``clk_reg`` cycle after e, so a transfer
       presented from e on is taken at the next edge.
   * - Core reset during a register transfer
     - Every ``clk_reg`` edge announced by ``clk_reg_phase`` occurs, even
       when ``rst_n`` falls in the announcing cycle, and no edge occurs
       unannounced. A transfer that the neighbour counts at an announced
       edge is therefore taken by the unit. The transfer then pauses with
       the clock and completes after the reset. A counter read that spans
       the reset may return the value before or after the reset.
   * - ``rst_n`` while a store with skip enabled is between its command
       transfer and its last B (final drop)
     - The store is abandoned with no completion. Its memory tile and
       entry hold the old entry and the old data, or the invalid value with
       old or new data in each beat, or the new valid entry with all of the
       new data. The last case needs the new entry's AW and W transfers
       before the reset. No later store is skipped against data that
       differs from its entry, given the requirements of section
       Requirements on the L2 and its relay.
   * - ``s_axil_aresetn`` alone while stores with skip enabled wait or run
       (final drop)
     - SIG_BASE_LO, SIG_BASE_HI and SIG_CONTROL return to 0 with CONFIG.
       Stores take the reset values as they take a write of them (section
       Registers against copies, with cycle b as for CONFIG above), so a
       store already dispatched finishes with its sampled values and later
       stores run with skip disabled. SKIP_COUNT keeps counting.

Slice ports
-----------

``tlsu_slice`` is hardened and placed eight times. The final drop adds the
CRC ports given in the specification, section Late drop: tile signature
skip. Every slice input and
output is registered inside the slice, and the top drives every slice input
from a register, so each boundary path is one flop-to-flop cycle. The top
drives the load and blend inputs of slices k and k+4 from one column copy of
its registers, and it registers the OR of the same two slices' ``st_data``
and ``bl_rd_data``, each of which is zero while its valid is low. Latencies
count cycles at the slice pins (a signal at the pins in cycle u, the answer
at the pins in cycle u+n).

.. list-table::
   :header-rows: 1
   :widths: 18 6 16 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - from a top register (``rst_n`` one cycle late)
   * - ``scan_en``
     - in
     - 1
     - scan enable
   * - ``scan_in``
     - in
     - SLICE_CHAINS
     - chain inputs, unread in the RTL and stitched later
   * - ``scan_out``
     - out
     - SLICE_CHAINS
     - chain outputs, 0 in the RTL and stitched later
   * - ``ld_valid``
     - in
     - 1
     - a beat share for this slice
   * - ``ld_data``
     - in
     - 256
     - the beat, broadcast to all slices
   * - ``ld_format``
     - in
     - 2
     - format code
   * - ``ld_kind``
     - in
     - 2
     - 0 row-linear, 1 Morton, 2 compressed block
   * - ``ld_block_mode``
     - in
     - 2
     - compressed: 0 constant, 1 base-plus-delta, 2 raw
   * - ``ld_slot``
     - in
     - 1
     - tile slot
   * - ``ld_plane``
     - in
     - 2
     - first plane
   * - ``ld_row``
     - in
     - 5
     - first stripe row that the beat carries
   * - ``ld_lane``
     - in
     - 2
     - row-linear: this slice's 128-bit half (32 b) or 64-bit quarter
       (16 b) of the beat
   * - ``ld_part``
     - in
     - 1
     - quad column ``qx[0]`` (Morton 64 b) or beat 0 or 1 (raw compressed)
   * - ``ld_credit``
     - out
     - 2
     - staging entries freed this cycle (0 to 2), freed in order
   * - ``st_setup_valid``
     - in
     - 1
     - a store tile (every slice gets every setup)
   * - ``st_format``
     - in
     - 2
     - format code
   * - ``st_morton``
     - in
     - 1
     - Morton order
   * - ``st_slot``
     - in
     - 1
     - tile slot
   * - ``st_plane``
     - in
     - 2
     - first plane
   * - ``st_share``
     - out
     - 1
     - one more beat share became ready this cycle
   * - ``st_pull``
     - in
     - 1
     - take the oldest ready share
   * - ``st_valid``
     - out
     - 1
     - share data on ``st_data``, 2 cycles after ``st_pull``
   * - ``st_data``
     - out
     - 256
     - the share in its beat lanes, zero elsewhere and while ``st_valid``
       is low
   * - ``bl_rd_valid``
     - in
     - 1
     - blend read
   * - ``bl_rd_bank``
     - in
     - 1
     - ``qx[0]``
   * - ``bl_rd_addr``
     - in
     - 7
     - ``{slot, plane, qy}``
   * - ``bl_rd_rvalid``
     - out
     - 1
     - 3 cycles after ``bl_rd_valid`` (input register, SRAM, output
       register)
   * - ``bl_rd_data``
     - out
     - 128
     - the word, zero while ``bl_rd_rvalid`` is low
   * - ``bl_wr_valid``
     - in
     - 1
     - blend write
   * - ``bl_wr_bank``
     - in
     - 1
     - ``qx[0]``
   * - ``bl_wr_addr``
     - in
     - 7
     - ``{slot, plane, qy}``
   * - ``bl_wr_data``
     - in
     - 128
     - the word
   * - ``bl_wr_free``
     - out
     - 2
     - per bank, a queue entry drained this cycle
