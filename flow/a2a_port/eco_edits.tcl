# a2a_port ECO edits

set block [ord::get_db_block]
set db [ord::get_db]

proc eco_clock_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco_clock: no instance $name"
    }
    return $inst
}

# Drive the named sinks of a net through a new buffer at the midpoint between the net's driver
# and the sinks' centre.
proc eco_clock_split {net_name sinks master buffer_name} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "eco_clock: no net $net_name"
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        error "eco_clock: net $net_name has no driver"
    }
    set xs 0
    set ys 0
    set pins {}
    foreach sink $sinks {
        set iterm [$block findITerm $sink]
        if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
            error "eco_clock: $sink is not on $net_name"
        }
        lassign [[$iterm getInst] getLocation] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        lappend pins $iterm
    }
    lassign [[$driver getInst] getLocation] dx dy
    set x [expr {int(($dx + $xs / [llength $sinks]) / 2)}]
    set y [expr {int(($dy + $ys / [llength $sinks]) / 2)}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $buffer_name]
    set new_net [odb::dbNet_create $block ${buffer_name}_clk]
    $new_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $new_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "eco_clock: %s drives %d sinks of %s from (%.2f, %.2f)" $buffer_name [llength $pins] $net_name \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Drive each far register pair of the staging gates through its own buffer
# port-signoff-3 read 92 to 104 ps of clock slew at psum_staged_first, psum_staged_last,
# act_staged_first and act_staged_last, against 60 ps. Each pair hung on a leaf whose other sinks lay
# 50 um away, so the leaf buffer drove the pair over a bare wire.
foreach {gate pair} {psum_stage {psum_staged_first psum_staged_last} act_stage {act_staged_first act_staged_last}} {
    set sinks [lmap register $pair {format {u_rx_buffer/%s$_DFF_P_/CLK} $register}]
    set net [[[$block findITerm [lindex $sinks 0]] getNet] getName]
    eco_clock_split $net $sinks BUFx4_ASAP7_75t_L eco_clock_${gate}_far
}

# Take two of the four delay buffers out of the output gate's clock
# clock_skew.tcl delays that gate for its enable, which comes from the input ing_ready 533 ps into the
# cycle, and so put the 64 ing_data registers behind it at 362 ps at SS against a port-register
# mean of 297 ps (core_clk port skew 65 ps, limit 44.4 ps). Each buffer is worth about 18 ps at SS.
set gate [eco_clock_inst u_rx_buffer/u_output_gate/u_icg]
set kept [$block findNet u_rx_buffer_u_output_gate_u_icg_clock_delayed2]
if {$kept eq "NULL"} {
    error "eco_clock: no net u_rx_buffer_u_output_gate_u_icg_clock_delayed2"
}
set clock_pin [$gate findITerm CLK]
$clock_pin disconnect
foreach stage {3 4} {
    odb::dbInst_destroy [eco_clock_inst u_rx_buffer_u_output_gate_u_icg_clock_delay$stage]
    odb::dbNet_destroy [$block findNet u_rx_buffer_u_output_gate_u_icg_clock_delayed$stage]
}
$clock_pin connect $kept
puts "eco_clock: u_rx_buffer/u_output_gate/u_icg clocked from u_rx_buffer_u_output_gate_u_icg_clock_delayed2"

# Drive the enable's wire from a buffer beside its last gate
# That gate drove 13 fF of wire at 92 ps of slew, which cost the clock gate most of its setup margin.
set enable_net [[$gate findITerm ENA] getNet]
set driver NULL
foreach iterm [$enable_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver $iterm
    }
}
set buffer [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_SL] eco_output_gate_enable]
set driven [odb::dbNet_create $block eco_output_gate_enable_net]
foreach iterm [$enable_net getITerms] {
    if {$iterm ne $driver} {
        $iterm disconnect
        $iterm connect $driven
    }
}
[$buffer findITerm A] connect $enable_net
[$buffer findITerm Y] connect $driven
$buffer setLocation {*}[[$driver getInst] getLocation]
$buffer setPlacementStatus PLACED
puts "eco_clock: eco_output_gate_enable drives [$enable_net getName] from [[$driver getInst] getName]"

# Drive the far loads of each net over the slew limit from a buffer at their centre
# port-signoff-3 read 384 to 391 ps against 320 ps at 4 pins of the scan enable's tree in the RX
# buffer, a BUFx10 driving 37 loads over 28 um, and repair_design counted that net but left it
# unchanged.
utl::teeStringBegin
report_check_types -max_slew -violators
set slew_report [utl::teeStringEnd]
set slow_nets [dict create]
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $slew_report] {
    set net [get_nets -of_objects [get_pins $pin]]
    dict set slow_nets [get_full_name $net] $net
}
set slew_index 0
dict for {name net} $slow_nets {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    lassign [[sta::sta_to_db_inst [$driver instance]] getLocation] driver_x driver_y
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
        lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $pin]
    }
    set farthest [lindex [lsort -real -index 0 $loads] end 0]
    set far {}
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        lassign $load distance x y pin
        if {$distance >= 0.6 * $farthest} {
            lappend far $pin
            incr sum_x $x
            incr sum_y $y
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {$sum_x / [llength $far] / double($dbu)}]
    set y [expr {$sum_y / [llength $far] / double($dbu)}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $net -load_pins $far -location [list $x $y] \
        -buffer_name eco_slew_$slew_index -net_name eco_slew_${slew_index}_net
    puts [format "eco_slew_%d drives %d of the %d loads of %s from (%.2f, %.2f)" $slew_index [llength $far] [llength $loads] $name $x $y]
    incr slew_index
}
