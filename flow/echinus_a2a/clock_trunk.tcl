# Core clock trunk

# The clock enters at the centre of the south edge and must reach eight partitions spread over the
# die's width. A placed trunk rises from the clock mux to the channel under the partition row and
# branches there in halves to one tap under each partition's clock pin, so that every partition sees
# the same number of stages and the same wire length. Each tap drives its partition directly, and
# the top's own sinks of that column through delay stages that stand for part of the partition's
# internal insertion. The tree builder then builds only below those column nets and the clock gates' outputs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
set delay_master [[ord::get_db] findMaster $::env(TRUNK_DELAY_BUFFER)]
set ::trunk_step [expr {int($::env(TRUNK_STEP) * $dbu)}]
set ::clock_trunk_nets {}

# The flow sources this inside a procedure, so the settings that the procedures read are global

# Double spacing on the trunk's wires, at the layers' own width. The double width of earlier runs
# bought no resistance: the extracted M4 trunk of top-route-4 reads 19.1 ohm/um at 48 nm against
# 19.6 ohm/um for minimum-width M4 nets of the same run (M6: 13.5 ohm/um). The 48 nm wires are also
# no width of the layers' width tables, and their short jogs beside vias left the 21 Rect Only
# violations that top-route-4's router could not clear.
create_ndr -name clock_trunk -spacing {M4:M5 0.048 M6:M7 0.064}
set ::trunk_rule [$block findNonDefaultRule clock_trunk]

proc trunk_stage {name master net x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set out [odb::dbNet_create $block ${name}_clock]
    $out setSigType CLOCK
    [$inst findITerm Y] connect $out
    return $out
}

# Run from one point to another with a repeater at every step and one at the far end
proc trunk_wire {prefix net x0 y0 x1 y1} {
    global trunk_step trunk_master trunk_rule
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil(double($length) / $trunk_step)))}]
    for {set index 1} {$index <= $count} {incr index} {
        $net setNonDefaultRule $trunk_rule
        lappend ::clock_trunk_nets [$net getName]
        set x [expr {$x0 + ($x1 - $x0) * $index / $count}]
        set y [expr {$y0 + ($y1 - $y0) * $index / $count}]
        set net [trunk_stage ${prefix}_$index $trunk_master $net $x $y]
    }
    return $net
}

# Find the clock mux and the partitions' clock pins in column order
set mux [$block findInst u_core_clock_mux/_4_]
set root [[$mux findITerm Y] getNet]
lassign [$mux getLocation] mux_x mux_y
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "a2a_port"} {
        set pin [[$inst findITerm core_clk] getBBox]
        lappend partitions [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [$pin yMin] $inst]
    }
}
set partitions [lsort -integer -index 0 $partitions]
set channel_y [expr {[lindex $partitions 0 1] - int(5 * $dbu)}]

# Take every sink off the mux output
set sinks {}
foreach iterm [$root getITerms] {
    if {[$iterm getInst] ne $mux} {
        lappend sinks $iterm
        $iterm disconnect
    }
}

# Drive the trunk from a buffer beside the mux, rise to the channel, and halve along it
set centre_x [expr {([lindex $partitions 0 0] + [lindex $partitions end 0]) / 2}]
set net [trunk_stage clock_trunk_root $::trunk_master $root $mux_x [expr {$mux_y + int(2.16 * $dbu)}]]
set net [trunk_wire clock_trunk_rise $net $mux_x $mux_y $centre_x $channel_y]
set level [list [list $centre_x $net 0 [llength $partitions]]]
set depth 0
while {[llength $level] < [llength $partitions]} {
    incr depth
    set next {}
    foreach node $level {
        lassign $node x net first count
        set half [expr {$count / 2}]
        foreach {part_first part_count} [list $first $half [expr {$first + $half}] [expr {$count - $half}]] {
            set xs [lmap entry [lrange $partitions $part_first [expr {$part_first + $part_count - 1}]] {lindex $entry 0}]
            set target [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
            set branch [trunk_wire clock_trunk_${depth}_$part_first $net $x $channel_y $target $channel_y]
            lappend next [list $target $branch $part_first $part_count]
        }
    }
    set level $next
}

# Connect each partition's core and scan clock pins to its tap, and start two chains of delay stages
# there, one for the column's clock gates and a longer one for its free flops, because each gate and
# its branch add their own delay
set column_nets {}
set column_x {}
foreach node $level entry $partitions {
    lassign $node x tap
    lassign $entry pin_x pin_y inst
    $tap setNonDefaultRule $::trunk_rule
    lappend ::clock_trunk_nets [$tap getName]
    [$inst findITerm core_clk] connect $tap
    [$inst findITerm scan_clk] connect $tap
    set index [llength $column_x]
    set pair {}
    foreach kind {gates flops} stages [list $::env(TRUNK_GATE_STAGES) $::env(TRUNK_FLOP_STAGES)] offset {-2 2} {
        set net $tap
        for {set stage 0} {$stage < $stages} {incr stage} {
            set net [trunk_stage clock_column_${index}_${kind}_$stage $delay_master $net \
                [expr {$x + int($offset * $dbu)}] [expr {$channel_y - int((2.16 + 1.08 * $stage) * $dbu)}]]
        }
        lappend pair $net
    }
    lappend column_nets $pair
    lappend column_x $x
}

# Hang the top's sinks on the nearest column
set moved 0
foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] getName] eq "a2a_port"} {
        continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set best 0
    for {set index 1} {$index < [llength $column_x]} {incr index} {
        if {abs([lindex $column_x $index] - $x) < abs([lindex $column_x $best] - $x)} {
            set best $index
        }
    }
    set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? 0 : 1}]
    $iterm connect [lindex $column_nets $best $kind]
    incr moved
}

# Build the tree below the column nets and below every clock gate
set tree_nets {}
foreach pair $column_nets {
    foreach net $pair {
        lappend tree_nets [$net getName]
    }
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            lappend tree_nets [$net getName]
        }
    }
}
set tree_nets [lsort -unique $tree_nets]
set ::env(CTS_ARGS) [concat [list -clk_nets [join $tree_nets " "]] $::env(CTS_TREE_ARGS)]
puts "clock trunk: [llength $partitions] taps at depth $depth, [llength $::clock_trunk_nets] trunk nets, $moved sinks moved, [llength $tree_nets] nets for the tree"
