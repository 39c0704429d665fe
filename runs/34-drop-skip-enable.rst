Drop: the skip enable through one register, by ECO on the routed top
====================================================================

A store with skip enabled must use SIG_CONTROL and SIG_BASE as they stood
before a register-domain reset or as they stand after it (specification,
section Late drop, resets). The reset clears both at one ``clk_reg`` edge.
The sequencer took the enable through two core registers (``skip_early``,
then ``skip_q``) and the entry address ``SIG_BASE + tile`` through one
(``entry_q``), so in the core cycle after that edge a store took skip enabled
with an entry at 0 + 32 x ``cmd_tile_id``. It read that entry and wrote the
invalid value and the new entry there, outside the table, and completed with
status 0. Register writes cannot do this, because two writes are at least two
``clk_reg`` edges apart.

``eco/07-skip-enable.patch`` takes the enable through one register, as the
address. The bench's ``+test=signature_resets`` run now sweeps a reset of
minimum length across a store's command transfer and dispatch
(``eco/08-bench-register-reset.patch``, tb/README.rst): with the old
sequencer it fails at offset 3 from the command transfer, with and without
``m_axi_arready`` held low, and at offset -5 behind two stores, where the
store reads its entry at 0x2520 (SIG_BASE 0 plus 32 x 0x129). With the patch
all 144 stores of the sweep keep to the table.

Layout anew or ECO
------------------

flow-79 laid the 7-row top out again from the mended RTL, one register
fewer. Its placement came out different from flow-70's, and the first global
route ended worse on every count:

.. list-table::
   :header-rows: 1

   * - run
     - last pass of the first global route
     - final congestion report
     - setup at global route (SS)
   * - flow-60 (the placement of flow-70)
     - 1,586 tracks over
     - 2,383
     - -102.8 ps
   * - flow-79
     - 4,690 tracks over
     - 9,158
     - -221.2 ps (521 endpoints)

It was stopped in detailed routing, 6,980 violations into the fifth pass.
Only flow-70's placement is known to route clean here
(runs/28-drop-top-routes.rst), so the drop keeps that routed top and takes
the change by ECO, as it takes the staging depth (runs/33-drop-top-eco.rst).

The edit
--------

In the synthesized netlist ``skip_early`` takes the enable from an inverter
of the register file's ``skip_enable`` (net ``_19411_``, which also feeds the
register read mux), and ``skip_q`` takes ``skip_early``'s QN through an
INVx1. The ECO connects ``skip_q``'s D to the net at ``skip_early``'s D and
removes ``skip_early`` and that inverter. In the routed top ``skip_early`` is
a scan flop, so the scan input of the next flop in its chain moves to the net
at ``skip_early``'s scan input, and the chain lists lose it.

``flow/tlsu_top/eco_top.tcl`` now runs both edits on the routed 7-row top
(``eco_stage_rows.tcl``, then ``eco_skip_enable.tcl``) and one routing round.
The new edit checks that the cells between the two registers are inverters
and buffers with one load each, an odd number of them inverting, and stops
otherwise. ``scripts/eco_skip_enable.py`` makes the same edit on the
synthesized netlist and on the chain lists, and ``make check-eco`` runs its
five unit tests, three of them on inputs that it must refuse. The 7-row tree
of ``make final-drop`` now holds every patch but 05 and 07.

Trial on the 7-row top rebuilt from 682e966 (eco-04): the staging depth edit
found the same eight gates and placed its inverter at the same site as in
ms-16; ``skip_q`` took ``net8084``; one inverter and ``skip_early`` went, and
one scan load moved. 24 nets were routed again, 129 violations after the
first pass and none after the second. At the global routes' estimate
``skip_q``'s D had +57.7 ps of hold and +642 ps of setup.

The first clean run of this change (ms-17) was stopped after ten minutes:
in eco-04's tree the scan shift run failed 1 of 200 chains, because the
top's place and tree stages copied the unedited chain lists over the edited
ones. 39a5fb8 leaves the edited lists in place, and all 200 chains then
shift.

Proof
-----

``make equiv-top EQUIV_TOP_NETLIST=build/tlsu_top/synth_eco.v`` in a drop
tree compares the 7-row netlist with both edits against the 6-row RTL with
``eco/07-skip-enable.patch``: EQUIVALENT (equiv-04). The netlist with the
staging depth edit alone is NOT-EQUIVALENT to the same RTL (equiv-05), and
the checker names ``skip_early``, its inverter and ``skip_q``'s data as the
place of the difference, so the proof sees this change. Sign-off's equiv
check compares the routed top's netlist with the edited one.

On eco-04's database sign-off's equiv, routing, electrical, slack and clocks
checks passed (signoff-40): setup +20.5 ps (func, SS), hold +4.6 ps (FF),
against +19.0 and +4.6 ps in signoff-38.

Power of the drop slice
-----------------------

The drop top's static IR check counts each slice at its logic power plus
four SRAMs at 3 mW. It took the base slice's 3.72 mW. The drop slice's power
run (signoff-39, ``--only power``) gives 28.115 mW, of which 23.997 mW is
the SRAM model's internal power, so 4.12 mW of logic, and
``signoff/tlsu_top_final.toml`` now counts 16.12 mW a slice.

Whole run
---------

The clean run ms-18 (``make signoff`` of 6fe1580 from a clean clone, with
build/ empty and an empty HOME, 3 h 17 min) laid out and signed off every
level. The base came out as in every clean run before it: SIGNOFF PASS for
the slice (signoff-41), SIGNOFF OPEN on the RTL comparison's ``tool:`` row
alone for the top (signoff-42), and the own checks passed (checks-13), with
the same figures as ms-15 and the pictures drawn from its databases byte for
byte the committed ones. The 7-row tree's top routed as flow-70 did (1,586
tracks over at its first global route, -102.8 ps there), and the ECO made
the same edits as eco-04. The drop slice gave SIGNOFF PASS (signoff-43).

The drop top's whole sign-off (signoff-44) passed every check but two. The
RTL comparison stays open on the ``tool:`` row, with 512 of 11,019
registers on the same kind of points as before. The record check failed on
the power figure:

::

  FAIL  record       15 of 16 items passed, 0 s
          fail power_mw: 154.38, recorded as 151.18 (within 3.02)

The block's power counts each slice's ``macro_mw``, which went from 15.72 to
16.12 mW with the drop slice's own logic power, so 8 x 0.40 mW = 3.2 mW
more, just over the 2% that the check allows. make stops at a failing sign-
off, so ms-18 ran none of the drop's own checks. In ms-18's tree, at the
same commit, they then ran (checks-14): the four-state run at four seeds,
scan shift of all 20 slice and 200 top chains (77 of the top's chains
inverting, one fewer than before the ECO), the floorplan and scan targets
with 55.2% of the core at the start and 68.7% after routing, and flat timing
across both levels at func setup +13.8 ps (SS) and hold +4.6 ps (FF), path
skew at most 41.5 ps. A whole sign-off of the drop top with ``--record`` in
the same tree (signoff-45) renewed runs/signoff.csv and gave SIGNOFF OPEN on
the ``tool:`` row alone, with the timing, power and IR figures of
signoff-44.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-38 (ms-16)
     - signoff-44 (ms-18)
   * - setup, func SS
     - +19.0 ps
     - +20.5 ps
   * - hold, FF
     - +4.6 ps
     - +4.6 ps
   * - cells as synthesized (with the ECO edits)
     - 31,492
     - 31,490
   * - cells placed in the top
     - 52,343
     - 52,341
   * - power, whole block
     - 151.2 mW
     - 154.4 mW
   * - static IR drop
     - 1.65%
     - 1.69%
   * - mutants caught
     - 28 of 30
     - 28 of 30 (survivors 23 and 30)

Sign-off summary lines (signoff-41 to signoff-44 from ms-18's log,
signoff-45 from its own):

::

  SIGNOFF PASS tlsu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN tlsu_top (not signed off): 28 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS tlsu_slice_final: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF FAIL tlsu_top_final (not signed off): 28 passed; failed: record; open: rtl; not applicable: lock, antenna, rebuilt, faults
  SIGNOFF OPEN tlsu_top_final (not signed off): 28 passed; open: rtl; not applicable: lock, antenna, rebuilt, faults, record

Drop top's static IR drop in signoff-44 (ir/VDD.log):

::

  Worstcase IR drop: 1.18e-02 V
  Percentage drop  : 1.69 %
