# a2a_port floorplan additions

source $::env(FLOW_SCRIPTS)/scan_swap.tcl
source $::env(LEVEL_SCRIPTS)/regions.tcl
