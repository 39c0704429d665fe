# Promontory-TLSU

Promontory-TLSU is the tile-memory load/store unit of a mobile GPU shader core, in ASAP7 at 1.06 GHz (943 ps). It copies 32x32 tiles between system memory, over a 256-bit AXI4 master to the core's L2, and the core's 32 KB tile buffer. On the way it converts RGBA8, RGB10A2, RGB565 and RGBA16F surfaces in row-linear or Morton order, and it decodes lossless compressed tiles on load. It also serves the blend unit's quad reads, with a fixed latency of six cycles, and its quad writes. The buffer is eight hardened slices (`tlsu_slice`) of four 128x64 SRAMs each, placed in two rows above a strip of shared logic (`tlsu_top`) that holds every pin on the south edge.

![The routed top](runs/img/tlsu_top_route.png)

The picture is the routed top of run flow-44 (runs/runs.csv): the near row of slices (`u_slice_0` to `u_slice_3`, mirrored so that their pins face north) above the strip of top logic along the south edge, the far row above the channel between the rows, and the top's M6 and M7 wires over both rows. The routed slice alone is in runs/img/tlsu_slice_route.png, and the M6 and M7 use of flow-44's first global route in runs/img/tlsu_top_congestion.png.

## Status

The RTL is **frozen** (commit ae29249, specification section RTL freeze), with the die of 333.072 x 221.94 um, the slice outline of 77.868 x 96.12 um and the eight slice placements fixed. After the freeze the top's registers lost their constant bits (commit ee5e3eb, same ports and function, proved equal to the frozen RTL from a core reset). The figures in the table come from the clean run ms-04 of commit d5a4f8c and the sign-off runs it made, named in the table, and from flow-44, the same top database built as committed at f195f45. The clean run ms-05 of commit 8639555 gave the same base figures (signoff-16, signoff-17, checks-04).

`make signoff` ran from a clean clone of d5a4f8c with build/ empty and an empty HOME (run ms-04, runs/runs.csv). It rebuilt both levels (the top's database is byte for byte flow-44's) and gave **SIGNOFF PASS for the slice** (signoff-11, 28 passed) and **SIGNOFF OPEN for the top** (signoff-12, 28 passed, open: rtl, the `tool:` row of `signoff/pending`). Every own check of the run passed: flat timing across both levels with the clock plan, scan shift of all 20 slice chains and all 200 top chains on the routed databases, the four-state reset run at four seeds, and the floorplan and scan targets. It ran again from a clean clone of 8639555 (ms-05), with the own checks in a target of their own and the late drop after them: the base came out the same (slice PASS in signoff-16, top OPEN on the rtl row only in signoff-17, the top's database byte for byte flow-44's, every own check passed), and the late drop's part stopped at the drop top's detailed routing, as flow-53. The commits after d5a4f8c change no file that the base's layout reads.

The slice `tlsu_slice` is **signed off**: SIGNOFF PASS in signoff-11. Its chains are restitched after the tree; the first clean run (ms-03, signoff-10) failed only the record check on the cell area and wire length that the restitch moved, and the recorded figures were renewed (6deb74d).

The top `tlsu_top` passes every check in signoff-12 but the RTL comparison, which stays open as a `tool:` row in `signoff/pending`: its failing points are all bits of buses declared with a nonzero low index (which the check names from 0) or registers reading them, and the equivalence of the final netlist with synthesis (sign-off's equiv) and of synthesis with the RTL (make equiv-top) stand in. The top is therefore not signed off in the sense of SIGNOFF PASS. The closure is in runs/23-blend-region.rst:

* the blend router's column input registers are held in a region along the blend pins, which took the miss from `rst_n` to their clock gates (-125.7 ps) away;
* the divider flop is sized up and tapped from the core clock's tree by measurement, so that the register clock lands 15 ps after the core clock's top flops (166 ps in flow-32);
* the restitch after the tree no longer moves buffers that also feed logic, and it now stops when any functional pin changes its net.

Still open: the global route starts with 691 tracks over (flow-44), which the router clears with no violation, and 5,642 hold buffers remain, largely on port registers with a 0 ps minimum input budget and on the store engine's FIFO entries. The overflow lies in the channel between the rows, where the shortest trees of the beat broadcast and of the store and blend gathers run; three more attempts this round (column regions, a held channel density, the router's adjustments) did not reach zero (runs/25-channel-congestion.rst). The RTL comparison's `tool:` row was run again with signoff 1.6d (signoff-13) and gave the same points. `signoff/pending` lists every open item with its figure: the RTL comparison's `tool:` row, the global route overflow, the drop top's layout and the drop's utilization.

The late drop (tile signature skip) is specified and reviewed (specification section Late drop, doc/design_review.rst), modelled in Murphi (doc/murphi.rst), and its RTL, model, bench and flow changes stand as patches in eco/ (`make final-tree`). Its RTL follows the specification but for one listed departure (the header of eco/01-rtl.patch). Its load reads are paced to one beat a cycle on AR, so that signature reads return within the budget, and every drop run of the bench passes in Verilator, the skip workload at a write response delay of 24 at `tile_cycles` 152 (171.0 before the pacing). The drop is synthesized (slice 18,774 cells, top 31,456, about 14% and 18% more than the base, against the planned 8%; starting utilization 57.2%). `make final-drop` lays it out on the base's floorplan with the slice's CRC pins on its north edge: the drop slice routes with no violation, keeps its outline and is **signed off** (SIGNOFF PASS in signoff-18, 29 passed; picture in runs/img/tlsu_slice_drop_route.png), but the drop top does not route. Its best layout (flow-52) left 916 detailed routing violations in the channel over column 2, and on the final RTL (flow-53) 5,532 (runs/26-drop-channel.rst). So the final drop has no top database, no top sign-off and no release; `make signoff` runs its steps after the base's (`signoff-final`) and stops there.

| target | specification | measured | status | run |
|---|---|---|---|---|
| core clock, slice | 943 ps, SS 0.63 V 100 C, 5% OCV | setup +51.7 ps, hold +10.2 ps | met | signoff-11 (ms-04, d5a4f8c) |
| core clock, top | 943 ps | setup +8.8 ps (func SS), hold +2.9 ps (shift FF); shift setup +3.7 ns | met | signoff-12 (ms-04, d5a4f8c) |
| register clock | 1,886 ps, divided from `clk`, balanced with it | `clk_reg` flops at 345.5 ps mean (SS) against 330.5 ps for `clk`'s top flops, skew 2.4 ps | met | ms-04 (d5a4f8c) |
| flat timing across both levels | no miss; every clock sink within the clock plan | func setup +6.6 ps, hold +18.3 ps; every `clk` and `clk_reg` register and SRAM within 47 ps of the mean, path skew at most 28.1 ps (SS) | met | ms-04 (d5a4f8c) |
| tile interval, sustained (`tile_cycles`) | at most 160 cycles | 130 cycles | met | bench `+test=workload` in signoff-12 |
| blend read latency (`blend_read_cycles`) | 6 cycles | 6 cycles | met | signoff-12, flat timing of ms-04 |
| SLVT share | at most 32% of cells | 1.9% whole, 6.6% top, 0.5% slice | met | floorplan check of ms-04 |
| outline | 1.5:1, long edge south | 333.072 x 221.94 um (die area 73,922 um2, the goal) | met, frozen | signoff-12 |
| starting utilization | 51% with the base netlist | 51.5% of the core | met | floorplan check of ms-04 |
| channels between slices | at most 12 um | 5.36 um in a row, 10.8 um between rows | met | floorplan check of ms-04 |
| scan chains | at most 300 flops, inside each partition | slice 20 chains of at most 227, top 40 of at most 248; all 200 shift | met | floorplan check and scan shift of ms-04 |
| static IR drop | slice 1.0%, top 2.0% of the 3% | slice 0.43%, top 1.65% (each slice at its logic power plus 3 mW an SRAM) | met (estimate) | signoff-11, signoff-12 |
| slew and capacitance | the kit's limits | no pin over at either level | met | signoff-11, signoff-12 |
| equivalence of the final top with its RTL | proved | sign-off's equiv (final against synthesis) passes, make equiv-top (synthesis against RTL) passes; sign-off's rtl check fails on its own bus naming | open (`tool:` row) | signoff-12, ci-07 |
| coverage and mutants | 90% lines and branches; mutants | slice 100%, 100%, 30 of 30 and 20 of 20; top 100%, 100%, 28 of 30 (two survivors, tb/README.rst) and 20 of 20 | met | signoff-11, signoff-12 |
| global routing, top | no overflow before detailed routing | 691 tracks over at the first global route (14,264 in flow-32); detailed routing ends with no violation; three further attempts missed (runs/25-channel-congestion.rst) | open | flow-44, flow-47 to flow-49 |
| hold buffers, top | only what remains after restitching | 2,357 at the tree stage and 3,285 at global routing (10,257 in flow-32) | open, see runs/23-blend-region.rst | flow-44 |
| room for the late drop | about 8% more logic in this outline | slice rows 61.4% used, top rows 63.9%, the strip 70.4% | met | floorplan check of ms-04 |
| cells, whole | about 208,000 (plan) | 209,351 (8 x 20,320 in the slices, 46,791 in the top) | close to plan | floorplan check of ms-04 |

The late drop against the same targets (final configurations `tlsu_slice_final` and `tlsu_top_final`; runs in runs/runs.csv, records in runs/26-drop-channel.rst and runs/27-drop-bench-and-slice.rst):

| target | specification | measured | status | run |
|---|---|---|---|---|
| core clock, drop slice | 943 ps | setup +59.8 ps, hold +11.0 ps, whole sign-off SIGNOFF PASS | met | signoff-18 (49dcd47) |
| slice outline, drop | the base's outline | frozen comparison passes | met | signoff-18 |
| drop top layout | routed, signed off, pins and outline of the base | does not route: 916 detailed routing violations left (flow-52), 5,532 on the final RTL (flow-53); no top sign-off, no frozen pin comparison | open | flow-52, flow-53, ms-05 |
| tile interval with skip | at most 160 cycles | 134 cycles; 152 at a write response delay of 24 | met | bench-01 (8639555) |
| tile interval without skip | at most 160 cycles | 130 cycles | met | bench-01, signoff-18 |
| blend read latency | 6 cycles | 6 cycles | met | bench-01 |
| starting utilization | near 55% (checked as 53 to 57%) | 57.2% (slice 18,774 and top 31,456 cells as synthesized) | open | checks-05 |

The drop top's congestion on its global routes is in runs/img/tlsu_top_drop_congestion.png (flow-53).

The top is larger than planned because its long trips are registered per column of slices (runs/top-restructure.rst) and because of its hold buffers; the slice is smaller, and `STAGE_ROWS` is set to 7, the depth nearest the planned size (runs/stage-rows-sweep.rst). SRAM timing, power and IR drop rest on the SRAM's typical-only view and on the 3 mW estimate, so they are estimates.

Own checks besides `signoff`, all run by `make signoff`: flat timing across the hierarchy with the clock plan (scripts/flat_timing.mk), scan shift through every chain at both levels, the four-state reset simulation, and the floorplan and scan targets with the room left for the late drop (scripts/check_floorplan.py). The SDCs do not limit clock slew, so no clock slew check of our own runs; sign-off measures it. The integration notes for chip integration are doc/integration.rst.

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
