name,figure,value
a2a_port,bench_link_bits_per_cycle,63.969
a2a_port,cell_area_um2,5716.86
a2a_port,core_area_um2,8258.7
a2a_port,die_area_um2,8680.49
a2a_port,excepted_endpoints,276
a2a_port,exceptions,11
a2a_port,hold_slack_ns,-0.009009
a2a_port,max_delays_ns,0.888
a2a_port,period_ns,0.888
a2a_port,power_mw,5.69367
a2a_port,setup_slack_ns,0.005395
a2a_port,synth_cells,33281
a2a_port,timed_endpoints,37231
a2a_port,wire_length_um,186093
