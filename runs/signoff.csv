name,figure,value
engine,bench_headers_per_kcycle,4000
engine,bench_latency_cycles,11
engine,bench_slices,8
engine,cell_area_um2,2987.53
engine,core_area_um2,121118
engine,die_area_um2,123429
engine,excepted_endpoints,0
engine,exceptions,2
engine,headers_per_kcycle_per_slice,500
engine,hold_slack_ns,-0.00118
engine,period_ns,1
engine,power_mw,414.918
engine,setup_slack_ns,0.069538
engine,synth_cells,9753
engine,timed_endpoints,18024
engine,wire_length_um,610509
slice,bench_headers_per_kcycle,500
slice,bench_latency_cycles,11
slice,cell_area_um2,1840.17
slice,core_area_um2,10515.4
slice,die_area_um2,10963.9
slice,excepted_endpoints,0
slice,exceptions,2
slice,hold_slack_ns,0.005483
slice,period_ns,1
slice,power_mw,51.5108
slice,setup_slack_ns,0.089135
slice,synth_cells,7747
slice,timed_endpoints,13256
slice,wire_length_um,139596
