# a2a_port after global placement

source $::env(LEVEL_SCRIPTS)/regions.tcl

# Launch flops and the forwarded-clock buffer of each TX lane
# These fences are made after global placement and filled by the detailed placer. Their few cells
# fit from the first iteration, so the global placer's divergence test compared the wire length of
# the spreading core against its start and stopped the run (GPL-0307).
foreach lane {tx0 tx1} {
    set cells [get_fanin -to [get_ports [list ${lane}_data[*] ${lane}_valid]] -flat -only_cells -startpoints_only]
    set cells [concat $cells [get_fanin -to [get_ports ${lane}_fclk] -flat -only_cells -levels 1]]
    region_under_lane ${lane}_launch [lane_ports $lane ${lane}_fclk] $cells
}

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# Buffer the scan ports
# The flow buffers the ports before global placement, while scan_in is still unread and scan_out tied
# low, so the stitched chains would meet these ports directly.
set block [ord::get_db_block]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffered 0
foreach port [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[} [$port getName]]} {
        continue
    }
    set net [$port getNet]
    set iterms [$net getITerms]
    set first_master [[[lindex $iterms 0] getInst] getMaster]
    if {[llength $iterms] == 1 && [string match BUF* [$first_master getName]]} {
        continue
    }

    set name port_buffer_[regsub -all {[][]} [$port getName] _]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set inner [odb::dbNet_create $block ${name}_net]
    if {[$port getIoType] eq "INPUT"} {
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        $port disconnect
        $port connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    }

    # Place it at the pin, inside the core
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffered
}
puts "scan ports: $buffered port buffers added"
