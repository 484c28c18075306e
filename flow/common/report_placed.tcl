# Placed timing at the slow corner

# Read the slow corner's cells and the placed database
source [file join [file dirname [info script]] read_slow_corner.tcl]
read_sdc $::env(MODE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Report the mode's slack
puts "mode [file tail $::env(MODE_SDC)], SS, placement parasitics"
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {fanout cap slew}

# Count cells and threshold flavours
set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [string match FILLER* $master]} {
        continue
    }
    incr total
    if {[string match *_SL $master]} {
        incr slvt
    }
}
puts [format "cells %d, SLVT %d (%.1f %%)" $total $slvt [expr {100.0 * $slvt / $total}]]
