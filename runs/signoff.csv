name,figure,value
engine,bench_headers_per_kcycle,4000
engine,bench_latency_cycles,11
engine,bench_slices,8
engine,cell_area_um2,2140.48
engine,core_area_um2,120626
engine,die_area_um2,122935
engine,excepted_endpoints,0
engine,exceptions,2
engine,headers_per_kcycle_per_slice,500
engine,hold_slack_ns,0.002248
engine,period_ns,1
engine,power_mw,414.188
engine,setup_slack_ns,0.136884
engine,synth_cells,9709
engine,timed_endpoints,18090
engine,wire_length_um,586003
engine_1100,bench_headers_per_kcycle,4000
engine_1100,bench_latency_cycles,11
engine_1100,bench_slices,8
engine_1100,cell_area_um2,2140.48
engine_1100,core_area_um2,120626
engine_1100,die_area_um2,122935
engine_1100,excepted_endpoints,0
engine_1100,exceptions,2
engine_1100,headers_per_kcycle_per_slice,500
engine_1100,hold_slack_ns,0.002248
engine_1100,period_ns,0.909
engine_1100,power_mw,454.799
engine_1100,setup_slack_ns,0.045884
engine_1100,synth_cells,9709
engine_1100,timed_endpoints,18090
engine_1100,wire_length_um,586003
engine_eco,bench_headers_per_kcycle,4000
engine_eco,bench_latency_cycles,11
engine_eco,bench_slices,8
engine_eco,cell_area_um2,2140.48
engine_eco,core_area_um2,120626
engine_eco,die_area_um2,122935
engine_eco,eco_cells,0
engine_eco,excepted_endpoints,0
engine_eco,exceptions,2
engine_eco,headers_per_kcycle_per_slice,500
engine_eco,hold_slack_ns,0.002248
engine_eco,period_ns,1
engine_eco,power_mw,414.204
engine_eco,setup_slack_ns,0.135765
engine_eco,synth_cells,9709
engine_eco,timed_endpoints,18090
engine_eco,wire_length_um,586003
engine_eco_1100,bench_headers_per_kcycle,4000
engine_eco_1100,bench_latency_cycles,11
engine_eco_1100,bench_slices,8
engine_eco_1100,cell_area_um2,2140.48
engine_eco_1100,core_area_um2,120626
engine_eco_1100,die_area_um2,122935
engine_eco_1100,eco_cells,0
engine_eco_1100,excepted_endpoints,0
engine_eco_1100,exceptions,2
engine_eco_1100,headers_per_kcycle_per_slice,500
engine_eco_1100,hold_slack_ns,0.002248
engine_eco_1100,period_ns,0.909
engine_eco_1100,power_mw,454.817
engine_eco_1100,setup_slack_ns,0.044765
engine_eco_1100,synth_cells,9709
engine_eco_1100,timed_endpoints,18090
engine_eco_1100,wire_length_um,586003
slice,bench_headers_per_kcycle,500
slice,bench_latency_cycles,11
slice,cell_area_um2,1843.9
slice,core_area_um2,10515.4
slice,die_area_um2,10963.9
slice,excepted_endpoints,0
slice,exceptions,2
slice,hold_slack_ns,0.002538
slice,period_ns,1
slice,power_mw,51.4549
slice,setup_slack_ns,0.112818
slice,synth_cells,7774
slice,timed_endpoints,13308
slice,wire_length_um,144155
slice_1100,bench_headers_per_kcycle,500
slice_1100,bench_latency_cycles,11
slice_1100,cell_area_um2,1843.9
slice_1100,core_area_um2,10515.4
slice_1100,die_area_um2,10963.9
slice_1100,excepted_endpoints,0
slice_1100,exceptions,2
slice_1100,hold_slack_ns,0.002538
slice_1100,period_ns,0.909
slice_1100,power_mw,56.5001
slice_1100,setup_slack_ns,0.021818
slice_1100,synth_cells,7774
slice_1100,timed_endpoints,13308
slice_1100,wire_length_um,144155
slice_eco,bench_headers_per_kcycle,500
slice_eco,bench_latency_cycles,11
slice_eco,cell_area_um2,1843.9
slice_eco,core_area_um2,10515.4
slice_eco,die_area_um2,10963.9
slice_eco,eco_cells,0
slice_eco,excepted_endpoints,0
slice_eco,exceptions,2
slice_eco,hold_slack_ns,0.002562
slice_eco,period_ns,1
slice_eco,power_mw,51.4569
slice_eco,setup_slack_ns,0.109429
slice_eco,synth_cells,7790
slice_eco,timed_endpoints,13316
slice_eco,wire_length_um,144437
slice_eco_1100,bench_headers_per_kcycle,500
slice_eco_1100,bench_latency_cycles,11
slice_eco_1100,cell_area_um2,1843.9
slice_eco_1100,core_area_um2,10515.4
slice_eco_1100,die_area_um2,10963.9
slice_eco_1100,eco_cells,0
slice_eco_1100,excepted_endpoints,0
slice_eco_1100,exceptions,2
slice_eco_1100,hold_slack_ns,0.002562
slice_eco_1100,period_ns,0.909
slice_eco_1100,power_mw,56.5023
slice_eco_1100,setup_slack_ns,0.018429
slice_eco_1100,synth_cells,7790
slice_eco_1100,timed_endpoints,13316
slice_eco_1100,wire_length_um,144437
