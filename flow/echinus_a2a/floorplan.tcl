# echinus_a2a partitions, SRAMs and pins

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]
set centre [expr {($core_left + $core_right) / 2}]
set channel $::env(PORT_CHANNEL)
set pitch $::env(PORT_PITCH)

# Find instances by their master; names keep the escaped brackets of generate blocks
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_fixed {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    puts [format "placed %s at %.3f %.3f %s" [$inst getName] $x $y $orient]
}

# Partitions in a row against the north edge, u_port0 at the west end
set ports [instances_of a2a_port]
set port_master [[lindex $ports 0] getMaster]
set port_width [expr {[$port_master getWidth] / $dbu}]
set port_height [expr {[$port_master getHeight] / $dbu}]
set port_bottom [expr {$core_top - $port_height}]
foreach inst $ports {
    regexp {u_port([0-9]+)} [$inst getName] -> index
    place_fixed $inst [expr {$core_left + $index * $pitch}] $port_bottom R0
}

# Reorder banks below their partitions, at the outer end of each column with pins facing the column's logic
set logic_top [expr {$port_bottom - $channel}]
foreach inst [instances_of fakeregfile_128x64] {
    if {![regexp {g_column\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
        continue
    }
    set width [expr {[[$inst getMaster] getWidth] / $dbu}]
    set height [expr {[[$inst getMaster] getHeight] / $dbu}]
    set column_left [expr {$core_left + $index * $pitch}]
    if {$index < 4} {
        set x [expr {$column_left + 2}]
        set orient MY
    } else {
        set x [expr {$column_left + $port_width - 2 - $width}]
        set orient R0
    }
    # Centre the two outer banks under the first VSS pad column in from the die's edge. At the edge
    # they stood 30 um from the nearest VSS pad and read 18 mV of static drop, the top's worst.
    if {$index == 0 || $index == 7} {
        set centre_x [expr {$index == 0 ? 40.0 * ceil(($x + $width / 2) / 40.0) : 40.0 * floor(($x + $width / 2) / 40.0)}]
        set x [expr {$centre_x - $width / 2}]
    }
    place_fixed $inst $x [expr {$logic_top - $height}] $orient
}

# Reduction banks at the south centre, pins facing the reduction unit between them
set reduction_gap 24
foreach inst [instances_of fakeregfile_128x64] {
    if {![regexp {u_reduce.*g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
        continue
    }
    set width [expr {[[$inst getMaster] getWidth] / $dbu}]
    if {$index == 0} {
        place_fixed $inst [expr {$centre - $reduction_gap / 2 - $width}] [expr {$core_bottom + 2}] MY
    } else {
        place_fixed $inst [expr {$centre + $reduction_gap / 2}] [expr {$core_bottom + 2}] R0
    }
}

# Weight banks two on each side of the array. The inner bank of each pair faces the array, and the
# outer one faces the open area beyond it, so that no bank's pins open into the gap of a pair.
# The banks stand on the south edge, so that the traffic along the row passes above them in a
# corridor on every layer; they block M1 to M4, and the AXI4-Stream pins' M5 stubs lie in the gap.
set array_gap 120
set bank_gap 2
foreach inst [instances_of fakeram_256x128] {
    regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> index
    set width [expr {[[$inst getMaster] getWidth] / $dbu}]
    set y [expr {$core_bottom + 2}]
    switch $index {
        0 {place_fixed $inst [expr {$centre - $array_gap / 2 - 2 * $width - $bank_gap}] $y R0}
        1 {place_fixed $inst [expr {$centre - $array_gap / 2 - $width}] $y MY}
        2 {place_fixed $inst [expr {$centre + $array_gap / 2}] $y R0}
        3 {place_fixed $inst [expr {$centre + $array_gap / 2 + $width + $bank_gap}] $y MY}
    }
}

# PHY ports straight above their partition pins, joined by a short stub
set die_top [expr {[[$block getDieArea] yMax] / $dbu}]
foreach inst $ports {
    regexp {u_port([0-9]+)} [$inst getName] -> index
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
            continue
        }
        set bbox [$iterm getBBox]
        if {[$bbox yMax] < [[$inst getBBox] yMax]} {
            continue
        }
        set x [expr {([$bbox xMin] + [$bbox xMax]) / 2.0 / $dbu}]
        foreach bterm [$net getBTerms] {
            place_pin -pin_name [$bterm getName] -layer M5 -pin_size {0.024 0.192} -location [list $x $die_top] -force_to_die_boundary
        }
    }
}

# Local streams, clock, reset and test pins at the centre of the south edge
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "${name}\[$bit\]"
    }
    return $bits
}
set west [concat [bus s_axis_tdata 128] s_axis_tvalid s_axis_tlast s_axis_tready rst_n scan_en scan_mode [bus scan_in 8]]
set east [concat scan_clk [bus scan_out 8] m_axis_tready m_axis_tlast m_axis_tvalid [bus m_axis_tdata 128]]
set die_bottom [expr {[[$block getDieArea] yMin] / $dbu}]
set step 0.384
set x [expr {$centre - $step * ([llength $west] + 1)}]
foreach name $west {
    place_pin -pin_name $name -layer M5 -pin_size {0.024 0.192} -location [list $x $die_bottom] -force_to_die_boundary
    set x [expr {$x + $step}]
}
place_pin -pin_name core_clk -layer M5 -pin_size {0.024 0.192} -location [list $centre $die_bottom] -force_to_die_boundary
set x [expr {$centre + $step}]
foreach name $east {
    place_pin -pin_name $name -layer M5 -pin_size {0.024 0.192} -location [list $x $die_bottom] -force_to_die_boundary
    set x [expr {$x + $step}]
}
puts "placed [llength $west] + 1 + [llength $east] pins on the south edge"
