name,figure,value
prx_part,bench_latency_cycles,17
prx_part,bench_slot_cycles,137088
prx_part,cell_area_um2,10252.1
prx_part,core_area_um2,35313.9
prx_part,die_area_um2,35721
prx_part,excepted_endpoints,0
prx_part,exceptions,12
prx_part,hold_slack_ns,0.004327
prx_part,period_ns,0.943
prx_part,power_mw,50.8896
prx_part,setup_slack_ns,-0.035203
prx_part,synth_cells,69479
prx_part,timed_endpoints,55826
prx_part,wire_length_um,518070
