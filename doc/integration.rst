Promontory-TLSU integration notes
=================================

``tlsu_top`` goes into the shader core as one hard block. A strip of common
logic runs along its south edge, and the eight hardened slices
(``tlsu_slice``, four ``fakeram7_128x64`` macros each) stand above it in two
rows. The blend and load/store cluster abuts the south edge, and every
signal pin faces it. The ports and what is seen at them are in the
Promontory-TLSU interface document, and the design behind them in the
Promontory-TLSU specification.

Every measured figure below comes from the run named beside it
(runs/runs.csv). The newest top routed to GDS is flow-44 (commit f195f45),
which is flow-43 run again from the clock tree with the corrected scan
restitch. Its slices are the slice of the clean run ms-03, whose sign-off is
signoff-10. The whole sign-off of the top ran on flow-43 (signoff-08), and
the checks that failed there ran again on flow-44 (signoff-09). Flat timing
and the floorplan check of both levels together are checks-03. Sign-off of
the block rests on a clean ``make signoff`` run (section Open items).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - outline
     - 333.072 x 221.94 um, long edge south, core inset 0.54 um, fixed at
       RTL freeze
   * - routing layers
     - M1 to M7, signals on M2 to M7
   * - signal pins
     - 1,208, all on the south edge, on M3 and M5
   * - supply pins
     - ``VDD`` and ``VSS`` on the M7 straps
   * - macros inside
     - 8 ``tlsu_slice``, with 32 ``fakeram7_128x64`` in them
   * - cells
     - 209,351 placed, 8 x 20,320 in the slices and 46,791 in the top
       (checks-03 on flow-44). The top has 26,727 cells at synthesis and
       7,376.5 um2 of standard cells (signoff-09).
   * - utilization
     - 51.5% of the core with the base netlist at the start. After routing
       the slice's rows are 61.4% used, the top's rows 63.9% and the strip
       along the south edge 70.4% (checks-03).

Hand-off views
--------------

``make views`` routes both levels and writes each level's views into its
``views/`` folder under ``build/`` (``build/tlsu_top/views/`` and
``build/tlsu_slice/views/``). The build folder is not committed. The top's
folder holds:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``final.gds``
     - layout of the top with the slices merged in. The SRAMs are empty
       cells, because the kit's macros come as abstracts only.
   * - ``tlsu_top.lef``
     - abstract, with every layer that the block uses blocked over its
       outline, so chip routes cross the block on M8 and M9 only
   * - ``final.v``
     - netlist of the top, with the slices as ``tlsu_slice`` instances
   * - ``final.spef``
     - the flow's parasitics of the top, with the slices as macros
   * - ``tlsu_top_slow.lib``, ``tlsu_top_fast.lib``,
       ``tlsu_top_typical.lib``
     - timing model at SS, FF and TT, each built with the slice model of
       the same corner
   * - ``tlsu_top.func.sdc``, ``tlsu_top.shift.sdc``
     - the constraints of the two modes, as committed in ``constraints/``
   * - ``pin_order.csv``
     - the pin order, one row per pin bit from west to east (section Pins
       and layers)
   * - ``scan_chains_cts.txt``
     - the top's 40 chains in shift order, as formed after the clock tree
       (section Scan and test mode)

The slice's folder holds the same kinds of file for ``tlsu_slice``: the
abstract ``tlsu_slice.lef``, ``tlsu_slice.gds``, one timing model a corner,
``final.v``, ``final.spef``, the SDCs of both modes and its own
``scan_chains_cts.txt``. The timing models are written one corner to a
session from the functional SDC, without its driving cells and with
``scan_en`` left free, so they hold the scan arcs of the shift mode as well.

``make signoff`` writes these views for both levels of the base and, in the
drop tree (``build/final/src/build/``), for both levels of the final drop
(section Late drop). Both were last written by the clean run ms-18, in which
the drop's top comes by ECO from flow-70's routed 7-row top.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Clock
     - Source
     - Functional mode
     - Shift mode
   * - ``clk``
     - port, at x = 194.5 um on the south edge
     - 943 ps
     - 10 ns
   * - ``clk_reg``
     - inside, ``clk`` divided by 2 at the output of
       ``u_clock_divider/u_clock_mux``
     - 1,886 ps
     - ``clk``

``clk`` is the only clock pin. The block's tree starts at it and reaches
the top's flops and the eight slice clock pins, each slice having its own
tree. Flat timing of flow-44 with the slice of signoff-10 (checks-03) gives
these arrivals from the ``clk`` pin in the functional mode:

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - Sinks
     - Count
     - SS, min / mean / max (ps)
     - FF, min / mean / max (ps)
   * - ``clk``, the top's flops
     - 9,635
     - 309.7 / 330.5 / 355.3
     - 182.8 / 200.8 / 216.7
   * - ``clk``, the slices' flops
     - 36,264
     - 315.4 / 329.4 / 349.6
     - 188.4 / 200.6 / 223.9
   * - ``clk``, the SRAMs
     - 32
     - 324.0 / 335.7 / 349.1
     - 199.5 / 210.2 / 222.6
   * - ``clk_reg``, the register file
     - 162
     - 344.2 / 345.5 / 346.7
     - 206.7 / 208.0 / 209.2
   * - divider flop
     - 1
     - 192.4
     - 122.6
   * - clock gates, both levels
     - 380
     - 144.6 / 233.5 / 272.7
     - 88.5 / 147.0 / 175.7

Every register and SRAM lies within the specification's window of 47 ps
around the mean at the top's flops (283 to 377 ps at SS, 154 to 248 ps at
FF), and the worst path skew is 28.1 ps at SS and 23.2 ps at FF against 47.
The register clock's flops lie 15.0 ps after the core clock's top flops at
SS and 7.2 ps at FF. In the shift mode the test mux passes ``clk``, and the
top's 9,797 flops of both clocks arrive at a mean of 330.5 ps at SS.

The divider flop is the source of ``clk_reg``, not a sink of the plan. It
is tapped on purpose about 140 ps ahead of the core clock's registers at SS,
so that ``clk_reg`` lands on the window after its own mux and tree. The layout
sizes it up and picks its tap among the core clock's ungated tree buffers
by measurement (flow/tlsu_top/clock_taps.tcl). Flat timing reports it in a
group of its own and holds its paths to setup and hold alone. The clock
gates are clocked ahead of their registers because each drives a subtree
of its own, and their enables are timed by the clock gating checks.

The port budgets count from the mean arrival of ``clk`` at the top's
flops, 330.5 ps at SS and 200.8 ps at FF in checks-03. The AXI4-Lite
budgets count from the register clock's own mean, 345.5 ps and 208.0 ps.
The neighbour's port registers must therefore be clocked at those times, so
the chip's tree must reach our ``clk`` pin early by the block's insertion
delay. Every ps of difference comes out of one side's budget. The insertion
moves with every layout, so it must be taken again from the run whose views
are delivered.

``clk_reg`` is not a port. The block drives ``clk_reg_phase``, a register on
``clk`` that is high in exactly the core cycles that end on a ``clk_reg``
rising edge. AXI4-Lite transfers take place only at those edges, so the
neighbour's AXI4-Lite master runs on ``clk`` and launches and samples
``s_axil_*`` only at the edges that end a cycle with ``clk_reg_phase``
high. Each of those paths has two core cycles (1,886 ps), of which the
neighbour has 945 ps. During a core reset ``clk_reg`` stops low, and every
edge that ``clk_reg_phase`` announced still occurs.

Nothing in the block is asynchronous, and it has no synchronizers. Every
functional input, both resets included, must come from a register on
``clk``, and the AXI4-Lite inputs from one that changes only at the
announced edges.

Resets
------

Both resets are synchronous and active low.

.. list-table::
   :header-rows: 1
   :widths: 18 12 30 40

   * - Reset
     - Clock
     - Minimum length
     - Clears
   * - ``rst_n``
     - ``clk``
     - 8 core cycles low
     - every core-domain register and the divider, not the SRAM contents
       and not the register domain
   * - ``s_axil_aresetn``
     - ``clk_reg``
     - low across 3 ``clk_reg`` rising edges
     - the AXI4-Lite interface and CONFIG

* ``rst_n`` is also the reset of the AXI4 interface. The L2 relay, the blend
  unit and the command source must take the same reset, so that no beat or
  response of an abandoned burst arrives after it.
* ``clk_reg`` edges occur only while ``rst_n`` is high. When both resets
  are asserted together, ``s_axil_aresetn`` must stay low until three
  ``clk_reg`` edges have occurred after ``rst_n`` rises.
* Tiles in flight at a core reset are abandoned with no completion.
* After ``rst_n`` the registered readies rise in the second cycle with
  ``rst_n`` high, so a transfer presented in the first cycle is taken in the
  second. A blend read presented in the first cycle is taken at once.

The outcome at each port in and after each reset is in the interface
document, section Concurrent requests.

Port budgets
------------

The budgets are those of constraints/tlsu_top.func.sdc and
constraints/tlsu_top.shift.sdc. They match the specification's limits in
signoff/tlsu_top.limits.toml and the interface document, which all give
470 ps for ``rst_n`` and ``clk_reg_phase``. A delay is the neighbour's share
of the period, counted from the mean clock arrival at our registers (section
Clocks). What is left for our own path is the period less the delay and the
28 ps of setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
     - Left for us (ps)
   * - ``m_axi_*``
     - ``clk``
     - 470
     - 470
     - 445
   * - ``blend_*``
     - ``clk``
     - 380
     - 380
     - 535
   * - ``cmd_*``, ``cpl_*``
     - ``clk``
     - 425
     - 425
     - 490
   * - ``s_axil_*``, ``s_axil_aresetn`` included
     - ``clk_reg``
     - 945
     - 945
     - 913
   * - ``rst_n``
     - ``clk``
     - 470
     -
     - 445
   * - ``clk_reg_phase``
     - ``clk``
     -
     - 470
     - 445
   * - ``test_mode``, ``scan_en``
     - held by case analysis
     -
     -
     -
   * - every port, shift mode
     - ``clk`` at 10 ns
     - 5,000
     - 5,000
     - 4,972

Every minimum delay is 0. Every input, the clock included, is driven by a
``BUFx4_ASAP7_75t_R``, and every output carries 5 fF. Setup uncertainty is
28 ps and hold uncertainty 8 ps on both clocks, and cells and nets are
derated 5% early and late.

The blend router's column input registers, their clock gates and the read
data output register (724 cells) are held in a region along the blend pins,
from x = 195.0 to 271.6 um and over the strip's lowest 37 rows
(flow/tlsu_top/regions.tcl), so that the paths from the blend pins and
from ``rst_n`` to them stay short.

In signoff-09 (flow-44) the block meets timing in both modes at every
corner:

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Check
     - Slack
     - Worst path
   * - setup, func SS
     - +8.8 ps
     - ``rst_n`` to ``u_blend_router.g_column_input[2].write_valid_q[0]``
   * - output setup, func SS
     - +97.4 ps
     - ``u_w_buffer.out_data[72]`` to ``m_axi_wdata[72]``
   * - hold, func FF
     - +8.9 ps
     - inside the block, to a scan input of the store engine
   * - hold, shift FF
     - +2.9 ps
     - ``s_axil_wdata[23]`` to ``u_register_file.wdata_q[21]``
   * - setup, shift SS
     - +3.7 ns
     - ``u_slice_7/scan_out[4]`` to ``m_axi_wdata[144]``

Note that the worst setup path of the functional mode starts at ``rst_n``,
so that pin has the least margin of all. Flat timing across both levels
(checks-03) passes as well, with +6.6 ps of setup and +18.3 ps of hold at
SS in the functional mode. Its smallest hold margin is +1.8 ps, at FF in the
shift mode on the same ``s_axil_wdata`` path.

Pins and layers
---------------

The pin order is flow/tlsu_top/pin_order.csv, one row per pin bit from west
to east (index, port, bit, group). ``make pins`` writes it from the port
tables of the interface document (scripts/pin_order.py), and
``make check-pins`` in CI writes it again and compares. The layout reads it
in flow/tlsu_top/pins.tcl, which places the pins 2 um in from each corner
of the south edge at a pitch of 0.272 um, the even ones on M3 and the odd
ones on M5, so that pins of one layer are 0.545 um apart. Every bus runs in
ascending bit order.

.. list-table::
   :header-rows: 1
   :widths: 32 12 28

   * - Group, west to east
     - Pins
     - Pin centres, x (um)
   * - AXI4 write
     - 370
     - 2.1 to 102.7
   * - AXI4 read
     - 336
     - 102.9 to 194.2
   * - clock and reset
     - 2
     - 194.5 to 194.7
   * - blend write
     - 141
     - 195.0 to 233.1
   * - blend read
     - 141
     - 233.4 to 271.6
   * - command and completion
     - 102
     - 271.8 to 299.3
   * - AXI4-Lite
     - 114
     - 299.6 to 330.4
   * - test
     - 2
     - 330.7 to 330.9

The centres follow from the spacing rule of pins.tcl and the order file.
The abstract gives the pin shapes.

The supply pins are the M7 straps of the block's grid (flow/tlsu_top/pdn.tcl).
A pair of 0.544 um straps, ``VDD`` and ``VSS``, 0.128 um apart, repeats every
10.8 um from 2.0 um inside the core's west edge, over the whole block. M6
straps (0.288 um, in pairs every 5.4 um) run east to west beneath them. The
kit has no antenna rules, so no antenna check was made.

Power and IR drop
-----------------

The specification allows a static IR drop of 3% per rail (18.9 mV at
0.63 V), divided as 2.0% for the top (12.6 mV) and 1.0% inside a slice
(6.3 mV), because the drops of the two levels add.

.. list-table::
   :header-rows: 1
   :widths: 30 22 20 28

   * - Figure
     - Value
     - Run
     - Rests on
   * - static IR drop, top
     - 1.65% on ``VSS`` (11.6 mV), 1.64% on ``VDD``, worst over
       ``u_slice_7``
     - signoff-09
     - 3 mW per SRAM
   * - static IR drop, slice
     - 0.43%
     - signoff-10
     - the SRAM model's power
   * - power, whole block
     - 148.7 mW, 125.8 mW of it in the eight slices
     - signoff-09
     - 3 mW per SRAM
   * - power, one slice
     - 27.7 mW, 24.0 mW of it in the SRAMs
     - signoff-02
     - the SRAM model's power

All four are taken at the activity of the sustained workload, the power at
TT. The top counts each slice at 15.72 mW, its own logic (3.72 mW in
signoff-02) plus four SRAMs at the 3 mW that the IR budget assumes
(signoff/tlsu_top.toml, section power), which leaves about 23 mW for the
top's own cells. The slice's power was measured before its chains were
restitched after the tree, and signoff-10 records no new figure in the runs
table. With each slice at the 27.68 mW of its own run instead, signoff-03
(on flow-29) read 244.6 mW and an IR drop of 2.89% on ``VDD`` and 2.91% on
``VSS``, over the top's 2.0%. The top's drop therefore holds only as long as
the SRAMs stay near 3 mW.

Sign-off feeds each supply at the block's M7 pins. The chip's own drop up
to those pins comes on top of these figures and is not part of the 3%.

Scan and test mode
------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 943 ps, ``clk_reg`` 1,886 ps
   * - ``shift``
     - 1
     - 1
     - ``clk`` 10 ns (100 MHz), ``clk_reg`` is ``clk`` through the test mux

Every flop is a scan flop, and the clock gates take their test enable from
``scan_en``. There are 200 chains. While ``test_mode`` is high, chain k
enters on ``m_axi_rdata[k]`` and leaves on ``m_axi_wdata[k]``, through a mux
after the W output register.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Chains
     - Owner
     - Length (checks-03 on flow-44)
   * - 0 to 159
     - slice s holds chains 20 s to 20 s + 19
     - at most 227 flops, 4,533 flops in a slice
   * - 160 to 199
     - the top, the register clock's 162 flops on chain 199 of their own
     - at most 248 flops, 9,798 flops in the top
   * - 200 to 255
     - spare for the late drop
     - ``m_axi_wdata[255:200]`` carry the W output register

* No chain holds more than 300 flops or leaves its partition.
* The chains are formed at placement and formed again after the clock tree,
  leaf buffer by leaf buffer, on the same scan pins
  (flow/scan_restitch.tcl). The restitch compares the net of every
  functional pin before and after and stops on any change, and sign-off's
  equivalence of the final netlist with the synthesized one passes on
  flow-44 (signoff-09).
* The chain order after the tree is in ``scan_chains_cts.txt`` of each
  level's views. Pattern generation needs both files.
* The shift simulation through every chain passes on the routed databases
  of the base: all 20 chains of the slice and all 200 of the block
  (checks-04 in the clean run ms-05).
* In the shift mode the block's valids and data outputs toggle with the
  chains, so the neighbour must ignore them while ``test_mode`` is high.
* Only ``func`` and ``shift`` are constrained. A capture with
  ``test_mode`` high and ``scan_en`` low is not timed.

Figures on estimates
--------------------

The ``fakeram7_128x64`` has a typical timing view only, which the slow and
fast corners read as well, with its delays derated 10% in the slice
constraints. Its power is that model's too. The following rest on it or on
the 3 mW per SRAM of the IR budget, and are estimates:

* every slice timing figure through a macro, among them the slice's setup
  of +51.7 ps and hold of +10.2 ps (signoff-10) and the SRAM stage of the
  blend read
* the SRAM clock pins among the sinks of the clock plan
* the slice's power (signoff-02) and IR drop (signoff-10), and the block's
  power and IR drop (signoff-09)

Every slice port is registered, so no arc of the hand-off timing models
passes through a macro. The GDS holds the macros as empty cells, and their
layout must come with the real memories.

Late drop
---------

The final drop (tile signature skip) is the same block to the integrator:
the outline, the 1,208 signal pins, their order and layers, the supply pins,
the clocks, resets, port budgets and scan ports are the base's, and sign-off
compares the final top's pins, pin order and outline with the base's
database (frozen check, passed in signoff-21 on flow-70). What changes is seen at the ports and
in the registers, and is in the interface document, sections AXI4 master,
Registers and Signature skip:

* a store with skip enabled reads its signature entry on AR with ID 2 and
  writes the invalid value and the new entry with AW ID 1, so the L2 must
  accept IDs 0 to 2 on reads and 0 and 1 on writes
* a store whose signature matches writes nothing and completes with status 3
* SIG_BASE_LO, SIG_BASE_HI, SIG_CONTROL and SKIP_COUNT are added to the
  register map; software must keep the signature table's rules of the
  interface document
* load reads are paced to one beat a cycle on AR

Inside, the slices' CRC pins stand on their north edge, and the top's cells
are placed with steeper swelling under routing congestion (runs/28-drop-top-routes.rst).
The drop's slices have 6 staging rows a direction, and its top is the routed
7-row top with two ECOs: the reset value of the load engine's credits, one
inverter more and eight gates swapped in place (runs/33-drop-top-eco.rst),
and the skip enable taken through one register, one register and one
inverter fewer (runs/34-drop-skip-enable.rst).
Its views are written into ``build/final/src/build/tlsu_top/views/`` and
``build/final/src/build/tlsu_slice/views/`` by ``make signoff`` and have the
same files as the base's.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - Base
     - Final
   * - cells, top as synthesized
     - 26,727
     - 31,490 (31,491 with the ECOs' one cell more and two fewer)
   * - cells, slice as synthesized
     - 16,541
     - 17,766
   * - starting utilization of the core
     - 51.5% (checks-13)
     - 55.2% (checks-14)
   * - cells placed in the top
     - 46,791 (ms-18, as flow-44)
     - 52,341 (ms-18, flow-70's with the ECOs)
   * - core used after routing, both levels
     - 64.3% (checks-13)
     - 68.7% (checks-14)
   * - setup, functional, SS
     - +8.8 ps (signoff-42)
     - +20.5 ps (signoff-44)
   * - hold, FF
     - +2.9 ps, shift (signoff-42)
     - +4.6 ps, both modes (signoff-44)
   * - clock arrival, ``clk`` / ``clk_reg`` means at SS
     - 330.5 / 345.5 ps
     - 366.7 / 399.9 ps (signoff-44, the top's own registers)
   * - power, whole block, with 3 mW per SRAM
     - 148.7 mW (signoff-42)
     - 154.4 mW (signoff-44)
   * - static IR drop, top
     - 1.65% (signoff-42)
     - 1.69% (signoff-44, each slice at the drop slice's own logic power)

The port budgets count from the mean clock arrival at the top's registers,
which is 36 ps later in the final than in the base at SS, so the chip's
tree must reach ``clk`` earlier by that much for the final, and the figure
must be taken from the final's views.

Open items
----------

The items below stand in the repository's status (README.md) and in
signoff/pending.

* The release is one clean ``make signoff`` (run ms-18, README.md). The
  base slice and the drop slice give SIGNOFF PASS (signoff-41, signoff-43),
  both tops SIGNOFF OPEN on the RTL comparison below alone (signoff-42,
  signoff-44), and the own checks pass at both (checks-13, checks-14).
  Neither top is signed off in the sense of SIGNOFF PASS.
* Sign-off's comparison of the final netlist with the RTL stays open as a
  ``tool:`` row. It names the bits of every bus from 0 whatever the
  declared range, so registers declared with a nonzero low bit meet the
  wrong partner. In signoff-42 the outputs, clocks, resets and macro inputs
  pass, and 356 of 9,794 registers' next states differ, all of them bits of
  such buses or registers that read them. The equivalence of the
  synthesized top with the RTL (``make equiv-top``, in CI) and sign-off's
  equivalence of the final netlist with the synthesized one both pass.
* The first global route of the top starts with 691 tracks over (flow-44
  and ms-18, 14,264 in flow-32). The router clears them, and detailed routing ends
  with no violation.
* Not a pending item, for the integrator's information: the top carries
  5,642 hold buffers, 2,357 from the tree stage and 3,285 from global
  routing (flow-44 and ms-08, 10,257 in flow-32). In flow-43 almost all
  ended on data inputs of flops, and the largest groups were on the blend
  column input registers, whose data come from the pins with a minimum
  input delay of 0 ps, on the store engine's FIFO entries, on the R
  channel's registers and on the W output register
  (runs/23-blend-region.rst).
* The late drop (tile signature skip) stands as RTL, model, bench and flow
  patches in ``eco/``. Its RTL follows the specification but for one
  departure, listed in the header of eco/01-rtl.patch: the slices are set
  up for the write pass in the cycle after the compare misses, not after
  the invalid value's OKAY response. Both its levels are laid out in the
  base's outline and pins at 6 staging rows, its top by two ECOs from the
  routed 7-row top. The drop top's first global route, that of the 7-row
  top, starts 1,586 tracks over, which the router clears
  (``final_global_route``).
* The SDCs take ``at_mean_arrival`` from the sign-off command's SDC
  procedures, so they read only where that command is installed. Whether
  the timing models time the AXI4-Lite ports from the register clock's
  edges has not been checked.
