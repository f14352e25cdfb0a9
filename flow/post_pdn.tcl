# Supply checks

# Check that every instance's supply pins are on VDD or VSS
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        if {[$iterm getNet] eq "NULL"} {
            puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr floating
        }
    }
}
if {$floating > 0} {
    error "$floating supply pins are unconnected."
}

# Check each supply net for floating grid pieces and unreached macros
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
