name,figure,value
papeete_lpm,bench_least_bank_reads,3653
papeete_lpm,bench_lost_lookup_slots,0
papeete_lpm,bench_result_latency_cycles,53
papeete_lpm,cell_area_um2,5758.53
papeete_lpm,core_area_um2,56255.9
papeete_lpm,die_area_um2,58342.4
papeete_lpm,excepted_endpoints,8327
papeete_lpm,exceptions,11
papeete_lpm,hold_slack_ns,0.003818
papeete_lpm,max_delays_ns,0.9
papeete_lpm,period_ns,0.943
papeete_lpm,power_mw,136.376
papeete_lpm,setup_slack_ns,0.063685
papeete_lpm,synth_cells,30467
papeete_lpm,timed_endpoints,43907
papeete_lpm,wire_length_um,215777
papeete_lpm_1200,bench_least_bank_reads,3669
papeete_lpm_1200,bench_lost_lookup_slots,0
papeete_lpm_1200,bench_result_latency_cycles,53
papeete_lpm_1200,cell_area_um2,5767.79
papeete_lpm_1200,core_area_um2,56255.9
papeete_lpm_1200,die_area_um2,58342.4
papeete_lpm_1200,excepted_endpoints,8327
papeete_lpm_1200,exceptions,11
papeete_lpm_1200,hold_slack_ns,0.008837
papeete_lpm_1200,max_delays_ns,0.833
papeete_lpm_1200,period_ns,0.833
papeete_lpm_1200,power_mw,154.205
papeete_lpm_1200,setup_slack_ns,0.035636
papeete_lpm_1200,synth_cells,30467
papeete_lpm_1200,timed_endpoints,43907
papeete_lpm_1200,wire_length_um,214975
papeete_lpm_1200_poison,bench_least_bank_reads,3356
papeete_lpm_1200_poison,bench_lost_lookup_slots,0
papeete_lpm_1200_poison,bench_result_latency_cycles,53
papeete_lpm_1200_poison,cell_area_um2,5767.79
papeete_lpm_1200_poison,core_area_um2,56255.9
papeete_lpm_1200_poison,die_area_um2,58342.4
papeete_lpm_1200_poison,excepted_endpoints,8329
papeete_lpm_1200_poison,exceptions,11
papeete_lpm_1200_poison,hold_slack_ns,0.009039
papeete_lpm_1200_poison,max_delays_ns,0.833
papeete_lpm_1200_poison,period_ns,0.833
papeete_lpm_1200_poison,power_mw,153.866
papeete_lpm_1200_poison,setup_slack_ns,0.035658
papeete_lpm_1200_poison,synth_cells,30580
papeete_lpm_1200_poison,timed_endpoints,43951
papeete_lpm_1200_poison,wire_length_um,217096
papeete_lpm_poison,bench_least_bank_reads,3780
papeete_lpm_poison,bench_lost_lookup_slots,0
papeete_lpm_poison,bench_result_latency_cycles,53
papeete_lpm_poison,cell_area_um2,5758.53
papeete_lpm_poison,core_area_um2,56255.9
papeete_lpm_poison,die_area_um2,58342.4
papeete_lpm_poison,excepted_endpoints,8329
papeete_lpm_poison,exceptions,11
papeete_lpm_poison,hold_slack_ns,0.003823
papeete_lpm_poison,max_delays_ns,0.9
papeete_lpm_poison,period_ns,0.943
papeete_lpm_poison,power_mw,136.52
papeete_lpm_poison,setup_slack_ns,0.044791
papeete_lpm_poison,synth_cells,30580
papeete_lpm_poison,timed_endpoints,43951
papeete_lpm_poison,wire_length_um,217992
