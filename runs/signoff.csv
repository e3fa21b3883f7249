name,figure,value
edgero_pme,bench_commit_latency_ps,6488
edgero_pme,bench_forward_ns,9.6
edgero_pme,bench_page_cycles,128
edgero_pme,bench_page_cycles_chain,135.6
edgero_pme,bench_page_cycles_hotdest,124.9
edgero_pme,bench_page_cycles_tierswap,152.9
edgero_pme,bench_workload_end_ns,17537
edgero_pme,bench_workload_start_ns,4792
edgero_pme,cell_area_um2,10070.9
edgero_pme,core_area_um2,37091.9
edgero_pme,die_area_um2,38212.8
edgero_pme,excepted_endpoints,472
edgero_pme,exceptions,15
edgero_pme,hold_slack_ns,0.008529
edgero_pme,max_delays_ns,0.889
edgero_pme,period_ns,0.889
edgero_pme,power_mw,93.2518
edgero_pme,setup_slack_ns,0.000657
edgero_pme,synth_cells,65141
edgero_pme,timed_endpoints,51454
edgero_pme,wire_length_um,596558
