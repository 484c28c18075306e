# a2a_port flow constraints

source $::env(PROJECT_ROOT)/sdc/a2a_port.func.sdc

# Flow mode
# Free scan_en again so that placement and repair also see the scan shift paths.
unset_case_analysis [get_ports scan_en]

# Give scan_en the core-side budget, so that its buffer tree to every scan flop is built for the period.
# Once the tree is built, hold counts from its mean arrival as the shift mode's budget does, and the
# maximum still ends 533 ps after the clock edge at the pin. The delays read before the tree go first.
set slow_corner [expr {[info exists ::env(CORNERS)] ? [lindex $::env(CORNERS) 0] : ""}]
set scan_enable_outside [at_mean_arrival core_clk]
if {[llength $scan_enable_outside] > 2} {
    unset_input_delay -clock core_clk [get_ports scan_en]
}
set_input_delay {*}$scan_enable_outside -max [expr {533 - [mean_clock_arrival core_clk $slow_corner]}] [get_ports scan_en]
set_input_delay {*}$scan_enable_outside -min 30 [get_ports scan_en]

# Fanout for repair: port-signoff-2 read up to 329 ps of slew at SS (limit 320) on the RX buffer's
# select nets, where one BUFx10 drove 106 gates that the estimates had passed, so repair splits
# every net above 40 loads.
set_max_fanout 40 [current_design]

# Exceptions for repair on the built tree
# Placement runs without them, because they change its timing weights.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    # scan_en and scan_in reach the lane flops only in shift mode, where scan_clk clocks them at 10 ns,
    # so the lane crossings' bound does not apply to them.
    set_false_path -setup -from [get_ports {scan_en scan_in[*]}] -to [get_clocks {rx0_lclk rx1_lclk}]

    # A session with several corners times tx_fclk with another corner's latency, so repair would see
    # false misses on these ports. The clock tap script and the lane table time them one corner at a time.
    set_false_path -to [get_ports {tx0_data[*] tx0_valid tx1_data[*] tx1_valid}]
}
