# Cells the flow must keep

set block [ord::get_db_block]

# Keep the forwarded-clock buffers, because the clock tree taps tx_fclk from them by hand
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [$block findBTerm [get_full_name $source]]
        if {$port eq "NULL" || [$port getIoType] ne "OUTPUT"} {
            continue
        }
        foreach iterm [[$port getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                puts "keep [[$iterm getInst] getName] driving [$port getName]"
                [$iterm getInst] setDoNotTouch 1
            }
        }
    }
}
