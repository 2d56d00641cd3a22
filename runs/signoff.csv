name,figure,value
btb_bank,bench_allocations_per_kcycle,873
btb_bank,bench_level1_latency_cycles,4
btb_bank,bench_level2_latency_cycles,7
btb_bank,bench_queue_drops,196
btb_bank,bench_queue_peak,12
btb_bank,cell_area_um2,1862.89
btb_bank,core_area_um2,12527.4
btb_bank,die_area_um2,13070.2
btb_bank,excepted_endpoints,0
btb_bank,exceptions,2
btb_bank,hold_slack_ns,0.004444
btb_bank,period_ns,1.111
btb_bank,power_mw,31.3437
btb_bank,setup_slack_ns,0.071485
btb_bank,synth_cells,10392
btb_bank,timed_endpoints,11966
btb_bank,wire_length_um,129968
btb_top,bench_allocations_per_kcycle,873
btb_top,bench_level1_latency_cycles,4
btb_top,bench_level2_latency_cycles,7
btb_top,bench_queue_drops,196
btb_top,bench_queue_peak,12
btb_top,cell_area_um2,6355.17
btb_top,core_area_um2,79086.6
btb_top,die_area_um2,79194
btb_top,excepted_endpoints,298
btb_top,exceptions,11
btb_top,hold_slack_ns,0.008594
btb_top,max_delays_ns,11.111
btb_top,period_ns,1.111
btb_top,power_mw,206.664
btb_top,setup_slack_ns,0.022084
btb_top,synth_cells,35198
btb_top,timed_endpoints,37400
btb_top,wire_length_um,534490
