# a2a_port useful skew

set block [ord::get_db_block]
set db [ord::get_db]
set delay_master [$db findMaster BUFx2_ASAP7_75t_L]

# Late clock for gates that miss their enable setup
# A clock gate sits about 140 ps above its registers in the tree, so an enable that comes from a
# core-side input, 533 ps into the cycle, misses the gate's setup. Two buffers ahead of each such gate
# move its clock, and the registers behind it, about 35 ps later.
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    if {[get_property $enable slack_max] >= 0} {
        continue
    }
    set inst [sta::sta_to_db_inst $gate]
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    set name [regsub -all {[][/.]} [$inst getName] _]
    foreach stage {1 2} {
        set buffer [odb::dbInst_create $block $delay_master ${name}_clock_delay$stage]
        set delayed [odb::dbNet_create $block ${name}_clock_delayed$stage]
        $delayed setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        set net $delayed
    }
    $clock_pin disconnect
    $clock_pin connect $net
    puts [format "clock gate %s: enable slack %.1f ps, clock delayed by two buffers" [$inst getName] [get_property $enable slack_max]]
}
global_connect
detailed_placement
