# Promontory-TLSU

Promontory-TLSU is the tile-memory load/store unit of a mobile GPU shader core, in ASAP7 at 1.06 GHz (943 ps). It copies 32x32 tiles between system memory, over a 256-bit AXI4 master to the core's L2, and the core's 32 KB tile buffer. On the way it converts RGBA8, RGB10A2, RGB565 and RGBA16F surfaces in row-linear or Morton order, and it decodes lossless compressed tiles on load. It also serves the blend unit's quad reads, with a fixed latency of six cycles, and its quad writes. The buffer is eight hardened slices (`tlsu_slice`) of four 128x64 SRAMs each, placed in two rows above a strip of shared logic (`tlsu_top`) that holds every pin on the south edge. The late drop adds tile signature skip.

![The routed top](runs/img/tlsu_top_route.png)

The picture is the routed base top of ms-18 (flow-44's database again: the pictures drawn from ms-18's base databases are byte for byte the committed ones): the near row of slices (`u_slice_0` to `u_slice_3`, mirrored so that their pins face north) above the strip of top logic along the south edge, the far row above the channel between the rows, and the top's M6 and M7 wires over both rows. runs/img/ also holds the routed slice, both drop levels and the congestion maps of the first global routes.

## Status

The RTL is frozen (commit ae29249, specification section RTL freeze), with the die of 333.072 x 221.94 um, the slice outline of 77.868 x 96.12 um and the eight slice placements fixed. The late drop goes into that outline as patches in eco/ (`make final-tree`).

**The figures below come from one `make signoff` of commit 6fe1580 from a clean clone, with build/ empty and an empty HOME (run ms-18, 3 h 17 min, runs/34-drop-skip-enable.rst), and from two runs in its tree after it stopped.** ms-18 laid out and signed off every level. It stopped at the drop top's record check, which found the power figure 2.1% above runs/signoff.csv (154.38 against 151.18 mW, 2% allowed), because the drop top's IR input now counts each slice at the drop slice's own logic power. make then ran no own checks of the drop. In ms-18's tree, at the same commit, the drop's own checks then ran and passed (checks-14), and a whole sign-off of the drop top with `--record` renewed its figures in runs/signoff.csv (signoff-45): SIGNOFF OPEN on the `tool:` row alone, with the same timing, power and IR figures as signoff-44 (record does not apply in a recording run). Commits after 6fe1580 change CI, the make rules that CI needs (the slice's routing call, the rule of the ECO'd netlist, the prerequisite of the top's equivalence proof), the records and the documents. None of them changes an RTL, bench, constraint, hook or configuration file.

| level | sign-off | run |
|---|---|---|
| base slice | **SIGNOFF PASS** | signoff-41 (ms-18) |
| base top | **SIGNOFF OPEN**, the RTL comparison's `tool:` row alone | signoff-42 (ms-18) |
| base own checks | pass | checks-13 (ms-18) |
| drop slice | **SIGNOFF PASS** | signoff-43 (ms-18) |
| drop top | **SIGNOFF FAIL** on record (power, above) and OPEN on the `tool:` row in ms-18; with the figures renewed, **SIGNOFF OPEN**, the RTL comparison's `tool:` row alone | signoff-44 (ms-18), signoff-45 |
| drop own checks | pass (run in ms-18's tree after it stopped) | checks-14 |

Neither top is signed off in the sense of SIGNOFF PASS. The RTL comparison names the bits of a bus from 0 whatever its declared range, so every register declared with a nonzero low bit meets the wrong partner (`signoff/pending`, rows `tlsu_top:rtl` and `tlsu_top_final:rtl`). In its place the equivalence tool proves each top's synthesized netlist equal to its RTL, and sign-off's equiv check proves the routed netlist equal to that netlist. The other open items are the first global route's overflow at both tops (rows `global_route` and `final_global_route`), which the detailed router clears with no violation. SRAM timing, power and IR drop rest on the SRAM's typical-only view and on the 3 mW estimate, so they are estimates.

### Base

Every run named in this table is part of ms-18 (commit 6fe1580); flow-44 and the attempts are older runs of the same database or settings (runs/runs.csv).

| target | specification | measured | status | run |
|---|---|---|---|---|
| core clock, slice | 943 ps, SS 0.63 V 100 C, 5% OCV | setup +51.7 ps, hold +10.2 ps | met | signoff-41 |
| core clock, top | 943 ps | setup +8.8 ps (func SS), hold +2.9 ps (shift FF); shift setup +3.7 ns | met | signoff-42 |
| register clock | 1,886 ps, divided from `clk`, balanced with it | `clk_reg` flops at 345.5 ps mean (SS) against 330.5 ps for `clk`'s top flops, skew 2.4 ps | met | checks-13 |
| flat timing across both levels | no miss; every clock sink within the clock plan | func setup +6.6 ps (SS), hold +9.0 ps (FF); every `clk` and `clk_reg` register and SRAM within 47 ps of the mean, path skew at most 28.1 ps (SS) | met | checks-13 |
| tile interval, sustained (`tile_cycles`) | at most 160 cycles | 130 cycles | met | bench `+test=workload` in signoff-42 |
| blend read latency (`blend_read_cycles`) | 6 cycles | 6 cycles | met | signoff-42, checks-13 |
| SLVT share | at most 32% of cells | 1.9% whole, 6.6% top, 0.5% slice | met | checks-13 |
| outline | 1.5:1, long edge south | 333.072 x 221.94 um (die area 73,922 um2, the goal) | met, frozen | signoff-42 |
| starting utilization | 51% with the base netlist | 51.5% of the core | met | checks-13 |
| channels between slices | at most 12 um | 5.36 um in a row, 10.8 um between rows | met | checks-13 |
| scan chains | at most 300 flops, inside each partition | slice 20 chains of at most 227, top 40 of at most 248; all 200 shift | met | checks-13 |
| static IR drop | slice 1.0%, top 2.0% of the 3% | slice 0.43%, top 1.65% (each slice at its logic power plus 3 mW an SRAM) | met (estimate) | signoff-41, signoff-42 |
| slew and capacitance | the kit's limits | no pin over at either level | met | signoff-41, signoff-42 |
| equivalence of the final top with its RTL | proved | sign-off's equiv (final against synthesis) and make equiv-top (synthesis against RTL, in CI: ci-23) pass; sign-off's rtl check fails on its own bus naming | open (`tool:` row) | signoff-42 |
| coverage and mutants | 90% lines and branches; mutants | slice 100%, 100%, 30 of 30 and 20 of 20 in control logic; top 100%, 100%, 28 of 30 (two survivors, tb/README.rst) and 20 of 20 | met | signoff-41, signoff-42 |
| global routing, top | no overflow before detailed routing | 691 tracks over at the first global route; detailed routing ends with no violation; four further attempts missed (runs/25-channel-congestion.rst, runs/28-drop-top-routes.rst) | open (`global_route`) | ms-18 (flow-44's database); attempts flow-47 to flow-49, flow-63 |
| hold buffers, top | only what remains after restitching | 2,357 at the tree stage and 3,285 at global routing, 5,642 in all (10,257 in flow-32), with hold +2.9 ps and the strip 70.4% used | met, see runs/23-blend-region.rst | ms-18 (flow-44's database) |
| room for the late drop | about 8% more logic in this outline | slice rows 61.4% used, top rows 63.9%, the strip 70.4% | met | checks-13 |
| cells, whole | about 208,000 (plan) | 209,351 (8 x 20,320 in the slices, 46,791 in the top) | close to plan | checks-13 |

The top is larger than planned because its long trips are registered per column of slices (runs/top-restructure.rst) and because of its hold buffers. The hold buffers are what remains after the chains were restitched by leaf buffer, largely on port registers with a 0 ps minimum input budget and on the store engine's FIFO entries. The slice is smaller than planned, and the base sets `STAGE_ROWS` to 7, the depth nearest the planned size (runs/stage-rows-sweep.rst). The first global route's overflow lies in the channel between the rows, where the shortest trees of the beat broadcast and of the store and blend gathers run. Four attempts did not reach zero (runs/25-channel-congestion.rst, flow-63).

### Late drop

The drop is specified and reviewed (specification section Late drop, doc/design_review.rst), modelled in Murphi (doc/murphi.rst), and its RTL, model, bench and flow changes stand as patches in eco/. Its RTL follows the specification but for one listed departure (the header of eco/01-rtl.patch). Load reads are paced to one beat a cycle where they enter the AR skid buffer, so that signature reads return within the budget. The slice's CRC pins stand on its north edge, and each row's CRC captures and combine word select stand in a module that synthesis keeps, so that the far row's captures stand by the die's north margin (runs/28-drop-top-routes.rst). The drop sets `STAGE_ROWS` to 6, its sizing parameter (eco/05-stage-rows.patch), and lands at 55.2% of the core. The sequencer takes the skip enable through one register, as it takes the signature entry address (eco/07-skip-enable.patch), because a register-domain reset clears both at one `clk_reg` edge and a store must take both from before it or both from after it. The bench's `+test=signature_resets` run sweeps a reset of minimum length across a store's command transfer and dispatch (eco/08-bench-register-reset.patch), and it fails on the sequencer without that patch (tb/README.rst).

The drop's top is flow-70's routed 7-row top with two ECOs (runs/33-drop-top-eco.rst, runs/34-drop-skip-enable.rst). `make final-drop` lays out a second drop tree without patches 05 and 07, whose top routes as flow-70's did. The drop tree takes that routed top, swaps the eight OR2x2 gates that set bit 0 of the load engine's credits at reset for AND2x2 gates of the same footprint fed by one new INVx4, connects `skip_q` to the net at `skip_early`'s input and removes `skip_early` and its inverter, and routes the 24 touched nets again with no violation (flow/tlsu_top/eco_top.tcl). The same edits on the synthesized netlist (scripts/eco_stage_rows.py, scripts/eco_skip_enable.py) are proved equal to the drop's RTL, and the netlist without the second edit is not (equiv-04, equiv-05). Sign-off's equiv compares the routed netlist with the edited one. Laid out anew, neither a 6-row top (flow-74 to flow-77, runs/31-drop-stage-rows.rst) nor the mended 7-row top (flow-79, 4,690 tracks over at its first global route) came near flow-70's routing. The drop's design bench holds the signature runs and the workload with skip in place of three stall seeds, because sign-off counts only the design bench at a release.

The whole final design has 225,709 cells placed (8 x 21,671 in the slices, 52,341 in the top).

Pictures: runs/img/tlsu_slice_drop_route.png (the routed drop slice), runs/img/tlsu_top_drop_route.png (the routed drop top with both ECOs) and runs/img/tlsu_top_drop_congestion.png (the first global route of the 7-row top), all of ms-18.

The runs in this table are ms-18's (commit 6fe1580) or, for checks-14, ran in its tree at that commit after it stopped; equiv-04, equiv-05, flow-60 and flow-79 are earlier runs recorded in runs/runs.csv.

| target | specification | measured | status | run |
|---|---|---|---|---|
| core clock, drop slice | 943 ps | setup +57.1 ps, hold +9.8 ps, whole sign-off SIGNOFF PASS | met | signoff-43 |
| core clock, drop top | 943 ps | setup +20.5 ps (func SS), hold +4.6 ps (FF, both modes); shift setup +4.1 ns | met | signoff-44 |
| drop top layout | routed, signed off, pins and outline of the base | the 7-row top routed with no violation (flow-70's database again), the ECOs' 24 nets routed again with none left; frozen pins, pin order and outline pass; sign-off OPEN on the `tool:` row only | met but for the `tool:` row | signoff-44 |
| global routing, drop top | no overflow before detailed routing | 1,586 tracks over at the 7-row top's first global route (3,235 before the placement change, 4,690 laid out anew from the mended RTL); the ECOs route 24 nets | open (`final_global_route`) | ms-18 (as flow-70); flow-60, flow-79 |
| equivalence of the drop top with its RTL | proved | sign-off's equiv (routed netlist against the edited synthesis) passes; the edited synthesized netlist is proved equal to the drop's RTL, and without the skip enable edit it is not; sign-off's rtl check fails on its own bus naming | open (`tool:` row) | signoff-44; equiv-04, equiv-05, ci-23 |
| coverage and mutants, drop | 90% lines and branches; mutants | top 100% lines and 99.3% branches by the design bench alone, 28 of 30 mutants (survivors 23 and 30, as in the base) and 20 of 20 in control logic; slice 91.8% lines and 91.0% branches by the design bench alone (100% and 100% with its other runs), 27 of 30 mutants (survivors 3, 11 and 14, tb/README.rst) and 20 of 20 in control logic | met | signoff-43, signoff-44 |
| tile interval with skip | at most 160 cycles | 136 cycles; 153 at a write response delay of 24 | met | the drop top's bench runs in signoff-44 |
| tile interval without skip | at most 160 cycles | 130 cycles | met | signoff-44 |
| blend read latency | 6 cycles | 6 cycles | met | signoff-44 |
| static IR drop, drop top | 2.0% | 1.69% (each slice at the drop slice's 4.12 mW of logic plus 3 mW an SRAM) | met (estimate) | signoff-44; the slice's power from signoff-39 and signoff-43 |
| starting utilization | near 55% (checked as 53 to 57%) | 55.2% (slice 17,766 and top 31,490 cells as synthesized, at 6 staging rows) | met | checks-14 |
| core used after routing | at most 70% (own target) | 68.7% | met | checks-14 |
| scan chains, drop | at most 300 flops, inside each partition | slice 20 chains of at most 249, top 40 of at most 278; all 200 shift | met | checks-14 |
| SLVT share, drop | at most 32% of cells | 3.9% whole, 11.1% top, 1.8% slice | met | checks-14 |
| flat timing, drop | no miss; every clock sink within the clock plan | func setup +13.8 ps (SS), hold +4.6 ps (FF); `clk` top flops 346.0 to 398.9 ps at SS (mean 366.9), `clk_reg` 400.0 ps mean, path skew at most 41.5 ps | met | checks-14 |

### Checks besides sign-off

`make signoff` runs the project's own checks on each level's final databases: flat timing across the hierarchy with the clock plan (scripts/flat_timing.mk), scan shift through every chain at both levels, the four-state reset simulation, and the floorplan and scan targets (scripts/check_floorplan.py). Each runs even when one before it fails. The SDCs do not limit clock slew, so no clock slew check of our own runs, and sign-off measures it. The integration notes for chip integration are doc/integration.rst.

CI (.ci/run, 15 to 17 minutes at `make -j 8`: ci-23, and ci-24 on the release record's commit 49da83e, 908 s) runs `make ci ci-final`. `make ci` checks the base: sign-off's lock, design, bench, coverage and mutants of both levels, the model's and the ECO scripts' unit tests, the pin order, both levels through global placement with the equivalence proofs of the slice's placed netlist and the top's synthesized netlist, `signoff run --early` on both placed DEFs, scan shift, the four-state run and the floorplan check. `make ci-final` applies the drop's patches to the drop tree and to the 7-row tree, as `make final-drop` does, and runs there the same function checks with both final configurations, the patched model's unit tests and the four-state run; the drop slice through global placement with its proof, early check and scan shift; the 7-row top through global placement from the base top's floorplan, with its synthesized and placed netlists proved equal to its RTL, its early check under `tlsu_top_final.toml` and scan shift; the proof of both ECO edits of the 7-row synthesized top against the drop's RTL; and the floorplan check on the drop slice and the 7-row top. CI leaves out for the drop what exists only after routing: the drop top itself comes from the routed 7-row top by the ECO (flow/tlsu_top/eco_top.tcl), which only `make signoff` runs, so CI places the 7-row top and proves the ECO's netlist edits. Sign-off's lock check finds no lock beside the drop trees under build/final and reports N/A there, and no patch touches signoff/; check-eco and check-pins run once, since no patch touches scripts/ or the pin order.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | self-checking top-level testbench and simulation models of kit cells and macros |
| `model/` | Python reference model, case generator and Murphi models |
| `tests/` | directed cases generated by `model/gen_cases.py`, and the benches of the scan and four-state runs |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pins, power grid, scan, clock tree, routing, ECO and view scripts for OpenROAD-flow-scripts |
| `eco/` | the late drop's RTL, model, bench and flow changes as patches |
| `tools/` | the tool layer: synthesis script, make includes, equivalence and simulation jobs, versions (tools/README.rst) |
| `designs/`, `signoff/` | design descriptions, sign-off configurations, the specification's limits and the open items |
| `doc/` | specification, interface, constraints, design review, Murphi notes |
| `runs/` | the runs table, run records, sign-off figures and layout pictures |

## Building

The project needs `signoff` (the sign-off command; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts at `$FLOW_HOME` with the ASAP7 platform, Verilator, Python 3, KLayout, and the synthesis, layout, simulation and equivalence tools named in tools/README.rst.

    make ci ci-final     # what CI runs (.ci/run), on the base and on the drop
    make final-slice     # the slice from RTL to GDS (final-top for the top)
    make views-top       # the hand-off views: GDS, abstract, netlist, SPEF, SDC, Liberty per corner
    make signoff-slice   # the slice's whole sign-off run (signoff-top for the top)
    make flat-timing     # flat timing of both levels from their sign-off runs
    make signoff         # every level to GDS, the whole sign-off of each, and the project's own checks, base then final
    make signoff-final   # the late drop: both levels in the drop tree, their sign-off and the own checks
    make cases           # regenerate tests/cases from the reference model
    make model           # the Murphi models (installs rumur; outside CI)

Stage reruns are decided by file dates (flow/flow.mk), not contents, so a checkout laid anew over a kept build folder runs every stage again, and each `make signoff-final` lays the drop's two slices and its 7-row top out again, because the drop's patches rewrite some of the layout's hooks. The same databases come out each time. A stage's database is copied into the build folder only when its bytes change, so the views and the stages after it keep their dates.
