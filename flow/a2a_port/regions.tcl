# a2a_port capture and launch regions

# Make a region against the north edge of the core, under the pins of one lane, deep enough for its cells
proc region_under_lane {name lane_ports cells} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set xs {}
    foreach port $lane_ports {
        foreach pin [[$block findBTerm $port] getBPins] {
            lappend xs [[$pin getBBox] xMin] [[$pin getBBox] xMax]
        }
    }
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    set x_low [expr {max([$core xMin], [tcl::mathfunc::min {*}$xs] - $margin)}]
    set x_high [expr {min([$core xMax], [tcl::mathfunc::max {*}$xs] + $margin)}]

    set area 0.0
    set insts {}
    foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL"} {
            continue
        }
        set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
        lappend insts $inst
    }
    set rows [expr {max(4, int(ceil($area / 0.5 / ($x_high - $x_low) / $row_height)))}]
    set y_high [$core yMax]
    set y_low [expr {$y_high - $rows * $row_height}]

    # Make the region a fence with a group of its cells, because the placers honour only that form
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x_low $y_low $x_high $y_high
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "region %s: %d cells, %.1f x %.1f um" $name [llength $insts] \
        [expr {($x_high - $x_low) / double($dbu)}] [expr {($y_high - $y_low) / double($dbu)}]]
}

proc lane_ports {lane clock} {
    set names [list $clock ${lane}_valid]
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend names "${lane}_data\[$bit\]"
    }
    return $names
}
