Drop: its half of make signoff again, with the drop's design bench
=================================================================

After the release run ms-08 two things had not run in a whole sign-off: the
build rule of c5596c2, which copies a stage's database only when its bytes
change, and the drop top's design bench of ``eco/06-bench-runs.patch``. Run
ms-11 moved ms-08's checkout to d576fa7 and ran ``make signoff-final`` there,
with ms-08's base build kept and an empty HOME (17:33 to 19:09, 4 threads a
stage). The base's half did not run again.

The drop tree was copied and patched anew, so both drop levels were laid out
again. Their final DEFs and netlists came out the same as in ms-08, and every
sign-off figure is the same but ``bench_max_tile_cycles``, now 134 because
the workload with skip runs in the design bench. The own checks ran no stage
of the flow again, where ms-08's had run the drop top's stages up to global
placement again (runs/30-release-1.0.rst).

Drop slice (signoff-30)::

  figures: bench_tile_cycles=130 bench_blend_read_cycles=6 synth_cells=18795 die_area_um2=7484.7 core_area_um2=7297.9 cell_area_um2=3973.3 wire_length_um=1.9149e+05 power_mw=28.272 period_ns=0.943 setup_slack_ns=0.059831 hold_slack_ns=0.010986 timed_endpoints=22680 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS tlsu_slice_final: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Drop top (signoff-31)::

  PASS  frozen       3 of 3 items passed, 130 s
          note: lines: 100.0% by the design's own bench alone, which is what binds at a release
          note: branches: 99.3% by the design's own bench alone, which is what binds at a release
  PASS  gatesim      24 of 24 items passed, 1267 s
  OPEN  rtl          5 of 6 items passed, 2166 s
          fail registers: 512 of 11020 registers' next states differ from the RTL: u_load_engine.ar_base[10], [...]
          note: all: 93.3% by the design's own bench alone, which is what binds at a release
          note: control: 100.0% by the design's own bench alone, which is what binds at a release
  figures: bench_tile_cycles=130 bench_blend_read_cycles=6 synth_cells=31491 die_area_um2=73922 core_area_um2=73324 cell_area_um2=8326.9 wire_length_um=1.262e+06 power_mw=151.18 period_ns=0.943 setup_slack_ns=0.020865 hold_slack_ns=0.004557 [...]
  SIGNOFF OPEN tlsu_top_final (not signed off): 29 passed; open: rtl; not applicable: lock, antenna, rebuilt, faults

Drop own checks (checks-10)::

  XPROP PASS: no control output unknown in 2641 cycles after the first reset   (four seeds)
  SCAN PASS: 20 chains
  SCAN PASS: 200 chains
  FAIL  placed utilization: 71.1% of 73324 um2 (top cells 8562, 8 x slice cells 4005, 32 SRAMs 11557 um2; at most 70%)
  FAIL  starting utilization: 57.2% of 73324 um2 from the synthesized cells (top 5069, 8 x slice 3163 um2) and the SRAMs (planned 53 to 57%)
  FLOORPLAN FAIL: 2 items failed
  FLAT TIMING PASS
  OWN CHECKS FAIL: see the failing check above

The RTL comparison of the drop top fails on the same points as in
signoff-28 (390 differing, 122 unmatched, 78 one-sided, 2 undecided), the
``tool:`` row ``tlsu_top_final:rtl``. The base top's comparison was run
again alone on ms-08's base (signoff-29) and gave the points of signoff-26::

  OPEN  rtl          5 of 6 items passed, 91 s
          fail registers: 356 of 9794 registers' next states differ from the RTL: u_load_engine.ar_base[10], [...]

Not run: the base's half of ``make signoff`` with c5596c2, and a
``make signoff`` from a clean clone of d576fa7. The pictures of these
databases are those of flow-70 (runs/img/tlsu_top_drop_route.png,
runs/img/tlsu_slice_drop_route.png), since the databases are the same.
