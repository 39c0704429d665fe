Timing constraints
==================

The unit is timed in two modes at each level, each with its own SDC in
``constraints/``. The files are written in ps and fF, the units of the ASAP7
libraries. Sign-off reads them on the flat layout of each level, so they name
only ports and leaf pins. At the top, each slice is a hardened block timed by
its own Liberty views.

.. list-table::
   :header-rows: 1

   * - file
     - level
     - mode
   * - ``tlsu_top.func.sdc``
     - ``tlsu_top``
     - functional
   * - ``tlsu_top.shift.sdc``
     - ``tlsu_top``
     - scan shift
   * - ``tlsu_slice.func.sdc``
     - ``tlsu_slice``
     - functional
   * - ``tlsu_slice.shift.sdc``
     - ``tlsu_slice``
     - scan shift

Each file sets, in this order: clocks, case analysis, drivers and loads, port
budgets by interface, derates and uncertainty.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - ``test_mode``
     - ``scan_en``
   * - ``func``
     - ``clk`` 943 ps, ``clk_reg`` 1,886 ps
     - 0
     - 0
   * - ``shift``
     - ``clk`` 10,000 ps
     - 1
     - 1

``clk_reg`` is a divide-by-2 generated clock of ``clk``. It is created on the
output pin of the test mux in ``u_clock_divider``, not on the divider register,
because a clock on a register output stops the clock tree builder. The RTL
instantiates the mux as a kit cell (``AO22x1_ASAP7_75t_R``) named
``u_clock_mux``, beside an inverter of ``test_mode``, and ``tlsu_top.func.sdc``
takes it by the pattern ``*u_clock_mux``. The pattern matches in the
hierarchical netlist of synthesis and in the flat netlist of the layout.

The AO22 passes ``clk`` when ``test_mode`` is 1 and the divider register when
it is 0. In ``func`` the case analysis of ``test_mode`` at 0 blocks the ``clk``
arc of the AO22, so the register domain is clocked by ``clk_reg`` alone and no
arc needs to be disabled.

In ``shift`` the mux passes ``clk``, no generated clock exists, and every chain
shifts on ``clk``.

``clk`` and ``clk_reg`` are synchronous, and paths between them are timed at
their nearest edges. A core-to-register path therefore gets one core period,
and no exception is needed.

Port budgets
------------

Every budget counts from the mean clock arrival at the level's registers, by
``at_mean_arrival`` in the sign-off procedures. Minimum delays are 0. Drivers are
``BUFx4_ASAP7_75t_R`` on every input, the clock included. Every top output
carries 5 fF. A slice output drives 34 to 48 fF of top wiring at the top's
placement, so every slice output carries 40 fF and repair sizes its driver for
that. No measured path has asked for another split of the input budgets.

Top
~~~

The top budgets are the specification's.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - maximum delay (ps)
   * - ``m_axi_*``
     - ``clk``
     - 470
   * - ``blend_*``
     - ``clk``
     - 380
   * - ``cmd_*``, ``cpl_*``
     - ``clk``
     - 425
   * - ``s_axil_*`` (``s_axil_aresetn`` included)
     - ``clk_reg``
     - 945
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``clk_reg_phase``
     - ``clk``
     - 470
   * - every port in ``shift``
     - ``clk``
     - 5,000

The scan chains enter on ``m_axi_rdata`` and leave on ``m_axi_wdata``, so their
shift paths are held by the same port budgets.

Slice
~~~~~

Every slice input and output is registered inside the slice, and the top
drives and captures each one from its own register. A boundary path is one
register-to-register cycle, split between the top and the slice. We give
60% of the period to the top's part and 40% to the slice.

The top's part is the longest, because it crosses up to about 300 um from the
strip to the far row of slices. At the slow corner we expect:

- 50 ps clock-to-output of the top register,
- about 40 ps for the fanout tree of the broadcast buses (eight slices),
- about 230 ps for 300 um of buffered wire on M5 to M7,
- 20 ps of setup at the capturing register.

That is about 340 ps, or 36% of 943 ps. The rest of the 60% (566 ps) covers
the detour to the far row's pins, skew between the top's tree and the slices'
trees, and the 5% derates. The slice keeps 377 ps, less 28 ps of uncertainty,
for a pin buffer and a wire to its port register (input) or from it (output),
which takes under 100 ps. The same shares hold in ``shift`` (6,000 ps outside).

The slice budgets stand as ``input_pct`` and ``output_pct`` in the slice's
sign-off configuration, so that they follow the period of each mode. The top
does not check them against the slice: flat timing across both levels does.

Derates
-------

- Cells and nets are derated 5% early and late, on clock and data paths, in
  every mode at every corner.
- The SRAM (``fakeram7_128x64``) has a typical view only, which the slow and
  fast corners also read. Its cell delays are derated 10% early and late, in the
  slice SDCs only, since the top sees the SRAMs only through the slice views.

Uncertainty
-----------

Setup uncertainty is 28 ps and hold uncertainty 8 ps, on every clock in every
mode. They cover jitter and the part of the skew that the propagated tree does
not show.

Exceptions
----------

The SDCs hold no multicycle path, clock group or disabled arc, and one false
path. The other exceptions are the case analysis of ``test_mode`` and
``scan_en`` and the generated clock on the test mux. Each has its reason
beside it.

The false path cuts setup, in ``func`` only, from the ``m_axi_rdata`` pins to
the slices' ``scan_in`` pins. The slices' scan inputs share these pins with
the R channel, and the check loaded the R input stage with a wire across the
near row (-40.8 ps into ``scan_in`` at global route of flow-25). With
``scan_en`` held at 0, every scan flop takes its data input, so ``scan_in``
reaches no register in this mode. The slice's equivalence proof
(``make equiv-slice``), which holds ``scan_en`` at 0, shows the slice netlist
with its chains equal to the RTL without them. Hold stays timed, the shift
mode times both, and the top's sign-off configuration lists the path as a
static crossing of the functional mode.

Slice views for the top
-----------------------

The slice's Liberty views are written from the functional SDC without its
``set_driving_cell`` lines, one corner in each session, and with ``scan_en``
left free. The top's shift mode then sees the slices' ``scan_in`` and
``scan_out`` arcs. A slow, a fast and a typical view are needed. With one view
for every corner, sign-off takes the slices as typical-only instances, which
need a 10% derate at the top.
