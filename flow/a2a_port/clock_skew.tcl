# a2a_port useful skew

set block [ord::get_db_block]
set db [ord::get_db]
set delay_master [$db findMaster BUFx2_ASAP7_75t_L]

# Late clock for gates that miss their enable setup
# A clock gate sits about 140 ps above its registers in the tree, so an enable that comes from a
# core-side input, 533 ps into the cycle, misses the gate's setup. Buffers ahead of each such gate move
# its clock, and the registers behind it, later, by about 18 ps a buffer; repair speeds up the enable
# logic for the rest. A gate gets two buffers, and one more for each 18 ps that its miss exceeds
# 100 ps, four at most. port-route-2's gates missed by 77 to 82 ps and met with two. After a tree of
# 45 um leaves they missed by 114 to 118 ps, and with two buffers repair ended 5 ps short; with six,
# the registers behind the gates missed hold by 125 ps, and the hold buffers for them did not fit
# into the RX buffer (DPL-0036).
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    if {[get_property $enable slack_max] >= 0} {
        continue
    }
    set inst [sta::sta_to_db_inst $gate]
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    set name [regsub -all {[][/.]} [$inst getName] _]
    set miss [expr {-[get_property $enable slack_max]}]
    set stages [expr {min(4, 2 + max(0, int(ceil(($miss - 100.0) / 18.0))))}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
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
    puts [format "clock gate %s: enable slack %.1f ps, clock delayed by %d buffers" [$inst getName] [expr {-$miss}] $stages]
}
global_connect
detailed_placement
