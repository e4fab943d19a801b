name,figure,value
awasa_xip,bench_hit_latency_cycles,5
awasa_xip,bench_hit_words_per_cycle,0.9966
awasa_xip,bench_miss_latency_cycles,5
awasa_xip,cell_area_um2,718510
awasa_xip,core_area_um2,3.49954e+06
awasa_xip,die_area_um2,3.58054e+06
awasa_xip,excepted_endpoints,3590
awasa_xip,exceptions,14
awasa_xip,hold_slack_ns,0.080252
awasa_xip,max_delays_ns,11.333
awasa_xip,period_ns,8.333
awasa_xip,power_mw,21.1601
awasa_xip,setup_slack_ns,-0.16253
awasa_xip,synth_cells,40077
awasa_xip,timed_endpoints,23798
awasa_xip,wire_length_um,3.44477e+06
