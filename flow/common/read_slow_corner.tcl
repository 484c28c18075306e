# Slow corner cells and views

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the LVT and SLVT cells at SS, then the macros' and partitions' views
foreach flavour {L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*] 0]
    }
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_*.lib] 0]
}
foreach lib [split $::env(EXTRA_LIBS)] {
    read_liberty $lib
}
read_db $::env(PLACED_DB)
