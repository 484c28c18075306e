# echinus_a2a scan shift mode

source /opt/signoff/sdc.tcl

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# TX forwarded clocks
# In shift mode the clock mux at each partition's core_clk root passes scan_clk, which then leaves on tx_fclk.
foreach port [get_ports {p*_tx*_fclk}] {
    set name [get_name $port]
    create_generated_clock -name $name -source [get_ports scan_clk] -divide_by 1 $port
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
# Shift mode selects scan_clk at every clock root. scan_en stays free so that shift and capture are both timed.
set_case_analysis 1 [get_ports scan_mode]

# Partition clock pins
# Each partition's clock mux selects scan_clk here, which its timing view times from the scan_clk
# pin, so this mode disables the functional arcs from core_clk on the same tap.
set_disable_timing -from core_clk [get_cells u_port*]

# Port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Tester ports
# The lane clock inputs count among them: in shift mode each partition's lane clock mux passes
# scan_clk, so a lane clock reaches no register, but the partition's timing view hides that mux and
# shows the lane clock pins as inputs that need a delay (top-signoff-3's constrained check).
set tester_inputs [get_ports {rst_n scan_en scan_in[*] s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready p*_rx*_data[*] p*_rx*_valid p*_rx*_lclk}]
set tester_outputs [get_ports {scan_out[*] s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set tester_outside [at_mean_arrival scan_clk]
set_input_delay {*}$tester_outside -max 2000 $tester_inputs
set_input_delay {*}$tester_outside -min 0 $tester_inputs
set_output_delay {*}$tester_outside -max 2000 $tester_outputs
set_output_delay {*}$tester_outside -min 0 $tester_outputs

# TX lanes
foreach port [get_ports {p*_tx*_fclk}] {
    set name [get_name $port]
    set lane [string range $name 0 end-5]
    set_output_delay -clock $name -max 2000 [get_ports "${lane}_data[*] ${lane}_valid"]
    set_output_delay -clock $name -min 0 [get_ports "${lane}_data[*] ${lane}_valid"]
}
