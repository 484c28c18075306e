# a2a_port ECO edits of the last functional round, on the routed result of the first two rounds
#
# port-signoff-4 read -24.1 ps of setup at SS from the input ing_ready[1] to the RX buffer's output
# clock gate enable, and -4.6 ps to 27 of the 64 ing_data registers behind that gate. The repair of a
# functional round on that database reached -7.6 ps on the enable: every gate on the path already had
# its largest size, and the buffers that it tried failed (RSZ-0075). These edits take the time out
# of the path's structure instead. On port-signoff-4's database with placement parasitics, they moved
# the enable from -30.9 to -1.5 ps and the ing_data registers from +6.7 to +13.8 ps at SS, and left
# hold at +48.8 ps at FF in func and +6.9 ps in shift (placement estimates, whose enable slack read
# 6.8 ps below sign-off's). Each cell is named as port-eco-1 left it; a name that is missing or has
# another master stops the round.

set block [ord::get_db_block]
set db [ord::get_db]

proc eco_func_inst {name master} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco_edits_func: no instance $name"
    }
    if {[[$inst getMaster] getName] ne $master} {
        error "eco_edits_func: $name is a [[$inst getMaster] getName], not a $master"
    }
    return $inst
}

# Drive a buffer's loads from its input net and remove it
proc eco_func_bypass {name master} {
    set block [ord::get_db_block]
    set inst [eco_func_inst $name $master]
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    if {[llength [$out getBTerms]]} {
        error "eco_edits_func: $name drives a port"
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
    puts "eco_edits_func: $name removed, [llength $loads] loads on [$in getName]"
}

proc eco_func_resize {name master new_master} {
    set inst [eco_func_inst $name $master]
    $inst swapMaster [[ord::get_db] findMaster $new_master]
    puts "eco_edits_func: $name $master -> $new_master"
}

# The enable path
# ing_ready[1] -> NAND2 -> OAI21 -> BUFx6f -> BUFx6f -> AO21 -> INV -> NAND2 -> BUFx6f -> 80 um -> ENA.
# The second BUFx6f (a rebuffer of the placement repair) drove two loads 2 um away: its 17 ps go.
eco_func_bypass u_rx_buffer/u_read_select/rebuffer8016 BUFx6f_ASAP7_75t_SL

# read[30] drives the output gate's inverter alone, so AO21 and the inverter become one AOI21.
set ao [eco_func_inst u_rx_buffer/u_read_select/_057_ AO21x2_ASAP7_75t_SL]
set inverter [eco_func_inst u_rx_buffer/u_output_gate/_1_ INVx2_ASAP7_75t_SL]
set middle [[$ao findITerm Y] getNet]
set inverted [[$inverter findITerm Y] getNet]
if {[llength [$middle getITerms]] != 2 || [llength [$middle getBTerms]]} {
    error "eco_edits_func: [$middle getName] has other loads than the output gate's inverter"
}
odb::dbInst_destroy $inverter
[$ao findITerm Y] disconnect
$ao swapMaster [$db findMaster AOI21x1_ASAP7_75t_SL]
[$ao findITerm Y] connect $inverted
odb::dbNet_destroy $middle
puts "eco_edits_func: u_rx_buffer/u_read_select/_057_ AO21x2 and u_rx_buffer/u_output_gate/_1_ INVx2 -> AOI21x1 on [$inverted getName]"

# The enable wire's buffer: a BUFx12f drives the 80 um to the gate
eco_func_resize eco_output_gate_enable BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL

# The path's first NAND2 stood 8 um below its three loads: it moves up beside them, and its input
# wire from the port's buffer grows by as much.
set nand [eco_func_inst u_rx_buffer/u_read_select/_050_ NAND2x2_ASAP7_75t_SL]
$nand setLocation 74790 25110
puts "eco_edits_func: u_rx_buffer/u_read_select/_050_ moved to (74.79, 25.11)"

# The ing_data paths
# After ing_ready[1] and three hold buffers, a NAND2 reaches the 64 registers' select gates through
# two BUFx2 that drive 40 loads on 23 fF and 18.5 fF, at 89 to 99 ps of slew, which also costs the
# select gates 46 to 81 ps.
eco_func_resize u_rx_buffer/u_data_select/place4133 BUFx2_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
eco_func_resize u_rx_buffer/u_data_select/place4084 BUFx2_ASAP7_75t_L BUFx6f_ASAP7_75t_SL
