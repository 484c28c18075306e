# echinus_a2a power grid

# Supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
source $::env(FLOW_SCRIPTS)/connect_supplies.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

# Top logic: rails on M1, straps on M5 and M6, and the mesh on M7 to M9
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
# M8 and M9 straps are 2 um wide, the deck's maximum, and 1 um apart, the deck's spacing for edges
# over 1 um long. top-signoff-2 read 30 mV of static drop on VSS with one 1.6 um strap of each rail
# every 20 um on M9 and every 21.6 um on M8, worst at the SRAMs on the die's east and west edges
# and under the reduction unit, 20 to 35 um from the nearest pad of its rail.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 2.0
# A pair of M9 straps every 10 um puts two straps of each rail under every 16 um pad: the bumps of
# each rail are 40 um apart, VDD at x = 20 + 40n um and VSS at x = 40 + 40n um, and the straps'
# centres lie at x = 13 + 10n um (VSS) and x = 16 + 10n um (VDD), 3 to 7 um from a pad's centre.
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 10.0 -offset 11.92
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7 and between M8 and M9 break the kit's cut spacing, so their pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: M7 straps join their M6 pins to the mesh
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells a2a_port -halo {2 2 2 2}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# SRAMs: M5 straps over their M4 supply pins
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_128x64} -halo {2 2 2 2}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 0.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
