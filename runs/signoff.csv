name,figure,value
ktr_bank,bench_beats_per_cycle,4
ktr_bank,bench_first_key_cycles,11
ktr_bank,bench_mbist_end_ns,19352.6
ktr_bank,bench_mbist_start_ns,16796.6
ktr_bank,bench_workload_cycles,6000
ktr_bank,bench_workload_end_ns,20348.1
ktr_bank,bench_workload_start_ns,14348.1
ktr_bank,cell_area_um2,3517.34
ktr_bank,core_area_um2,20306.7
ktr_bank,die_area_um2,20963.8
ktr_bank,excepted_endpoints,48
ktr_bank,exceptions,15
ktr_bank,hold_slack_ns,0.006867
ktr_bank,period_ns,1
ktr_bank,power_mw,19.7204
ktr_bank,setup_slack_ns,0.071102
ktr_bank,synth_cells,14723
ktr_bank,timed_endpoints,44193
ktr_bank,wire_length_um,247282
