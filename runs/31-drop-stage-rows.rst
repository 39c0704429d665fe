Drop: staging depth 6 tried, and the drop's design bench
======================================================

The drop's floorplan check failed on both utilization items in the release
run of eff57e8 (checks-08): 57.2% at the start against the 53 to 57% that we
take for the requirements' near 55%, and 71.1% of the core after routing
against our own 70%. runs/29-drop-utilization.rst traced the miss to the
drop's logic, twice the estimated 8%, and showed that placement settings do
not save the 832 um2 over. This record follows the sizing parameter as the
fix, which met both items and lost the top's route, and a change of the
drop's design bench that stays.

Staging depth
-------------

The outline is frozen, so the drop can set the sizing parameter again.
``STAGE_ROWS`` moves the slice most, and the rule of the specification's
section Sizes picks, among the depths at which ``tile_cycles`` meets 160,
the one nearest the size target, here 55%. The base keeps 7 rows. The depth
went into a patch of its own in a scratch tree (e5d5a1d, later removed).

.. list-table::
   :header-rows: 1

   * - ``STAGE_ROWS``
     - slice cells
     - slice area, um2
     - top cells
     - starting utilization
     - ``tile_cycles``: workload, with skip, with skip at D = 24
   * - 7 (ms-08)
     - 18,795
     - 3,162.8
     - 31,491
     - 57.2%
     - 130, 134, 152
   * - 6 (bench-03)
     - 17,766
     - 2,980.0
     - 31,698
     - 55.2%
     - 130, 136, 153
   * - 5 (exp-03)
     - 16,369
     - 2,776.8
     - not synthesized (31,698 taken)
     - 53.0%
     - not run

At 6 rows every run of the drop's bench passed in Verilator, and the
floorplan check on the global-routed top of flow-74 passed both items:
starting utilization 55.2%, placed 68.8% (top 8,663 um2, eight slices of
3,782 um2).

The top depends on the depth only through the credits that the load engine
starts with, but its synthesis came out 207 cells larger and was placed
differently. The first global route ended 3,550 tracks over, against 1,586
in flow-70, nearly all of the difference in the channel over column 2:

.. list-table:: Tracks over at the first global route, channel over column 2
   :header-rows: 1

   * - layer
     - flow-70 (7 rows)
     - flow-74 (6 rows)
   * - M2
     - 85
     - 898
   * - M4
     - 145
     - 530
   * - M6
     - 94
     - 366
   * - M7
     - 237
     - 356

runs/img/tlsu_top_drop6_congestion.png shows M6 and M7 of flow-74's first
global route, with the tracks over in red along the row channel over columns
1 and 2 (made by ``scripts/congestion_image.py`` from the grid that
``flow/congestion_grid.tcl`` writes; runs/img/tlsu_top_drop_congestion.png is
flow-70's).

The cells in that stretch of the channel were about as many (2,752 and
2,707) and took about the same area, so the extra demand comes from nets
that pass along the channel. The two routing calls of the base's hook left
69 and then 41 violations, 33 of them shorts on M7 at the near row's north
edge over ``u_slice_2`` (x 198 to 224 um), and extraction refused the layout:

::

  [WARNING DRT-9910] 41 violations are left after 6 rounds; this call does not close the route.
  [ERROR RCX-0577] 69 faults of the layout; no parasitics are kept.

The router's message says that a further call may close the route. flow-75
added up to four further calls (0de740d), and once a call no longer lowered
the count it routed the nets of the violations again from their global
routes. The counts were 41, 39 (after rerouting 73 nets), 39 and 792 (after
rerouting 60 nets), and extraction again refused the layout.

The horizontal use of M2, M4 and M6 in the channel over column 2, counted
from the global routes by the nets' driving registers, shows where the
demand comes from. The blend read gather took 36,022 gcell lengths there
against 16,111 in flow-70 (31% of the stretch against 15%). Its OR of the
four column registers, 1,477 cells with the repair buffers, stood in the row
channel with 1,149 cells, 614 of them over column 2, while flow-70 had 766 in
the row channel and 680 in the gap between columns 1 and 2 on the way down
to the output register in the strip. The other three columns' 128-bit
gathers thus ran along the channel to column 2 before going down.

Most of flow-70's out-of-channel cells stood in the gap between columns 2
and 3 (497 of 680), above the blend read pins. Two placements of that OR
cone (389 cells as synthesized) were judged at the first global route and
not routed further:

.. list-table::
   :header-rows: 1

   * - run
     - OR of the four column gathers
     - tracks over at the first global route
   * - flow-74
     - free (614 cells in the row channel over column 2)
     - 3,550
   * - flow-76
     - in the blend pin region beside the output register
     - 6,226
   * - flow-77
     - in the gap between the near row's columns 2 and 3
     - 4,908

In flow-76 all four columns' gathers crossed the near row to the strip. In
flow-77 the demand moved rather than fell. The drop therefore stays at 7
rows, whose top routes with no violation (flow-70), and e0a96d3 removes both
patches. Both utilization items stay pending. The drop top at 6 rows needs
less demand in the row channel over column 2 than these placements gave,
and its detailed route has not closed.

Design bench of the drop
------------------------

Sign-off counts coverage and mutants at a release by the design's own bench
alone, and a design bench holds at most twelve runs. The drop top's design
bench held the base's twelve, so by itself it covered 89.7% of the drop
top's lines and 86.5% of its branches and caught 76.7% of the drawn mutants
(signoff-28), below the bars. ``eco/06-bench-runs.patch`` puts the two
signature runs and the workload with skip into the drop's design bench in
place of three stall seeds, which move to the extra bench with the run at a
write response delay of 24.

.. list-table::
   :header-rows: 1

   * - by the design bench alone
     - before (signoff-28)
     - after
   * - lines
     - 89.7%
     - 100.0% (function-02)
   * - branches
     - 86.5%
     - 99.3% (function-02)
   * - mutants, all
     - 76.7%
     - 93.3% (function-03)
   * - mutants, control
     - 70.0%
     - 100.0% (function-03)

function-02 and function-03 ran on the 6-row RTL. function-04 repeated the
design, bench, coverage, gate-level and mutant checks on the 7-row drop with
the netlists of ms-08's drop tree (flow-70) and passed them all, with the
same figures by the design bench alone: 100.0% of lines, 99.3% of branches,
93.3% of all mutants (survivors 23 and 30 as listed) and 100.0% in control
logic. The gate-level runs now include the signature runs and the workload
with skip, on the synthesized and the final netlist (24 of 24). This is not
a whole sign-off run of the drop top; the next ``make signoff`` runs it.
