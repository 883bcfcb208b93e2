name,figure,value
kaolin_smu,bench_apb_core_wait_states,4
kaolin_smu,bench_fixedmap_req_per_cycle,4
kaolin_smu,bench_latency_cycles,8
kaolin_smu,bench_spread_req_per_cycle,4
kaolin_smu,cell_area_um2,5116.69
kaolin_smu,core_area_um2,113571
kaolin_smu,die_area_um2,113898
kaolin_smu,excepted_endpoints,476
kaolin_smu,exceptions,16
kaolin_smu,hold_slack_ns,0.005483
kaolin_smu,max_delays_ns,1.176
kaolin_smu,period_ns,1.176
kaolin_smu,power_mw,114.862
kaolin_smu,setup_slack_ns,0.007377
kaolin_smu,synth_cells,18358
kaolin_smu,timed_endpoints,32772
kaolin_smu,wire_length_um,750815
smu_bank,bench_bank_latency_cycles,5
smu_bank,cell_area_um2,3913.36
smu_bank,core_area_um2,10187.8
smu_bank,die_area_um2,10637.6
smu_bank,excepted_endpoints,0
smu_bank,exceptions,1
smu_bank,hold_slack_ns,0.007849
smu_bank,period_ns,1.176
smu_bank,power_mw,12.8663
smu_bank,setup_slack_ns,0.001275
smu_bank,synth_cells,24403
smu_bank,timed_endpoints,21396
smu_bank,wire_length_um,207352
