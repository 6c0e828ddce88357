name,figure,value
prx_part,bench_latency_cycles,17
prx_part,bench_slot_cycles,137088
prx_part,cell_area_um2,10176.4
prx_part,core_area_um2,32141.3
prx_part,die_area_um2,32529.7
prx_part,excepted_endpoints,0
prx_part,exceptions,11
prx_part,hold_slack_ns,0.007771
prx_part,period_ns,0.943
prx_part,power_mw,50.6586
prx_part,setup_slack_ns,0.00037
prx_part,synth_cells,69077
prx_part,timed_endpoints,62142
prx_part,wire_length_um,528454
prx_top,bench_latency_cycles,17
prx_top,bench_slot_cycles,137088
prx_top,cell_area_um2,6463.05
prx_top,core_area_um2,156484
prx_top,die_area_um2,159536
prx_top,excepted_endpoints,350
prx_top,exceptions,20
prx_top,hold_slack_ns,0.003141
prx_top,max_delays_ns,3.136
prx_top,period_ns,0.943
prx_top,power_mw,242.772
prx_top,setup_slack_ns,0.015987
prx_top,synth_cells,36842
prx_top,timed_endpoints,57260
prx_top,wire_length_um,650117
