name,figure,value
awasa_xip,bench_hit_latency_cycles,5
awasa_xip,bench_hit_words_per_cycle,0.9966
awasa_xip,bench_miss_latency_cycles,5
awasa_xip,cell_area_um2,676359
awasa_xip,core_area_um2,3.49954e+06
awasa_xip,die_area_um2,3.58054e+06
awasa_xip,excepted_endpoints,1798
awasa_xip,exceptions,9
awasa_xip,hold_slack_ns,0.079994
awasa_xip,max_delays_ns,11.333
awasa_xip,period_ns,8.333
awasa_xip,power_mw,18.1992
awasa_xip,setup_slack_ns,0.107728
awasa_xip,synth_cells,40077
awasa_xip,timed_endpoints,28827
awasa_xip,wire_length_um,3.34083e+06
awasa_xip_eco,bench_hit_latency_cycles,5
awasa_xip_eco,bench_hit_words_per_cycle,0.9966
awasa_xip_eco,bench_miss_latency_cycles,5
awasa_xip_eco,cell_area_um2,679936
awasa_xip_eco,core_area_um2,3.49954e+06
awasa_xip_eco,die_area_um2,3.58054e+06
awasa_xip_eco,eco_changed_cells_pct,0.86133
awasa_xip_eco,excepted_endpoints,1798
awasa_xip_eco,exceptions,9
awasa_xip_eco,hold_slack_ns,0.062625
awasa_xip_eco,max_delays_ns,11.333
awasa_xip_eco,period_ns,8.333
awasa_xip_eco,power_mw,18.6009
awasa_xip_eco,setup_slack_ns,0.131925
awasa_xip_eco,synth_cells,40077
awasa_xip_eco,timed_endpoints,28827
awasa_xip_eco,wire_length_um,3.34906e+06
