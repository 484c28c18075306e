# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

# Replace every DFFHQN with the SDFH of the same drive and flavour, keeping its name
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
    }

    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    incr swapped
}

# Check that no unscanned flop is left
set plain {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    error "[llength $plain] registers have no scan flop: [lrange $plain 0 9]"
}
puts "scan swap: $swapped flops now SDFH"
