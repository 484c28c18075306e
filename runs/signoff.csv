name,figure,value
a2a_port,bench_link_bits_per_cycle,63.969
a2a_port,cell_area_um2,5956.57
a2a_port,core_area_um2,8265.64
a2a_port,die_area_um2,8697.89
a2a_port,excepted_endpoints,276
a2a_port,exceptions,11
a2a_port,hold_slack_ns,0.000689
a2a_port,max_delays_ns,0.888
a2a_port,period_ns,0.888
a2a_port,power_mw,5.84014
a2a_port,setup_slack_ns,0.001758
a2a_port,synth_cells,33308
a2a_port,timed_endpoints,37235
a2a_port,wire_length_um,214005
