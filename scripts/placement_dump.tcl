# Placement dump for the layout picture

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_DUMP) w]

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc box_text {box} {
    return "[microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

# Write the outline
puts $out "die [box_text [$block getDieArea]]"
puts $out "core [box_text [$block getCoreArea]]"

# Write instances, blockages and signal pins
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set kind tap
    } else {
        set kind cell
    }
    puts $out "$kind [box_text [$inst getBBox]] [$inst getName] [$inst getOrient]"
}
foreach blockage [$block getBlockages] {
    puts $out "blockage [box_text [$blockage getBBox]]"
}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            puts $out "pin [box_text $box] [$term getName]"
        }
    }
}
close $out
puts "Wrote [file tail $::env(PICTURE_DUMP)]"
