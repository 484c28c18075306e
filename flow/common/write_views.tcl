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

# Read the functional constraints without the input driver, which the timing model would add to every arc
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

source $platform/setRC.tcl
estimate_parasitics -placement

# Write the views
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
puts "wrote $out/${design}_$corner.lib"
if {$corner eq "WC"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    puts "wrote $out/$design.lef"
}
