name,figure,value
awasa_xip,bench_hit_latency_cycles,5
awasa_xip,bench_hit_words_per_cycle,0.9966
awasa_xip,bench_miss_latency_cycles,5
awasa_xip,cell_area_um2,712167
awasa_xip,core_area_um2,3.49954e+06
awasa_xip,die_area_um2,3.58054e+06
awasa_xip,excepted_endpoints,1798
awasa_xip,exceptions,9
awasa_xip,hold_slack_ns,0.07041
awasa_xip,max_delays_ns,11.333
awasa_xip,period_ns,8.333
awasa_xip,power_mw,18.2914
awasa_xip,setup_slack_ns,0.271704
awasa_xip,synth_cells,40435
awasa_xip,timed_endpoints,28953
awasa_xip,wire_length_um,3.36631e+06
awasa_xip_eco,bench_hit_latency_cycles,5
awasa_xip_eco,bench_hit_words_per_cycle,0.9966
awasa_xip_eco,bench_miss_latency_cycles,5
awasa_xip_eco,cell_area_um2,715011
awasa_xip_eco,core_area_um2,3.49954e+06
awasa_xip_eco,die_area_um2,3.58054e+06
awasa_xip_eco,eco_changed_cells_pct,0.660006
awasa_xip_eco,excepted_endpoints,1798
awasa_xip_eco,exceptions,9
awasa_xip_eco,hold_slack_ns,0.054505
awasa_xip_eco,max_delays_ns,11.333
awasa_xip_eco,period_ns,8.333
awasa_xip_eco,power_mw,18.6725
awasa_xip_eco,setup_slack_ns,0.16167
awasa_xip_eco,synth_cells,40435
awasa_xip_eco,timed_endpoints,28953
awasa_xip_eco,wire_length_um,3.37438e+06
awasa_xip_meco,bench_hit_latency_cycles,5
awasa_xip_meco,bench_hit_words_per_cycle,0.9966
awasa_xip_meco,bench_miss_latency_cycles,5
awasa_xip_meco,cell_area_um2,715011
awasa_xip_meco,core_area_um2,3.49954e+06
awasa_xip_meco,die_area_um2,3.58054e+06
awasa_xip_meco,excepted_endpoints,1798
awasa_xip_meco,exceptions,9
awasa_xip_meco,hold_slack_ns,0.054526
awasa_xip_meco,max_delays_ns,11.333
awasa_xip_meco,period_ns,8.333
awasa_xip_meco,power_mw,18.6771
awasa_xip_meco,setup_slack_ns,0.160566
awasa_xip_meco,synth_cells,40622
awasa_xip_meco,timed_endpoints,28959
awasa_xip_meco,wire_length_um,3.37584e+06
