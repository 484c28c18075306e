name,figure,value
a2a_port,bench_link_bits_per_cycle,63.969
a2a_port,cell_area_um2,6355.06
a2a_port,core_area_um2,8895.11
a2a_port,die_area_um2,9334.93
a2a_port,excepted_endpoints,288
a2a_port,exceptions,11
a2a_port,hold_slack_ns,0.000768
a2a_port,max_delays_ns,0.888
a2a_port,period_ns,0.888
a2a_port,power_mw,6.8634
a2a_port,setup_slack_ns,0.00758
a2a_port,synth_cells,35994
a2a_port,timed_endpoints,39860
a2a_port,wire_length_um,196246
