# Promontory-TLSU

Promontory-TLSU is the tile-memory load/store unit of a mobile GPU shader core, in ASAP7 at 1.06 GHz (943 ps). It copies 32x32 tiles between system memory, over a 256-bit AXI4 master to the core's L2, and the core's 32 KB tile buffer. On the way it converts RGBA8, RGB10A2, RGB565 and RGBA16F surfaces in row-linear or Morton order, and it decodes lossless compressed tiles on load. It also serves the blend unit's quad reads, with a fixed latency of six cycles, and its quad writes. The buffer is eight hardened slices (`tlsu_slice`) of four 128x64 SRAMs each, placed in two rows above a strip of shared logic (`tlsu_top`) that holds every pin on the south edge.

![The routed top](runs/img/tlsu_top_route.png)

The picture is the routed top of run flow-44 (runs/runs.csv): the near row of slices (`u_slice_0` to `u_slice_3`, mirrored so that their pins face north) above the strip of top logic along the south edge, the far row above the channel between the rows, and the top's M6 and M7 wires over both rows. The routed slice alone is in runs/img/tlsu_slice_route.png, and the M6 and M7 use of flow-44's first global route in runs/img/tlsu_top_congestion.png.

## Status

The RTL is **frozen** (commit ae29249, specification section RTL freeze), with the die of 333.072 x 221.94 um, the slice outline of 77.868 x 96.12 um and the eight slice placements fixed. After the freeze the top's registers lost their constant bits (commit ee5e3eb, same ports and function, proved equal to the frozen RTL from a core reset). The late drop (tile signature skip) goes into that outline as patches in eco/ (`make final-tree`).

**Release 1.0 is commit 545f80e.** Its base half is one `make signoff` of c43097c from a clean clone, with build/ empty and an empty HOME (run ms-15, runs/runs.csv): the base slice gave SIGNOFF PASS (signoff-35), the base top SIGNOFF OPEN on the RTL comparison's `tool:` row alone (signoff-36, the check names the bits of a bus from 0 whatever its declared range), and the own checks passed (checks-11), with every database byte for byte that of the earlier release run ms-08 (eff57e8). The drop half of ms-15 stopped at the drop top's new staging depth ECO, which in a clean tree found no SDC of the routed 7-row top. 545f80e makes that SDC, aa40ec5 renews the drop slice's recorded figures, and `make signoff-final` then ran the whole drop half in ms-15's tree at 545f80e (run ms-16, runs/33-drop-top-eco.rst): the drop slice gave SIGNOFF PASS (signoff-37), the drop top SIGNOFF OPEN on the RTL comparison's `tool:` row alone (signoff-38), and the drop's own checks passed (checks-12), its floorplan check included: 55.2% of the core at the start and 68.7% after routing. Between c43097c and 545f80e only that make rule, the drop slice's recorded figures, the specification and a build comment changed, and no base database; one clean `make signoff` of 545f80e as a whole has not been run. Commits after 545f80e change records and documents. Neither top is signed off in the sense of SIGNOFF PASS. Every miss stands in `signoff/pending` with its figure: the two `tool:` rows of the RTL comparison and the first global route's overflow of the base (`global_route`) and of the drop top (`final_global_route`), which the router clears. Until the drop met its utilization, release 1.0 was eff57e8 (ms-08, runs/30-release-1.0.rst), whose drop started at 57.2% of the core at 7 staging rows.

Stage reruns are decided by file dates (flow/flow.mk), not contents, so a checkout laid anew over a kept build folder runs every stage again, and each `make signoff-final` lays the drop's two slices and its 7-row top out again, because the drop's patches rewrite some of the layout's hooks; the same databases come out each time (ms-11, ms-16). A stage's database is copied into the build folder only when its bytes change (c5596c2), so the views and the stages after it keep their dates. The drop tree's top is never laid out: its stages are copied from the 7-row tree and only the ECO runs (c43097c).

### Base

In ms-08 (eff57e8) the base slice gave **SIGNOFF PASS** (signoff-25, 28 passed) and the base top **SIGNOFF OPEN** (signoff-26, 28 passed), whose only open check is the RTL comparison, a `tool:` row of `signoff/pending`: its failing points are all bits of buses declared with a nonzero low index (which the check names from 0) or registers reading them, the same 330 differing, 26 unmatched, 68 one-sided and 3 undecided points as in signoff-19, and the equivalence of the final netlist with synthesis (sign-off's equiv) and of synthesis with the RTL (make equiv-top) stand in. The top is therefore not signed off in the sense of SIGNOFF PASS. Every own check passed (checks-07): flat timing across both levels with the clock plan, scan shift of all 20 slice chains and all 200 top chains on the routed databases, the four-state reset run at four seeds, and the floorplan and scan targets. Earlier clean runs of the base, ms-04 (d5a4f8c), ms-05 (8639555) and the base part of ms-07 (3e60a74), gave the same databases and figures, and so did the base half of the clean run ms-15 (c43097c: signoff-35, signoff-36 and checks-11), which release 1.0 takes.

Still open in the base: the global route starts with 691 tracks over (flow-44, again in ms-08), which the router clears with no violation. The hold buffers are what remains after the chains were restitched by leaf buffer, 5,642 against 10,257 before, largely on port registers with a 0 ps minimum input budget and on the store engine's FIFO entries; no check limits them, so they stand as a figure, not a pending row. The overflow lies in the channel between the rows, where the shortest trees of the beat broadcast and of the store and blend gathers run; three attempts (column regions, a held channel density, the router's adjustments) did not reach zero (runs/25-channel-congestion.rst), and the drop's placement setting took it to 347, not zero, at a setup cost of 128 ps before repair (flow-63), so the base keeps its settings. The RTL comparison's `tool:` row was run again with signoff 1.6d (signoff-19, signoff-26, alone in signoff-29, and signoff-36) and gave the same points.

| target | specification | measured | status | run |
|---|---|---|---|---|
| core clock, slice | 943 ps, SS 0.63 V 100 C, 5% OCV | setup +51.7 ps, hold +10.2 ps | met | signoff-25 (ms-08, eff57e8); the same in signoff-35 (ms-15, c43097c) |
| core clock, top | 943 ps | setup +8.8 ps (func SS), hold +2.9 ps (shift FF); shift setup +3.7 ns | met | signoff-26 (ms-08, eff57e8); the same in signoff-36 (ms-15, c43097c) |
| register clock | 1,886 ps, divided from `clk`, balanced with it | `clk_reg` flops at 345.5 ps mean (SS) against 330.5 ps for `clk`'s top flops, skew 2.4 ps | met | checks-07 (ms-08, eff57e8); the same in checks-11 (ms-15, c43097c) |
| flat timing across both levels | no miss; every clock sink within the clock plan | func setup +6.6 ps (SS), hold +9.0 ps (FF); every `clk` and `clk_reg` register and SRAM within 47 ps of the mean, path skew at most 28.1 ps (SS) | met | checks-07 (ms-08, eff57e8); the same in checks-11 (ms-15, c43097c) |
| tile interval, sustained (`tile_cycles`) | at most 160 cycles | 130 cycles | met | bench `+test=workload` in signoff-26 (ms-08, eff57e8); the same in signoff-36 (ms-15, c43097c) |
| blend read latency (`blend_read_cycles`) | 6 cycles | 6 cycles | met | signoff-26 and checks-07 (ms-08, eff57e8); the same in signoff-36, checks-11 (ms-15, c43097c) |
| SLVT share | at most 32% of cells | 1.9% whole, 6.6% top, 0.5% slice | met | checks-07 (ms-08, eff57e8); the same in checks-11 (ms-15, c43097c) |
| outline | 1.5:1, long edge south | 333.072 x 221.94 um (die area 73,922 um2, the goal) | met, frozen | signoff-26 (ms-08, eff57e8); the same in signoff-36 (ms-15, c43097c) |
| starting utilization | 51% with the base netlist | 51.5% of the core | met | checks-07 (ms-08, eff57e8); the same in checks-11 (ms-15, c43097c) |
| channels between slices | at most 12 um | 5.36 um in a row, 10.8 um between rows | met | checks-07 (ms-08, eff57e8); the same in checks-11 (ms-15, c43097c) |
| scan chains | at most 300 flops, inside each partition | slice 20 chains of at most 227, top 40 of at most 248; all 200 shift | met | checks-07 (ms-08, eff57e8); the same in checks-11 (ms-15, c43097c) |
| static IR drop | slice 1.0%, top 2.0% of the 3% | slice 0.43%, top 1.65% (each slice at its logic power plus 3 mW an SRAM) | met (estimate) | signoff-25, signoff-26 (ms-08, eff57e8); the same in signoff-35, signoff-36 (ms-15, c43097c) |
| slew and capacitance | the kit's limits | no pin over at either level | met | signoff-25, signoff-26 (ms-08, eff57e8); the same in signoff-35, signoff-36 (ms-15, c43097c) |
| equivalence of the final top with its RTL | proved | sign-off's equiv (final against synthesis) passes, make equiv-top (synthesis against RTL) passes; sign-off's rtl check fails on its own bus naming | open (`tool:` row) | signoff-26 (ms-08, eff57e8); make equiv-top in ci-13 (da68f49, the same RTL and synthesis); the same in signoff-36 (ms-15, c43097c) |
| coverage and mutants | 90% lines and branches; mutants | slice 100%, 100%, 30 of 30 and 20 of 20; top 100%, 100%, 28 of 30 (two survivors, tb/README.rst) and 20 of 20 | met | signoff-25, signoff-26 (ms-08, eff57e8); the same in signoff-35, signoff-36 (ms-15, c43097c) |
| global routing, top | no overflow before detailed routing | 691 tracks over at the first global route (14,264 in flow-32); detailed routing ends with no violation; four further attempts missed (runs/25-channel-congestion.rst, runs/28-drop-top-routes.rst) | open | ms-08 (eff57e8, the database of flow-44) and ms-15 (c43097c, the same database); attempts flow-47 to flow-49, flow-63 |
| hold buffers, top | only what remains after restitching | 2,357 at the tree stage and 3,285 at global routing, 5,642 in all (10,257 in flow-32), with hold +2.9 ps and the strip 70.4% used | met, see runs/23-blend-region.rst | ms-08 (eff57e8, the database of flow-44) and ms-15 (c43097c, the same database) |
| room for the late drop | about 8% more logic in this outline | slice rows 61.4% used, top rows 63.9%, the strip 70.4% | met | checks-07 (ms-08, eff57e8); the same in checks-11 (ms-15, c43097c) |
| cells, whole | about 208,000 (plan) | 209,351 (8 x 20,320 in the slices, 46,791 in the top) | close to plan | checks-07 (ms-08, eff57e8); the same in checks-11 (ms-15, c43097c) |

### Late drop

The drop is specified and reviewed (specification section Late drop, doc/design_review.rst), modelled in Murphi (doc/murphi.rst), and its RTL, model, bench and flow changes stand as patches in eco/. Its RTL follows the specification but for one listed departure (the header of eco/01-rtl.patch). Load reads are paced to one beat a cycle on AR, so that signature reads return within the budget. Every drop run of the bench passes, and each writing store's completion is held to the budget's 4 cycles after its final response, which kills the one new surviving mutant (tb/README.rst). Each row's CRC captures and combine word select stand in a module that synthesis keeps, so that the far row's captures stand by the die's north margin (runs/28-drop-top-routes.rst).

`make signoff` lays the drop out on the base's floorplan (`make final-drop`): the slice's CRC pins stand on its north edge, and the top is placed with cells swelling more steeply under routing congestion, which took its first global route from 3,235 to 1,586 tracks over and detailed routing from 2,147 violations to none. A timing round on the routed top repairs slew, setup and the shift mode's register-input hold with margins (flow/tlsu_top/route_eco.tcl in eco/04-flow.patch). The drop sets 6 staging rows (eco/05-stage-rows.patch) and takes its top by ECO from a routed 7-row top: `make final-drop` lays out a second drop tree without the depth patch, whose top routes as flow-70's did, and the drop tree takes that routed top, swaps the eight OR2x2 gates that set bit 0 of the load engine's credits at reset for AND2x2 gates of the same footprint fed by one new INVx4, and routes the 18 touched nets again with no violation (flow/tlsu_top/eco_stage_rows.tcl, runs/33-drop-top-eco.rst). The same edit on the synthesized netlist (scripts/eco_stage_rows.py) is proved equal to the 6-row RTL, while the unedited netlist is not (equiv-02, equiv-03), and sign-off's equiv compares the routed netlist with the edited one.

The sizing parameter was tried first with a top synthesized and placed anew at 6 rows (runs/31-drop-stage-rows.rst). That top came out 207 cells larger, its first global route ended 3,550 tracks over in the channel over column 2, and no routing call closed it (flow-74, flow-75). Most of the added demand was the blend read gather's OR of the four columns, which stood in the row channel over column 2; two placements of it raised the overflow (flow-76, flow-77; runs/img/tlsu_top_drop6_congestion.png shows flow-74's). The ECO above keeps flow-70's placement and routes instead. The drop's design bench holds the signature runs and the workload with skip in place of three stall seeds, because sign-off counts only the design bench at a release: by itself it covers 100% of the drop top's lines and 99.3% of its branches and catches 28 of 30 mutants (89.7%, 86.5% and 76.7% before; function-02, function-03 and function-04).

The drop's top routes with no violation and meets timing (setup +19.0 ps, hold +4.6 ps in sign-off), keeps the base's pins, pin order and outline (frozen check), and its whole sign-off is **SIGNOFF OPEN** with only the RTL comparison's `tool:` row open (signoff-38 in ms-16, as signoff-34 in ms-14; at 7 rows signoff-28 and signoff-31). The drop slice is **signed off** (SIGNOFF PASS, signoff-37). The drop's own checks in ms-16 pass (checks-12): the four-state run at four seeds, scan shift of all 20 slice and 200 block chains, flat timing across both levels (func setup +5.7 ps at SS, hold +4.6 ps at FF; every `clk` and `clk_reg` register and SRAM within the plan's window at SS, path skew at most 41.5 ps against 47) and the floorplan and scan targets, with 55.2% of the core at the start and 68.7% after routing. Pictures: runs/img/tlsu_slice_drop_route.png (the routed 6-row drop slice, the database of ms-16), runs/img/tlsu_top_drop_route.png (the routed drop top of ms-16: flow-70's 7-row top with the ECO's gates and inverter) and runs/img/tlsu_top_drop_congestion.png (its first global route), made by `make runs/img/tlsu_slice_route.png runs/img/tlsu_top_route.png runs/img/tlsu_top_congestion.png` in the drop trees.

The late drop against the same targets (configurations `tlsu_slice_final` and `tlsu_top_final`; runs in runs/runs.csv, records in runs/26-drop-channel.rst, runs/27-drop-bench-and-slice.rst, runs/28-drop-top-routes.rst and runs/33-drop-top-eco.rst):

| target | specification | measured | status | run |
|---|---|---|---|---|
| core clock, drop slice | 943 ps | setup +57.1 ps, hold +9.8 ps, whole sign-off SIGNOFF PASS | met | signoff-37 (ms-16, 545f80e) |
| core clock, drop top | 943 ps | setup +19.0 ps (func SS), hold +4.6 ps (FF, both modes); shift setup +4.1 ns | met | signoff-38 (ms-16, 545f80e) |
| drop top layout | routed, signed off, pins and outline of the base | the 7-row top routed with no violation (flow-70), the ECO's 18 nets routed again with none left; frozen pins, pin order and outline pass; sign-off OPEN on the `tool:` row only | met but for the `tool:` row | signoff-38 (ms-16, 545f80e; flow-70's database with the ECO) |
| global routing, drop top | no overflow before detailed routing | 1,586 tracks over at the 7-row top's first global route (3,235 before the placement change); the ECO routes 18 nets | open (`final_global_route`) | ms-16 (545f80e, as flow-70); flow-60 |
| equivalence of the drop top with its RTL | proved | sign-off's equiv (routed netlist against the edited synthesis) passes; the edited synthesized netlist is proved equal to the 6-row RTL, the unedited one is not; sign-off's rtl check fails on its own bus naming | open (`tool:` row) | signoff-38 (ms-16, 545f80e); equiv-02 and equiv-03 (make equiv-top in a 6-row drop tree) |
| coverage and mutants, drop | 90% lines and branches; mutants | by the design bench alone: top 100% lines, 99.3% branches, 28 of 30 mutants (survivors 23 and 30 as the base), 100% in control logic; slice 100%, 100%, 27 of 30 (survivors 3, 11 and 14, tb/README.rst), 100% in control logic | met | signoff-37, signoff-38 (ms-16, 545f80e) |
| tile interval with skip | at most 160 cycles | 136 cycles; 153 at a write response delay of 24 | met | the drop top's bench runs in signoff-38 (ms-16, 545f80e) |
| tile interval without skip | at most 160 cycles | 130 cycles | met | signoff-38 (ms-16, 545f80e) |
| blend read latency | 6 cycles | 6 cycles | met | signoff-38 (ms-16, 545f80e) |
| static IR drop, drop top | 2.0% | 1.65% (each slice at its logic power plus 3 mW an SRAM) | met (estimate) | signoff-38 (ms-16, 545f80e) |
| starting utilization | near 55% (checked as 53 to 57%) | 55.2% (slice 17,766 and top 31,492 cells as synthesized, at 6 staging rows; 57.2% at 7) | met | checks-12 (ms-16, 545f80e) |
| core used after routing | at most 70% (own target) | 68.7% (71.1% at 7 rows) | met | checks-12 (ms-16, 545f80e) |
| scan chains, drop | at most 300 flops, inside each partition | slice 20 chains of at most 249, top 40 of at most 278; all 200 shift | met | checks-12 (ms-16, 545f80e) |
| flat timing, drop | no miss; every clock sink within the clock plan | func setup +5.7 ps (SS), hold +4.6 ps (FF); `clk` top flops 346.0 to 398.9 ps at SS (mean 366.9), `clk_reg` 400.0 ps mean, path skew at most 41.5 ps | met | checks-12 (ms-16, 545f80e) |

The top is larger than planned because its long trips are registered per column of slices (runs/top-restructure.rst) and because of its hold buffers; the slice is smaller, and the base sets `STAGE_ROWS` to 7, the depth nearest the planned size (runs/stage-rows-sweep.rst). The drop adds twice the planned 8% of logic, so it sets `STAGE_ROWS` to 6, its sizing parameter, and lands at 55.2% of the core; its top comes by ECO from the routed 7-row top, since a top placed anew at 6 rows did not route (runs/31-drop-stage-rows.rst, runs/33-drop-top-eco.rst). The whole final design has 225,711 cells placed (8 x 21,671 in the slices, 52,343 in the top). SRAM timing, power and IR drop rest on the SRAM's typical-only view and on the 3 mW estimate, so they are estimates.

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
