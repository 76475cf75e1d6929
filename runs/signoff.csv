name,figure,value
hts,bench_charge_mps,78.125
hts,bench_cycles,27023
hts,bench_ready_low_cycles,258
hts,bench_status_latency_cycles,7
hts,cell_area_um2,510743
hts,core_area_um2,2.79081e+06
hts,die_area_um2,2.84275e+06
hts,excepted_endpoints,586
hts,exceptions,14
hts,hold_slack_ns,0.025432
hts,max_delays_ns,6.4
hts,period_ns,6.4
hts,power_mw,69.8725
hts,setup_slack_ns,0.244111
hts,synth_cells,19168
hts,timed_endpoints,20202
hts,wire_length_um,2.43161e+06
hts_eco,bench_charge_mps,78.125
hts_eco,bench_cycles,27023
hts_eco,bench_ready_low_cycles,258
hts_eco,bench_status_latency_cycles,7
hts_eco,cell_area_um2,510794
hts_eco,core_area_um2,2.79081e+06
hts_eco,die_area_um2,2.84275e+06
hts_eco,eco_touched_pct,0.0350447
hts_eco,excepted_endpoints,586
hts_eco,exceptions,14
hts_eco,hold_slack_ns,0.024376
hts_eco,max_delays_ns,6.4
hts_eco,period_ns,6.4
hts_eco,power_mw,69.8739
hts_eco,setup_slack_ns,0.244111
hts_eco,synth_cells,19135
hts_eco,timed_endpoints,20202
hts_eco,wire_length_um,2.43168e+06
hts_meco,bench_charge_mps,78.125
hts_meco,bench_cycles,27023
hts_meco,bench_ready_low_cycles,258
hts_meco,bench_status_latency_cycles,7
hts_meco,cell_area_um2,510794
hts_meco,core_area_um2,2.79081e+06
hts_meco,die_area_um2,2.84275e+06
hts_meco,excepted_endpoints,586
hts_meco,exceptions,14
hts_meco,hold_slack_ns,0.011631
hts_meco,max_delays_ns,6.4
hts_meco,period_ns,6.4
hts_meco,power_mw,69.9148
hts_meco,setup_slack_ns,0.244105
hts_meco,synth_cells,19137
hts_meco,timed_endpoints,20202
hts_meco,wire_length_um,2.43359e+06
