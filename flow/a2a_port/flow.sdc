# a2a_port flow constraints

source $::env(PROJECT_ROOT)/sdc/a2a_port.func.sdc

# Flow mode
# Free scan_en again so that placement and repair also see the scan shift paths.
unset_case_analysis [get_ports scan_en]

# Give scan_en the core-side budget, so that its buffer tree to every scan flop is built for the period.
set_input_delay -clock core_clk -max 533 [get_ports scan_en]
set_input_delay -clock core_clk -min 30 [get_ports scan_en]
