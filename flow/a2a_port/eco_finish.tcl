# a2a_port: the ECO stage's finishing edits on the routed block, made without routing
#
# port-signoff-5 (port-eco-2) missed setup by 0.3 ps at SS on one endpoint, hold by 0.6 ps at FF in
# shift on one endpoint, and the deck by one marker. Every edit here keeps each cell's footprint and
# pins (a threshold-voltage swap within one drive strength) or a via's M1 and M2 landings at the same
# point, so no wire moves.
# The estimates are from sign-off's own parasitics of port-signoff-5 with the swaps made in the timing
# session (replace_cell), every mode and corner: runs/port-eco-3.rst.
#
# 1. The RX buffer's output clock gate (ICGx1, LVT to SLVT): setup at its enable from ing_ready[1]
#    -0.3 -> +8.7 ps at SS, where the gate's setup time falls from 51.8 ps. The gated clock then comes
#    3.5 ps earlier at the ing_data registers behind it, which takes their setup at SS from +2.9 to
#    -0.2 ps at worst; hold at FF there gains 1.6 ps.
# 2. The 23 ing_data AND-OR cells (AO21x2, LVT to SLVT) whose registers read less than 5 ps of setup
#    at SS after (1): their setup becomes +4.6 ps at worst (ing_data[0], whose AO21x1 is not swapped),
#    and their hold at FF stays above 23 ps in shift and 51 ps in func.
# 3. The select buffer place4084 (BUFx6f, SLVT back to LVT, as before the round's edits): hold from
#    ing_ready[0] to ing_data[40] at FF in shift -0.6 -> +2.5 ps.
# 4. The V1 cuts that the router took from the grid's via (via1_2_120_18_1_3_36_36) for signal nets
#    (225 uses on port-eco-2). Once the grid's vias are single cuts (pdn_single_v1.tcl), that via's M1
#    is the cut itself, and where a pin's or a wire's end gives it less than 2 nm the deck fails
#    V1.M1.EN.1: port-signoff-5 found one such cut, on the ENA pin of the clock gate of RX buffer
#    entry 10, word 0, at (50.09, 28.97) um (1 nm of enclosure), and two further draws of the deck's
#    windows (--seed 1 and 2) on the database with that one cut replaced found four more, at (40.96,
#    27.35), (43.88, 26.81), (45.28, 24.49) and (45.28, 26.11) um. Every signal net's use of the via
#    becomes the technology's VIA12 at the same point, which carries its own M1 enclosure of 2 nm at
#    the ends.

set ::eco_swaps {
    u_rx_buffer/u_output_gate/u_icg ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL
    u_rx_buffer/u_data_select/place4084 BUFx6f_ASAP7_75t_SL BUFx6f_ASAP7_75t_L
}
foreach cell {_187_ _189_ _191_ _195_ _201_ _203_ _205_ _207_ _211_ _213_ _215_ _217_ _219_ _225_ _227_ _229_
        _231_ _233_ _235_ _237_ _239_ _241_ _243_} {
    lappend ::eco_swaps u_rx_buffer/u_data_select/$cell AO21x2_ASAP7_75t_L AO21x2_ASAP7_75t_SL
}

set ::eco_vias {
    {* * * via1_2_120_18_1_3_36_36 VIA12 "V1.M1.EN.1 where a signal net's pin or wire end gives the single cut less than 2 nm"}
}

# Swap each master for one of the same size and pin shapes
set block [ord::get_db_block]
set db [ord::get_db]
proc pin_shapes {master} {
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
set swapped 0
foreach {name from to} $::eco_swaps {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_finish: no instance $name"
    }
    set master [$inst getMaster]
    if {[$master getName] ne $from} {
        error "eco_finish: $name is [$master getName], not $from"
    }
    set new [$db findMaster $to]
    if {$new eq "NULL"} {
        error "eco_finish: no master $to"
    }
    if {[$new getWidth] != [$master getWidth] || [$new getHeight] != [$master getHeight] \
            || [pin_shapes $new] ne [pin_shapes $master]} {
        error "eco_finish: $to does not keep $from's footprint and pins"
    }
    if {![$inst swapMaster $new]} {
        error "eco_finish: swapMaster failed on $name"
    }
    puts "eco_finish: $name $from -> $to"
    incr swapped
}
puts "eco_finish: $swapped swaps"

source [file join $::env(PROJECT_ROOT) flow/common/eco_vias.tcl]
