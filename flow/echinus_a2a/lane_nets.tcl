# echinus_a2a lane nets

# Keep every PHY lane net a bare wire from the die pin to the partition pin above it. The pins face
# each other across the core margin, and a port buffer would sit below the partition row, so each
# of the 1,072 lane nets would cross the partition twice through its obstruction. Buffers already on
# a lane net are removed first, then the nets are kept from buffering and repair.
set block [ord::get_db_block]
set lane_ports [get_ports {p*_rx*_data[*] p*_rx*_valid p*_rx*_lclk p*_tx*_data[*] p*_tx*_valid p*_tx*_fclk}]

# Collect the buffers between each lane pin and its partition pin
set buffers {}
foreach port $lane_ports {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set seen {}
    while {$net ne "NULL" && [lsearch -exact $seen [$net getName]] < 0} {
        lappend seen [$net getName]
        set next "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            lappend buffers [$inst getName]
            foreach other [$inst getITerms] {
                if {[[$other getMTerm] getSigType] eq "SIGNAL" && $other ne $iterm && [$other getNet] ne "NULL"} {
                    set next [$other getNet]
                }
            }
        }
        set net $next
    }
}
set buffers [lsort -unique $buffers]

# Remove them by name, since remove_buffers without a list strips every buffer in the design
if {[llength $buffers]} {
    remove_buffers [get_cells $buffers]
}
puts "lane nets: removed [llength $buffers] buffers"

# Keep the lane nets bare from here on
set lane_nets {}
foreach port $lane_ports {
    lappend lane_nets [[[$block findBTerm [get_full_name $port]] getNet] getName]
}
set_dont_touch [get_nets $lane_nets]
puts "lane nets: [llength $lane_nets] kept bare"
