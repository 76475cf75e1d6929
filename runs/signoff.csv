name,figure,value
hts,bench_charge_mps,78.125
hts,bench_cycles,27023
hts,bench_ready_low_cycles,258
hts,bench_status_latency_cycles,7
hts,cell_area_um2,545646
hts,core_area_um2,2.79081e+06
hts,die_area_um2,2.84275e+06
hts,excepted_endpoints,586
hts,exceptions,14
hts,hold_slack_ns,0.019393
hts,max_delays_ns,12.114
hts,period_ns,6.4
hts,power_mw,75.5708
hts,setup_slack_ns,0.592048
hts,synth_cells,20046
hts,timed_endpoints,21760
hts,wire_length_um,2.71885e+06
hts_eco,bench_charge_mps,78.125
hts_eco,bench_cycles,27023
hts_eco,bench_ready_low_cycles,258
hts_eco,bench_status_latency_cycles,7
hts_eco,cell_area_um2,545782
hts_eco,core_area_um2,2.79081e+06
hts_eco,die_area_um2,2.84275e+06
hts_eco,eco_touched_pct,0.115536
hts_eco,excepted_endpoints,586
hts_eco,exceptions,14
hts_eco,hold_slack_ns,0.021437
hts_eco,max_delays_ns,12.114
hts_eco,period_ns,6.4
hts_eco,power_mw,75.5735
hts_eco,setup_slack_ns,0.590701
hts_eco,synth_cells,20102
hts_eco,timed_endpoints,21760
hts_eco,wire_length_um,2.71772e+06
hts_eco_fast,bench_charge_mps,87.504
hts_eco_fast,bench_cycles,27961
hts_eco_fast,bench_ready_low_cycles,258
hts_eco_fast,bench_status_latency_cycles,7
hts_eco_fast,cell_area_um2,545782
hts_eco_fast,core_area_um2,2.79081e+06
hts_eco_fast,die_area_um2,2.84275e+06
hts_eco_fast,eco_touched_pct,0.115536
hts_eco_fast,excepted_endpoints,586
hts_eco_fast,exceptions,14
hts_eco_fast,hold_slack_ns,0.021437
hts_eco_fast,max_delays_ns,5.714
hts_eco_fast,period_ns,5.714
hts_eco_fast,power_mw,85.1954
hts_eco_fast,setup_slack_ns,0.274245
hts_eco_fast,synth_cells,20102
hts_eco_fast,timed_endpoints,21760
hts_eco_fast,wire_length_um,2.71772e+06
hts_fast,bench_charge_mps,87.504
hts_fast,bench_cycles,27961
hts_fast,bench_ready_low_cycles,258
hts_fast,bench_status_latency_cycles,7
hts_fast,cell_area_um2,545646
hts_fast,core_area_um2,2.79081e+06
hts_fast,die_area_um2,2.84275e+06
hts_fast,excepted_endpoints,586
hts_fast,exceptions,14
hts_fast,hold_slack_ns,0.019393
hts_fast,max_delays_ns,5.714
hts_fast,period_ns,5.714
hts_fast,power_mw,85.1944
hts_fast,setup_slack_ns,0.274601
hts_fast,synth_cells,20046
hts_fast,timed_endpoints,21760
hts_fast,wire_length_um,2.71885e+06
hts_meco,bench_charge_mps,78.125
hts_meco,bench_cycles,27023
hts_meco,bench_ready_low_cycles,258
hts_meco,bench_status_latency_cycles,7
hts_meco,cell_area_um2,545782
hts_meco,core_area_um2,2.79081e+06
hts_meco,die_area_um2,2.84275e+06
hts_meco,excepted_endpoints,586
hts_meco,exceptions,14
hts_meco,hold_slack_ns,0.019517
hts_meco,max_delays_ns,12.114
hts_meco,period_ns,6.4
hts_meco,power_mw,75.6373
hts_meco,setup_slack_ns,0.183015
hts_meco,synth_cells,20059
hts_meco,timed_endpoints,21760
hts_meco,wire_length_um,2.72285e+06
