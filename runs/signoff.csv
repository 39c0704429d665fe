name,figure,value
tlsu_slice,bench_blend_read_cycles,6
tlsu_slice,bench_tile_cycles,130
tlsu_slice,cell_area_um2,3463.87
tlsu_slice,core_area_um2,7297.93
tlsu_slice,die_area_um2,7484.67
tlsu_slice,excepted_endpoints,0
tlsu_slice,exceptions,2
tlsu_slice,hold_slack_ns,0.007636
tlsu_slice,period_ns,0.943
tlsu_slice,power_mw,27.6833
tlsu_slice,setup_slack_ns,0.043456
tlsu_slice,synth_cells,16541
tlsu_slice,timed_endpoints,19622
tlsu_slice,wire_length_um,172608
tlsu_slice_final,bench_blend_read_cycles,6
tlsu_slice_final,bench_tile_cycles,130
tlsu_slice_final,cell_area_um2,3750.78
tlsu_slice_final,core_area_um2,7297.93
tlsu_slice_final,die_area_um2,7484.67
tlsu_slice_final,excepted_endpoints,0
tlsu_slice_final,exceptions,2
tlsu_slice_final,hold_slack_ns,0.00976
tlsu_slice_final,period_ns,0.943
tlsu_slice_final,power_mw,28.115
tlsu_slice_final,setup_slack_ns,0.057097
tlsu_slice_final,synth_cells,17766
tlsu_slice_final,timed_endpoints,21416
tlsu_slice_final,wire_length_um,181812
tlsu_top,bench_blend_read_cycles,6
tlsu_top,bench_tile_cycles,130
tlsu_top,cell_area_um2,7376.47
tlsu_top,core_area_um2,73323.8
tlsu_top,die_area_um2,73922
tlsu_top,excepted_endpoints,160
tlsu_top,exceptions,5
tlsu_top,hold_slack_ns,0.002897
tlsu_top,period_ns,0.943
tlsu_top,power_mw,148.708
tlsu_top,setup_slack_ns,0.008823
tlsu_top,synth_cells,26727
tlsu_top,timed_endpoints,47464
tlsu_top,wire_length_um,1.02659e+06
tlsu_top_final,bench_blend_read_cycles,6
tlsu_top_final,bench_tile_cycles,130
tlsu_top_final,cell_area_um2,8326.61
tlsu_top_final,core_area_um2,73323.8
tlsu_top_final,die_area_um2,73922
tlsu_top_final,excepted_endpoints,160
tlsu_top_final,exceptions,5
tlsu_top_final,hold_slack_ns,0.004557
tlsu_top_final,period_ns,0.943
tlsu_top_final,power_mw,154.381
tlsu_top_final,setup_slack_ns,0.020505
tlsu_top_final,synth_cells,31490
tlsu_top_final,timed_endpoints,52398
tlsu_top_final,wire_length_um,1.26213e+06
