# Abstract and timing view of a hardened block, one corner a session

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set design $::env(VIEW_DESIGN)
set out $::env(VIEW_DIR)
file mkdir $out

# Read this corner's cells alone, so that no other corner's delays leak into the view
set stem [dict get {WC SS BC FF TC TT} $corner]
foreach flavour {L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${stem}_nldm_*.lib*] 0]
    }
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${stem}_nldm_*.lib] 0]
}
read_db $::env(VIEW_DB)

# Read the functional constraints against the built tree, without the input driver, which the
# timing model would add to every arc
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}

# Leave out the forwarded clocks and the output budgets against them, so that the model carries
# core_clk's arc to each forwarded-clock pin and the top can generate the clock there
rename create_generated_clock sdc_create_generated_clock
proc create_generated_clock {args} {
    puts "view: forwarded clock left to the top: $args"
}
rename set_output_delay sdc_set_output_delay
proc set_output_delay {args} {
    set clock [lindex $args [expr {[lsearch $args -clock] + 1}]]
    if {[llength [get_clocks -quiet $clock]] == 0} {
        return
    }
    sdc_set_output_delay {*}$args
}
read_sdc $::env(VIEW_SDC)
foreach command {set_driving_cell create_generated_clock set_output_delay} {
    rename $command {}
    rename sdc_$command $command
}

# Parasitics: extracted for a routed block, estimated before routing
source $platform/setRC.tcl
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
    puts "view: parasitics from $::env(VIEW_SPEF)"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "view: parasitics estimated from placement"
}
set_propagated_clock [all_clocks]

# Write the views
# A model from the shift constraints (VIEW_MODE=shift) goes to a file of its own, which
# merge_mode_views.py adds to the functional one.
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set lib [expr {$mode eq "func" ? "$out/${design}_$corner.lib" : "$out/${design}_${corner}_$mode.lib"}]
write_timing_model -library_name ${design}_$corner $lib
source [file join [file dirname [info script]] fix_clock_arcs.tcl]
puts "view: [fix_forwarded_clock_arcs $lib] forwarded-clock arcs kept to their own edge"
puts "wrote $lib"
if {$corner eq "WC" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef

    # Widen each obstruction to the block's outline. The bloated obstructions end at the outermost
    # cell, which the ECO stage moved by 36 nm on port-route-3, so a top routed against the views of
    # one database differed from the next database's abstract in every layer's obstruction.
    set file [open $out/$design.lef]
    set lef [read $file]
    close $file
    regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $lef -> width height
    set start [string first "  OBS" $lef]
    set end [string first "  END" $lef $start]
    set obstructions [regsub -all {RECT [^;]*;} [string range $lef $start $end] "RECT 0 0 $width $height ;"]
    set file [open $out/$design.lef w]
    puts -nonewline $file "[string range $lef 0 [expr {$start - 1}]]$obstructions[string range $lef [expr {$end + 1}] end]"
    close $file
    puts "wrote $out/$design.lef"
}
