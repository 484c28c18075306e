# echinus_a2a before global routing

# The crossbar's traffic crosses the die's centre on the three horizontal layers, and the stock
# reserve of a quarter of each layer left the centre over capacity on M6 while the die as a whole
# used 16 %. The upper layers, which carry only long wires there, keep a smaller reserve. This is set
# here rather than at the floorplan, so that the placer's routability model keeps the stock reserve.
set_global_routing_layer_adjustment M2-M4 0.2
set_global_routing_layer_adjustment M5-M7 0.1

# The clock trunk runs in the channel below the partition row. Left to itself the global router put
# it on M2 in that channel (1,919 um of its guides on M2 and 134 um on M4, on top-route-5's tree),
# where the wire has 2.4 times the resistance of M6. With M2 and M4 nearly closed in a 12 um band
# under the row and the resistance-aware layer assignment (config.mk), the same tree's trunk took
# 1,808 um of M6 and 182 um of M2, for 4.5 % more wire in all (a global route on its own, without
# the flow's timing, session experiment of top-route-5; the flow's own run has not been made).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_bottom {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "a2a_port"} {
        set y [[$inst getBBox] yMin]
        if {$row_bottom eq "" || $y < $row_bottom} {
            set row_bottom $y
        }
    }
}
if {$row_bottom eq ""} {
    error "pre_global_route: no a2a_port instance for the trunk channel"
}
set channel [list 0 [expr {($row_bottom - 12 * $dbu) / double($dbu)}] \
    [expr {[[$block getDieArea] xMax] / double($dbu)}] [expr {$row_bottom / double($dbu)}]]
foreach layer {M2 M4} {
    set_global_routing_region_adjustment $channel -layer $layer -adjustment 0.95
}

# The reorder banks block M2 to M4 from 94 to 127 um, so the row's horizontal traffic crosses each
# of them on M6 alone. On top-route-10 the global route ended without overflow, but its fifth
# iteration had put 144 gcells over capacity, every one over or beside the banks of columns 2 to 5
# (congestion-5.rpt), and the detailed router then spent 35 to 40 minutes of each of its guide-tile
# iterations on one tile over column 4's bank (M6 shorts and spacing between the gated clocks' root
# nets and crossing signals, 52 of the 60 violations after its fifth iteration). M6 keeps a third of
# its tracks in reserve, so that the global router takes the surplus round the banks' lower ends,
# where M2 and M4 are free; the die as a whole used 19 % of M6. A region adjustment over the banks
# alone was tried first and raised M6's derated resources above the layer's own (GRT-0053), so it
# was dropped.
set_global_routing_layer_adjustment M6 0.35

# The tree builder gives the root net of each clock gate's tree a double-spacing rule. The queue
# entries' gates (nets named *gated_clk*) drive a few flops within a few microns, and those rules
# took M6 tracks over column 4's bank in the violations above. Their nets take the default rule;
# the trunk and the columns' register trees keep theirs.
set gated 0
set freed 0
foreach net [$block getNets] {
    if {![string match *gated_clk* [$net getName]]} {
        continue
    }
    incr gated
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [string match CTS_NDR_* [$rule getName]]} {
        $net setNonDefaultRule NULL
        incr freed
    }
}
if {$gated == 0} {
    error "pre_global_route: no gated clock net"
}
puts "pre_global_route: $freed of $gated gated clock nets take the default rule"

# Hold: delay cells at the endpoints, inside the repair after the global route
#
# top-route-7's repair after the global route found 9,501 endpoints below the 15 ps hold margin on
# global-route parasitics and visited them at about 15 a minute (each move is timed again at two
# corners), so it would have run for about ten hours; about half of the endpoints that it logged were
# scan inputs (SI), the rest mostly D pins and the SRAMs' inputs. It also could not mend the worst of
# them (-35.3 ps at a scan hop from a gated queue word to column 2's flop tree): its buffer stands
# midway between driver and load, changes the driver's load on a functional path at the design's
# worst setup slack, and is taken back. The misses come from the tree's branches: after the trunk, a
# column's clock gates and its flops take 170 to 230 ps of branches of their own, whose early and late
# derates (5 %) alone part them by about 20 ps at FF.
#
# So the flow's repair helper, which the global route stage calls once on global-route parasitics, is
# wrapped here: setup repair first, then every endpoint inside the top (register, clock gate and SRAM
# input pins; not the partitions' pins, whose lane nets stay bare wires, and not the ports) whose hold
# slack is below TOP_HOLD_PREFIX_MARGIN gets delay cells in front of that one pin, at its cell:
# HB4xp67, about 30 ps at FF and 52 ps at SS, as many as the miss needs and as the pin's own setup
# slack at the slow corner allows with TOP_HOLD_PREFIX_SETUP_MARGIN to spare. A delay on one load pin
# changes no other endpoint's paths. The HB cells are barred from the flow's own choices (the
# platform's *xp* in DONT_USE_CELLS), not from a placed edit. The stock hold repair is not run after
# them: on this database it stopped with EST-0104 (inconsistent parasitics) once cells had been added
# outside the resizer, in two trials. The misses left, and those that extraction shows, go to the ECO
# stage.
proc ::hold_prefix {} {
    set block [ord::get_db_block]
    # Times in ps, the constraints' unit
    set hold_margin $::env(TOP_HOLD_PREFIX_MARGIN)
    set setup_margin $::env(TOP_HOLD_PREFIX_SETUP_MARGIN)
    set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
    if {$delay_master eq "NULL"} {
        error "hold prefix: no HB4xp67_ASAP7_75t_L master"
    }
    set delay_ff 28.0
    set delay_ss 55.0
    # Worst hold slack of each endpoint, over both corners. The database keeps a bus bit's brackets
    # escaped in names that are not buses, so pins are looked up through the timer (this hook's
    # first trials looked them up by name and found 35 and 4 of them, where the repair had found 9,501)
    set holds [dict create]
    set iterms [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -slack_max $hold_margin] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] getName] eq "a2a_port"} {
            continue
        }
        set name [get_full_name $pin]
        set slack [get_property $path slack]
        if {![dict exists $holds $name] || $slack < [dict get $holds $name]} {
            dict set holds $name $slack
            dict set iterms $name $iterm
        }
    }
    set candidates {}
    set pins {}
    dict for {name slack} $holds {
        lappend candidates [list $name $slack]
        lappend pins [get_pins $name]
    }
    # Worst setup slack of the same endpoints
    set setups [dict create]
    if {[llength $pins]} {
        foreach path [find_timing_paths -path_delay max -to $pins -group_path_count 10000000 -endpoint_path_count 1] {
            set name [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $setups $name] || $slack < [dict get $setups $name]} {
                dict set setups $name $slack
            }
        }
    }
    set ::hold_prefix_cells [dict create]
    set inserted 0
    set limited 0
    set skipped 0
    set pins 0
    foreach candidate $candidates {
        lassign $candidate name hold
        # No setup path (a scan input, whose setup the flow constraints leave out) counts as unconstrained
        set setup [expr {[dict exists $setups $name] ? [dict get $setups $name] : 1e30}]
        set needed [expr {int(ceil(($hold_margin - $hold) / $delay_ff))}]
        # An unconstrained setup (a scan input, whose setup the flow constraints leave out) reads 1e30
        if {![string is double -strict $setup] || $setup > 1e6} {
            set allowed $needed
        } else {
            set allowed [expr {int(floor(($setup - $setup_margin) / $delay_ss))}]
        }
        set count [expr {min($needed, $allowed)}]
        if {$count < $needed} {
            incr limited
        }
        if {$count <= 0} {
            incr skipped
            continue
        }
        set iterm [dict get $iterms $name]
        # At the pin itself, from where the legalizer moves the cells to the nearest free sites. An
        # SRAM's inputs stand along one edge, and the macro's origin, where these cells stood before,
        # is one corner: on top-route-9's global route 53 to 69 delay cells stood within 10 um of each
        # reorder bank's lower left corner, and 103 of the detailed router's 106 violations after its
        # fifth iteration lay around column 4's (its pins face that corner's edge).
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {$found} {
            set location [list $pin_x $pin_y]
        } else {
            set location [[$iterm getInst] getLocation]
        }
        for {set k 0} {$k < $count} {incr k} {
            set net [$iterm getNet]
            set cell_name hold_prefix_$inserted
            set delay [odb::dbInst_create $block $delay_master $cell_name]
            set out [odb::dbNet_create $block ${cell_name}_net]
            $iterm disconnect
            [$delay findITerm A] connect $net
            [$delay findITerm Y] connect $out
            $iterm connect $out
            $delay setLocation {*}$location
            $delay setPlacementStatus PLACED
            dict lappend ::hold_prefix_cells $name $delay
            incr inserted
        }
        incr pins
    }
    puts [format "hold prefix: %d endpoints below %.1f ps, %d delay cells at %d pins; %d pins given fewer than they need for setup, %d none" \
        [llength $candidates] $hold_margin $inserted $pins $limited $skipped]
}

# Take delay cells out again, nearest the pin first, where the pin's setup slack fell below the margin:
# the cell's delay grows with the pin's load, and an SRAM input (12 fF) took 174 ps at SS through one
# HB4xp67 where 55 ps had been allowed (a trial of this hook on placement parasitics)
proc ::hold_prefix_backoff {} {
    set block [ord::get_db_block]
    set setup_margin $::env(TOP_HOLD_PREFIX_SETUP_MARGIN)
    set names [dict keys $::hold_prefix_cells]
    if {![llength $names]} {
        return 0
    }
    set pins [lmap name $names {get_pins $name}]
    set removed 0
    foreach path [find_timing_paths -path_delay max -to $pins -group_path_count 10000000 -endpoint_path_count 1 -slack_max $setup_margin] {
        set name [get_full_name [get_property $path endpoint]]
        if {![dict exists $::hold_prefix_cells $name]} {
            continue
        }
        set cells [dict get $::hold_prefix_cells $name]
        if {![llength $cells]} {
            continue
        }
        # The last cell inserted drives the pin
        set delay [lindex $cells end]
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        set upstream [[$delay findITerm A] getNet]
        set own [[$delay findITerm Y] getNet]
        $iterm disconnect
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $own
        $iterm connect $upstream
        dict set ::hold_prefix_cells $name [lrange $cells 0 end-1]
        incr removed
    }
    return $removed
}

if {[info commands ::orfs_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::orfs_repair_timing_helper
    proc ::repair_timing_helper {args} {
        ::orfs_repair_timing_helper -setup {*}$args
        estimate_parasitics -global_routing
        puts [format "before the hold prefix: hold WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
        # The new cells' nets are routed before the parasitics are estimated again, as the stage does
        # after its own repairs
        global_route -start_incremental
        ::hold_prefix
        detailed_placement
        global_route -end_incremental -resistance_aware
        estimate_parasitics -global_routing
        for {set round 0} {$round < 4} {incr round} {
            global_route -start_incremental
            set removed [::hold_prefix_backoff]
            global_route -end_incremental -resistance_aware
            estimate_parasitics -global_routing
            puts "hold prefix: round $round took $removed delay cells out for setup"
            if {!$removed} {
                break
            }
        }
        puts [format "after the hold prefix: hold WNS %.1f ps, TNS %.1f ps; setup WNS %.1f ps" \
            [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::worst_slack -max]]
    }
}
