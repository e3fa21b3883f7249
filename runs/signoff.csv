name,figure,value
edgero_pme,bench_commit_latency_ps,6357
edgero_pme,bench_forward_ns,9.6
edgero_pme,bench_page_cycles,128
edgero_pme,bench_page_cycles_chain,135.5
edgero_pme,bench_page_cycles_hotdest,133.8
edgero_pme,bench_page_cycles_tierswap,147.2
edgero_pme,bench_workload_end_ns,17534
edgero_pme,bench_workload_start_ns,4789
edgero_pme,cell_area_um2,10098.7
edgero_pme,core_area_um2,37091.9
edgero_pme,die_area_um2,38212.8
edgero_pme,excepted_endpoints,472
edgero_pme,exceptions,15
edgero_pme,hold_slack_ns,0.001429
edgero_pme,max_delays_ns,0.889
edgero_pme,period_ns,0.889
edgero_pme,power_mw,93.2547
edgero_pme,setup_slack_ns,0.007056
edgero_pme,synth_cells,65971
edgero_pme,timed_endpoints,51896
edgero_pme,wire_length_um,599828
