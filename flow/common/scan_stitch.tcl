# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set first_port $::env(SCAN_FIRST_PORT)
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
set band_height [expr {10 * $row_height}]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

# Find the clock tree of every register
set ::domain_of [dict create]
set ::domain_size [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst_name [[sta::sta_to_db_inst $cell] getName]
        dict set ::domain_of $inst_name $name
        dict set ::sta_cell_of $inst_name $cell
        dict incr ::domain_size $name
    }
}

# Collect the scan flops of each tree
set members [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set name [$inst getName]
        if {![dict exists $::domain_of $name]} {
            error "scan flop $name is reached by no clock"
        }
        lassign [$inst getLocation] x y
        dict lappend members [dict get $::domain_of $name] [list $inst $x $y]
    }
}

# Order a tree's flops in a snake, band by band from the north edge
proc snake {entries band_height} {
    set bands [dict create]
    foreach entry $entries {
        dict lappend bands [expr {-int([lindex $entry 2] / $band_height)}] $entry
    }
    set order {}
    set westward 0
    foreach band [lsort -integer [dict keys $bands]] {
        set row [lsort -integer -index 1 [dict get $bands $band]]
        if {$westward} {
            set row [lreverse $row]
        }
        foreach entry $row {
            lappend order [lindex $entry 0]
        }
        set westward [expr {!$westward}]
    }
    return $order
}

# Head each chain with one lane tree, then fill all chains evenly from the main tree
set trees [lsort -command {apply {{a b} {expr {[dict get $::domain_size $a] - [dict get $::domain_size $b]}}}} [dict keys $members]]
set main_tree [lindex $trees end]
set lane_trees [lrange $trees 0 end-1]
if {[llength $lane_trees] > $chain_count} {
    error "[llength $lane_trees] lane trees for $chain_count chains"
}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set tree [lindex $lane_trees $chain]
    lappend chains [expr {$tree eq "" ? {} : [snake [dict get $members $tree] $band_height]}]
}
set main_order [snake [dict get $members $main_tree] $band_height]

# Start a chain that a lane tree heads with the main tree's flop nearest its scan_in pin, so that the
# port's input budget ends at a flop of its own clock and the crossing into the lane tree starts inside
# the block, from that flop's output (port-signoff-2 missed setup by 41.3 ps at SS where scan_in[0]
# met a lane FIFO's scan input under the crossing's 888 ps bound after its 533 ps input delay).
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[llength [lindex $chains $chain]] == 0} {
        continue
    }
    set pin_box [[lindex [[$block findBTerm "scan_in\[[expr {$first_port + $chain}]\]"] getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best -1
    set best_distance 0
    set index 0
    foreach inst $main_order {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    if {$best < 0} {
        error "no main-tree flop to head scan chain $chain"
    }
    lset chains $chain [concat [list [lindex $main_order $best]] [lindex $chains $chain]]
    set main_order [lreplace $main_order $best $best]
    puts [format "scan chain %d: headed by %s, %.1f um from its scan_in pin" $chain \
        [[lindex $chains $chain 0] getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Fill the shortest chains first, so that all end as even as their lane heads allow
set filled [lrepeat $chain_count 0]
foreach entry $main_order {
    set shortest 0
    for {set chain 1} {$chain < $chain_count} {incr chain} {
        if {[llength [lindex $chains $chain]] + [lindex $filled $chain] < [llength [lindex $chains $shortest]] + [lindex $filled $shortest]} {
            set shortest $chain
        }
    }
    lset filled $shortest [expr {[lindex $filled $shortest] + 1}]
}
set next 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set need [lindex $filled $chain]
    lset chains $chain [concat [lindex $chains $chain] [lrange $main_order $next [expr {$next + $need - 1}]]]
    incr next $need
}
set total [llength [concat {*}$chains]]

# Tell whether a flop takes data from another tree, as a synchronizer's first stage does
proc takes_foreign_data {inst} {
    set name [$inst getName]
    set own [dict get $::domain_of $name]
    set data_pin [get_pins -of_objects [dict get $::sta_cell_of $name] -filter "lib_pin_name == D"]
    foreach start [get_fanin -to $data_pin -startpoints_only -only_cells -flat] {
        set start_inst [sta::sta_to_db_inst $start]
        if {$start_inst eq "NULL"} {
            continue
        }
        set cell [$start_inst getName]
        if {[dict exists $::domain_of $cell] && [dict get $::domain_of $cell] ne $own} {
            return 1
        }
    }
    return 0
}

# Keep a synchronizer's first stage off the end of every chain
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set last [expr {[llength $order] - 1}]
    set swap $last
    while {$swap > 0 && [takes_foreign_data [lindex $order $swap]]} {
        incr swap -1
    }
    if {$swap != $last} {
        set moved [lindex $order $swap]
        lset order $swap [lindex $order $last]
        lset order $last $moved
        lset chains $chain $order
    }
}

# Find the net that carries a scan port inside the block, behind its port buffer if it has one
proc inner_scan_in {bterm} {
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set inner [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        if {[llength [$inner getBTerms]] == 0} {
            return $inner
        }
    }
    return $net
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Stitch each chain from scan_in to scan_out, with a lockup latch where the clock tree changes
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [expr {$first_port + $chain}]
    set source [inner_scan_in [$block findBTerm "scan_in\[$port\]"]]
    set previous ""
    foreach inst [lindex $chains $chain] {
        set tree [dict get $::domain_of [$inst getName]]
        if {$previous ne "" && $tree ne [dict get $::domain_of [$previous getName]]} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$port\_$lockups"]
            [$latch findITerm D] connect $source
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set source [odb::dbNet_create $block "scan_lockup_$port\_$lockups\_q"]
            [$latch findITerm Q] connect $source
            $latch setLocation {*}[$previous getLocation]
            $latch setPlacementStatus PLACED
            puts $report "chain $chain lockup [$latch getName]"
            incr lockups
        }
        [$inst findITerm SI] connect $source
        set source [net_of [$inst findITerm QN] "[$inst getName]_scan_qn"]
        set previous $inst
        puts $report "chain $chain $tree [$inst getName]"
    }

    # Drive scan_out from the chain's last flop, through the port buffer if there is one
    set out_port [$block findBTerm "scan_out\[$port\]"]
    set out_net [$out_port getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        $input disconnect
        $input connect $source
    } else {
        $out_port disconnect
        $out_port connect $source
    }
    puts "scan chain $port: [llength [lindex $chains $chain]] flops, ends on [[lindex [lindex $chains $chain] end] getName]"
}
close $report
puts "scan stitch: $total flops in $chain_count chains, $lockups lockup latches"
