name,figure,value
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
