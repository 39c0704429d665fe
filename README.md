# Promontory-TLSU

Promontory-TLSU is the tile-memory load/store unit of a mobile GPU shader core, in ASAP7 at 1.06 GHz (943 ps). It copies 32x32 tiles between system memory, over a 256-bit AXI4 master to the core's L2, and the core's 32 KB tile buffer. On the way it converts RGBA8, RGB10A2, RGB565 and RGBA16F surfaces in row-linear or Morton order, and it decodes lossless compressed tiles on load. It also serves the blend unit's quad reads, with a fixed latency of six cycles, and its quad writes. The buffer is eight hardened slices (`tlsu_slice`) of four 128x64 SRAMs each, placed in two rows above a strip of shared logic (`tlsu_top`) that holds every pin on the south edge.

![The routed top](runs/img/tlsu_top_route.png)

The picture is the routed top of run flow-44 (runs/runs.csv): the near row of slices (`u_slice_0` to `u_slice_3`, mirrored so that their pins face north) above the strip of top logic along the south edge, the far row above the channel between the rows, and the top's M6 and M7 wires over both rows. The routed slice alone is in runs/img/tlsu_slice_route.png, and the M6 and M7 use of flow-44's first global route in runs/img/tlsu_top_congestion.png.

## Status

The RTL is **frozen** (commit ae29249, specification section RTL freeze), with the die of 333.072 x 221.94 um, the slice outline of 77.868 x 96.12 um and the eight slice placements fixed. After the freeze the top's registers lost their constant bits (commit ee5e3eb, same ports and function, proved equal to the frozen RTL from a core reset). The late drop (tile signature skip) goes into that outline as patches in eco/ (`make final-tree`).

**Release 1.0 is commit eff57e8.** One `make signoff` of that commit from a clean clone, with build/ empty and an empty HOME (run ms-08, runs/runs.csv), built base and final from committed files, signed off all four levels and ran the own checks on both, and its output was compared with this README: every figure in the two target tables below comes from ms-08 and names its sign-off or own-check run, but for three added after it in the drop's table (the 6-row attempt's utilization and the design bench's coverage alone), which name their own runs. Both slices are signed off (SIGNOFF PASS). Both tops end at SIGNOFF OPEN on the RTL comparison's `tool:` row alone (the check names the bits of a bus from 0 whatever its declared range), so neither top is signed off in the sense of SIGNOFF PASS. The base's own checks pass; the drop's floorplan check fails on its two utilization items, so `make signoff` ends with OWN CHECKS FAIL and a nonzero exit. Every miss stands in `signoff/pending` with its figure: the two `tool:` rows of the RTL comparison, the global route overflow of the base (`global_route`) and of the drop top (`final_global_route`), and the drop's starting utilization and core use after routing (`final_utilization`, `final_placed_utilization`). The databases of ms-08 are byte for byte those of the earlier runs (base top and slice netlists and DEFs as ms-05 and flow-44; drop top and slice as flow-70 and the drop tree of signoff-23 and signoff-24). Commits after eff57e8 change records and documents (runs/, README.md, doc/, and the reasons in signoff/pending), one build rule, c5596c2, below, and the drop top's design bench (eco/06-bench-runs.patch, section Late drop); no database changes with them.

Found in the release run and mended after it: in the drop tree, the own checks' scan shift asks for the top's placement, and since the drop's separate make calls had written the slice's views again, the drop top's stages from synthesis to global placement ran again with the base's floorplan settings and replaced the drop tree's floorplan and placement stages. The routed databases, which every check and view reads, were not touched, and the figures stand (checks-08 in runs/runs.csv). Commit c5596c2 copies a stage's database into the build folder only when its bytes change, which keeps the views as they are: tried on ms-08's drop tree, where the rule of eff57e8 wrote the slice's views again on one more call and c5596c2 wrote nothing on two. It is not part of release 1.0. `make final-drop` and the drop's own checks with it, on ms-08's tree, laid both drop levels out again to the same databases and then ran the own checks with no stage of the flow run again (checks-09), and so did the drop's whole half of `make signoff` (`make signoff-final`) at d576fa7 in that tree (run ms-11: signoff-30, signoff-31 and checks-10, with every database and figure as in ms-08; runs/32-drop-half-rerun.rst). The base's half has not run with it. Stage reruns are still decided by file dates (flow/flow.mk), not contents, so a checkout laid anew over a kept build folder runs every stage again.

### Base

In ms-08 (eff57e8) the base slice gave **SIGNOFF PASS** (signoff-25, 28 passed) and the base top **SIGNOFF OPEN** (signoff-26, 28 passed), whose only open check is the RTL comparison, a `tool:` row of `signoff/pending`: its failing points are all bits of buses declared with a nonzero low index (which the check names from 0) or registers reading them, the same 330 differing, 26 unmatched, 68 one-sided and 3 undecided points as in signoff-19, and the equivalence of the final netlist with synthesis (sign-off's equiv) and of synthesis with the RTL (make equiv-top) stand in. The top is therefore not signed off in the sense of SIGNOFF PASS. Every own check passed (checks-07): flat timing across both levels with the clock plan, scan shift of all 20 slice chains and all 200 top chains on the routed databases, the four-state reset run at four seeds, and the floorplan and scan targets. Earlier clean runs of the base, ms-04 (d5a4f8c), ms-05 (8639555) and the base part of ms-07 (3e60a74), gave the same databases and figures.

Still open in the base: the global route starts with 691 tracks over (flow-44, again in ms-08), which the router clears with no violation. The hold buffers are what remains after the chains were restitched by leaf buffer, 5,642 against 10,257 before, largely on port registers with a 0 ps minimum input budget and on the store engine's FIFO entries; no check limits them, so they stand as a figure, not a pending row. The overflow lies in the channel between the rows, where the shortest trees of the beat broadcast and of the store and blend gathers run; three attempts (column regions, a held channel density, the router's adjustments) did not reach zero (runs/25-channel-congestion.rst), and the drop's placement setting took it to 347, not zero, at a setup cost of 128 ps before repair (flow-63), so the base keeps its settings. The RTL comparison's `tool:` row was run again with signoff 1.6d (signoff-19, signoff-26, and alone in signoff-29) and gave the same points.

| target | specification | measured | status | run |
|---|---|---|---|---|
| core clock, slice | 943 ps, SS 0.63 V 100 C, 5% OCV | setup +51.7 ps, hold +10.2 ps | met | signoff-25 (ms-08, eff57e8) |
| core clock, top | 943 ps | setup +8.8 ps (func SS), hold +2.9 ps (shift FF); shift setup +3.7 ns | met | signoff-26 (ms-08, eff57e8) |
| register clock | 1,886 ps, divided from `clk`, balanced with it | `clk_reg` flops at 345.5 ps mean (SS) against 330.5 ps for `clk`'s top flops, skew 2.4 ps | met | checks-07 (ms-08, eff57e8) |
| flat timing across both levels | no miss; every clock sink within the clock plan | func setup +6.6 ps (SS), hold +9.0 ps (FF); every `clk` and `clk_reg` register and SRAM within 47 ps of the mean, path skew at most 28.1 ps (SS) | met | checks-07 (ms-08, eff57e8) |
| tile interval, sustained (`tile_cycles`) | at most 160 cycles | 130 cycles | met | bench `+test=workload` in signoff-26 (ms-08, eff57e8) |
| blend read latency (`blend_read_cycles`) | 6 cycles | 6 cycles | met | signoff-26 and checks-07 (ms-08, eff57e8) |
| SLVT share | at most 32% of cells | 1.9% whole, 6.6% top, 0.5% slice | met | checks-07 (ms-08, eff57e8) |
| outline | 1.5:1, long edge south | 333.072 x 221.94 um (die area 73,922 um2, the goal) | met, frozen | signoff-26 (ms-08, eff57e8) |
| starting utilization | 51% with the base netlist | 51.5% of the core | met | checks-07 (ms-08, eff57e8) |
| channels between slices | at most 12 um | 5.36 um in a row, 10.8 um between rows | met | checks-07 (ms-08, eff57e8) |
| scan chains | at most 300 flops, inside each partition | slice 20 chains of at most 227, top 40 of at most 248; all 200 shift | met | checks-07 (ms-08, eff57e8) |
| static IR drop | slice 1.0%, top 2.0% of the 3% | slice 0.43%, top 1.65% (each slice at its logic power plus 3 mW an SRAM) | met (estimate) | signoff-25, signoff-26 (ms-08, eff57e8) |
| slew and capacitance | the kit's limits | no pin over at either level | met | signoff-25, signoff-26 (ms-08, eff57e8) |
| equivalence of the final top with its RTL | proved | sign-off's equiv (final against synthesis) passes, make equiv-top (synthesis against RTL) passes; sign-off's rtl check fails on its own bus naming | open (`tool:` row) | signoff-26 (ms-08, eff57e8); make equiv-top in ci-13 (da68f49, the same RTL and synthesis) |
| coverage and mutants | 90% lines and branches; mutants | slice 100%, 100%, 30 of 30 and 20 of 20; top 100%, 100%, 28 of 30 (two survivors, tb/README.rst) and 20 of 20 | met | signoff-25, signoff-26 (ms-08, eff57e8) |
| global routing, top | no overflow before detailed routing | 691 tracks over at the first global route (14,264 in flow-32); detailed routing ends with no violation; four further attempts missed (runs/25-channel-congestion.rst, runs/28-drop-top-routes.rst) | open | ms-08 (eff57e8, the database of flow-44); attempts flow-47 to flow-49, flow-63 |
| hold buffers, top | only what remains after restitching | 2,357 at the tree stage and 3,285 at global routing, 5,642 in all (10,257 in flow-32), with hold +2.9 ps and the strip 70.4% used | met, see runs/23-blend-region.rst | ms-08 (eff57e8, the database of flow-44) |
| room for the late drop | about 8% more logic in this outline | slice rows 61.4% used, top rows 63.9%, the strip 70.4% | met | checks-07 (ms-08, eff57e8) |
| cells, whole | about 208,000 (plan) | 209,351 (8 x 20,320 in the slices, 46,791 in the top) | close to plan | checks-07 (ms-08, eff57e8) |

### Late drop

The drop is specified and reviewed (specification section Late drop, doc/design_review.rst), modelled in Murphi (doc/murphi.rst), and its RTL, model, bench and flow changes stand as patches in eco/. Its RTL follows the specification but for one listed departure (the header of eco/01-rtl.patch). Load reads are paced to one beat a cycle on AR, so that signature reads return within the budget. Every drop run of the bench passes, and each writing store's completion is held to the budget's 4 cycles after its final response, which kills the one new surviving mutant (tb/README.rst). Each row's CRC captures and combine word select stand in a module that synthesis keeps, so that the far row's captures stand by the die's north margin (runs/28-drop-top-routes.rst).

`make signoff` lays the drop out on the base's floorplan (`make final-drop`): the slice's CRC pins stand on its north edge, and the top is placed with cells swelling more steeply under routing congestion, which took its first global route from 3,235 to 1,586 tracks over and detailed routing from 2,147 violations to none. A timing round on the routed top repairs slew, setup and the shift mode's register-input hold with margins (flow/tlsu_top/route_eco.tcl in eco/04-flow.patch).

After the release, the sizing parameter was tried on the drop's utilization (runs/31-drop-stage-rows.rst). At `STAGE_ROWS` = 6 the drop starts at 55.2% and is placed at 68.8%, and every bench run passes (`tile_cycles` 130, 136 with skip, 153 at a write response delay of 24), but its top, synthesized and placed anew, ends the first global route 3,550 tracks over in the channel over column 2, and neither the two routing calls nor four further ones close the route (flow-74, flow-75). Most of the added demand is the blend read gather's OR of the four columns, which stood in the row channel over column 2; two placements of it, beside the output register and in the gap between columns 2 and 3, raised the first global route's overflow (flow-76, flow-77; runs/img/tlsu_top_drop6_congestion.png shows flow-74's). The drop therefore keeps 7 rows and flow-70's routed top, and both utilization items stay open. The drop's design bench now holds the signature runs and the workload with skip in place of three stall seeds, because sign-off counts only the design bench at a release: by itself it covers 100% of the drop top's lines and 99.3% of its branches and catches 28 of 30 mutants (89.7%, 86.5% and 76.7% before; function-02, function-03 and function-04).

The drop's top routes with no violation and meets timing (flow-70: setup +20.9 ps, hold +4.6 ps in sign-off), keeps the base's pins, pin order and outline (frozen check), and its whole sign-off is **SIGNOFF OPEN** with only the RTL comparison's `tool:` row open (signoff-28 in the release run ms-08, as signoff-24 before it, and signoff-31 in ms-11 with the drop's design bench of eco/06; the earlier signoff-21 also failed a gate-level run, fixed in 099462d, and the level check, which needs the slice's run in the same tree). The drop slice is **signed off** (SIGNOFF PASS, signoff-27 in ms-08, as signoff-23). The drop's own checks in ms-08: the four-state run at four seeds and scan shift of all 20 slice and 200 block chains pass, flat timing across both levels passes (checks-08: func setup +15.5 ps at SS, hold +4.6 ps at FF; every `clk` and `clk_reg` register and SRAM within the plan's window at SS, path skew at most 41.5 ps against 47), and the floorplan check fails on two utilization items, both pending (checks-08; runs/29-drop-utilization.rst counts the area by class and records two placement attempts that added area). Pictures: runs/img/tlsu_slice_drop_route.png (the routed drop slice), runs/img/tlsu_top_drop_route.png (routed) and runs/img/tlsu_top_drop_congestion.png (first global route), made by `make runs/img/tlsu_top_route.png runs/img/tlsu_top_congestion.png` in the drop tree.

The late drop against the same targets (configurations `tlsu_slice_final` and `tlsu_top_final`; runs in runs/runs.csv, records in runs/26-drop-channel.rst, runs/27-drop-bench-and-slice.rst and runs/28-drop-top-routes.rst):

| target | specification | measured | status | run |
|---|---|---|---|---|
| core clock, drop slice | 943 ps | setup +59.8 ps, hold +11.0 ps, whole sign-off SIGNOFF PASS | met | signoff-27 (ms-08, eff57e8) |
| core clock, drop top | 943 ps | setup +20.9 ps (func SS), hold +4.6 ps (FF, both modes); shift setup +4.1 ns | met | signoff-28 (ms-08, eff57e8) |
| drop top layout | routed, signed off, pins and outline of the base | routed with no violation (36,272 at the first pass); frozen pins, pin order and outline pass; sign-off OPEN on the `tool:` row only | met but for the `tool:` row | signoff-28 (ms-08, eff57e8; the database of flow-70) |
| global routing, drop top | no overflow before detailed routing | 1,586 tracks over at the first global route (3,235 before the placement change) | open (`final_global_route`) | ms-08 (eff57e8; the database of flow-70); flow-60 |
| equivalence of the drop top with its RTL | proved | sign-off's equiv passes; make equiv-top in the drop tree passes; sign-off's rtl check fails on its own bus naming | open (`tool:` row) | signoff-28 (ms-08, eff57e8); make equiv-top in the drop tree, equiv-01 (fe4740f, the same top RTL and synthesis) |
| coverage and mutants, drop | 90% lines and branches; mutants | top 100% lines, 99.3% branches, mutants 93.3% (survivors 23 and 30 as the base; 95 killed by the completion bound); by the design bench alone, which counts at a release, 89.7%, 86.5% and 76.7% in signoff-28, and 100%, 99.3% and 93.3% with the drop's design bench of eco/06 | met | signoff-28 (ms-08, eff57e8); function-04 (e0a96d3) and signoff-31 (ms-11, d576fa7) for the design bench alone |
| tile interval with skip | at most 160 cycles | 134 cycles; 152 at a write response delay of 24 | met | the drop bench's design runs in signoff-28 (ms-08, eff57e8), as bench-02 |
| tile interval without skip | at most 160 cycles | 130 cycles | met | signoff-28 (ms-08, eff57e8) |
| blend read latency | 6 cycles | 6 cycles | met | signoff-28 (ms-08, eff57e8) |
| static IR drop, drop top | 2.0% | 1.65% (each slice at its logic power plus 3 mW an SRAM) | met (estimate) | signoff-28 (ms-08, eff57e8) |
| starting utilization | near 55% (checked as 53 to 57%) | 57.2% (slice 18,795 and top 31,491 cells as synthesized); 55.2% at `STAGE_ROWS` = 6, whose top did not route | open | checks-08 (ms-08, eff57e8); flow-74 (e5d5a1d) for 6 rows |
| core used after routing | at most 70% (own target) | 71.1%; 68.8% placed at `STAGE_ROWS` = 6, whose top did not route | open | checks-08 (ms-08, eff57e8); flow-74 (e5d5a1d) for 6 rows |
| scan chains, drop | at most 300 flops, inside each partition | slice 20 chains of at most 264, top 40 of at most 278; all 200 shift | met | checks-08 (ms-08, eff57e8) |
| flat timing, drop | no miss; every clock sink within the clock plan | func setup +15.5 ps, hold +4.6 ps (FF); `clk` sinks 346.0 to 398.9 ps at SS (mean 366.2), `clk_reg` 400.0 ps mean, path skew at most 41.5 ps | met | checks-08 (ms-08, eff57e8) |

The top is larger than planned because its long trips are registered per column of slices (runs/top-restructure.rst) and because of its hold buffers; the slice is smaller, and `STAGE_ROWS` is set to 7, the depth nearest the planned size (runs/stage-rows-sweep.rst). The drop adds twice the planned 8% of logic, so its starting utilization misses the requirements' near 55% (57.2%, pending `final_utilization`); 6 rows would meet it, but the top at 6 rows did not route (runs/31-drop-stage-rows.rst). SRAM timing, power and IR drop rest on the SRAM's typical-only view and on the 3 mW estimate, so they are estimates.

Own checks besides `signoff`, all run by `make signoff` for base and final: flat timing across the hierarchy with the clock plan (scripts/flat_timing.mk), scan shift through every chain at both levels, the four-state reset simulation, and the floorplan and scan targets (scripts/check_floorplan.py). Each runs even when one before it fails. The SDCs do not limit clock slew, so no clock slew check of our own runs; sign-off measures it. The integration notes for chip integration are doc/integration.rst.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | self-checking top-level testbench and simulation models of kit cells and macros |
| `model/` | Python reference model, case generator and Murphi models |
| `tests/` | directed cases generated by `model/gen_cases.py`, and the benches of the scan and four-state runs |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pins, power grid, scan, clock tree, routing and view scripts for OpenROAD-flow-scripts |
| `tools/` | the tool layer: synthesis script, make includes, equivalence and simulation jobs, versions (tools/README.rst) |
| `designs/`, `signoff/` | design descriptions, sign-off configurations, the specification's limits and the open items |
| `doc/` | specification, interface, constraints, design review, Murphi notes |
| `runs/` | the runs table, run records, sign-off figures and layout pictures |

## Building

The project needs `signoff` (the sign-off command; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts at `$FLOW_HOME` with the ASAP7 platform, Verilator, Python 3, KLayout, and the synthesis, layout, simulation and equivalence tools named in tools/README.rst.

    make ci              # what CI runs (.ci/run)
    make final-slice     # the slice from RTL to GDS (final-top for the top)
    make views-top       # the hand-off views: GDS, abstract, netlist, SPEF, SDC, Liberty per corner
    make signoff-slice   # the slice's whole sign-off run (signoff-top for the top)
    make flat-timing     # flat timing of both levels from their sign-off runs
    make signoff         # every level to GDS, the whole sign-off of each, and the project's own checks, base then final
    make signoff-final   # the late drop: both levels in the drop tree, their sign-off and the own checks
    make cases           # regenerate tests/cases from the reference model
    make model           # the Murphi models (installs rumur; outside CI)
