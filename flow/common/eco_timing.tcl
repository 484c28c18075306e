# Timing ECO on the routed block

set platform $::env(FLOW_HOME)/platforms/asap7
set mode_sdc $::env(ECO_SDC)
set mode [file rootname [file tail $mode_sdc]]
set work $::env(ECO_WORK)
set route $::env(ECO_ROUTE)

# Read both corners' cells and the database
source $platform/liberty_suppressions.tcl
define_corners WC BC
foreach corner {WC BC} stem {SS FF} {
    foreach flavour {L SL} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${stem}_nldm_*.lib*] 0]
        }
        read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${stem}_nldm_*.lib] 0]
    }
    # A top's macros: the partitions' views and the SRAMs' models for this corner (ECO_LIBS_WC, ECO_LIBS_BC)
    if {[info exists ::env(ECO_LIBS_$corner)]} {
        foreach lib $::env(ECO_LIBS_$corner) {
            read_liberty -corner $corner $lib
        }
    }
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
source $platform/setRC.tcl

# Time the mode against the built tree
# The parasitics come from a session of their own, because extract_parasitics drops the router's
# patches from the wires that this session routes around. Nets without wires carry pin loads alone.
foreach corner {WC BC} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
set ::env(CORNERS) {WC BC}
source $mode_sdc
set_propagated_clock [all_clocks]

proc report_slack {when} {
    global mode
    foreach corner {WC BC} {
        puts [format "eco %s, %s, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $mode $when $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
    puts "eco $mode, $when: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
}
report_slack before

# Record each cell's place and master and each net's pins before the first round
proc signal_net {net} {
    return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}]
}
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {$iterm getName}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    return [lsort $pins]
}
set record $::env(ECO_RECORD)
if {![file exists $record]} {
    set file [open $record w]
    foreach inst [$block getInsts] {
        puts $file [list cell [$inst getName] [$inst getLocation] [[$inst getMaster] getName]]
    }
    foreach net [$block getNets] {
        if {[signal_net $net]} {
            puts $file [list net [$net getName] [net_pins $net]]
        }
    }
    close $file
}
set cells_before [dict create]
set nets_before [dict create]
set file [open $record]
while {[gets $file line] >= 0} {
    lassign $line kind name value master
    if {$kind eq "cell"} {
        dict set cells_before $name [list $value $master]
    } else {
        dict set nets_before $name $value
    }
}
close $file

# Open the placement
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)

# The level's own edits, ahead of the repairs; their cells and nets count as changed below
if {[info exists ::env(ECO_EDIT_TCL)] && $::env(ECO_EDIT_TCL) ne ""} {
    source $::env(ECO_EDIT_TCL)
    report_slack edited
}

# Repair slew inside a margin for the difference between this extraction and sign-off's, then setup
# inside its own margin
if {$::env(ECO_SLEW_MARGIN) ne ""} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
    set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
    repair_timing -setup -setup_margin $setup_margin -verbose
}

# Repair hold with a small margin, so that only the endpoints near zero get a buffer
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Legalize with the unchanged cells locked, so that only new and resized cells move
proc unchanged {inst cells_before} {
    set name [$inst getName]
    return [expr {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst $cells_before]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# Where the new cells find no room among the locked ones, legalise again with every cell free; the
# cells that then move count as changed below, so their nets are routed again.
if {[catch {detailed_placement} message]} {
    puts "eco $mode: legalisation with unchanged cells locked failed ($message), legalising with all cells free"
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    detailed_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
source [file join [file dirname [info script]] connect_supplies.tcl]

# Find the nets that any round changed: new pins, or a cell added, moved or resized
set changed [dict create]
foreach net [$block getNets] {
    if {[signal_net $net] && (![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne [net_pins $net])} {
        dict set changed [$net getName] $net
    }
}
set moved 0
foreach inst [$block getInsts] {
    if {[unchanged $inst $cells_before]} {
        continue
    }
    incr moved
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[signal_net $net]} {
            dict set changed [$net getName] $net
        }
    }
}

# The router computes pin access again for the cells that abut a changed cell, and stopped on a pin
# of such a cell whose kept wire ended on an access point that no longer exists (DRT-1231, once for
# each attempt, 20 minutes apiece on port-route-3). So the wires of every signal net on a cell that
# abuts a changed cell in its row are taken up as well.
set changed_insts [lmap inst [$block getInsts] {
    if {[unchanged $inst $cells_before]} continue
    set inst
}]
set rows [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
        continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set gap [expr {[$block getDbUnitsPerMicron] / 10}]
set neighbours 0
foreach inst $changed_insts {
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
        continue
    }
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} {
        continue
    }
    foreach entry [dict get $rows [$box yMin]] {
        lassign $entry xlo xhi other
        if {$xhi < [$box xMin] - $gap || $xlo > [$box xMax] + $gap || ![unchanged $other $cells_before]} {
            continue
        }
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {[signal_net $net] && ![dict exists $changed [$net getName]]} {
                dict set changed [$net getName] $net
                incr neighbours
            }
        }
    }
}
puts "eco $mode: $neighbours nets of cells that abut a changed cell taken up as well"

# A signal net that an earlier round left without wires is routed in this one too
foreach net [$block getNets] {
    if {[signal_net $net] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && ![dict exists $changed [$net getName]]} {
        dict set changed [$net getName] $net
    }
}

# Take up their wires
proc destroy_wires {nets} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
destroy_wires [dict values $changed]

# Take up the wires on pins that an earlier run's router found without access
# The names are split on white space, not read as a Tcl list, to keep the escaped brackets that
# the router prints and findITerm needs.
if {[info exists ::env(ECO_STUCK_PINS)]} {
    foreach pin [regexp -all -inline {\S+} $::env(ECO_STUCK_PINS)] {
        set iterm [$block findITerm $pin]
        if {$iterm ne "NULL" && [signal_net [$iterm getNet]]} {
            destroy_wires [list [$iterm getNet]]
            dict set changed [[$iterm getNet] getName] [$iterm getNet]
            puts "eco $mode: wires of [[$iterm getNet] getName] taken up for $pin"
        }
    }
}
puts "eco $mode: $moved cells added, moved or resized; [dict size $changed] nets without wires"

if {$route} {
    # Route every net without wires globally, around the kept wires. global_route -end_incremental
    # takes only the nets that its own session edited, so the shift round's nets kept guides that
    # missed their new buffers' pins.
    source $::env(ECO_ROUTE_TCL)
    foreach net [dict values $changed] {
        grt::add_net_to_route $net
    }
    if {[dict size $changed]} {
        global_route -verbose
    }

    # Route the changed nets around the kept wires. Where the router stops on a pin without access
    # (DRT-1231) on a net that was not changed, that net's wires are taken up too and it runs again.
    set attempt 1
    while 1 {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $work/route_drc.rpt -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        puts "eco $mode: detailed route attempt $attempt stopped: $message"
        set stuck {}
        foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
            set iterm [$block findITerm $pin]
            if {$iterm ne "NULL" && [signal_net [$iterm getNet]] && [[$iterm getNet] getWire] ne "NULL"} {
                lappend stuck [$iterm getNet]
                puts "eco $mode: wires of [[$iterm getNet] getName] taken up for $pin"
            }
        }
        if {![llength $stuck] || $attempt >= 6} {
            error "eco $mode: detailed route failed"
        }
        destroy_wires $stuck
        incr attempt
    }
    write_db $work/routed_before_fill.odb
    filler_placement $::env(FILL_CELLS)
    source [file join [file dirname [info script]] connect_supplies.tcl]
}
write_db $::env(ECO_OUT)
puts "eco $mode: wrote $::env(ECO_OUT)"
