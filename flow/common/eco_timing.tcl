# Timing ECO on the routed block

set platform $::env(FLOW_HOME)/platforms/asap7
set mode_sdc $::env(ECO_SDC)
set mode [file rootname [file tail $mode_sdc]]
set work $::env(ECO_WORK)
set route $::env(ECO_ROUTE)
file mkdir $work

# Read both corners' cells and the database
define_corners WC BC
foreach corner {WC BC} stem {SS FF} {
    foreach flavour {L SL} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${stem}_nldm_*.lib*] 0]
        }
        read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${stem}_nldm_*.lib] 0]
    }
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
source $platform/setRC.tcl

# Record every cell's place and master once, in the first round, so that the last round can take up
# the wires of every cell that any round changed
set record $work/cells_before_eco.txt
set before [dict create]
if {![file exists $record]} {
    set file [open $record w]
    foreach inst [$block getInsts] {
        puts $file [list [$inst getName] [$inst getLocation] [[$inst getMaster] getName]]
    }
    close $file
}
set file [open $record]
foreach line [split [read $file] "\n"] {
    if {[llength $line] == 3} {
        dict set before [lindex $line 0] [lrange $line 1 2]
    }
}
close $file

# Time the mode against the built tree, with the wires extracted where they are routed
proc extract_and_read {work} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $work/eco.spef
    read_spef -corner WC $work/eco.spef
    read_spef -corner BC $work/eco.spef
}
extract_and_read $work
set ::clock_tree_built 1
source $mode_sdc
set_propagated_clock [all_clocks]

proc report_slack {when} {
    global mode
    foreach corner {WC BC} {
        puts [format "eco %s, %s, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $mode $when $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
}
report_slack before

# Open the placement, and the global routes in the routing round
remove_fillers
if {$route} {
    set_global_routing_layer_adjustment M2-M6 0.25
    set_routing_layers -signal M2-M6 -clock M4-M6
    global_route -start_incremental
}
set_dont_use $::env(DONT_USE_CELLS)

# In the functional round, put a buffer at each switching port that meets logic directly, as the
# stitched scan ports can, and repair slew with a margin for the extracted wires
if {$::env(ECO_SETUP)} {
    set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {[$net getSigType] ne "SIGNAL" || [$port getName] in $clock_ports || [$net isDoNotTouch] || [$port getName] eq "scan_mode"} {
            continue
        }
        set bare 0
        foreach iterm [$net getITerms] {
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set bare 1
            }
        }
        if {!$bare} {
            continue
        }
        set name [regsub -all {[][]} [$port getName] _]port_buffer
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set inner [odb::dbNet_create $block ${name}_net]
        if {[$port getIoType] eq "INPUT"} {
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $inner
            }
        } else {
            $port disconnect
            $port connect $inner
        }
        if {[$port getIoType] eq "INPUT"} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        } else {
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        }
        set box [[lindex [$port getBPins] 0] getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "eco $mode: buffer $name added at port [$port getName]"
    }
    repair_design -slew_margin 15 -verbose
    repair_timing -setup -setup_margin 0 -verbose
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Legalize with the cells that no round changed locked, so that only new and resized cells move
proc unchanged {inst before} {
    set name [$inst getName]
    return [expr {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst $before]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
source [file join [file dirname [info script]] connect_supplies.tcl]

if {$route} {
    # Take up the wires of every net on a cell that any round changed, and let the global router see
    # each such cell move
    set changed {}
    foreach inst [$block getInsts] {
        if {[unchanged $inst $before]} {
            continue
        }
        $inst setLocation {*}[$inst getLocation]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $changed $net] < 0} {
                lappend changed $net
            }
        }
    }
    foreach net $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco $mode: [llength $changed] nets to route again"

    # Route the changed nets, fill and supply the new cells
    global_route -end_incremental
    detailed_route -output_drc $work/eco_route_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    source [file join [file dirname [info script]] connect_supplies.tcl]
    file delete $record
}
write_db $::env(ECO_OUT)

# Time the result, with fresh parasitics once it is routed
if {$route} {
    extract_and_read $work
} else {
    estimate_parasitics -placement
}
report_slack after
