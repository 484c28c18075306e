# Replace single vias in a routed net's wire by another via of the same cut layer
#
# Sourced with a database loaded. Each entry of ::eco_vias is {net x_um y_um old_via new_via reason}:
# the via named old_via (a block via, such as one that pdngen made) whose origin lies at (x, y) in
# net's wire becomes the technology via new_via at the same point. An entry whose net is * replaces
# every use of old_via in every signal net's wire. The wire is decoded and encoded
# again op by op, so its paths, points, junctions, rectangles and pin connections stay as they were;
# only the named vias change. Anything the script does not expect (no such net, no via or more than one
# at the point, a via of another cut layer, a wire operation it does not know, such as a colour) stops it with
# an error, and every entry (every net, for an entry of *) must replace at least one via.

proc eco_via_replace {block net_name x y old_name new_name} {
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set every [expr {$x eq "*"}]
    if {!$every} {
        set px [expr {round($x * $dbu)}]
        set py [expr {round($y * $dbu)}]
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        # The database keeps a bus bit's brackets escaped in names that are not buses
        set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
    }
    if {$net eq "NULL"} {
        error "eco_vias: no net $net_name"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "eco_vias: net $net_name has no wire"
    }
    set new_via [$tech findVia $new_name]
    if {$new_via eq "NULL"} {
        error "eco_vias: no technology via $new_name"
    }

    # The decoder's getRect takes its results by reference, which the Tcl binding cannot pass, so
    # the rectangles' offsets are read from the wire's raw words: opcode 14 (a rectangle) and its three
    # operands, in the order that the decoder meets them
    set rects {}
    for {set i 0} {$i < [$wire length]} {incr i} {
        if {([$wire getOpcode $i] & 31) == 14} {
            lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
        }
    }

    # Decode the wire into a list of operations
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    set point {}
    set matches 0
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        set junction [$decoder getJunctionId]
        switch -- $op \
            $odb::dbWireDecoder_PATH {
                lappend ops [list path [$decoder getLayer] [$decoder getWireType]]
            } \
            $odb::dbWireDecoder_JUNCTION {
                lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType]]
            } \
            $odb::dbWireDecoder_SHORT {
                lappend ops [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
            } \
            $odb::dbWireDecoder_VWIRE {
                lappend ops [list vwire [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
            } \
            $odb::dbWireDecoder_POINT {
                set point [$decoder getPoint]
                lappend ops [list point $junction {*}$point]
            } \
            $odb::dbWireDecoder_POINT_EXT {
                set point [$decoder getPoint_ext]
                lappend ops [list point_ext $junction {*}$point]
            } \
            $odb::dbWireDecoder_VIA {
                set via [$decoder getVia]
                if {[$via getName] eq $old_name && ($every || ([lindex $point 0] == $px && [lindex $point 1] == $py))} {
                    set old_layers [lsort [lmap box [$via getBoxes] {[$box getTechLayer] getName}]]
                    set new_layers [lsort [lmap box [$new_via getBoxes] {[$box getTechLayer] getName}]]
                    if {[lsort -unique $old_layers] ne [lsort -unique $new_layers]} {
                        error "eco_vias: $old_name ([lsort -unique $old_layers]) and $new_name ([lsort -unique $new_layers]) join different layers"
                    }
                    lappend ops [list tech_via $junction $new_via]
                    incr matches
                } else {
                    lappend ops [list via $junction $via]
                }
            } \
            $odb::dbWireDecoder_TECH_VIA {
                lappend ops [list tech_via $junction [$decoder getTechVia]]
            } \
            $odb::dbWireDecoder_RECT {
                if {[llength $rects] == 0} {
                    error "eco_vias: net $net_name: more rectangles decoded than its raw words hold"
                }
                set rects [lassign $rects rect]
                lappend ops [list rect {*}$rect]
            } \
            $odb::dbWireDecoder_ITERM {
                lappend ops [list iterm [$decoder getITerm]]
            } \
            $odb::dbWireDecoder_BTERM {
                lappend ops [list bterm [$decoder getBTerm]]
            } \
            $odb::dbWireDecoder_RULE {
                # A non-default rule belongs to the path that it follows
                set last [lindex $ops end]
                if {[lindex $last 0] ni {path junction short vwire} || [llength $last] != [dict get {path 3 junction 3 short 4 vwire 4} [lindex $last 0]]} {
                    error "eco_vias: net $net_name: a rule that follows no path"
                }
                lset ops end [linsert $last end [$decoder getRule]]
            } \
            default {
                error "eco_vias: net $net_name: wire operation $op is not handled"
            }
    }
    if {[llength $rects] != 0} {
        error "eco_vias: net $net_name: [llength $rects] rectangles of its raw words were not decoded"
    }
    if {$matches == 0 || (!$every && $matches != 1)} {
        error "eco_vias: net $net_name has $matches vias $old_name at ($x, $y), not 1"
    }

    # Encode it again, with the old junction numbers mapped to the new ones
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set junctions [dict create]
    foreach entry $ops {
        set rest [lassign $entry kind]
        switch -- $kind {
            path {
                lassign $rest layer type rule
                if {$rule eq ""} { $encoder newPath $layer $type } else { $encoder newPath $layer $type $rule }
            }
            junction {
                lassign $rest old type rule
                if {$rule eq ""} { $encoder newPath [dict get $junctions $old] $type } else { $encoder newPath [dict get $junctions $old] $type $rule }
            }
            short {
                lassign $rest old layer type rule
                if {$rule eq ""} { $encoder newPathShort [dict get $junctions $old] $layer $type } else { $encoder newPathShort [dict get $junctions $old] $layer $type $rule }
            }
            vwire {
                lassign $rest old layer type rule
                if {$rule eq ""} { $encoder newPathVirtualWire [dict get $junctions $old] $layer $type } else { $encoder newPathVirtualWire [dict get $junctions $old] $layer $type $rule }
            }
            point {
                lassign $rest old px1 py1
                dict set junctions $old [$encoder addPoint $px1 $py1]
            }
            point_ext {
                lassign $rest old px1 py1 ext
                dict set junctions $old [$encoder addPoint $px1 $py1 $ext]
            }
            via {
                lassign $rest old via
                dict set junctions $old [$encoder addVia $via]
            }
            tech_via {
                lassign $rest old via
                dict set junctions $old [$encoder addTechVia $via]
            }
            rect {
                $encoder addRect {*}$rest
            }
            iterm {
                $encoder addITerm [lindex $rest 0]
            }
            bterm {
                $encoder addBTerm [lindex $rest 0]
            }
        }
    }
    $encoder end
    if {$every} {
        puts "eco_vias: $net_name: $matches vias $old_name -> $new_name"
    } else {
        puts [format "eco_vias: %s at (%.3f, %.3f) um: %s -> %s" $net_name $x $y $old_name $new_name]
    }
    return $matches
}

# The signal nets whose wires hold a given block via
proc eco_via_users {block via_name} {
    set via [$block findVia $via_name]
    if {$via eq "NULL"} {
        error "eco_vias: no block via $via_name"
    }
    set users {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {1} {
            set op [$decoder next]
            if {$op == $odb::dbWireDecoder_END_DECODE} {
                break
            }
            if {$op == $odb::dbWireDecoder_VIA && [[$decoder getVia] getName] eq $via_name} {
                lappend users [$net getName]
                break
            }
        }
    }
    return $users
}

set block [ord::get_db_block]
set replaced 0
set expected 0
foreach entry $::eco_vias {
    lassign $entry net_name x y old_name new_name reason
    if {$net_name eq "*"} {
        # Every signal net's use of the via
        foreach user [eco_via_users $block $old_name] {
            incr replaced [eco_via_replace $block $user * * $old_name $new_name]
            incr expected
        }
        continue
    }
    incr replaced [eco_via_replace $block $net_name $x $y $old_name $new_name]
    incr expected
}
if {$replaced < $expected} {
    error "eco_vias: replaced $replaced vias for $expected entries"
}
puts "eco_vias: $replaced vias replaced"
