# a2a_port floorplan additions

source $::env(FLOW_SCRIPTS)/scan_swap.tcl
source $::env(LEVEL_SCRIPTS)/regions.tcl

# Capture flops and FIFO write sides: every register on the lane clock
foreach lane {rx0 rx1} {
    set cells [all_registers -clock [get_clocks ${lane}_lclk] -edge_triggered -cells]
    region_under_lane ${lane}_capture [lane_ports $lane ${lane}_lclk] $cells
}
