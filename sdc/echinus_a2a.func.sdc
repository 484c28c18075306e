# echinus_a2a functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 888 [get_ports core_clk]

# RX lane clocks
# Each lane clock is forwarded by its PHY and asynchronous to core_clk and to every other lane.
foreach port [get_ports {p*_rx*_lclk}] {
    set name [get_name $port]
    create_clock -name $name -period 888 $port
}

# TX forwarded clocks
foreach port [get_ports {p*_tx*_fclk}] {
    set name [get_name $port]
    create_generated_clock -name $name -source [get_ports core_clk] -divide_by 1 $port
}

# Clock margins
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM derates
# The SRAM macros have a typical view only, so they carry 10 % in place of the corner's own spread.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# Partition derate
# The partition's views carry each output's clock-to-output from its latest path, without derates, so
# the global early derate leaves the top reading the earliest arrival up to 24.3 ps late (at SS, in
# shift mode). The partition's own earliest arrivals are at least 0.898 of each arc at both corners
# and in both modes (scripts/view_margin.py), so the partition's arcs take 0.89 early. Flat timing
# links the partition from its netlist, where the view's cell does not exist, and an empty list would
# set the derate on every cell.
set partition_views [get_lib_cells -quiet {*/a2a_port}]
if {[llength $partition_views]} {
    set_timing_derate -early 0.89 -cell_delay $partition_views
}

# Mode
# Functional mode holds the scan clock muxes on the functional clocks and the scan flops on their D inputs.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Partition clock pins
# Each partition's timing view carries its shift-mode arcs from scan_clk beside its functional arcs
# from core_clk, and the trunk drives both pins from one tap, so this mode disables the shift arcs.
set_disable_timing -from scan_clk [get_cells u_port*]

# Port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PHY lanes
foreach port [get_ports {p*_rx*_lclk}] {
    set name [get_name $port]
    set lane [string range $name 0 end-5]
    set_input_delay -clock $name -max 580 [get_ports "${lane}_data[*] ${lane}_valid"]
    set_input_delay -clock $name -min 60 [get_ports "${lane}_data[*] ${lane}_valid"]
}
foreach port [get_ports {p*_tx*_fclk}] {
    set name [get_name $port]
    set lane [string range $name 0 end-5]
    set_output_delay -clock $name -max 580 [get_ports "${lane}_data[*] ${lane}_valid"]
    set_output_delay -clock $name -min -50 [get_ports "${lane}_data[*] ${lane}_valid"]
}

# Local AXI4-Stream ports
set local_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set local_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set local_outside [at_mean_arrival core_clk]
set_input_delay {*}$local_outside -max 400 $local_inputs
set_input_delay {*}$local_outside -min 0 $local_inputs
set_output_delay {*}$local_outside -max 400 $local_outputs
set_output_delay {*}$local_outside -min 0 $local_outputs

# Reset and scan ports
# The reset comes from a register of the chip's reset tree beside the pin, which is the team's budget
# of 100 ps. It also drops s_axis_tready in the same cycle, a path through the top that the 400 ps
# of the streams at both ends would leave 61 ps for.
set_input_delay {*}$local_outside -max 100 [get_ports rst_n]
set_input_delay {*}$local_outside -min 0 [get_ports rst_n]

# The chip's test controller uses the scan ports only in shift mode, so in this mode they carry the
# same budget for a register beside the pin. Chains 0 to 3 end in the partition at the far end of
# the row, which leaves no room for the 400 ps of the local streams.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$local_outside -max 100 $scan_inputs
set_input_delay {*}$local_outside -min 0 $scan_inputs
set_output_delay {*}$local_outside -max 100 $scan_outputs
set_output_delay {*}$local_outside -min 0 $scan_outputs
