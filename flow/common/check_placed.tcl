# Placement gate

set failures 0

proc fail {message} {
    global failures
    puts "check_placed: FAIL $message"
    incr failures
}

# Read the slow corner's cells, the macros' views and the placed database
source [file join [file dirname [info script]] read_slow_corner.tcl]
set block [ord::get_db_block]

# Read each mode's constraints, failing on any object they name that is missing
foreach sdc [split $::env(MODE_SDCS)] {
    puts "check_placed: reading $sdc"
    set unmatched 0
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename $command _original_$command
        proc $command {args} [format {
            set found [_original_%s {*}$args]
            if {[llength $found] == 0 && [lsearch $args -quiet] < 0} {
                fail "%s $args matches nothing"
            }
            return $found
        } $command $command]
    }
    read_sdc $sdc
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename $command {}
        rename _original_$command $command
    }

    # Count endpoints that no clock or budget reaches, leaving out the ports that a clock is defined on
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    sta::with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
    set count 0
    foreach line [split $report "\n"] {
        if {![string match "  *" $line]} {
            continue
        }
        set endpoint [string trim $line]
        if {$endpoint in $clock_ports} {
            continue
        }
        incr count
        if {$count <= 5} {
            puts "check_placed: unconstrained endpoint $endpoint"
        }
    }
    if {$count > 0} {
        fail "$count unconstrained endpoints under $sdc"
    }
    puts "check_placed: $sdc read, $count unconstrained endpoints"
}

# Check that every macro is placed, inside the core and clear of the others
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
puts "check_placed: [llength $macros] macros checked"

# Check that every supply pin of every instance is on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq "" || [$net getSigType] ni {POWER GROUND}} {
                incr open_supplies
                if {$open_supplies <= 10} {
                    fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
                }
            }
        }
    }
}
if {$open_supplies > 10} {
    fail "[expr {$open_supplies - 10}] more supply pins are not on a supply net"
}
puts "check_placed: [llength [$block getInsts]] instances' supply pins checked"

if {$failures > 0} {
    puts "check_placed: $failures failures"
    exit 1
}
puts "check_placed: PASS"
