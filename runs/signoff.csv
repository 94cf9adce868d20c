name,figure,value
atc_slice,bench_hit_latency_cycles,4
atc_slice,bench_lookups_per_kcycle,2000
atc_slice,bench_refill_lookups_per_kcycle,2000
atc_slice,cell_area_um2,5624.21
atc_slice,core_area_um2,16572.2
atc_slice,die_area_um2,17197.4
atc_slice,excepted_endpoints,0
atc_slice,exceptions,1
atc_slice,hold_slack_ns,0.005831
atc_slice,period_ns,0.909
atc_slice,power_mw,38.4744
atc_slice,setup_slack_ns,0.003997
atc_slice,synth_cells,34398
atc_slice,timed_endpoints,28842
atc_slice,wire_length_um,351588
atc_slice_eco,bench_hit_latency_cycles,4
atc_slice_eco,bench_lookups_per_kcycle,2000
atc_slice_eco,bench_refill_lookups_per_kcycle,2000
atc_slice_eco,cell_area_um2,5624.21
atc_slice_eco,core_area_um2,16572.2
atc_slice_eco,die_area_um2,17197.4
atc_slice_eco,excepted_endpoints,0
atc_slice_eco,exceptions,1
atc_slice_eco,hold_slack_ns,0.005834
atc_slice_eco,period_ns,0.909
atc_slice_eco,power_mw,38.48
atc_slice_eco,setup_slack_ns,0.003774
atc_slice_eco,synth_cells,33914
atc_slice_eco,timed_endpoints,28842
atc_slice_eco,wire_length_um,351736
atc_table,bench_table_walks_per_kcycle,1000
atc_table,cell_area_um2,4567.11
atc_table,core_area_um2,24464.8
atc_table,die_area_um2,25193.3
atc_table,excepted_endpoints,0
atc_table,exceptions,1
atc_table,hold_slack_ns,0.003848
atc_table,period_ns,0.909
atc_table,power_mw,78.9666
atc_table,setup_slack_ns,0.010027
atc_table,synth_cells,22645
atc_table,timed_endpoints,33317
atc_table,wire_length_um,388060
atc_top,bench_hit_latency_cycles,8
atc_top,bench_lookups_per_kcycle,2000
atc_top,cell_area_um2,3519.38
atc_top,core_area_um2,138560
atc_top,die_area_um2,140206
atc_top,excepted_endpoints,56
atc_top,exceptions,10
atc_top,hold_slack_ns,0.005024
atc_top,max_delays_ns,0.909
atc_top,period_ns,0.909
atc_top,power_mw,244.289
atc_top,setup_slack_ns,0.012391
atc_top,synth_cells,11251
atc_top,timed_endpoints,18647
atc_top,wire_length_um,362369
atc_top_eco,bench_hit_latency_cycles,8
atc_top_eco,bench_lookups_per_kcycle,2000
atc_top_eco,cell_area_um2,3519.38
atc_top_eco,core_area_um2,138560
atc_top_eco,die_area_um2,140206
atc_top_eco,excepted_endpoints,56
atc_top_eco,exceptions,10
atc_top_eco,hold_slack_ns,0.005024
atc_top_eco,max_delays_ns,0.909
atc_top_eco,period_ns,0.909
atc_top_eco,power_mw,244.321
atc_top_eco,setup_slack_ns,0.012391
atc_top_eco,synth_cells,11251
atc_top_eco,timed_endpoints,18647
atc_top_eco,wire_length_um,362369
