# echinus_a2a after the clock tree

set block [ord::get_db_block]

# Follow a clock net up through the tree's buffers, and tell whether a clock gate lies above it
proc behind_clock_gate {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return 0
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}

# Find the leaf nets of the register tree: nets driven by a clock buffer that reach flops or clock
# gates, and that no clock gate switches
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set flops 0
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getName] eq "CLK" && ![string match clkbuf* [[$load getInst] getName]]} {
                incr flops
            }
        }
        if {$flops > 0 && ![behind_clock_gate $net]} {
            lappend leaves [list $net [$inst getLocation]]
        }
    }
}
puts "register tree leaves: [llength $leaves]"

# Clock each SRAM from its own buffer, a sibling of the buffer that drives the flops of the nearest
# leaf of the register tree, placed beside that buffer. top-signoff-2 found the SRAMs, hung straight on
# that leaf, clocked 50 to 100 ps after the flops around them at FF (the leaf's wire to the pins
# alone took 52 ps), and hold at the SRAMs' inputs missed by up to 28.5 ps. The buffer goes in after
# the column's delay stages, so that it hangs where the flops now are. It stands beside the leaf
# buffer, not at the SRAM's pins: top-route-6 placed it at the pins, up to 45 um from the parent
# net's driver, and that wire slowed every sibling leaf. clkbuf_3_0_0 of column 4 then drove 51.5 fF
# at 67 ps of slew, and the stream registers on its leaves were clocked 110 ps after the register
# that the stream ports' budgets count from, a hold miss of 62 ps at SS that the global route's hold
# repair could not mend.
set sram_pins [dict create]
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name old_net
    dict lappend sram_pins $inst_name $pin_name
}
set sram_leaves [dict create]
dict for {inst_name pin_names} $sram_pins {
    set inst [$block findInst $inst_name]
    set pin_x 0
    set pin_y 0
    foreach pin_name $pin_names {
        set pin_box [[$inst findITerm $pin_name] getBBox]
        incr pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 / [llength $pin_names]}]
        incr pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 / [llength $pin_names]}]
    }
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net location
        set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no register tree leaf for $inst_name"
    }
    set flop ""
    foreach load [$best getITerms] {
        if {[[$load getMTerm] getName] eq "CLK" && ![string match clkbuf* [[$load getInst] getName]]} {
            set flop $load
            break
        }
    }
    dict set sram_leaves $inst_name [list $flop $pin_x $pin_y [$best getName] $best_distance]
}

# Pad each column to its partition's insertion
source $::env(LEVEL_SCRIPTS)/clock_balance.tcl

# Place each SRAM's buffer beside its leaf's flop driver, on the net that feeds that driver
set sram_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sram_index 0
dict for {inst_name entry} $sram_leaves {
    lassign $entry flop pin_x pin_y leaf_name distance
    set parent ""
    set leaf_driver ""
    foreach iterm [[$flop getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_driver [$iterm getInst]
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal]} {
                    set parent [$input getNet]
                }
            }
        }
    }
    if {$parent eq ""} {
        error "no driver above [[$flop getNet] getName] for $inst_name"
    }
    set inst [$block findInst $inst_name]
    set buffer [odb::dbInst_create $block $sram_buffer_master clock_sram_$sram_index]
    set clock_net [odb::dbNet_create $block clock_sram_${sram_index}_clock]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $clock_net
    foreach pin_name [dict get $sram_pins $inst_name] {
        [$inst findITerm $pin_name] connect $clock_net
    }
    $buffer setLocation {*}[$leaf_driver getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "clocked %s from clock_sram_%d on %s, beside the leaf buffer %s, %.1f um from the pins" $inst_name $sram_index \
        [$parent getName] [$leaf_driver getName] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
    incr sram_index
}

# Repair timing against the constraints read again on the built tree
source $::env(FLOW_SCRIPTS)/cts_repair.tcl
