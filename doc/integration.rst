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
(runs/runs.csv). The newest top routed to GDS is flow-32 (commit 07401a1),
and its whole sign-off run is signoff-06. The flow at the head of the
repository has been run to global routing only (flow-36). The block is not
signed off (section Open items).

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
     - 224,971 placed, 8 x 21,838 in the slices and 50,267 in the top
       (checks-01 on flow-32)

Hand-off views
--------------

``make views-top`` routes both levels and writes the block's views into
``build/tlsu_top/views/``. The build folder is not committed.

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

The slice's own views are in ``build/tlsu_slice/views/`` (abstract, GDS and
one timing model a corner), and its netlist and parasitics are
``build/tlsu_slice/final.v`` and ``final.spef``. The timing models are
written one corner to a session from the functional SDC, without its
driving cells and with ``scan_en`` left free, so they hold the scan arcs of
the shift mode as well.

The last views were written on flow-32 (checks-01). The flow at the head has
not reached GDS, so none of its views exist.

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
tree. In signoff-06 the mean arrival at the top's registers was 342 ps at
SS, with 54 ps of skew over the registers, 31 ps of skew over the port
registers and 35 ps of clock slew. At the global route of flow-36 the mean
that the input budgets count from was 433 ps (runs/22-top-closure.rst), so
the figure moves with the flow and is taken from the delivered views. The
fast corner's arrival is not recorded in the runs.

The port budgets count from the mean arrival of the clock at the block's
registers. The neighbour's port registers must therefore be clocked at that
time, so the chip's tree must reach our ``clk`` pin early by the block's
insertion delay. Every ps of difference comes out of one side's budget.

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
constraints/tlsu_top.shift.sdc, which match the specification's limits in
signoff/tlsu_top.limits.toml. A delay is the neighbour's share of the
period, counted from the mean clock arrival at our registers. What is left
for our own path is the period less the delay and the 28 ps of setup
uncertainty.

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

In signoff-06 the block met these budgets with setup +38.7 ps (func, SS)
and hold +2.5 ps (FF), and +3.8 ns of setup in the shift mode.

Note that the interface document gives 425 ps for ``rst_n`` and
``clk_reg_phase``, while the SDCs and the limits file hold 470 ps.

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
     - 1.65%
     - signoff-06
     - 3 mW per SRAM
   * - static IR drop, slice
     - 0.43%
     - signoff-02
     - the SRAM model's power
   * - power, whole block
     - 149.0 mW
     - signoff-06
     - 3 mW per SRAM
   * - power, one slice
     - 27.7 mW, 24.0 mW of it in the SRAMs
     - signoff-02
     - the SRAM model's power

All four are taken at the activity of the sustained workload. The top counts
each slice at 15.72 mW, its own logic (3.72 mW in signoff-02) plus four
SRAMs at the 3 mW that the IR budget assumes (signoff/tlsu_top.toml,
section power). With each slice at the 27.68 mW of its own run instead,
signoff-03 (on flow-29) read 244.6 mW and an IR drop of 2.89% on ``VDD``
and 2.91% on ``VSS``, over the top's 2.0%. The top's drop therefore holds
only as long as the SRAMs stay near 3 mW.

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
     - Length (checks-01 on flow-32)
   * - 0 to 159
     - slice s holds chains 20 s to 20 s + 19
     - at most 227 flops, 4,533 flops in a slice
   * - 160 to 199
     - the top, the register clock's 164 flops on a chain of their own
     - at most 248 flops, 9,815 flops in the top
   * - 200 to 255
     - spare for the late drop
     - ``m_axi_wdata[255:200]`` carry the W output register

* No chain holds more than 300 flops or leaves its partition. The shift
  simulation of all 200 chains passed on flow-32's final databases
  (checks-01).
* The flow writes the chain order into ``build/tlsu_top/scan_chains_cts.txt``
  and ``build/tlsu_slice/scan_chains_cts.txt``. Pattern generation needs
  them, and the views do not include them.
* The flow at the head forms each clock's chains again after the clock
  tree, leaf buffer by leaf buffer, on the same scan pins. Their lengths
  have not been recorded, and they have not been shifted on a routed
  database.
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
  of +43.5 ps and hold of +7.6 ps (signoff-02) and the SRAM stage of the
  blend read
* the SRAM clock pins among the sinks of the clock plan
* the slice's power and IR drop (signoff-02), and the block's power and IR
  drop (signoff-06)

Every slice port is registered, so no arc of the hand-off timing models
passes through a macro. The GDS holds the macros as empty cells, and their
layout must come with the real memories.

Open items
----------

The block is not signed off. The items below stand in the repository's
status (README.md) and in signoff/pending.

* signoff-06 (flow-32) failed one pin over the slew limit,
  ``rebuffer1196/A`` at 0.40 ns at SS against 0.32, on the ``test_mode``
  tree. The check of the final netlist against the RTL stays open: it fails
  on its own bit naming and leaves 13 points undecided that the naming does
  not explain.
* The clock plan is not met. In flat timing of signoff-06 (checks-02) the
  register clock's flops sit at 508.7 ps mean at SS against 342.6 ps for
  the core clock's, a path skew of 173.0 ps at SS and 102.4 ps at FF
  against 47. The AXI4-Lite budgets count from the register clock's own
  mean, so in flow-32 the AXI4-Lite ports are timed from about 166 ps later
  than the others. The flow at the head taps the divider early, which left
  58 ps at flow-36's tree stage, still outside the 47 ps window.
* The flow at the head stops at global routing (flow-36). Setup misses by
  125.7 ps at SS from ``rst_n`` to the enables of the blend router's
  write-data clock gates, and 253 tracks stay over after repair. The cause
  of the setup miss has not been found.
* ``make signoff`` has not completed from a clean checkout.
* The late drop (tile signature skip) stands as RTL, model and bench
  patches in ``eco/``. Its top is not synthesized, and it has no layout and
  no sign-off. It keeps the block outline and pins, and the slice pins may
  change.
* The views leave out the pin order file, the chain lists and the slice's
  netlist and parasitics. The SDCs take ``at_mean_arrival`` from the
  sign-off command's SDC procedures, so they read only where that command
  is installed. Whether the timing models time the AXI4-Lite ports from the
  register clock's edges has not been checked.
* The interface document and the SDCs differ on the budgets of ``rst_n``
  and ``clk_reg_phase`` (section Port budgets).
