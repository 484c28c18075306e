# a2a_port signal vias after the single-cut grid

# Replace the grid's V1 via on every signal net with the technology's VIA12
# Once pdn_single_v1.tcl has made the grid's vias single cuts, that via's M1 is the cut itself, and
# where a pin or a wire end gives it less than 2 nm the deck fails V1.M1.EN.1 (five such cuts on
# port-eco-2). VIA12 carries its own enclosure at the same point, so no wire moves.
set ::eco_vias {
    {* * * via1_2_120_18_1_3_36_36 VIA12 "V1.M1.EN.1 where a signal net's pin or wire end gives the single cut less than 2 nm"}
}
source [file join $::env(PROJECT_ROOT) flow/common/eco_vias.tcl]
