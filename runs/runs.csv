run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
flow-01,2026-12-23,uncommitted,tlsu_slice,synth,,,,,,15482,2551.0,first synthesis of the real RTL with the func SDC; logic cells without buffers and ties; area of standard cells from LEF (4 SRAMs add 1444.6); estimate misses 943 ps by 12 ps on st_data output ports
flow-02,2026-12-23,uncommitted,tlsu_top,synth,,,,,,17730,2878.4,first synthesis with tlsu_slice as a black box; SLVT 4.5% of cells (slice 4.2%)
flow-03,2026-12-23,uncommitted,tlsu_slice,global place,0.0,0.0,14.5,0.0987,,,4470.6,slice 73.386 x 90.18 um; setup slack +19.8 ps; 4230 scan flops in 20 chains of at most 212; 69% design utilization after scan swap taps and port buffers
flow-04,2026-12-23,uncommitted,tlsu_top,global place,-240.5,-11537.8,18.2,0.0997,,,58556.6,die 315.144 x 210.06 um; worst path top blend register to far-row slice bl_rd_addr; slice timing view from its global placement; scratch pin order
flow-05,2026-12-23,uncommitted,tlsu_slice,global place,0.0,0.0,14.7,,,,4465.2,outline resized to 74.574 x 91.8 um from the synthesized areas (flat 51.1%); setup slack +51.9 ps
flow-06,2026-12-23,uncommitted,tlsu_top,global place,-216.0,-30909.1,16.9,0.0995,,,60355.3,die 319.896 x 213.3 um; misses are the gather into the write FIFO and the blend gather (slice outputs to the strip) and the broadcast to far-row slices; scratch pin order
flow-07,2026-12-23,uncommitted,tlsu_slice,global place,0.0,0.0,14.7,0.0992,,,4465.2,same outline; setup slack +51.9 ps and no failing endpoint; 4230 scan flops in 20 chains of at most 213; picture runs/img/tlsu_slice_place.png
flow-08,2026-12-23,uncommitted,tlsu_top,global place,-130.4,-6417.5,22.5,0.0996,,,60308.1,pin order from flow/tlsu_top/pin_order.csv; 187 failing endpoints: 120 on the gather into the write FIFO and 28 on the blend gather (slow slice output drivers on 44 fF) and a few broadcasts to the far row; flat utilization after placement 61% (about 20000 repeaters and the scan swap); picture runs/img/tlsu_top_place.png
flow-09,2026-12-23,uncommitted,tlsu_slice,global place,0.0,0.0,14.7,0.0992,,,4465.2,synthesis with same-polarity registers; same netlist and figures as flow-07; from an empty build folder in 2 min 41 s; signoff --early on its DEF gives PARTIAL with lock placement exceptions constrained and sdc passing
flow-10,2026-12-23,uncommitted,tlsu_top,global place,-213.5,-13983.2,19.3,0.0988,,,60236.9,newer top RTL (5812 flops in 24 chains of at most 243); 325 failing endpoints; worst is the write FIFO read pointer fanning out to the 6-to-1 read mux of 256 bits ahead of the W output register (10 buffer levels); then the gather into the write FIFO and the blend gather; check_floorplan.py fails only flat utilization (60.9% after placement)
flow-11,2026-12-23,uncommitted,tlsu_slice,global place,0.0,0.0,15.1,0.0986,,17248,4465.3,slice pins reordered west to east as store data then load then clock and scan then blend (the order of the top's strip units); setup slack +82.8 ps; chain counts read from the package; cells are placed standard cells without taps
flow-12,2026-12-23,uncommitted,tlsu_top,global place,-188.7,-14301.9,18.2,0.0995,,37332,60213.6,340 failing endpoints: 228 gather into the write FIFO; 48 blend gather; 45 broadcast of ld_data and bl_wr_data to the far row (worst u_load_engine.ld_data to u_slice_7 at the far east corner); cells are placed standard cells without taps
exp-01,2026-12-23,uncommitted,tlsu_slice,global place,-10.5,-10.5,14.6,0.0993,,17294,4477.6,trial: slice SDC with set_load 40 on outputs (the top's measured 34 to 48 fF) in place of 5; one slice output path misses by 10.5 ps before repair; cells are placed standard cells without taps
exp-02,2026-12-23,uncommitted,tlsu_top,global place,-172.9,-6928.4,20.7,0.0998,,36755,60134.4,trial: top on the slice views of exp-01; TNS halves against flow-12 and blend-gather misses fall from 48 to 7 endpoints because the slice output buffers are sized for the real load; cells are placed standard cells without taps
flow-13,2026-12-23,uncommitted,tlsu_slice,synth,,,,,,15493,2549.9,latest slice RTL with same-polarity registers; 4230 registers; estimate misses 943 ps by 14 ps on the bl_rd_data output ports (port budget of 40%)
flow-14,2026-12-23,uncommitted,tlsu_top,synth,,,,,,17085,2787.1,latest top RTL; 5812 registers; used by flow-12
lead-01,2026-12-24,29622c5,tlsu_top,global place,0.0,0.0,19.4,,,27014,62489.3,"after the column copies, registered gathers, shifting write FIFO, split compares and registered AXI4-Lite inputs; setup slack +7.1 ps with no failing endpoint (worst u_r_buffer.out_data); 9815 flops in 40 chains of at most 246; starting utilization 55.8% on the old outline: the outline must be resized"
flow-15,2026-12-23,uncommitted,tlsu_slice,clock tree,0.0,0.0,10.0,,,19970,4748.1,two corners and the BUFx12f tree with the SRAM clock pins hung on the register tree; setup +26.1 ps slow and hold +10.0 ps fast after the tree; global route stopped at pin access: all 552 SRAM pins off the M4 tracks (runs/15-slice-sram-pin-access.rst)
flow-16,2026-12-23,uncommitted,tlsu_slice,global route,,,,272,,,,SRAMs on track; global route overflowed 272 tracks under the SRAM column where about 200 pins stood (runs/16-slice-pins-under-srams.rst)
flow-17,2026-12-23,uncommitted,tlsu_slice,detailed route,-8.0,-8.0,10.2,0,5,20691,4810.0,pins west of the SRAM column; at global route one miss (bl_rd_data[126] output buffer on 40 fF); detailed route left 5 violations where SRAMs abut (runs/17-slice-sram-gap.rst)
flow-18,2026-12-23,uncommitted,tlsu_slice,GDS,0.0,0.0,8.6,0,0,20393,4790.8,SRAMs six M4 tracks apart and south band 3.24 um; setup +12.2 ps at global route and +33.3 ps extracted (slow); hold +8.6 ps (fast)
flow-19,2026-12-23,uncommitted,tlsu_slice,GDS,0.0,0.0,8.0,0,0,20375,4798.8,new store staging RTL (owed share); setup +31.1 ps slow and hold +8.0 ps fast; whole sign-off failed only on stale pending rows (runs/18-slice-signoff.rst)
flow-20,2026-12-24,db39231,tlsu_slice,GDS,0.0,0.0,8.8,0,0,21824,5027.9,STAGE_ROWS 7 (16541 cells at synthesis); setup +12.7 ps at global route and +13.7 ps extracted (slow); hold +8.8 ps (fast); views written; whole sign-off with --record
signoff-01,2026-12-24,db39231,tlsu_slice,sign-off,0.0,0.0,8.7,0,0,21824,3553.9,whole sign-off of flow-20 with --record: SIGNOFF PASS (27 passed); setup +45.8 ps (func SS) and hold +8.7 ps (func FF); clock latency 191 ps with 21 ps of skew and 10 ps of port skew; clock slew 35 ps; IR drop 0.33%; utilization 75.4% on the 74.574 x 91.8 um outline; area is signoff's cell area without fill and taps (runs/18-slice-signoff.rst)
flow-21,2026-12-24,uncommitted,tlsu_slice,GDS,0.0,0.0,7.9,0,0,21838,5033.3,outline resized from the new synthesis (slice 77.868 x 96.12 um at 55.7% and die 333.072 x 221.94 um at 51.0% flat); south band back to 4.32 um; setup +19.4 ps at global route and +34.9 ps extracted (slow); hold +7.9 ps (fast); views written
flow-22,2026-12-24,7e8e282,tlsu_top,global route,0.0,0.0,10.0,185835,,51346,67762.7,top on the flow-21 views (RTL as committed); slices moved onto the 144 nm track step; setup -68.1 ps at placement and +2.0 ps after the tree with hold met at both corners; global route failed: 185835 tracks over on 146438 gcell edges and 52% of the die over capacity (runs/19-top-global-route.rst)
signoff-02,2026-12-24,uncommitted,tlsu_slice,sign-off,0.0,0.0,7.6,0,0,21838,3557.4,whole sign-off of flow-21 (resized outline) with --record: SIGNOFF PASS (27 passed); setup +43.5 ps and hold +7.6 ps; clock latency 189 ps with 19 ps of skew and 14 ps of port skew; clock slew 31 ps; IR drop 0.43%; utilization 69.0%; power 27.7 mW of which 24.0 mW is the SRAMs' estimate
flow-23,2026-12-24,uncommitted,tlsu_top,global route,-0.1,-0.1,10.0,10915,,47634,67267.0,"near row mirrored (MX) so that both rows' pins face the 10.8 um channel between the rows, which holds the column logic; setup -92.8 ps at placement and -0.1 ps after the tree; first global route 10915 tracks over on 8731 gcell edges with 1 edge short of free tracks; the stock repair after it added 44413 buffers and the reroute stopped on congestion (runs/20-top-mirrored-rows.rst)"
flow-24,2026-12-24,uncommitted,tlsu_top,global route,-111.6,-494.7,1.3,10915,,54620,67946.2,"stock repair after global routing skipped; setup and hold repaired on the global routes in one call, whose setup part was taken back; 3 gcell edges short of free tracks after it"
flow-25,2026-12-24,uncommitted,tlsu_top,detailed route,-57.6,-1293.1,2.4,10915,47,54931,68008.4,"setup and hold repaired on the global routes in calls of their own (setup -57.6 ps, hold +2.4 ps fast, 4781 hold buffers); 1 gcell edge short of free tracks after the repair; the detailed router stopped at 71 violations and a second call at 47, all on M6 and M7 over slice 2 where it meets the middle channel; extraction refused the layout for its faults, so no GDS (runs/20-top-mirrored-rows.rst)"
ci-01,2026-12-24,ed091c4,tlsu_top,global place,-92.8,-481.3,1.9,,,,,"CI run from a clean clone on the mirrored floorplan, before any repair: 30 failing endpoints, 3 beyond -47 ps (store gather_data[209] from column 3, bl_wr_valid to u_slice_4, gather_data[205]); the rest are slice scan inputs fed from m_axi_rdata (design review of the mirrored near row, finding 2); slice placed +69.1 ps; CI took 639 s"
flow-26,2026-12-24,uncommitted,tlsu_top,global route,-167.4,-1243.4,1.8,516797,,47797,67285.7,"placement regions for the blend input registers (strip behind the blend pins) and for each column's registers (channel between the rows); the regions took their area from every other cell (free area 6000 um2 against 9963, minimum density 0.83); first global route 516797 tracks over, stopped; figures at placement (runs/21-top-routed.rst)"
flow-27,2026-12-24,uncommitted,tlsu_top,global route,-90.6,-1141.0,2.0,325271,,48760,67419.1,"only the blend input region of flow-26: each bit's one net to four column copies became four nets; first global route 325271 tracks over (264703 in flow-25), 72301 after ten rounds, stopped; figures at placement"
flow-28,2026-12-24,bb37270,tlsu_top,global route,-359.6,-3735.2,-196.7,57307,,41840,67185.6,"blend input copies in four strip regions, one under each column, with the pin-edge bands of flow-29: the strip ran out of room (minimum density 0.75), setup -359.6 ps and hold -196.7 ps after the tree; global route 57307 tracks over with 511 edges short, stopped; figures after the tree"
flow-29,2026-12-24,f2996a1,tlsu_top,GDS,14.3,0.0,5.9,13873,0,50629,67658.1,"no regions; R pins to slice scan inputs cut for setup in functional mode; global routing held to half of M6 and M7 within 2 um of each slice pin edge; global route 13873 tracks over adjusted capacity on 10942 edges, none short of free tracks; detailed route 0 violations in one call; setup +14.3 ps and hold +5.9 ps on the flow's extraction; 6657 hold buffers after the tree (runs/21-top-routed.rst)"
flow-30,2026-12-24,8ed3bf9,tlsu_top,GDS,26.5,0.0,2.7,16784,0,50239,67697.1,"as flow-29, with the register clock's 164 flops on a scan chain of their own; setup -78.8 ps at placement, +6.2 ps after the tree, +7.6 ps at global route; global route 16784 tracks over adjusted capacity on 12480 edges, none short of free tracks; the first detailed-route call ended with 7 violations and the second with 0; setup +26.5 ps and hold +2.7 ps on the flow's extraction; 10257 hold buffers"
signoff-03,2026-12-24,f2996a1,tlsu_top,sign-off,19.9,0.0,-20.6,,0,50629,7545.3,"first whole sign-off of the top, on flow-29: SIGNOFF FAIL, 7 passed; every other check failed only on stale pending rows, except: shift hold -20.6 ps on 5 scan inputs stepping from register-file flops to core-clock flops; 35 pins over the slew limit (up to 0.85 ns) and one over capacitance; IR drop 2.89% against 2.0% with each slice at its own run's 27.68 mW; 71 constant outputs and 28 unread inputs unlisted; the scan-input false path read as an unlisted crossing; every gate-level run failed in cycle 1 on the bench's register-clock check; rtl found 376 registers differing (a fault of the check, pending row); power 244.6 mW; area is signoff's cell area (runs/21-top-routed.rst)"
flow-31,2026-12-24,d1e7abd,tlsu_top,GDS,26.8,0.0,2.6,16784,0,50262,67699.8,"flow-30's global routes routed again, then the slew ECO after the second routing call: 22 nets and the blend_wr_valid port buffered (23 buffers, the farthest legalized 35 um from its aim), routed with no violation; setup +26.8 ps and hold +2.6 ps on the flow's extraction"
signoff-04,2026-12-24,8ed3bf9,tlsu_top,sign-off,38.4,0.0,2.3,,,50239,,"whole sign-off of flow-30 with the listed ports, the crossing entry and the slices at 15.72 mW: slack passed in both modes at every corner (setup +38.4 ps func SS, hold +2.3 ps func FF), IR drop 1.64%, gatesim 24 of 24 after the bench fix; 37 pins over the slew limit and blend_wr_valid without a port buffer; stopped after gatesim once flow-31 stood, so drc, rtl, mutants and the record did not run"
flow-32,2026-12-24,07401a1,tlsu_top,GDS,26.8,0.0,2.9,16784,0,50267,67700.4,"flow-30's global routes routed again, then the slew ECO with nets picked from extracted wires at 288 ps: 27 nets and the blend_wr_valid port buffered (28 buffers), routed with no violation; setup +26.8 ps and hold +2.9 ps on the flow's extraction"
signoff-05,2026-12-24,d1e7abd,tlsu_top,sign-off,37.0,0.0,2.2,,0,50262,7587.0,"whole sign-off of flow-31 with --record: SIGNOFF FAIL, 27 passed, failed electrical (17 pins over the slew limit at SS, up to 0.73 ns, on nets that the ECO's estimates had passed), open rtl (fault of the check, pending row); slack passed in both modes at every corner (setup +37.0 ps func SS, hold +2.2 ps func FF), IR drop 1.65%, DRC, LVS, gatesim 24 of 24, coverage, mutants (two survivors) and levels passed; power 149.0 mW; flat timing on its outputs passed (func setup +15.1 ps, hold +2.3 ps)"
flow-33,2026-12-24,uncommitted,tlsu_top,detailed route,,,,16784,0,,,"flow-32's slew ECO repeated for up to three rounds: the second round found no net over 288 ps by the flow's extraction, while sign-off (signoff-06) reads rebuffer1196/A at 402 ps on flow-32, so the rounds changed nothing and were not kept"
signoff-06,2026-12-24,07401a1,tlsu_top,sign-off,38.7,0.0,2.5,,0,50267,7587.6,"whole sign-off of flow-32 with --record: SIGNOFF FAIL, 27 passed, failed electrical (one pin, rebuffer1196/A 0.40 ns at SS against 0.32), open rtl (fault of the check, pending row); slack passed in both modes at every corner (setup +38.7 ps func SS, hold +2.5 ps func FF); IR drop 1.65%; DRC, LVS, gatesim 24 of 24, coverage 100%, mutants 28 of 30 and 20 of 20, levels passed; clock 342 ps mean at SS, 54 ps skew, 31 ps port skew; power 149.0 mW; flat timing on its outputs passed (func setup +15.8 ps, hold +2.5 ps)"
ci-02,2026-12-24,ae29249,both,global place,,,,,,,,"CI from a clean clone with an empty HOME (.ci/run): 1 passed, 0 failed, 953 s; coverage joined the function runs; the room-for-the-drop item passed on the placed levels (top rows 51.9% used, strip 73.2%)"
checks-01,2026-12-24,07401a1,both,own checks,15.8,0.0,2.5,,,224971,,"the project's own checks on flow-32 and signoff-06: flat timing PASS (func setup +15.8 ps, hold +2.5 ps, shift hold +2.5 ps; blend read stages at least +113.4 ps setup and +21.3 ps hold); scan shift of all 200 chains PASS on the final databases; floorplan check PASS (SLVT 3.0% whole, channels 5.36 to 10.8 um, top rows 65.7% used, strip 88.5%, chains of at most 248); views-top wrote the three timing views and the abstract"
ci-03,2026-12-24,ac203a2,both,global place,,,,,,,,"CI from a clean clone with an empty HOME (.ci/run): 1 passed, 0 failed, 689 s; equiv-top EQUIVALENT"
ms-01,2026-12-24,7696369,both,signoff,,,,,,,,"make signoff from a clean clone (build empty, empty HOME): slice flow and signoff-07 SIGNOFF PASS (28 passed); the top routed with 0 violations and stopped at the GDS merge, since final-top did not ask for the slice's GDS view (fixed in e7346ed)"
checks-02,2026-12-24,137d1a9,both,own checks,,,,,,,,"flat timing with the clock report on signoff-06: FAIL, 4 items (clk_reg flops at 508.7 ps mean at SS against 342.6 for clk, path skew 173.0 ps SS and 102.4 ps FF against 47); every clk item, setup, hold and blend stage passes"
ms-02,2026-12-24,0989d3b,both,signoff,,,,,,,,"make signoff from a clean clone, stopped by hand in the slice's sign-off once flow-35 showed the top's setup miss"
flow-34,2026-12-24,uncommitted,tlsu_slice,final,,,,,0,,,"slice with the chains restitched after the tree: 4,343 of 4,513 neighbour pairs share a leaf; hold buffers at the tree stage 1,464 against 2,794; SI-fed hold buffers 83 against 1,873 (flow-21); views written; not signed off"
flow-35,2026-12-24,uncommitted,tlsu_top,global route,-124.8,-20.2,10.1,,,44748,67211.4,"restitch and divider tap at the tree (hold buffers 2,113 at the tree stage against 5,716; register clock 173.1 to 30.7 ps behind); slew split after repair; stock 25% layer adjustment; setup misses on rst_n to blend router clock gate enables"
flow-36,2026-12-24,d330148,tlsu_top,global route,-125.7,-1747.5,10.1,265,,46107,67365.3,"layer adjustments 0.25/0.15/0.10: first global route 265 tracks over against 14,264; split ahead of repair (164 buffers); hold buffers 2,235 at the tree stage and 2,862 at global route; register clock 58 ps behind at the tree stage; setup -125.7 ps at SS on rst_n to u_blend_router.g_column_input[*].u_write_data_gate enables, cause not found; stopped before detailed routing"
ci-04,2026-12-24,72b7494,both,global place,,,,,,,,"CI from a clean clone with an empty HOME (.ci/run): 1 passed, 0 failed, 543 s; an earlier try at ad5d6d7 failed the slice's scan shift on the restitched chain list (fixed at 72b7494)"
ci-05,2026-12-24,959ed03,both,global place,,,,,,,,"CI from a clean clone with an empty HOME (.ci/run) on the new machine: 1 passed, 0 failed, 886 s"
ms-03,2026-12-24,959ed03,both,signoff,,,,,,,,"make -j 3 signoff from a clean clone: two sub-makes ran the slice flow at once and broke it; run again serially, the slice's sign-off failed only its record check (cell area 3,463.9 against 3,557.4 recorded, wire length 172,608 against 164,785, from the restitched chains); the record was renewed (6deb74d) and the run stopped there"
flow-37,2026-12-24,959ed03,tlsu_top,global route,-125.7,-1747.5,10.1,265,,46107,67365.3,"the head flow on the new machine, same database as flow-36; rst_n to the column write data clock gates at 220 ps of clock, the column input registers spread from the strip to the die's north edge"
flow-38,2026-12-24,uncommitted,tlsu_top,global route,-9.3,-102.4,8.7,2091,,48730,67580.1,"blend pin register region over the strip's full height, blend pins +/- 10 um: timing met but for 9.3 ps; the region kept other cells out (309 um2 of cells in 1,460 um2) and the strip overflowed"
flow-39,2026-12-24,uncommitted,tlsu_top,global route,,,,3660,,,,"region +/- 40 um: more overflow; stopped after the first global route"
flow-40,2026-12-24,uncommitted,tlsu_top,global route,,,,1181,,,,"region with the control registers only: stopped after the first global route"
flow-41,2026-12-24,uncommitted,tlsu_top,global route,-114.7,-1783.1,10.1,522,,46901,67307.3,"region sized at density 0.7 (19 rows) and the sized divider with the new tap (register clock -1.2 ps from the core clock); load engine paths pushed out of the strip miss"
flow-42,2026-12-24,ee5e3eb,tlsu_top,global route,-9.0,-54.7,8.3,1812,,46500,,"region at density 0.15 over the strip, new RTL without the constant register bits"
flow-43,2026-12-24,71b7c50,tlsu_top,final,-0.9,-0.9,10.1,924,0,47243,67545.5,"region at density 0.35 (37 rows): global route met at both corners, register clock 7.0 ps from the core clock at the tree stage; routed with no violation; the restitch had moved 19 functional nets (found by signoff-08)"
signoff-08,2026-12-24,71b7c50,tlsu_top,sign-off,-7.4,,,,0,47243,,"whole sign-off of flow-43: SIGNOFF FAIL; the slice's typical view was missing, so every timing check failed to run; run again on the checks that had failed: equiv and gatesim fail (restitch moved logic), setup -7.4 ps, structure on the two constant response bits; electrical passes"
flow-44,2026-12-24,f195f45,tlsu_top,final,2.2,0.0,9.8,691,0,46791,67488.9,"flow-43 with the fixed restitch, from the tree stage: slice database unchanged; global route met; routed with no violation; hold buffers 2,357 at the tree stage and 3,285 at global route; strip 70.4% used, top rows 63.9%"
signoff-09,2026-12-24,f195f45,tlsu_top,sign-off,8.8,0.0,2.9,,,46791,7376.5,"flow-44 with --only the checks that failed in signoff-08, and --record: structure, equiv, electrical, slack, power, gatesim, ir pass; rtl open (bus naming of the tool row); IR drop 1.65%; power 148.7 mW"
checks-03,2026-12-24,d5a4f8c,both,own checks,6.6,0.0,18.3,,,209351,,"flat timing on signoff-09 with signoff-10's slice: PASS (func setup +6.6 ps, hold +18.3 ps at SS; clk top flops 309.7 to 355.3 ps, clk_reg 345.5 ps); floorplan check PASS on flow-44"
ci-06,2026-12-24,71b7c50,both,global place,,,,,,,,"CI from a clean clone with an empty HOME (.ci/run): 1 passed, 0 failed, 838 s"
signoff-10,2026-12-24,959ed03,tlsu_slice,sign-off,51.7,0.0,10.2,,0,20320,3463.9,"whole sign-off of the restitched slice in ms-03: SIGNOFF FAIL, 27 passed, failed record only (cell area and wire length moved by the restitch; renewed in 6deb74d); IR drop 0.43%"
ms-04,2026-12-24,d5a4f8c,both,signoff,8.8,0.0,2.9,,0,209351,,"make signoff from a clean clone (build empty, empty HOME), about 92 minutes: slice SIGNOFF PASS (signoff-11), top SIGNOFF OPEN with the rtl tool row only (signoff-12); top database byte for byte flow-44's; flat timing PASS, scan shift of 20 and 200 chains PASS, four-state run PASS at four seeds, floorplan check PASS"
signoff-11,2026-12-24,d5a4f8c,tlsu_slice,sign-off,51.7,0.0,10.2,,0,20320,3463.9,"whole sign-off of the slice in ms-04: SIGNOFF PASS, 28 passed; record passed with the renewed figures; IR drop 0.43%"
signoff-12,2026-12-24,d5a4f8c,tlsu_top,sign-off,8.8,0.0,2.9,,0,46791,7376.5,"whole sign-off of the top in ms-04: SIGNOFF OPEN, 28 passed, open rtl (bus naming, tool row); DRC, LVS, electrical, equiv, gatesim 24 of 24, coverage, mutants, levels, record pass; IR drop 1.65%; power 148.7 mW"
flow-45,2026-12-24,8153596,tlsu_slice (drop),final,28.0,0.0,10.7,,0,22951,,"the late drop's slice by make final-drop: CRC pins between the scan and clock group and the blend write pins; 18,795 cells synthesized, rows 74.9% used; routed with no violation; sign-off's frozen and placement checks pass"
flow-46,2026-12-24,8153596,tlsu_top (drop),global route,,,,12550,,51024,,"the late drop's top from the base's floorplan DEF (die, rows, pins, slices): 31,238 cells synthesized, setup +11.0 ps after the tree; global routing stopped (GRT-0116) with 6,923 tracks over on its last pass and a total overflow of 12,550 in the router's table, two thirds in the channel over column 2; a total of 17,033 with the CRC pins at the slice's west end"
ci-07,2026-12-24,060d040,both,global place,,,,,,,,"CI from a clean clone with an empty HOME (.ci/run): 1 passed, 0 failed, 892 s; equiv-top EQUIVALENT on the RTL without the constant register bits"
signoff-13,2026-12-24,d5a4f8c,tlsu_top,sign-off,,,,,,46791,,"--only rtl on ms-04's top with signoff 1.6d: OPEN, the same 330 differing, 26 unmatched, 68 one-sided and 3 undecided points as signoff-09 (bus naming of the tool row)"
grt-01,2026-12-24,7f64e8e,tlsu_top,global route,,,,754,,,,"standalone global route of flow-44's tree database with the flow's layer settings: 754 tracks over on the last pass, 2 edges short; channel over columns 1 and 2 at 97% (M2), 96% (M4), 92% (M6)"
flow-47,2026-12-24,uncommitted,tlsu_top,global route,,,,16565,,,,"flow-44 with each column's registers and their own gates in a region over the column in the channel and no other cells there: the shared logic moved into the gaps; 3,071 edges short; stopped"
flow-48,2026-12-24,uncommitted,tlsu_top,global route,,,,27069,,,,"flow-44 with the channel's cells held to 40% by a soft partial blockage: wire usage 58% against 42%; 4,454 edges short; stopped"
flow-49,2026-12-24,uncommitted,tlsu_top,global route,,,,22403,,,,"the same at 30%: 5,043 edges short; stopped"
grt-02,2026-12-24,uncommitted,tlsu_top,global route,,,,6125,,,,"router only on flow-44: M2 and M4 capacity in the channel cut by 0.4; 498 edges short"
grt-03,2026-12-24,uncommitted,tlsu_top,global route,,,,15856,,,,"router only on flow-44: the same cut by 0.6"
grt-04,2026-12-24,uncommitted,tlsu_top,global route,,,,807,,,,"router only on flow-44: adjustments 0.20, 0.15, 0.10 on M2-M3, M4-M5, M6-M7"
grt-05,2026-12-24,uncommitted,tlsu_top,global route,,,,567,,,,"router only on flow-44: adjustments 0.25, 0.10, 0.10; 4 edges short; within the router's spread, not kept"
grt-06,2026-12-24,uncommitted,tlsu_top,global route,,,,794,,,,"router only on flow-44: adjustments 0.25, 0.15, 0.05"
grt-07,2026-12-24,uncommitted,tlsu_top (drop),global route,,,,9192,,,,"standalone global route of flow-46's tree database with guides: CRC buses and capture outputs take 16,592 units of the channel over column 2 (110,415 in all, 93,724 in the base)"
flow-50,2026-12-24,uncommitted,tlsu_top (drop),global route,,,,45882,,,,"flow-46 with the captures and the combine in a region in the far row's middle gap and the north margin: 10,451 edges short; stopped"
flow-51,2026-12-24,uncommitted,tlsu_top (drop),detailed route,,,,6923,24307,,,"flow-46 passed on to the detailed router (allow congestion): 24,307 violations left, extraction refused"
flow-52,2026-12-24,uncommitted,tlsu_slice (drop),final,36.9,0.0,11.4,,0,23015,5449.1,"drop slice with the CRC group on its north edge: routed with no violation"
flow-52,2026-12-24,uncommitted,tlsu_top (drop),detailed route,-24.2,-102.3,,1790,916,,,"drop top on flow-52's slice: 178 edges short at the global route; detailed routing 35,779 violations at first, 916 left after both calls; setup -24.2 ps at the global route"
flow-53,2026-12-25,uncommitted,tlsu_top (drop),detailed route,2.7,0.0,10.0,4045,5532,,,"flow-52 on the final RTL with paced signature reads (31,456 top cells): all captures placed in the strip, since synthesis mixes near and far captures in the combine's first gates; 442 edges short; 5,532 violations left; a second run with off-track wires stopped"
signoff-14,2026-12-25,8639555,tlsu_slice (drop),sign-off,59.8,0.0,11.0,,0,23015,3973.3,"whole sign-off of the drop slice of flow-53 (CRC pins on the north edge) against the base slice of ms-04: SIGNOFF FAIL, 28 passed, failed only record (runs/signoff.csv had no row for tlsu_slice_final); frozen outline, DRC, LVS, equiv, gatesim 24 of 24, coverage, mutants and IR pass; power 28.3 mW"
signoff-15,2026-12-25,e195ad6,tlsu_slice (drop),sign-off,59.8,0.0,11.0,,,23015,3973.3,"--record runs of the drop slice of signoff-14 (--only bench,size,structure,exceptions,slack,power; then placement,grid,routing; then constrained): runs/signoff.csv gets the 14 figures of tlsu_slice_final"
ms-05,2026-12-25,8639555,both,signoff,8.8,0.0,2.9,,0,209351,,"make signoff from a clean clone (build empty, an empty HOME), about 2 hours 10 minutes: slice SIGNOFF PASS (signoff-16), top SIGNOFF OPEN with the rtl tool row only (signoff-17), top database byte for byte flow-44's; own checks PASS (checks-04); signoff-final then rebuilt the drop and stopped at the drop top's detailed routing with 5,532 violations left, as flow-53"
signoff-16,2026-12-25,8639555,tlsu_slice,sign-off,51.7,0.0,10.2,,0,20320,3463.9,"whole sign-off of the slice in ms-05: SIGNOFF PASS, 28 passed"
signoff-17,2026-12-25,8639555,tlsu_top,sign-off,8.8,0.0,2.9,,0,46791,7376.5,"whole sign-off of the top in ms-05: SIGNOFF OPEN, 28 passed, open rtl (tool row); power 148.7 mW"
checks-04,2026-12-25,8639555,both,own checks,,,,,,209351,,"own checks of ms-05 (make own-checks): four-state run PASS at seeds 1 to 4, scan shift PASS (20 and 200 chains), floorplan check PASS, flat timing PASS"
signoff-18,2026-12-25,49dcd47,tlsu_slice (drop),sign-off,59.8,0.0,11.0,,0,23015,3973.3,"whole sign-off of the drop slice (CRC pins on the north edge) with its recorded figures: SIGNOFF PASS, 29 passed, frozen outline against ms-04's slice passes"
ci-08,2026-12-25,8639555,both,global place,,,,,,,,"CI from a clean clone (.ci/run): 1 passed, 0 failed, 867 s"
ci-09,2026-12-25,82e17f5,both,global place,,,,,,,,"CI from a clean clone: 0 passed, 1 failed, 634 s; the slice's fast view stopped with a bus error while a parallel sub-make copied final.odb over the file it read; fixed in 439cb44"
ci-10,2026-12-25,439cb44,both,global place,,,,,,,,"CI from a clean clone: 1 passed, 0 failed, 818 s"
bench-01,2026-12-25,8639555,tlsu_top (drop),RTL bench,,,,,,31456,,"every drop run in Verilator on the paced RTL: all pass; workload +skip +write_delay=24 tile_cycles 152 (171.0 before), workload +skip 134, workload 130, blend_read_cycles 6; also in a coverage build and four states"
checks-05,2026-12-25,439cb44,both (drop),own checks,,,,,,,,"floorplan check of the drop (flow-53 placed top, signoff-18's slice, --starting-range 53 57, --slice-north-pins crc_*): FAIL on starting utilization only, 57.2%; placed utilization 69.7%"
ci-11,2026-12-25,fed79c6,both,global place,,,,,,,,"CI from a clean clone with an empty HOME (.ci/run): 1 passed, 0 failed, 863 s"
signoff-19,2026-12-25,8639555,tlsu_top,sign-off (rtl only),,,,,,,,"rtl check of ms-05's top retried with signoff 1.6d: OPEN, 5 of 6 items passed; 356 registers differ or lack a partner, the same bus-naming points as signoff-13 (tool: row stands)"
flow-54,2026-12-25,fe4740f,tlsu_top (drop),detailed route,-24.8,-90.1,-0.8,3235,2147,31491,,"drop top with each row's captures and word select in a kept module: far captures in the north margin; final congestion report 6,994; 2,147 violations left, 1,236 in the channel over column 2"
function-01,2026-12-25,fe4740f,tlsu_top (drop),RTL bench,,,,,,,,"sign-off's lock, design, bench, coverage and mutants on the drop top: PASS (bench 15 of 15, coverage 3 of 3, mutants 2 of 2); survivors 23 and 30 (listed) and 95 (store engine line 615, completion one cycle late), 1,003 s for the mutants"
xprop-01,2026-12-25,fe4740f,tlsu_top (drop),four-state RTL,,,,,,,,"four-state reset run on the drop RTL, seeds 1 to 4: XPROP PASS each"
flow-55,2026-12-25,uncommitted,tlsu_top (drop),global route,-12.8,,-1.9,3761,,,,"flow-54 with placement seed 2: final congestion report 7,725"
flow-56,2026-12-25,uncommitted,tlsu_top (drop),global route,-112.4,-7131.6,5.2,2637,,,,"flow-54 with density held to 0.75 while cells swell: final congestion report 5,334"
flow-57,2026-12-25,uncommitted,tlsu_top (drop),global route,-64.7,-2138.9,5.7,3889,,,,"flow-54 with swelling aimed at 85% of routing capacity: final congestion report 8,922"
flow-58,2026-12-25,uncommitted,tlsu_top (drop),global route,-317.3,-57285.4,-6.2,1766,,,,"flow-54 without timing-driven placement: final congestion report 1,956"
flow-59,2026-12-25,uncommitted,tlsu_top (drop),global route,-159.1,,,1626,,,,"flow-54 with swelling exponent 3, at most four times: final congestion report 2,821"
flow-60,2026-12-25,uncommitted,tlsu_top (drop),global route,-102.8,-2074.5,4.2,1586,,,,"flow-54 with swelling exponent 4, at most five times: final congestion report 2,383"
flow-61,2026-12-25,uncommitted,tlsu_top (drop),global route,-55.3,,,2512,,,,"flow-60 with placement seed 2: final congestion report 5,577"
flow-62,2026-12-25,uncommitted,tlsu_top (drop),global route,-37.2,,,1789,,,,"flow-54 with swelling exponent 5, at most six times: final congestion report 3,596"
flow-63,2026-12-25,uncommitted,tlsu_top,global route,-127.8,-1747.0,10.1,347,,,,"the base (8639555) with flow-60's placement: final congestion report 371 against flow-44's 691; not adopted, setup -127.8 ps after the repair"
flow-64,2026-12-25,uncommitted,tlsu_top (drop),final,-15.7,-30.9,3.7,1586,0,52144,,"flow-60 routed: detailed routing 36,272 violations at first, none left, none after the second call; 4 setup misses on the status counters at the final report"
signoff-20,2026-12-25,uncommitted,tlsu_top (drop),sign-off (timing),-6.3,,-0.6,,,,,"slack, corners, parasitics, electrical, clocks and frozen of flow-64: frozen pins, pin order and outline pass; setup -6.3 ps (store_count), hold -0.55 ps in shift mode at FF (s_axil_awaddr[2]), one slew miss (0.538 ns behind a slew repair buffer)"
equiv-01,2026-12-25,fe4740f,tlsu_top (drop),equivalence,,,,,,,,"make equiv-top in the drop tree: the drop's synthesized top against its RTL, EQUIVALENT, 11 s"
flow-65,2026-12-25,uncommitted,tlsu_top (drop),detailed route,,,,1586,,,,"flow-64 with a first timing round that ran repair_design at 260 ps on the routed top: 10,500 buffers in 8,643 nets and 40,681 nets to route again; stopped"
flow-66,2026-12-25,uncommitted,tlsu_top (drop),final,-15.9,-31.3,8.0,1586,0,52450,,"flow-64 with the timing round: 1 net over 288 ps buffered halfway, setup repair made no move (-15.7 ps on the status counters), hold repair 811 resized and 305 buffers, 1,960 nets routed again to no violation"
flow-67,2026-12-25,0c4c5ae,tlsu_top (drop),final,-15.9,-31.3,8.0,1586,0,52450,,"flow-66 with the parasitics read for each corner and cones rebuilt in setup repair: the same result; the same repair on the filled final database sized 12 cells and reached +12.5 ps"
flow-68,2026-12-25,68177b7,tlsu_top (drop),final,-22.7,-50.5,8.1,1586,0,52454,,"flow-67 with the rows filled for the setup repair: the round's setup repair sized 9 cells (+12.3 ps), then hold repair resized 810 cells and added 309 buffers, 2,004 nets routed again to no violation, and the final report read -22.7 ps on the status counters"
flow-69,2026-12-25,f0e2600,tlsu_top (drop),final,-71.0,-817.4,3.7,1586,0,52342,,"flow-68 with hold first (margin 2 ps: 560 resized, 197 buffers) and setup last with a 20 ps margin (16 cells, +19.7 ps in the round); legalization with the unchanged cells locked sent the grown first flop of the status counters far from its loads, and the final report read -71.0 ps"
flow-70,2026-12-25,f72f721,tlsu_top (drop),final,15.2,0.0,3.7,1586,0,52342,,"flow-69 with legalization free to shift neighbours and the moved cells' signal and clock nets routed again: 1,950 nets routed again to no violation; final report setup +15.2 ps, hold +3.7 ps at FF, no miss"
signoff-21,2026-12-25,f72f721,tlsu_top (drop),sign-off,20.9,,4.6,,0,31491,8326.9,"whole sign-off of flow-70 with --record: SIGNOFF FAIL, 26 passed; failed gatesim (the slice's CRC grant assertion at the first edge of one random start, final netlist, seed 1), rtl (the naming fault of the tool: row) and levels (no slice run in that tree); frozen pins, pin order and outline pass; power 151.2 mW; 14 figures recorded"
checks-06,2026-12-25,f72f721,both (drop),own checks,15.5,,4.6,,,,,"on flow-70 and the drop slice: flat timing PASS (func setup +15.5 ps SS, hold +4.6 ps FF, clk sinks 346.0 to 398.9 ps at SS, path skew 41.5 ps); scan shift 20 slice chains (263 to 264 flops) and 200 block chains (220 to 278 flops) PASS; floorplan check FAIL on placed utilization 71.1% (at most 70%) and starting utilization 57.2% (53 to 57%), 30 other items pass"
signoff-22,2026-12-25,099462d,tlsu_top (drop),sign-off (gatesim),,,,,,,,"gatesim of flow-70 with the CRC grant assertion held off until a reset reaches the slice's stage: PASS, 24 of 24 (synthesized and final netlists, seeds 1 to 3 and all ones)"
ms-06,2026-12-25,f72f721,both,make signoff (stopped),,,,,,,,"clean make signoff from clones of 4766286, 8108ecc, 68177b7 and f0e2600, each stopped within minutes for a fix of the drop's pending rows or timing round; the start from f0e2600 ended in a sign-off ERROR (a make left from the run before had written into the new build folder); the start from f72f721 was stopped in the slice's sign-off to give the machine to the drop's sign-off runs; no clean run of base and final together this round"
signoff-23,2026-12-25,099462d,tlsu_slice (drop),sign-off,59.8,0.0,11.0,,0,23015,3973.3,"whole sign-off of the drop slice in the drop tree with the CRC grant assertion held off until reset: SIGNOFF PASS, 29 passed, record 16 of 16, frozen outline passes"
signoff-24,2026-12-25,099462d,tlsu_top (drop),sign-off,20.9,,4.6,,0,31491,8326.9,"whole sign-off of flow-70 in the drop tree after signoff-23: SIGNOFF OPEN, 29 passed, open rtl only (tool: row tlsu_top_final:rtl); gatesim 24 of 24, levels, frozen, record 14 of 14 pass"
flow-71,2026-12-25,c230108,tlsu_top (drop),final,15.2,0.0,3.7,1586,0,52342,,"flow-70 rerun from synthesis with the setup repair's cone rebuilding left out: final DEF and netlist the same as flow-70's"
ci-12,2026-12-25,6d61ab2,both,global place,,,,,,,,"CI from a clean clone with an empty HOME (.ci/run): 1 passed, 0 failed, 655 s"
ms-07,2026-12-25,3e60a74,both,make signoff (base part),8.8,,2.9,,0,,,"clean make signoff from a clone of 3e60a74 with an empty build and HOME: base slice SIGNOFF PASS (28 passed), base top SIGNOFF OPEN on the rtl tool: row only (28 passed), both netlists the same as ms-05's, own checks PASS (four-state run at 4 seeds, scan shift 20 and 200 chains, floorplan 0 failed, flat timing); the drop's part had started when this row was written and was not expected to end within the session"
bench-02,2026-12-25,425b20b,tlsu_top (drop),RTL bench,,,,,,,,"the four drop runs in Verilator with the completion bound, design and mutant 95: design BENCH PASS each (tile_cycles 134 with skip, 152 at write delay 24, blend_read_cycles 6, latest completion 4 cycles after the last B); the mutant fails all four (5 cycles after the B) and 11 of the 12 base runs"
ci-13,2026-12-25,da68f49,both,global place,,,,,,,,"CI from a clean clone with an empty HOME (.ci/run): 1 passed, 0 failed, 855 s"
flow-72,2026-12-25,uncommitted,tlsu_top (drop),detailed route (stopped),,,,3593,,,8768.1,"flow-70's netlists and floorplan with timing-driven global placement leaving the netlist alone (GPL_KEEP_OVERFLOW = 0): placement's resize step inserted 9,487 buffers in 4,233 nets (2,571 in 1,458), the tree stage 3,518 hold buffers (3,038); top cells at global routing 8,768.1 um2 against 8,557.3; first global route 3,593 tracks over (1,586); 2,051 violations in the sixth detailed routing iteration, stopped (runs/29-drop-utilization.rst)"
flow-73,2026-12-25,uncommitted,tlsu_top (drop),detailed route (stopped),,,,1898,,,8686.1,"flow-70's netlists and floorplan with placement's area price for period at 0.5 during global placement only: placement's repair area 1,195 um2 (1,198), spent on slew, load and fanout limits; top cells at global routing 8,686.1 um2 against 8,557.3; first global route 1,898 tracks over; stopped in detailed routing (runs/29-drop-utilization.rst)"
signoff-25,2026-12-25,eff57e8,tlsu_slice,sign-off,51.7,0.0,10.2,,0,16541,3463.9,"whole sign-off of the base slice in ms-08: SIGNOFF PASS, 28 passed; figures as signoff-11 and signoff-16"
signoff-26,2026-12-25,eff57e8,tlsu_top,sign-off,8.8,0.0,2.9,,0,26727,7376.5,"whole sign-off of the base top in ms-08: SIGNOFF OPEN, 28 passed, open rtl only (tool: row tlsu_top:rtl, the same 330 differing, 26 unmatched, 68 one-sided and 3 undecided points as signoff-19); power 148.7 mW, IR 1.65%, mutants 28 of 30 and 20 of 20"
checks-07,2026-12-25,eff57e8,both,own checks,6.6,,9.0,,,209351,,"own checks of the base in ms-08: four-state run PASS at 4 seeds, scan shift 20 slice and 200 top chains PASS, floorplan check PASS (0 failed; placed 64.3%, starting 51.5%), flat timing PASS (func setup +6.6 ps SS, hold +9.0 ps FF, clk top flops 309.7 to 355.3 ps at SS, clk_reg 345.5 mean, path skew 28.1 ps)"
signoff-27,2026-12-25,eff57e8,tlsu_slice (drop),sign-off,59.8,0.0,11.0,,0,18795,3973.3,"whole sign-off of the drop slice in ms-08's drop tree: SIGNOFF PASS, 29 passed, frozen outline passes; figures as signoff-23"
signoff-28,2026-12-25,eff57e8,tlsu_top (drop),sign-off,20.9,,4.6,,0,31491,8326.9,"whole sign-off of the drop top in ms-08's drop tree: SIGNOFF OPEN, 29 passed, open rtl only (tool: row tlsu_top_final:rtl, the same points as signoff-24: 390 differing, 122 unmatched, 78 one-sided, 2 undecided); frozen pins, pin order and outline pass; power 151.2 mW"
checks-08,2026-12-25,eff57e8,both (drop),own checks,15.5,,4.6,,,236462,,"own checks of the drop in ms-08: four-state run PASS at 4 seeds, scan shift 20 slice and 200 block chains PASS, flat timing PASS (func setup +15.5 ps SS, hold +4.6 ps FF, path skew 41.5 ps), floorplan check FAIL on placed utilization 71.1% (at most 70%) and starting utilization 57.2% (53 to 57%), 30 other items pass; before the scan shift the block's place target ran the drop top's stages from synthesis to global placement again with the base's floorplan settings, since the slice views had been written again, and wrote over the drop tree's floorplan and placement stages (the routed databases, which the checks read, stayed as they were)"
ms-08,2026-12-25,eff57e8,both,signoff,8.8,0.0,2.9,,0,209351,,"release 1.0: make signoff from a clean clone of eff57e8 (build empty, empty HOME), 3 h 32 min (10:20 to 13:52): base slice SIGNOFF PASS (signoff-25), base top SIGNOFF OPEN on the rtl tool: row only (signoff-26), base own checks PASS (checks-07); drop slice SIGNOFF PASS (signoff-27), drop top SIGNOFF OPEN on the rtl tool: row only (signoff-28), drop own checks FAIL on the two utilization items of the floorplan check (checks-08); make exit 2; base netlists and DEFs the same as ms-05's and flow-44's, drop top and slice the same as flow-70's and signoff-23's"
ci-14,2026-12-25,c5596c2,both,global place,,,,,,,,"CI from a clean clone with an empty HOME (.ci/run): 1 passed, 0 failed, 720 s; first with the content rule of c5596c2 for stage copies"
checks-09,2026-12-25,e71c465,both (drop),own checks,15.5,,4.6,,,236462,,"make final-drop and then the drop tree's own checks with the content rule of c5596c2, on ms-08's tree: final-tree gave the patched files new dates, so both drop levels were laid out again (final DEFs and netlists the same as flow-70's and signoff-23's); the own checks then ran no stage of the flow (every place target up to date, the slice views left as they were) and gave the same results as checks-08: four-state run, scan shift and flat timing PASS, floorplan FAIL on the two utilization items"
ci-15,2026-12-25,11d9e65,both,global place,,,,,,,,"CI from a clean clone with an empty HOME (.ci/run): 1 passed, 0 failed, 786 s"
bench-03,2026-12-25,e5d5a1d,tlsu_top (drop),RTL bench,,,,,,31698,,"the drop at STAGE_ROWS = 6 in Verilator, every run of the base's design bench, both signature runs and the three workload runs: all BENCH PASS; tile_cycles 130, 136 with skip (compressed load stream 135.6 a tile), 153 with skip at write delay 24; blend_read_cycles 6; alternating stream 222.1 cycles a store; synthesis: slice 17,766 cells (2,980.0 um2), top 31,698, starting utilization 55.2%"
exp-03,2026-12-25,uncommitted,tlsu_slice (drop),synthesis,,,,,,16369,2776.8,"the drop slice synthesized at STAGE_ROWS = 5 in a scratch copy: 16,369 cells, 2,776.8 um2; with the 6-row top the starting utilization would be 53.0% against 55.2% at 6 rows and 57.2% at 7, so 6 is the depth nearest 55% (runs/31-drop-stage-rows.rst)"
function-02,2026-12-25,350a881,tlsu_top (drop),RTL bench,,,,,,,,"sign-off's design, bench and coverage on the drop top with the signature runs in the design bench (eco/06-bench-runs.patch): PASS; the design bench alone covers 100.0% of lines and 99.3% of branches (89.7% and 86.5% before); bench_tile_cycles 130"
function-03,2026-12-25,350a881,tlsu_top (drop),RTL bench,,,,,,,,"sign-off's mutants on the drop top with the signature runs in the design bench: PASS, 859 s; by the design bench alone 93.3% of all drawn mutants and 100.0% in control logic (76.7% and 70.0% before); survivors 23 and 30 as listed"
flow-74,2026-12-25,e5d5a1d,tlsu_top (drop),detailed route (failed),,,,3550,41,,8663,"make final-drop at STAGE_ROWS = 6 on ms-08's base floorplan, 4 threads: drop slice routed (17,766 cells synthesized); top first global route 3,550 tracks over (1,586 in flow-70), placed utilization 68.8% and starting 55.2% by the floorplan check on the global-routed top; the first routing call left 69 violations after 20 rounds, the second 41 (33 M7 shorts at the near row's north edge over u_slice_2), and extraction refused the layout (RCX-0577, 69 faults) (runs/31-drop-stage-rows.rst)"
flow-75,2026-12-25,0de740d,tlsu_top (drop),detailed route (failed),,,,3550,792,,,"flow-74's global-routed top with up to four further routing calls after the base's two: 41, 39 (73 nets of the violations routed again), 39 and 792 (60 nets routed again) violations; extraction refused the layout (RCX-0577, 261 faults); the drop returns to 7 rows (e0a96d3, runs/31-drop-stage-rows.rst)"
flow-76,2026-12-25,uncommitted,tlsu_top (drop),global route,,,,6226,,,,"flow-74's netlists with the blend read gather's OR of the four columns (389 cells as synthesized) added to the blend pin region in the strip: first global route 6,226 tracks over (3,550 in flow-74), since all four columns' gathers then cross the near row; not routed further (runs/31-drop-stage-rows.rst)"
flow-77,2026-12-25,uncommitted,tlsu_top (drop),global route,,,,4908,,,,"flow-74's netlists with the blend read gather's OR (389 cells) held to the gap between the near row's columns 2 and 3, where flow-70 had placed most of it: first global route 4,908 tracks over (3,550 in flow-74); not routed further (runs/31-drop-stage-rows.rst)"
function-04,2026-12-25,e0a96d3,tlsu_top (drop),RTL bench,,,,,,,,"sign-off's design, bench, coverage, gatesim and mutants on the 7-row drop top with the signature runs in the design bench, on the netlists of ms-08's drop tree (flow-70): PASS, 5 of 5; by the design bench alone 100.0% of lines, 99.3% of branches, 93.3% of all drawn mutants and 100.0% in control logic; gatesim 24 of 24 (every design run on synthesis and the final netlist); tile_cycles 134 with skip, alternating stream 222.1 cycles a store; survivors 23 and 30 as listed"
ci-16,2026-12-25,0de740d,both,global place,,,,,,,,"CI from a clean clone with an empty HOME (.ci/run): 1 passed, 0 failed, 760 s; the base is as at e0a96d3"
views-01,2026-12-25,eff57e8,tlsu_slice,views,,,,,,,,"the slice's three timing views of ms-08, each written in a session of its own corner, read back: clock to bl_rd_data[0] at the smallest load 293.7 ps slow, 213.8 ps typical, 168.8 ps fast, so the fast view carries the fast corner's delays and not the slow corner's"
signoff-29,2026-12-25,d576fa7,tlsu_top,sign-off (rtl only),,,,,,,,"sign-off's rtl check alone, tried again on ms-08's base top (flow-44's database) with signoff 1.6d: OPEN on the tool: row, the same points as signoff-26 (330 differing, 26 unmatched, 68 one-sided, 3 undecided: u_load_engine.ar_raw, r_mode[1:0])"
ms-09,2026-12-25,e5d5a1d,both,signoff (stopped),,,,,,,,"make signoff from a clean clone of e5d5a1d (drop at 6 rows), stopped after 10 minutes to take in the drop's design bench change (350a881)"
ms-10,2026-12-25,0de740d,both,signoff (stopped),,,,,,,,"make signoff from a clean clone of 0de740d (drop at 6 rows, further routing calls), stopped during the base's sign-off once flow-75 showed that the drop top at 6 rows does not route"
signoff-30,2026-12-25,d576fa7,tlsu_slice (drop),sign-off,59.8,0.0,11.0,,0,18795,3973.3,"whole sign-off of the drop slice in ms-11: SIGNOFF PASS, 29 passed, frozen outline passes; final DEF and synthesis netlist the same as signoff-27's, figures the same"
signoff-31,2026-12-25,d576fa7,tlsu_top (drop),sign-off,20.9,,4.6,,0,31491,8326.9,"whole sign-off of the drop top in ms-11 with the drop's design bench of eco/06: SIGNOFF OPEN, 29 passed, open rtl only (tool: row tlsu_top_final:rtl, the same points as signoff-28: 390 differing, 122 unmatched, 78 one-sided, 2 undecided); final DEF and netlists the same as signoff-28's, every figure the same but bench_max_tile_cycles 134 (the skip run now in the design bench); gatesim 24 of 24 with the signature runs; by the design bench alone 100.0% lines, 99.3% branches, 93.3% mutants, 100.0% control mutants"
checks-10,2026-12-25,d576fa7,both (drop),own checks,15.5,,4.6,,,236462,,"own checks of the drop in ms-11: four-state run PASS at 4 seeds, scan shift 20 slice and 200 block chains PASS, flat timing PASS (func setup +15.5 ps SS, hold +4.6 ps FF, path skew 41.5 ps), floorplan check FAIL on placed utilization 71.1% and starting utilization 57.2%, the other items pass; no stage of the flow ran again during the checks (c5596c2)"
ms-11,2026-12-25,d576fa7,both (drop),signoff-final,20.9,,4.6,,0,236462,,"make signoff-final in ms-08's tree moved to d576fa7 (base build of ms-08 kept; empty HOME), 1 h 36 min (17:33 to 19:09): the drop tree laid both levels out again to the same databases, drop slice SIGNOFF PASS (signoff-30), drop top SIGNOFF OPEN on the rtl tool: row only (signoff-31), drop own checks FAIL on the two utilization items only (checks-10); make exit 2 (runs/32-drop-half-rerun.rst)"
ci-17,2026-12-25,8c93499,both,global place,,,,,,,,"CI from a clean clone with an empty HOME (.ci/run): 1 passed, 0 failed, 685 s"
ci-18,2026-12-25,29ba600,both,global place,,,,,,,,"CI from a clean clone with an empty HOME (.ci/run): 1 passed, 0 failed, 624 s"
