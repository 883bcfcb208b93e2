name,figure,value
smu_bank,bench_bank_latency_cycles,5
smu_bank,cell_area_um2,4137.77
smu_bank,core_area_um2,10187.8
smu_bank,die_area_um2,10637.6
smu_bank,excepted_endpoints,0
smu_bank,exceptions,1
smu_bank,hold_slack_ns,0.012668
smu_bank,period_ns,1.176
smu_bank,power_mw,12.8908
smu_bank,setup_slack_ns,0.005409
smu_bank,synth_cells,24403
smu_bank,timed_endpoints,21396
smu_bank,wire_length_um,203687
