name,figure,value
grimsby_ifu,bench_burst_slots_per_kcycle,8000
grimsby_ifu,bench_latency_cycles,6
grimsby_ifu,bench_shuffled_slots_per_kcycle,5999.6
grimsby_ifu,bench_slots_per_kcycle,6000
grimsby_ifu,bench_split_slots_per_kcycle,6000
grimsby_ifu,cell_area_um2,13338.5
grimsby_ifu,core_area_um2,30228.5
grimsby_ifu,die_area_um2,30987.4
grimsby_ifu,excepted_endpoints,8
grimsby_ifu,exceptions,4
grimsby_ifu,hold_slack_ns,0.008019
grimsby_ifu,max_delays_ns,10.869
grimsby_ifu,period_ns,0.869
grimsby_ifu,power_mw,74.8636
grimsby_ifu,setup_slack_ns,0.012478
grimsby_ifu,synth_cells,68731
grimsby_ifu,timed_endpoints,80416
grimsby_ifu,wire_length_um,755301
grimsby_ifu_21,bench_burst_slots_per_kcycle,8000
grimsby_ifu_21,bench_latency_cycles,6
grimsby_ifu_21,bench_shuffled_slots_per_kcycle,5999.7
grimsby_ifu_21,bench_slots_per_kcycle,6000
grimsby_ifu_21,bench_split_slots_per_kcycle,6000
grimsby_ifu_21,cell_area_um2,14138.8
grimsby_ifu_21,core_area_um2,30228.5
grimsby_ifu_21,die_area_um2,30987.4
grimsby_ifu_21,excepted_endpoints,8
grimsby_ifu_21,exceptions,4
grimsby_ifu_21,hold_slack_ns,0.008642
grimsby_ifu_21,max_delays_ns,10.952
grimsby_ifu_21,period_ns,0.952
grimsby_ifu_21,power_mw,101.754
grimsby_ifu_21,setup_slack_ns,0.031004
grimsby_ifu_21,synth_cells,74865
grimsby_ifu_21,timed_endpoints,79320
grimsby_ifu_21,wire_length_um,732915
grimsby_ifu_eco,bench_burst_slots_per_kcycle,8000
grimsby_ifu_eco,bench_latency_cycles,6
grimsby_ifu_eco,bench_shuffled_slots_per_kcycle,5999.7
grimsby_ifu_eco,bench_slots_per_kcycle,6000
grimsby_ifu_eco,bench_split_slots_per_kcycle,6000
grimsby_ifu_eco,cell_area_um2,14101.5
grimsby_ifu_eco,core_area_um2,30228.5
grimsby_ifu_eco,die_area_um2,30987.4
grimsby_ifu_eco,excepted_endpoints,8
grimsby_ifu_eco,exceptions,4
grimsby_ifu_eco,hold_slack_ns,0.009021
grimsby_ifu_eco,max_delays_ns,10.952
grimsby_ifu_eco,period_ns,0.952
grimsby_ifu_eco,power_mw,101.745
grimsby_ifu_eco,setup_slack_ns,0.037065
grimsby_ifu_eco,synth_cells,75233
grimsby_ifu_eco,timed_endpoints,79048
grimsby_ifu_eco,wire_length_um,719026
