# a2a_port functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 888 [get_ports core_clk]

# RX lane clocks
# Each lane clock is forwarded by the PHY and is asynchronous to core_clk and to the other lane.
create_clock -name rx0_lclk -period 888 [get_ports rx0_lclk]
create_clock -name rx1_lclk -period 888 [get_ports rx1_lclk]

# TX forwarded clocks
# Each forwarded clock leaves on its own port, so the PHY budget is timed against that pin.
create_generated_clock -name tx0_fclk -source [get_ports core_clk] -divide_by 1 [get_ports tx0_fclk]
create_generated_clock -name tx1_fclk -source [get_ports core_clk] -divide_by 1 [get_ports tx1_fclk]

# Clock margins
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# Functional mode holds every clock mux on its functional clock and every scan flop on its D input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# RX lane 0
set_input_delay -clock rx0_lclk -max 580 [get_ports {rx0_data[*] rx0_valid}]
set_input_delay -clock rx0_lclk -min 60 [get_ports {rx0_data[*] rx0_valid}]

# RX lane 1
set_input_delay -clock rx1_lclk -max 580 [get_ports {rx1_data[*] rx1_valid}]
set_input_delay -clock rx1_lclk -min 60 [get_ports {rx1_data[*] rx1_valid}]

# TX lane 0
set_output_delay -clock tx0_fclk -max 580 [get_ports {tx0_data[*] tx0_valid}]
set_output_delay -clock tx0_fclk -min -50 [get_ports {tx0_data[*] tx0_valid}]

# TX lane 1
set_output_delay -clock tx1_fclk -max 580 [get_ports {tx1_data[*] tx1_valid}]
set_output_delay -clock tx1_fclk -min -50 [get_ports {tx1_data[*] tx1_valid}]

# Core-side ports
# Both ends of every core-side path are registers, one in the partition and one at the top. The top's
# clock-to-output and wire take 533 ps (60 % of the period) and the partition keeps 355 ps. The minimum
# input delay is the top register's clock-to-output at the fast corner.
set core_inputs [get_ports {rst_n ing_ready[*] egr_data[*] egr_valid egr_first egr_class win_slot_rel[*] win_group_rel[*] win_flush cfg_wr cfg_addr[*] cfg_wdata[*] scan_in[*]}]
set core_outputs [get_ports {ing_data[*] ing_valid ing_first ing_class egr_ready[*] win_peer_slot_rel[*] win_peer_group_rel[*] win_live cfg_rdata[*] scan_out[*]}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 533 $core_inputs
set_input_delay {*}$core_outside -min 30 $core_inputs
set_output_delay {*}$core_outside -max 533 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Lane to core crossings
# Gray write pointers and lane reset acknowledges enter core_clk through two-flop synchronizers, and the
# FIFO words they qualify are stable when read, so only the wire delay is bounded and hold is not checked.
set_max_delay -ignore_clock_latency 888 -from [get_clocks rx0_lclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx0_lclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 888 -from [get_clocks rx1_lclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx1_lclk] -to [get_clocks core_clk]

# Core to lane crossings
# Gray read pointers and lane reset requests enter each lane domain through two-flop synchronizers,
# so only the wire delay is bounded and hold is not checked.
set_max_delay -ignore_clock_latency 888 -from [get_clocks core_clk] -to [get_clocks rx0_lclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx0_lclk]
set_max_delay -ignore_clock_latency 888 -from [get_clocks core_clk] -to [get_clocks rx1_lclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx1_lclk]
