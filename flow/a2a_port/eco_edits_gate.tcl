# a2a_port ECO edits of the third round, on the routed result of the first two rounds
#
# port-signoff-9 read -19.2 ps of setup at SS on 11 endpoints: the RX buffer's output clock gate
# enable from ing_ready[0] and [1], lane FIFO 0's read pointer through the lane aligner (-15.0 ps),
# and the TX credit's reservation counts from the egress inputs (-12.2 ps). On each, hold buffers of
# the earlier rounds (inputs 533 ps into the cycle hold-repaired for shift) and LVT cells take the
# time. It also read -0.14 ps of hold at FF on one scan hop into the RX buffer's entries, which the
# rounds' extraction had read above their 3 ps margin.
#
# The edits below were chosen in timing sessions on port-signoff-9's database and parasitics, each
# built as sign-off builds its own (one corner and one mode at a time; func and shift at SS, TT and
# FF): setup at SS went from -19.2 to +6.7 ps, and the worst hold in every session stayed as it was
# (func: 12.1, 6.2 and -0.1 ps at SS, TT and FF; shift: 10.2, 4.8 and -0.1 ps), the -0.1 ps being
# the scan hop that the buffer at the end mends. Every bypassed hold buffer had at least 13.6 ps of
# hold slack through it at FF in shift before its removal, more than its own delay there. The swaps
# keep each cell's footprint and pins, so their wires stay.
# Each cell is named as the second round left it; a name that is missing or has another master stops
# the round. The swaps use the database's swapMaster: OpenSTA's replace_cell here left a state in which
# the round's setup repair crashed inside the global router's dirty-net callback.

set block [ord::get_db_block]
set db [ord::get_db]

# The database keeps the bus bits' brackets escaped in names, so cells are found through the timer
proc eco_gate_inst {name master} {
    set cells [get_cells -quiet $name]
    if {[llength $cells] != 1} {
        error "eco_edits_gate: no instance $name"
    }
    set inst [sta::sta_to_db_inst $cells]
    if {$inst eq "NULL"} {
        error "eco_edits_gate: no instance $name"
    }
    if {[[$inst getMaster] getName] ne $master} {
        error "eco_edits_gate: $name is a [[$inst getMaster] getName], not a $master"
    }
    return $inst
}

# Pin shapes of a master, to check that a swap keeps the footprint and the routed pins
proc eco_gate_pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    lsort $shapes
}

proc eco_gate_swap {name master new_master} {
    set inst [eco_gate_inst $name $master]
    set old [$inst getMaster]
    set new [[ord::get_db] findMaster $new_master]
    if {$new eq "NULL" || [$new getWidth] != [$old getWidth] || [eco_gate_pin_shapes $new] ne [eco_gate_pin_shapes $old]} {
        error "eco_edits_gate: $new_master does not keep the footprint of $master"
    }
    $inst swapMaster $new
    puts "eco_edits_gate: $name $master -> $new_master"
}

# Drive a buffer's loads from its input net and remove it
proc eco_gate_bypass {name master} {
    set block [ord::get_db_block]
    set inst [eco_gate_inst $name $master]
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    if {[llength [$out getBTerms]]} {
        error "eco_edits_gate: $name drives a port"
    }
    set loads [lmap iterm [$out getITerms] {
        if {[$iterm getInst] eq $inst} continue
        set iterm
    }]
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in
    }
    odb::dbNet_destroy $out
    puts "eco_edits_gate: $name removed, [llength $loads] loads on [$in getName]"
}

# Hold buffers whose delay the setup paths cannot spare: on the inputs ing_ready[0] and [1] to the
# output gate's enable, in lane FIFO 0's read pointer logic, and behind the AND4 of the egress inputs
foreach {name master} {
    hold8551 BUFx2_ASAP7_75t_L
    hold8537 BUFx3_ASAP7_75t_SL
    {g_lane_fifo[0].u_lane_fifo/hold9276} BUFx2_ASAP7_75t_L
    {g_lane_fifo[0].u_lane_fifo/hold9277} BUFx2_ASAP7_75t_L
    {u_tx_framer/hold9182} BUFx2_ASAP7_75t_SL
} {
    eco_gate_bypass $name $master
}

# SLVT for the LVT cells on those paths: the clock gate and an OA211 of its enable, the aligner and
# read pointer logic of lane FIFO 0, the egress inputs' hold buffers and a NAND2 of the TX framer, and
# the reservation count register that still missed after them
foreach {name master} {
    u_rx_buffer/u_output_gate/u_icg ICGx1_ASAP7_75t_L
    u_rx_buffer/u_read_select/_056_ OA211x2_ASAP7_75t_L
    hold9102 BUFx2_ASAP7_75t_L
    u_tx_framer/hold9103 BUFx2_ASAP7_75t_L
    u_tx_framer/_3801_ NAND2x1p5_ASAP7_75t_L
    {g_lane_fifo[0].u_lane_fifo/_4011_} AND2x2_ASAP7_75t_L
    {g_lane_fifo[0].u_lane_fifo/_4010_} XNOR2x2_ASAP7_75t_L
    {g_lane_fifo[0].u_lane_fifo/_4009_} OR3x1_ASAP7_75t_L
    {g_lane_fifo[0].u_lane_fifo/_4004_} NAND2x2_ASAP7_75t_L
    {u_lane_align/_349_} OR3x2_ASAP7_75t_L
    {u_lane_align/_346_} OA211x2_ASAP7_75t_L
    {u_lane_align/_344_} OR3x1_ASAP7_75t_L
    {u_lane_align/_249_} OR3x2_ASAP7_75t_L
    {u_lane_align/_248_} OR5x1_ASAP7_75t_L
    {g_lane_fifo[0].u_lane_fifo/_3059_} AO21x1_ASAP7_75t_L
    {g_lane_fifo[0].u_lane_fifo/_3043_} AO21x1_ASAP7_75t_L
    {g_lane_fifo[0].u_lane_fifo/_3042_} OA21x2_ASAP7_75t_L
    {g_lane_fifo[0].u_lane_fifo/_3038_} OA211x2_ASAP7_75t_L
    {g_lane_fifo[0].u_lane_fifo/_3037_} NAND2x1_ASAP7_75t_L
    {g_lane_fifo[0].u_lane_fifo/place5409} BUFx3_ASAP7_75t_L
    {g_lane_fifo[0].u_lane_fifo/place5410} BUFx5_ASAP7_75t_L
    {g_lane_fifo[0].u_lane_fifo/_5302_} AND2x2_ASAP7_75t_L
    {g_lane_fifo[0].u_lane_fifo/_5301_} XNOR2x2_ASAP7_75t_L
    {g_lane_fifo[0].u_lane_fifo/_4007_} OR3x1_ASAP7_75t_L
    {g_lane_fifo[0].u_lane_fifo/_4015_} AND2x2_ASAP7_75t_L
    {g_lane_fifo[0].u_lane_fifo/_4014_} XNOR2x2_ASAP7_75t_L
    {g_lane_fifo[0].u_lane_fifo/place4468} BUFx2_ASAP7_75t_L
    {g_lane_fifo[0].u_lane_fifo/_4008_} AND3x1_ASAP7_75t_L
    {g_lane_fifo[0].u_lane_fifo/_4006_} OAI21x1_ASAP7_75t_L
    {g_lane_fifo[0].u_lane_fifo/place4467} BUFx2_ASAP7_75t_L
    {g_lane_fifo[0].u_lane_fifo/_4013_} AND3x1_ASAP7_75t_L
    {g_lane_fifo[0].u_lane_fifo/_4012_} OAI21x1_ASAP7_75t_L
    {u_tx_credit/psum_reserved[0]$_SDFF_PP0_} SDFHx1_ASAP7_75t_L
} {
    eco_gate_swap $name $master [string range $master 0 end-1]SL
}

# The scan hop
set hop_pin {u_rx_buffer/g_entry[13].g_word[1].value[53]$_DFF_P_/SI}
# The database keeps the bus bits' brackets escaped in this name, so the pin is found through the timer
set hop [sta::sta_to_db_pin [get_pins $hop_pin]]
if {$hop eq "NULL" || [$hop getNet] eq "NULL"} {
    error "eco_edits_gate: no net on $hop_pin"
}
lassign [[$hop getInst] getLocation] x y
set dbu [$block getDbUnitsPerMicron]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects [get_pins $hop_pin]] -load_pins [get_pins $hop_pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_hold_hop -net_name eco_hold_hop_net
puts "eco_edits_gate: eco_hold_hop on $hop_pin"
