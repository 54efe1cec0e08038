name,figure,value
engine,bench_headers_per_kcycle,4000
engine,bench_latency_cycles,11
engine,bench_slices,8
engine,cell_area_um2,2121.7
engine,core_area_um2,120626
engine,die_area_um2,122935
engine,excepted_endpoints,0
engine,exceptions,2
engine,headers_per_kcycle_per_slice,500
engine,hold_slack_ns,0.001836
engine,period_ns,1
engine,power_mw,414.352
engine,setup_slack_ns,0.067458
engine,synth_cells,9813
engine,timed_endpoints,18090
engine,wire_length_um,582196
engine_eco,bench_headers_per_kcycle,4000
engine_eco,bench_latency_cycles,11
engine_eco,bench_slices,8
engine_eco,cell_area_um2,2121.7
engine_eco,core_area_um2,120626
engine_eco,die_area_um2,122935
engine_eco,eco_cells,0
engine_eco,excepted_endpoints,0
engine_eco,exceptions,2
engine_eco,headers_per_kcycle_per_slice,500
engine_eco,hold_slack_ns,0.001836
engine_eco,period_ns,1
engine_eco,power_mw,414.366
engine_eco,setup_slack_ns,0.067445
engine_eco,synth_cells,9813
engine_eco,timed_endpoints,18090
engine_eco,wire_length_um,582197
slice,bench_headers_per_kcycle,500
slice,bench_latency_cycles,11
slice,cell_area_um2,1870.8
slice,core_area_um2,10515.4
slice,die_area_um2,10963.9
slice,excepted_endpoints,0
slice,exceptions,2
slice,hold_slack_ns,0.005111
slice,period_ns,1
slice,power_mw,51.4795
slice,setup_slack_ns,0.076313
slice,synth_cells,7747
slice,timed_endpoints,13306
slice,wire_length_um,142262
slice_eco,bench_headers_per_kcycle,500
slice_eco,bench_latency_cycles,11
slice_eco,cell_area_um2,1870.8
slice_eco,core_area_um2,10515.4
slice_eco,die_area_um2,10963.9
slice_eco,eco_cells,0
slice_eco,excepted_endpoints,0
slice_eco,exceptions,2
slice_eco,hold_slack_ns,0.005109
slice_eco,period_ns,1
slice_eco,power_mw,51.4814
slice_eco,setup_slack_ns,0.073923
slice_eco,synth_cells,7763
slice_eco,timed_endpoints,13314
slice_eco,wire_length_um,142619
