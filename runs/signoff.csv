name,figure,value
hts,bench_charge_mps,78.125
hts,bench_cycles,27023
hts,bench_ready_low_cycles,258
hts,bench_status_latency_cycles,7
hts,cell_area_um2,495583
hts,core_area_um2,2.78073e+06
hts,die_area_um2,2.83258e+06
hts,excepted_endpoints,586
hts,exceptions,14
hts,hold_slack_ns,0.053869
hts,max_delays_ns,6.4
hts,period_ns,6.4
hts,power_mw,134.919
hts,setup_slack_ns,0.383978
hts,synth_cells,18219
hts,timed_endpoints,19998
hts,wire_length_um,2.22661e+06
hts_eco,bench_charge_mps,78.125
hts_eco,bench_cycles,27023
hts_eco,bench_ready_low_cycles,258
hts_eco,bench_status_latency_cycles,7
hts_eco,cell_area_um2,495611
hts_eco,core_area_um2,2.78073e+06
hts_eco,die_area_um2,2.83258e+06
hts_eco,eco_touched_pct,0.0472418
hts_eco,excepted_endpoints,586
hts_eco,exceptions,14
hts_eco,hold_slack_ns,0.034275
hts_eco,max_delays_ns,6.4
hts_eco,period_ns,6.4
hts_eco,power_mw,134.922
hts_eco,setup_slack_ns,0.383051
hts_eco,synth_cells,18024
hts_eco,timed_endpoints,19998
hts_eco,wire_length_um,2.22595e+06
hts_meco,bench_charge_mps,78.125
hts_meco,bench_cycles,27023
hts_meco,bench_ready_low_cycles,258
hts_meco,bench_status_latency_cycles,7
hts_meco,cell_area_um2,495611
hts_meco,core_area_um2,2.78073e+06
hts_meco,die_area_um2,2.83258e+06
hts_meco,excepted_endpoints,586
hts_meco,exceptions,14
hts_meco,hold_slack_ns,0.028573
hts_meco,max_delays_ns,6.4
hts_meco,period_ns,6.4
hts_meco,power_mw,134.987
hts_meco,setup_slack_ns,0.17894
hts_meco,synth_cells,18099
hts_meco,timed_endpoints,19998
hts_meco,wire_length_um,2.23187e+06
