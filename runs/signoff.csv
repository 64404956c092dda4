name,figure,value
diver_mmu,bench_hit_latency_cycles,9
diver_mmu,bench_hit_throughput_pct,100
diver_mmu,cell_area_um2,8431.98
diver_mmu,core_area_um2,37682.9
diver_mmu,die_area_um2,39413.4
diver_mmu,excepted_endpoints,24
diver_mmu,exceptions,8
diver_mmu,hold_slack_ns,0.014222
diver_mmu,max_delays_ns,3.75
diver_mmu,period_ns,1.25
diver_mmu,power_mw,45.53
diver_mmu,setup_slack_ns,0.040014
diver_mmu,synth_cells,47111
diver_mmu,timed_endpoints,58267
diver_mmu,wire_length_um,566114
diver_mmu_eco1,bench_hit_latency_cycles,9
diver_mmu_eco1,bench_hit_throughput_pct,100
diver_mmu_eco1,cell_area_um2,8538.43
diver_mmu_eco1,core_area_um2,37682.9
diver_mmu_eco1,die_area_um2,39413.4
diver_mmu_eco1,excepted_endpoints,24
diver_mmu_eco1,exceptions,8
diver_mmu_eco1,hold_slack_ns,0.012645
diver_mmu_eco1,max_delays_ns,3.75
diver_mmu_eco1,period_ns,1.25
diver_mmu_eco1,power_mw,45.6304
diver_mmu_eco1,setup_slack_ns,0.040771
diver_mmu_eco1,synth_cells,48405
diver_mmu_eco1,timed_endpoints,58512
diver_mmu_eco1,wire_length_um,582562
diver_mmu_eco2,bench_hit_latency_cycles,9
diver_mmu_eco2,bench_hit_throughput_pct,100
diver_mmu_eco2,cell_area_um2,8113.07
diver_mmu_eco2,core_area_um2,37682.9
diver_mmu_eco2,die_area_um2,39413.4
diver_mmu_eco2,excepted_endpoints,24
diver_mmu_eco2,exceptions,8
diver_mmu_eco2,hold_slack_ns,0.008454
diver_mmu_eco2,max_delays_ns,3.611
diver_mmu_eco2,period_ns,1.111
diver_mmu_eco2,power_mw,38.4955
diver_mmu_eco2,setup_slack_ns,0.015686
diver_mmu_eco2,synth_cells,38875
diver_mmu_eco2,timed_endpoints,61093
diver_mmu_eco2,wire_length_um,540469
diver_mmu_eco3,bench_hit_latency_cycles,9
diver_mmu_eco3,bench_hit_throughput_pct,100
diver_mmu_eco3,cell_area_um2,8113.07
diver_mmu_eco3,core_area_um2,37682.9
diver_mmu_eco3,die_area_um2,39413.4
diver_mmu_eco3,excepted_endpoints,49
diver_mmu_eco3,exceptions,9
diver_mmu_eco3,hold_slack_ns,0.008456
diver_mmu_eco3,max_delays_ns,5.833
diver_mmu_eco3,period_ns,1.111
diver_mmu_eco3,power_mw,38.4957
diver_mmu_eco3,setup_slack_ns,0.015682
diver_mmu_eco3,synth_cells,38466
diver_mmu_eco3,timed_endpoints,61093
diver_mmu_eco3,wire_length_um,540554
diver_mmu_f900,bench_hit_latency_cycles,9
diver_mmu_f900,bench_hit_throughput_pct,100
diver_mmu_f900,cell_area_um2,8633.31
diver_mmu_f900,core_area_um2,37682.9
diver_mmu_f900,die_area_um2,39413.4
diver_mmu_f900,excepted_endpoints,24
diver_mmu_f900,exceptions,8
diver_mmu_f900,hold_slack_ns,0.013154
diver_mmu_f900,max_delays_ns,3.611
diver_mmu_f900,period_ns,1.111
diver_mmu_f900,power_mw,51.6503
diver_mmu_f900,setup_slack_ns,0.019913
diver_mmu_f900,synth_cells,48271
diver_mmu_f900,timed_endpoints,58512
diver_mmu_f900,wire_length_um,587690
diver_mmu_lp,bench_hit_latency_cycles,9
diver_mmu_lp,bench_hit_throughput_pct,100
diver_mmu_lp,cell_area_um2,7995.09
diver_mmu_lp,core_area_um2,37682.9
diver_mmu_lp,die_area_um2,39413.4
diver_mmu_lp,excepted_endpoints,24
diver_mmu_lp,exceptions,8
diver_mmu_lp,hold_slack_ns,0.013658
diver_mmu_lp,max_delays_ns,3.611
diver_mmu_lp,period_ns,1.111
diver_mmu_lp,power_mw,38.3053
diver_mmu_lp,setup_slack_ns,0.006401
diver_mmu_lp,synth_cells,38463
diver_mmu_lp,timed_endpoints,60762
diver_mmu_lp,wire_length_um,532846
diver_mmu_spare,bench_hit_latency_cycles,9
diver_mmu_spare,bench_hit_throughput_pct,100
diver_mmu_spare,cell_area_um2,8113.07
diver_mmu_spare,core_area_um2,37682.9
diver_mmu_spare,die_area_um2,39413.4
diver_mmu_spare,excepted_endpoints,24
diver_mmu_spare,exceptions,8
diver_mmu_spare,hold_slack_ns,0.008572
diver_mmu_spare,max_delays_ns,3.611
diver_mmu_spare,period_ns,1.111
diver_mmu_spare,power_mw,38.4946
diver_mmu_spare,setup_slack_ns,0.016368
diver_mmu_spare,synth_cells,38463
diver_mmu_spare,timed_endpoints,61089
diver_mmu_spare,wire_length_um,540030
