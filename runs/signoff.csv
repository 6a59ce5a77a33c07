name,figure,value
ktr_bank,bench_beats_per_cycle,4
ktr_bank,bench_first_key_cycles,11
ktr_bank,bench_mbist_end_ns,43460.6
ktr_bank,bench_mbist_start_ns,40904.6
ktr_bank,bench_workload_cycles,6000
ktr_bank,bench_workload_end_ns,20348.1
ktr_bank,bench_workload_start_ns,14348.1
ktr_bank,cell_area_um2,3532.18
ktr_bank,core_area_um2,20328.5
ktr_bank,die_area_um2,20986.1
ktr_bank,excepted_endpoints,48
ktr_bank,exceptions,14
ktr_bank,hold_slack_ns,0.009147
ktr_bank,period_ns,1
ktr_bank,power_mw,19.7144
ktr_bank,setup_slack_ns,0.043403
ktr_bank,synth_cells,14863
ktr_bank,timed_endpoints,44193
ktr_bank,wire_length_um,249600
ktr_top,bench_beats_per_cycle,4
ktr_top,bench_first_key_cycles,11
ktr_top,bench_mbist_end_ns,54194.6
ktr_top,bench_mbist_start_ns,51638.6
ktr_top,bench_workload_cycles,6000
ktr_top,bench_workload_end_ns,20348.1
ktr_top,bench_workload_start_ns,14348.1
ktr_top,cell_area_um2,7010.52
ktr_top,core_area_um2,268050
ktr_top,die_area_um2,270563
ktr_top,excepted_endpoints,7978
ktr_top,exceptions,29
ktr_top,hold_slack_ns,0.012217
ktr_top,max_delays_ns,1
ktr_top,period_ns,1
ktr_top,power_mw,173.199
ktr_top,setup_slack_ns,0
ktr_top,synth_cells,29391
ktr_top,timed_endpoints,65921
ktr_top,wire_length_um,1.74975e+06
