# a2a_port pin placement

# Spread pins in the given order over a span of the edge, each on the nearest free M5 track
proc place_pin_row {names edge from to} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set left [expr {[$die xMin] / $dbu}]
    set width [expr {[$die dx] / $dbu}]
    set y [expr {($edge eq "north" ? [$die yMax] : [$die yMin]) / $dbu}]
    set track_offset 0.012
    set track_pitch 0.048

    set count [llength $names]
    set start [expr {$left + $from * $width}]
    set step [expr {$count > 1 ? ($to - $from) * $width / ($count - 1) : 0}]
    set last_track -1
    set index 0
    foreach name $names {
        set x [expr {$start + $index * $step}]
        set track [expr {max($last_track + 1, round(($x - $track_offset) / $track_pitch))}]
        set last_track $track
        place_pin -pin_name $name -layer M5 -pin_size {0.024 0.192} \
            -location [list [expr {$track_offset + $track * $track_pitch}] $y] -force_to_die_boundary
        incr index
    }
    puts "placed $count pins on the $edge edge from [format %.1f [expr {$from * $width}]] um"
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "${name}\[$bit\]"
    }
    return $bits
}

# Lane groups on the north edge, west to east, each with its clock in the middle
set lane_span 0.125
foreach {lane clock} {rx0 rx0_lclk rx1 rx1_lclk tx0 tx0_fclk tx1 tx1_fclk} quarter {0 1 2 3} {
    set data [bus ${lane}_data 32]
    set names [concat [lrange $data 0 15] $clock [lrange $data 16 31] ${lane}_valid]
    set centre [expr {0.125 + 0.25 * $quarter}]
    place_pin_row $names north [expr {$centre - $lane_span / 2}] [expr {$centre + $lane_span / 2}]
}

# Receive side of the core-side interface, under the west half of the south edge
set west [concat [bus ing_data 64] ing_valid ing_first ing_class [bus ing_ready 2] \
    [bus win_peer_slot_rel 6] [bus win_peer_group_rel 6] \
    cfg_wr [bus cfg_addr 4] [bus cfg_wdata 32] [bus cfg_rdata 32]]
place_pin_row $west south 0.02 0.46

# Clock, reset and test pins around core_clk at the centre of the south edge
place_pin_row [concat rst_n scan_en scan_mode [bus scan_in 4]] south 0.47 0.49
place_pin_row core_clk south 0.5 0.5
place_pin_row [concat scan_clk [bus scan_out 4]] south 0.51 0.53

# Transmit side of the core-side interface, under the east half of the south edge
set east [concat [bus egr_data 64] egr_valid egr_first egr_class [bus egr_ready 2] \
    [bus win_slot_rel 6] [bus win_group_rel 6] win_flush win_live]
place_pin_row $east south 0.54 0.98
