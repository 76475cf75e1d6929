name,figure,value
hts,bench_charge_mps,78.125
hts,bench_cycles,27023
hts,bench_ready_low_cycles,258
hts,bench_status_latency_cycles,7
hts,cell_area_um2,512231
hts,core_area_um2,2.78073e+06
hts,die_area_um2,2.83258e+06
hts,excepted_endpoints,586
hts,exceptions,14
hts,hold_slack_ns,0.033305
hts,max_delays_ns,6.4
hts,period_ns,6.4
hts,power_mw,134.414
hts,setup_slack_ns,0.600299
hts,synth_cells,18149
hts,timed_endpoints,19982
hts,wire_length_um,2.25527e+06
hts_eco,bench_charge_mps,78.125
hts_eco,bench_cycles,27023
hts_eco,bench_ready_low_cycles,258
hts_eco,bench_status_latency_cycles,7
hts_eco,cell_area_um2,512325
hts_eco,core_area_um2,2.78073e+06
hts_eco,die_area_um2,2.83258e+06
hts_eco,eco_touched_pct,0.0503102
hts_eco,excepted_endpoints,586
hts_eco,exceptions,14
hts_eco,hold_slack_ns,0.019067
hts_eco,max_delays_ns,6.4
hts_eco,period_ns,6.4
hts_eco,power_mw,134.421
hts_eco,setup_slack_ns,0.600984
hts_eco,synth_cells,29812
hts_eco,timed_endpoints,19982
hts_eco,wire_length_um,2.25467e+06
