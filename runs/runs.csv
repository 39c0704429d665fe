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
lead-01,2026-12-24,29622c5,tlsu_top,global place,0.0,0.0,19.4,,,27014,62489.3,after the column copies, registered gathers, shifting write FIFO, split compares and registered AXI4-Lite inputs; setup slack +7.1 ps with no failing endpoint (worst u_r_buffer.out_data); 9815 flops in 40 chains of at most 246; starting utilization 55.8% on the old outline: the outline must be resized
