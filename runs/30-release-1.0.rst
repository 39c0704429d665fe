Release 1.0: the clean make signoff ms-08
=========================================

Commit eff57e8 was cloned into an empty folder with an empty build folder
(a link to a fresh folder) and an empty HOME, and ``make signoff`` ran once,
from 10:20 to 13:52 UTC on 2026-12-25 (3 h 32 min, 4 threads a step). It
built base and final from committed files, signed off all four levels and
ran the own checks on both. make ended with exit 2, from the drop's own
checks.

Verdicts and figures
--------------------

The lines below are copied from the run's output.

Base slice (signoff-25)::

  figures: bench_tile_cycles=130 bench_blend_read_cycles=6 synth_cells=16541 die_area_um2=7484.7 core_area_um2=7297.9 cell_area_um2=3463.9 wire_length_um=1.7261e+05 power_mw=27.691 period_ns=0.943 setup_slack_ns=0.051744 hold_slack_ns=0.010184 timed_endpoints=19622 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS tlsu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Base top (signoff-26)::

  figures: bench_tile_cycles=130 bench_blend_read_cycles=6 synth_cells=26727 die_area_um2=73922 core_area_um2=73324 cell_area_um2=7376.5 wire_length_um=1.0266e+06 power_mw=148.71 period_ns=0.943 setup_slack_ns=0.008823 hold_slack_ns=0.002897 timed_endpoints=47382 exceptions=5 excepted_endpoints=160
  SIGNOFF OPEN tlsu_top (not signed off): 28 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, faults

Base own checks (checks-07)::

  XPROP PASS: no control output unknown in 2641 cycles after the first reset   (four seeds)
  SCAN PASS: 20 chains
  SCAN PASS: 200 chains
  FLOORPLAN PASS: 0 items failed
  FLAT TIMING PASS

Drop slice (signoff-27)::

  figures: bench_tile_cycles=130 bench_blend_read_cycles=6 synth_cells=18795 die_area_um2=7484.7 core_area_um2=7297.9 cell_area_um2=3973.3 wire_length_um=1.9149e+05 power_mw=28.272 period_ns=0.943 setup_slack_ns=0.059831 hold_slack_ns=0.010986 timed_endpoints=22680 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS tlsu_slice_final: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Drop top (signoff-28)::

  figures: bench_tile_cycles=130 bench_blend_read_cycles=6 synth_cells=31491 die_area_um2=73922 core_area_um2=73324 cell_area_um2=8326.9 wire_length_um=1.262e+06 power_mw=151.18 period_ns=0.943 setup_slack_ns=0.020865 hold_slack_ns=0.004557 timed_endpoints=52402 exceptions=5 excepted_endpoints=160
  SIGNOFF OPEN tlsu_top_final (not signed off): 29 passed; open: rtl; not applicable: lock, antenna, rebuilt, faults

The drop top's ``tile_cycles`` figure comes from the base's workload run
without skip. The drop bench's own runs went through the sign-off's mutant
step on the unmutated design: ``+test=workload +skip`` gave
``FIGURE tile_cycles 134`` and ``+test=workload +skip +write_delay=24``
``FIGURE tile_cycles 152``, each with ``BENCH PASS``, as did
``+test=signature`` and ``+test=signature_resets``.

Drop own checks (checks-08)::

  XPROP PASS: no control output unknown in 2641 cycles after the first reset   (four seeds)
  SCAN PASS: 20 chains
  SCAN PASS: 200 chains
  FAIL  placed utilization: 71.1% of 73324 um2 (top cells 8562, 8 x slice cells 4005, 32 SRAMs 11557 um2; at most 70%)
  FAIL  starting utilization: 57.2% of 73324 um2 from the synthesized cells (top 5069, 8 x slice 3163 um2) and the SRAMs (planned 53 to 57%)
  FLOORPLAN FAIL: 2 items failed
  FLAT TIMING PASS
  OWN CHECKS FAIL: see the failing check above

Compared with the README
------------------------

Every figure of the README's two target tables was compared with this run's
reports and output; none differed from the figures recorded before it, and
the tables now name ms-08's runs. The final netlists and DEFs of the base
equal ms-05's (and flow-44's top), and those of the drop equal flow-70's
top and the slice of signoff-23, byte for byte. The RTL comparison's points
in both tops are the same as in signoff-19 and signoff-24 (the ``tool:``
rows of signoff/pending).

What the run showed besides
---------------------------

In the drop tree, ``make views-top`` (a make call of its own) ran the
slice's final step again, which copied the slice's database anew; the
slice's timing views were then written again, newer than the top's first
stage. The own checks' scan shift asks for the top's placement, and that
call, made without the drop's floorplan settings, ran the drop top's stages
from synthesis to global placement again from the base's floorplan and
replaced the drop tree's floorplan and placement stages and its
scan_chains.txt. The checks read the routed databases and the chains after
the tree, which were not touched, so the figures stand. Commit c5596c2
copies a stage's database only when its bytes change; on ms-08's drop tree,
one more ``make views-slice`` with the rule of eff57e8 wrote the slice's
timing views again, and two with c5596c2's rule wrote none. That commit
comes after release 1.0 and has not run in a whole ``make signoff``. With
it, ``make final-drop`` and then the drop tree's own checks ran on ms-08's
tree (checks-09): the drop levels were laid out again (``final-tree`` gives
the patched files new dates) to the same final DEFs and netlists, and the
own checks then found every place target up to date, ran no stage of the
flow and gave checks-08's results.
