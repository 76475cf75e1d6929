name,figure,value
hts,bench_charge_mps,78.125
hts,bench_cycles,27023
hts,bench_ready_low_cycles,258
hts,bench_status_latency_cycles,7
hts,cell_area_um2,508048
hts,core_area_um2,2.79081e+06
hts,die_area_um2,2.84275e+06
hts,excepted_endpoints,586
hts,exceptions,14
hts,hold_slack_ns,0.037298
hts,max_delays_ns,12.114
hts,period_ns,6.4
hts,power_mw,69.308
hts,setup_slack_ns,0.458824
hts,synth_cells,19103
hts,timed_endpoints,20224
hts,wire_length_um,2.38705e+06
hts_b2,bench_charge_mps,78.125
hts_b2,bench_cycles,27023
hts_b2,bench_ready_low_cycles,258
hts_b2,bench_status_latency_cycles,7
hts_b2,cell_area_um2,376845
hts_b2,core_area_um2,1.71544e+06
hts_b2,die_area_um2,1.75622e+06
hts_b2,excepted_endpoints,586
hts_b2,exceptions,14
hts_b2,hold_slack_ns,0.072397
hts_b2,max_delays_ns,6.4
hts_b2,period_ns,6.4
hts_b2,power_mw,44.7008
hts_b2,setup_slack_ns,0.694579
hts_b2,synth_cells,14597
hts_b2,timed_endpoints,15414
hts_b2,wire_length_um,1.54385e+06
hts_eco,bench_charge_mps,78.125
hts_eco,bench_cycles,27023
hts_eco,bench_ready_low_cycles,258
hts_eco,bench_status_latency_cycles,7
hts_eco,cell_area_um2,508070
hts_eco,core_area_um2,2.79081e+06
hts_eco,die_area_um2,2.84275e+06
hts_eco,eco_touched_pct,0.0284738
hts_eco,excepted_endpoints,586
hts_eco,exceptions,14
hts_eco,hold_slack_ns,0.049847
hts_eco,max_delays_ns,12.114
hts_eco,period_ns,6.4
hts_eco,power_mw,69.3107
hts_eco,setup_slack_ns,0.458943
hts_eco,synth_cells,19108
hts_eco,timed_endpoints,20224
hts_eco,wire_length_um,2.38706e+06
hts_eco_fast,bench_charge_mps,87.504
hts_eco_fast,bench_cycles,27961
hts_eco_fast,bench_ready_low_cycles,258
hts_eco_fast,bench_status_latency_cycles,7
hts_eco_fast,cell_area_um2,508070
hts_eco_fast,core_area_um2,2.79081e+06
hts_eco_fast,die_area_um2,2.84275e+06
hts_eco_fast,eco_touched_pct,0.0284738
hts_eco_fast,excepted_endpoints,586
hts_eco_fast,exceptions,14
hts_eco_fast,hold_slack_ns,0.049847
hts_eco_fast,max_delays_ns,5.714
hts_eco_fast,period_ns,5.714
hts_eco_fast,power_mw,78.0441
hts_eco_fast,setup_slack_ns,0.218944
hts_eco_fast,synth_cells,19108
hts_eco_fast,timed_endpoints,20224
hts_eco_fast,wire_length_um,2.38706e+06
hts_fast,bench_charge_mps,87.504
hts_fast,bench_cycles,27961
hts_fast,bench_ready_low_cycles,258
hts_fast,bench_status_latency_cycles,7
hts_fast,cell_area_um2,508048
hts_fast,core_area_um2,2.79081e+06
hts_fast,die_area_um2,2.84275e+06
hts_fast,excepted_endpoints,586
hts_fast,exceptions,14
hts_fast,hold_slack_ns,0.037298
hts_fast,max_delays_ns,5.714
hts_fast,period_ns,5.714
hts_fast,power_mw,78.0413
hts_fast,setup_slack_ns,0.218823
hts_fast,synth_cells,19103
hts_fast,timed_endpoints,20224
hts_fast,wire_length_um,2.38705e+06
hts_meco,bench_charge_mps,78.125
hts_meco,bench_cycles,27023
hts_meco,bench_ready_low_cycles,258
hts_meco,bench_status_latency_cycles,7
hts_meco,cell_area_um2,508070
hts_meco,core_area_um2,2.79081e+06
hts_meco,die_area_um2,2.84275e+06
hts_meco,excepted_endpoints,586
hts_meco,exceptions,14
hts_meco,hold_slack_ns,0.049847
hts_meco,max_delays_ns,12.114
hts_meco,period_ns,6.4
hts_meco,power_mw,69.3215
hts_meco,setup_slack_ns,0.459015
hts_meco,synth_cells,19178
hts_meco,timed_endpoints,20224
hts_meco,wire_length_um,2.3886e+06
