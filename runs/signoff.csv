name,figure,value
btb_bank,bench_allocations_per_kcycle,838
btb_bank,bench_level1_latency_cycles,4
btb_bank,bench_level2_latency_cycles,7
btb_bank,bench_queue_drops,147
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
btb_top,bench_allocations_per_kcycle,849
btb_top,bench_level1_latency_cycles,4
btb_top,bench_level2_latency_cycles,7
btb_top,bench_queue_drops,193
btb_top,bench_queue_peak,12
btb_top,cell_area_um2,6454.29
btb_top,core_area_um2,86894.5
btb_top,die_area_um2,86894.5
btb_top,excepted_endpoints,284
btb_top,exceptions,10
btb_top,hold_slack_ns,0.002804
btb_top,max_delays_ns,11.111
btb_top,period_ns,1.111
btb_top,power_mw,205.154
btb_top,setup_slack_ns,-0.081264
btb_top,synth_cells,35528
btb_top,timed_endpoints,36964
btb_top,wire_length_um,677820
