Drop: 6 staging rows with the top taken by ECO from the routed 7-row top
========================================================================

At 6 staging rows the drop meets both utilization items, but its top,
synthesized and placed anew, did not route (runs/31-drop-stage-rows.rst).
The top depends on the depth only through the reset value of the load
engine's eight slice credits (``credit_q <= 3'(STAGE_ROWS)``). Going from 7
to 6 clears bit 0 of each credit at reset and changes nothing else, yet
synthesis came out 207 cells larger and the placement moved the blend read
gather into the row channel over column 2. This record treats the depth
change as what it is at this point of the project, a late RTL change to a
routed block, and makes it as a functional ECO on flow-70's routed top.

The edit
--------

Synthesis builds each credit's bit 0 as ``OR2x2(next, reset asserted)``, the
second input being the inverted output of the ``load_rst_n`` register,
buffered. With the new reset value the bit must read
``AND(next, not reset asserted)``. The ECO swaps each OR2x2 for an AND2x2,
which has the same footprint, and feeds the eight B inputs from one new
INVx4 on the reset net. No other cell moves.

``flow/tlsu_top/eco_stage_rows.tcl`` does this on the routed database and
stops on the first structural assumption that does not hold (the gate's
cell, the D net's fanout, the reset's source through buffers).
``scripts/eco_stage_rows.py`` makes the same edit on the synthesized
netlist, with the same checks. Both give the names ``eco_stage_rows_inverter``
and ``eco_stage_rows_reset``.

Trials on flow-70's database (eco-01 to eco-03, in a scratch folder with the
6-row slice's views):

.. list-table::
   :header-rows: 1

   * - run
     - inverter
     - placement
     - violations after the two routing rounds
     - worst setup at the eight D pins
   * - eco-01
     - one INVx1 a gate
     - 8 inverters, up to 64.2 um from their gates
     - 204, then 0
     - +121.5 ps
   * - eco-02
     - one INVx1
     - 56.5 um from the gates' centre
     - 110, then 0
     - +121.9 ps, 201 ps through the inverter
   * - eco-03
     - one INVx4
     - 56.7 um from the gates' centre
     - 117, then 0
     - +121.9 ps, 95 ps through the inverter

The eight gates stand within 19 um of each other in the die's north margin
(x 297.9 to 316.9 um, y 219.8 to 221.1 um), where no site is free, so the
legalizer placed the inverter at (251.4, 218.4) um. The INVx1 then drove the
57 um net with a slew that made its own delay 201 ps, and the INVx4 takes
that to 95 ps with a 112 ps slew. The reset path keeps over 370 ps of setup
slack and 232 ps of hold slack at the placement estimate, so the distance is
left as it is.

Proof
-----

The edited synthesized netlist was compared with the 6-row RTL by ``make
equiv-top EQUIV_TOP_NETLIST=...`` in a drop tree with the depth patch
(equiv-02): EQUIVALENT. The unedited 7-row netlist against the same RTL
(equiv-03) is NOT-EQUIVALENT, with exactly the eight ``credit_q[0]``
registers' data as differing points, so the proof sees the change.
Sign-off's equiv check then compares the routed top's netlist with the
edited synthesized netlist, which ``signoff/tlsu_top_final.toml`` names as
``synth``. ``make check-eco`` runs five unit tests of the netlist edit in CI,
three of them on netlists that the edit must refuse.

Flow
----

``make final-drop`` now builds two drop trees. ``build/final/rows7`` holds
every patch but ``eco/05-stage-rows.patch`` and lays out its slice and its
top to detailed routing, as the drop did before (flow-70's databases again,
byte for byte at placement, tree and global route). ``build/final/src``
holds every patch, lays out the 6-row slice, and takes its top from the
first tree: ``build/top_eco.mk`` names that top, the top's stages are copied
and never run, and the ECO routes in the flow variant ``eco``, which then
runs the stock fill, final report and GDS steps. Sign-off and the own checks
run in ``build/final/src`` as before. A first version judged the copied
stages by date against the tree's own hooks and laid the whole top out
again from synthesis (stopped, c43097c fixes it).

flow-78 placed the 7-row top anew on the 6-row slice's views, to see whether
the first tree could do without a slice of its own. The timing-driven steps
read the slice's views, so its placement differs from flow-70's, and its
first global route ended 1,097 tracks over (flow-70: 1,586) with setup at
-118.5 ps (-102.8). It was not routed further. Only flow-70's top is known to
route clean, so the 7-row tree keeps its own 7-row slice, whose views that
top was placed against, at the cost of a second slice layout in each
``make final-drop`` (about 7 minutes here).

Runs
----

ms-12 and ms-13 stopped on the fault that c43097c mends. ms-14 ran ``make
signoff-final`` in ms-08's tree at c43097c, with the 6-row slice's stages
copied in from the scratch tree of flow-74 to save time. The slice's GDS
was then merged with a layer file that named the kit's LEFs relative to the
other folder, so the standard cells came out empty (signoff-32 failed drc
and lvs on it, and record on the figures of 7 rows). Merged again, the
drop top's whole sign-off passed every check but levels, which needs a
passing run of the slice on that GDS, and the RTL comparison's ``tool:``
row (signoff-34). signoff-33 wrote the slice's new figures (aa40ec5).

The clean run ms-15 of c43097c passed the base's half as ms-08 did, and its
drop half stopped at the ECO: a clean 7-row tree stops at the routed
database, and the stock flow makes the routed SDC only on the way to the
final stage. 545f80e makes it with the routed database. ms-16 then ran
``make signoff-final`` in ms-15's tree at 545f80e. Its drop databases are
byte for byte ms-14's (slice DEF, top DEF and netlist, edited synthesis).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - drop at 7 rows (ms-08, ms-11)
     - drop at 6 rows by ECO (ms-16)
   * - slice cells as synthesized
     - 18,795
     - 17,766
   * - top cells as synthesized
     - 31,491
     - 31,492 (31,491 and the inverter)
   * - starting utilization
     - 57.2% (checks-08)
     - 55.2% (checks-12)
   * - core used after routing
     - 71.1% (checks-08)
     - 68.7% (checks-12)
   * - drop slice sign-off
     - PASS, setup +59.8 ps, hold +11.0 ps (signoff-27)
     - PASS, setup +57.1 ps, hold +9.8 ps (signoff-37)
   * - drop top sign-off
     - OPEN on the ``tool:`` row, setup +20.9 ps, hold +4.6 ps (signoff-28)
     - OPEN on the ``tool:`` row, setup +19.0 ps, hold +4.6 ps (signoff-38)
   * - flat timing, func
     - setup +15.5 ps SS, hold +4.6 ps FF (checks-08)
     - setup +5.7 ps SS, hold +4.6 ps FF (checks-12)
   * - ``tile_cycles``: workload, with skip, with skip at D = 24
     - 130, 134, 152
     - 130, 136, 153 (signoff-38's bench runs)

In signoff-38 the equiv check (routed netlist against the edited synthesis),
gate-level runs of all 24 bench runs with the 6-row slices, lvs, the frozen
pins, pin order and outline and the recorded figures pass, and the RTL
comparison gives the same points as at 7 rows (512 of 11,020 registers, all
of them buses declared with a nonzero low bit or registers that read them).
The 8 edited credit bits are not among them. In signoff-37 the mutant draw
leaves three survivors of 30 in the slice (tb/README.rst).

runs/img/tlsu_slice_drop_route.png and runs/img/tlsu_top_drop_route.png show
the routed drop slice and top of ms-16 (made by ``make
runs/img/tlsu_slice_route.png runs/img/tlsu_top_route.png`` in the drop tree;
the slice's picture was drawn from ms-14's database, which is byte for byte
ms-16's).

Excerpts (ms-16)::

  SIGNOFF PASS tlsu_slice_final: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF OPEN tlsu_top_final (not signed off): 29 passed; open: rtl; not applicable: lock, antenna, rebuilt, faults
  PASS  placed utilization: 68.7% of 73324 um2 (top cells 8562, 8 x slice cells 3782, 32 SRAMs 11557 um2; at most 70%)
  PASS  starting utilization: 55.2% of 73324 um2 from the synthesized cells (top 5069, 8 x slice 2980 um2) and the SRAMs (planned 53 to 57%)
  FLOORPLAN PASS: 0 items failed
  PASS func/slow setup: 5.66 ps, tns 0.00 ps, 0 violating endpoints, worst at m_axi_wdata[64]
  PASS func/fast hold: 4.63 ps, tns 0.00 ps, 0 violating endpoints, worst at u_load_engine.beat_data[37]$_DFF_P_/SI
  FLAT TIMING PASS


What was not run or stays open
------------------------------

* One clean ``make signoff`` of 545f80e as a whole has not been run; the
  base half of release 1.0 ran at c43097c (ms-15), the drop half at
  545f80e in the same tree (ms-16).
* The inverter stands 57 um from its eight gates, since the rows around
  them are full. Its path keeps over 370 ps of setup slack.
* The edit is checked on the netlist and on the database by the same
  structural rules, and the two results are compared by sign-off's equiv;
  the edit on the database alone has no unit test, only its run on
  flow-70's database (eco-01 to eco-03, ms-14, ms-16).
* Sign-off's RTL comparison of the drop top stays a ``tool:`` row with the
  same points as before the ECO.
* Each ``make final-drop`` lays out a second slice (the 7-row tree's) and
  the 7-row top again, since the drop's patches rewrite some of the
  layout's hooks and stage reruns go by file dates.
