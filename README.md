# Promontory-TLSU

Promontory-TLSU is the tile-memory load/store unit of a mobile GPU shader core, in ASAP7 at 1.06 GHz (943 ps). It copies 32x32 tiles between system memory, over a 256-bit AXI4 master to the core's L2, and the core's 32 KB tile buffer. On the way it converts RGBA8, RGB10A2, RGB565 and RGBA16F surfaces in row-linear or Morton order, and it decodes lossless compressed tiles on load. It also serves the blend unit's quad reads, with a fixed latency of six cycles, and its quad writes. The buffer is eight hardened slices (`tlsu_slice`) of four 128x64 SRAMs each, placed in two rows above a strip of shared logic (`tlsu_top`) that holds every pin on the south edge.

![The routed top](runs/img/tlsu_top_route.png)

The picture is the routed top of run flow-32 (runs/runs.csv): the near row of slices (`u_slice_0` to `u_slice_3`, mirrored so that their pins face north) above the strip of top logic along the south edge, the far row above the channel between the rows, and the top's M6 and M7 wires over both rows. The routed slice alone is in runs/img/tlsu_slice_route.png.

## Status

The RTL is **frozen** (commit ae29249, specification section RTL freeze), with the die of 333.072 x 221.94 um, the slice outline of 77.868 x 96.12 um and the eight slice placements fixed. The figures in the table come from the layout of flow-32, built by the flow as committed at 07401a1, and from the whole sign-off runs named in the table. The flow at the head is newer and has not yet been run to GDS at the top (see below).

The slice `tlsu_slice` is **signed off**: its whole sign-off run in both modes ends in SIGNOFF PASS (run signoff-02 on flow-21, and again signoff-07, made by `make signoff` from a clean checkout of commit 7696369 with the slice's committed flow). That clean run stopped at the top's GDS merge, because final-top did not ask for the slice's GDS view; this is fixed.

The top `tlsu_top`, and so the design, is **not signed off**. Its whole sign-off run (signoff-06 on flow-32) passes every check but two: one pin over the slew limit (0.40 ns against 0.32 at SS) and the RTL comparison, a fault of the check that stands as a `tool:` row in `signoff/pending`. The flat timing check now also reports clock insertion and skew over every sink, and it fails on signoff-06: the register clock's flops sit 166 ps after the core clock's (path skew 173.0 ps at SS against 47).

Since flow-32 the flow has changed at the cause of each of these, and the changes have been run to global routing only (flow-34 to flow-36, runs/22-top-closure.rst):

* the scan chains are restitched after the tree by leaf buffer, which cut the tree stage's hold buffers from 5,716 to 2,235 at the top and from 2,794 to 1,464 in the slice;
* the divider flop is tapped early from the clock trunk, which took the register clock from 172 ps to 58 ps behind the core clock at the tree stage;
* the slew repair picks its nets with `test_mode` free, since the layout tool reads nets held by case analysis up to 250 ps low, and spread nets are split by load group on the global routes;
* M6 and M7 keep back 10% in global routing, which took the first global route from 14,264 tracks over to 265.

At flow-36's global route, setup misses by 125.7 ps at SS on the paths from `rst_n` to the blend router's clock gate enables, which met in flow-32; the cause is not yet found, so the head's flow does not yet reach sign-off. `make signoff` has not completed from a clean checkout. The congestion map of flow-36's global route is runs/img/tlsu_top_congestion.png.

The late drop (tile signature skip) is specified and reviewed (specification section Late drop, doc/design_review.rst), modelled in Murphi (doc/murphi.rst), and its RTL, model and bench stand as patches in eco/ (`make final-tree`). The RTL patch departs from the specification in eight points (eco commit message), its top is not synthesized, and the drop's bench runs have not run against it. No final layout or sign-off exists.

| target | specification | measured | status | run |
|---|---|---|---|---|
| core clock, slice | 943 ps, SS 0.63 V 100 C, 5% OCV | setup +43.5 ps, hold +7.6 ps (FF) | met | signoff-02, again in signoff-07 (ms-01, 7696369) |
| core clock, top | 943 ps | setup +38.7 ps (func SS), hold +2.5 ps (FF); shift setup +3.8 ns | met | signoff-06 |
| register clock | 1,886 ps, divided from `clk`, balanced with it | slack included above; flat: `clk_reg` flops at 508.7 ps mean (SS) against 342.6 ps for `clk`, path skew 173.0 ps against 47 | open (signoff/pending) | signoff-06, flat timing checks-02 |
| flat timing across both levels | no miss; every clock sink within the clock plan | func setup +15.8 ps, hold +2.5 ps; shift hold +2.5 ps; `clk` sinks within limits (skew 54.4 ps over the registers at SS, path skew 37.8 ps); `clk_reg` 166 ps behind `clk` | setup and hold met; clock plan open (signoff/pending) | checks-01 and checks-02 on signoff-06 |
| clock tree, top | balanced to the slices' latency | 342 ps mean arrival at SS, 54 ps of skew, 31 ps of port skew, 35 ps of clock slew | met | signoff-06 |
| tile interval, sustained (`tile_cycles`) | at most 160 cycles | 130 cycles | met | bench `+test=workload` in signoff-06 |
| blend read latency (`blend_read_cycles`) | 6 cycles | 6 cycles; every stage of the round trip to each slice meets its cycle flat, by at least 113.4 ps of setup and 21.3 ps of hold | met | signoff-06, flat timing checks-01 |
| SLVT share | at most 32% of cells | 3.0% whole, 4.2% top, 2.7% slice | met | floorplan check checks-01 on flow-32 |
| outline | 1.5:1, long edge south | 333.072 x 221.94 um | met, frozen | flow-32 |
| starting utilization | 51% with the base netlist | 51.0% of the die, 51.5% of the core | met | floorplan check checks-01 on flow-32 |
| channels between slices | at most 12 um | 5.36 um in a row, 10.8 um between rows | met | floorplan check checks-01 on flow-32 |
| scan chains | at most 300 flops, inside each partition | slice 20 chains of at most 227, top 40 of at most 248; all 200 shift | met | scan shift checks-01 on flow-32 |
| static IR drop, slice | 1.0% of the 3% | 0.43% | met | signoff-02 |
| static IR drop, top | 2.0% of the 3% | 1.65%, with each slice at its logic power plus 3 mW an SRAM | met (estimate) | signoff-06 |
| slew and capacitance | the kit's limits | slice met; top one pin over, 0.40 ns at SS | open: one pin (signoff/pending) | signoff-02, signoff-06 |
| equivalence of the final top with its RTL | proved | sign-off's rtl check fails on its own bit naming (330 differ, 26 unmatched, 68 one-sided) and leaves 13 points undecided that the naming does not explain; make equiv-top (RTL against synthesis) and sign-off's equiv (final against synthesis) pass | open (signoff/pending) | signoff-06, ci-04 |
| coverage and mutants | 90% lines and branches; mutants | slice 100%, 100%, 30 of 30 and 20 of 20; top 100%, 100%, 28 of 30 (the two survivors change nothing at the ports, tb/README.rst) and 20 of 20 | met | signoff-02, signoff-06 |
| global routing, top | no overflow before detailed routing | 14,264 tracks over at the first global route (flow-32); 265 with the head's layer plan, 253 after repair | open | flow-32, flow-36 |
| hold buffers, top | only what remains after restitching | 10,257 of 50,267 cells (flow-32); 2,235 at the tree stage and 2,862 more at global route with the head's flow | open | flow-32, flow-36 |
| room for the late drop | about 8% more logic in this outline | slice rows 63.1% used, top rows 65.7%, the strip 88.5% | met | floorplan check checks-01 on flow-32 |
| cells, slice | about 24,100 as placed (plan) | 16,520 synthesized, 21,838 placed at `STAGE_ROWS` = 7 | estimate corrected | flow-21 |
| cells, top | about 15,700 as placed (plan) | 26,762 synthesized, 50,267 placed and routed | estimate corrected | flow-32 |
| cells, whole | about 208,000 (plan) | 224,971 | close to plan | floorplan check checks-01 on flow-32 |

The top is larger than planned because its long trips are registered per column of slices (runs/top-restructure.rst), and because 10,257 of its cells are hold buffers in flow-32, most of them on scan inputs (the head's flow restitches the chains after the tree, runs/22-top-closure.rst); the slice is smaller, and `STAGE_ROWS` is set to 7, the depth nearest the planned size (runs/stage-rows-sweep.rst). SRAM timing, power and IR drop rest on the SRAM's typical-only view and on the 3 mW estimate, so they are estimates.

Own checks besides `signoff`, all run by `make signoff`: flat timing across the hierarchy (scripts/flat_timing.mk), scan shift through every chain at both levels, the four-state reset simulation, and the floorplan and scan targets with the room left for the late drop (scripts/check_floorplan.py). The SDCs do not limit clock slew, so no clock slew check of our own runs; sign-off measures it.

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
    make signoff         # every level to GDS, the whole sign-off of each, and the project's own checks
    make cases           # regenerate tests/cases from the reference model
    make model           # the Murphi models (installs rumur; outside CI)
