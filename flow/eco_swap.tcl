# Routed design repair by threshold-voltage swaps

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(SFB_FLOW_DIR)/pre_global_route.tcl
set block [ord::get_db_block]

# Extract the routed wires and load them at both corners
# A swap changes no wire, so these parasitics stay exact for every step below.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_drt.spef
write_spef $spef
proc load_parasitics {} {
    global spef
    if {[sta::multi_scene]} {
        foreach scene [sta::scenes] {
            read_spef -corner $scene $spef
        }
    } else {
        read_spef $spef
    }
}
load_parasitics

proc swap_report {when} {
    puts "Timing $when, extracted parasitics"
    report_tns -digits 1
    report_wns -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}
swap_report "before the swaps"

# Note every cell's master and place
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Compare masters by size, pin shapes and obstructions on routing and cut layers
# The kit's threshold-voltage flavours differ only in their implant layers, so
# a swap between them keeps every wire and via of the routed design.
set footprints {}
proc master_footprint {master} {
    set key [list [$master getWidth] [$master getHeight]]
    foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
        lappend key [$mterm getName]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
                    lappend key [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
            lappend key [list obs [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $key
}
proc same_footprint {old new} {
    global footprints
    if {$old eq $new} {
        return 1
    }
    if {![dict exists $footprints "$old $new"]} {
        set db [ord::get_db]
        set new_master [$db findMaster $new]
        if {$new_master eq "NULL"} {
            return 0
        }
        dict set footprints "$old $new" [expr {[master_footprint [$db findMaster $old]] eq [master_footprint $new_master]}]
    }
    return [dict get $footprints "$old $new"]
}

# Swap cells on failing paths to other flavours
# Each cell on the data path of a failing endpoint is moved one flavour
# faster for setup or one slower for hold. A swap is kept when it raises the
# endpoint's slack and the other check's worst slack on the cell's outputs
# stays at or above 0, or does not fall where it was already below 0.
# The resizer's own repair is not used: its setup repair swaps pins and its
# hold repair adds buffers, and both change nets.
proc other_flavour {name direction} {
    if {$direction eq "max"} {
        set steps {_R _L _L _SL}
    } else {
        set steps {_SL _L _L _R}
    }
    foreach {from to} $steps {
        if {[string match "*$from" $name]} {
            return "[string range $name 0 end-[string length $from]]$to"
        }
    }
    return ""
}
proc worst_through {inst direction} {
    set worst 1e30
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_$direction]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
proc swap_paths {direction} {
    set other [expr {$direction eq "max" ? "min" : "max"}]
    set kept 0
    set tries 0
    for {set pass 1} {$pass <= 4} {incr pass} {
        # A swap drops the parasitics of the cell's nets, so each pass starts
        # from the extracted parasitics read again
        load_parasitics
        # Note the paths first, since a swap frees the path objects
        set paths {}
        foreach end [find_timing_paths -path_delay $direction -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
            set cells {}
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                set cell [get_cells -quiet -of_objects $pin]
                if {$cell ne "" && [get_property $pin direction] eq "output"} {
                    lappend cells [get_full_name $cell]
                }
            }
            lappend paths [list [get_full_name [get_property $end endpoint]] $cells]
        }
        set pass_kept 0
        foreach path $paths {
            lassign $path end_name cells
            set end_pin [get_pins -quiet $end_name]
            if {$end_pin eq ""} {
                set end_pin [get_ports $end_name]
            }
            foreach inst_name $cells {
                set cell [get_cells $inst_name]
                set master [get_property $cell ref_name]
                set flavour [other_flavour $master $direction]
                if {$flavour eq "" || [get_lib_cells -quiet */$flavour] eq "" || ![same_footprint $master $flavour]} {
                    continue
                }
                set slack_before [get_property $end_pin slack_$direction]
                set floor [expr {min(0.0, [worst_through $cell $other])}]
                incr tries
                replace_cell $inst_name $flavour
                set slack_after [get_property $end_pin slack_$direction]
                if {$slack_after > $slack_before && [worst_through $cell $other] >= $floor} {
                    incr pass_kept
                } else {
                    replace_cell $inst_name $master
                }
            }
        }
        incr kept $pass_kept
        puts "Swaps for $direction paths, pass $pass: [llength $paths] failing endpoints, $pass_kept cells swapped"
        if {$pass_kept == 0} {
            break
        }
    }
    puts "Swaps for $direction paths: $kept kept of $tries tried"
}

# Mend setup first, then hold, then slew
swap_paths max
load_parasitics
swap_report "after the setup swaps"
swap_paths min
load_parasitics
swap_report "after the hold swaps"

# Swap the drivers of nets over the slew limit to a faster flavour
# On the fourteenth run's routed design, 941 of the 1,026 pins over the slew
# limit at FF in sign-off were scan enables, on 44 nets, 40 of them driven by
# an RVT BUFx24 with 60 to 88 loads over 30 to 40 um (sign-off electrical
# check and the routed database). A faster flavour of a net's driver drives
# the same wire harder. A swap is kept when the worst slew at the net's loads
# falls and the worst setup and hold slack on the driver's outputs stay at or
# above 0, or do not fall where they were already below 0.
proc load_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}
proc slew_violator_nets {} {
    sta::with_output_to_variable text {
        report_check_types -max_slew -violators
    }
    set nets {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            dict set nets [get_full_name $net] $net
        }
    }
    return $nets
}
proc swap_slews {} {
    set kept 0
    set tries 0
    for {set pass 1} {$pass <= 3} {incr pass} {
        load_parasitics
        set nets [slew_violator_nets]
        set pass_kept 0
        dict for {name net} $nets {
            set net [get_nets $name]
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} {
                continue
            }
            set cell [get_cells -quiet -of_objects $driver]
            if {$cell eq ""} {
                continue
            }
            set inst_name [get_full_name $cell]
            set master [get_property $cell ref_name]
            set flavour [other_flavour $master max]
            if {$flavour eq "" || [get_lib_cells -quiet */$flavour] eq "" || ![same_footprint $master $flavour]} {
                continue
            }
            set slew_before [load_slew $net]
            set floor_max [expr {min(0.0, [worst_through $cell max])}]
            set floor_min [expr {min(0.0, [worst_through $cell min])}]
            incr tries
            replace_cell $inst_name $flavour
            set net [get_nets $name]
            set cell [get_cells $inst_name]
            if {[load_slew $net] < $slew_before && [worst_through $cell max] >= $floor_max \
                    && [worst_through $cell min] >= $floor_min} {
                incr pass_kept
            } else {
                replace_cell $inst_name $master
            }
        }
        incr kept $pass_kept
        puts "Swaps for slew, pass $pass: [dict size $nets] nets with pins over the limit, $pass_kept drivers swapped"
        if {$pass_kept == 0} {
            break
        }
    }
    puts "Swaps for slew: $kept kept of $tries tried"
}
swap_slews

# Check that no cell moved, appeared or left, and that every swap kept its footprint
set swapped 0
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend changed "$name added"
        continue
    }
    lassign [dict get $before $name] master location
    set master_now [[$inst getMaster] getName]
    if {$location ne [$inst getLocation]} {
        lappend changed "$name moved"
    } elseif {![same_footprint $master $master_now]} {
        lappend changed "$name $master to $master_now"
    } elseif {$master ne $master_now} {
        incr swapped
    }
}
if {[llength $before] / 2 != [llength [$block getInsts]]} {
    lappend changed "cell count [expr {[llength $before] / 2}] to [llength [$block getInsts]]"
}
if {[llength $changed] > 0} {
    puts "Changes that would need new wires: [llength $changed], the first: [lrange $changed 0 9]"
    error "the swap repair changed more than masters of one footprint"
}
puts "Swaps: $swapped cells changed master, no cell moved or added"

# Write the swaps for flow/eco_swap_apply.tcl
# The extraction above rewrites every net's wires in its own order, and on
# the thirteenth run the GDS streamed from a database written here lacked 27
# of its M2 wires and vias (sign-off LVS). The swaps are therefore applied to
# the router's database as it was written, in a run of their own.
set swap_list [open $::env(RESULTS_DIR)/5_2_eco_swaps.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [lindex [dict get $before $name] 0]
    set master_now [[$inst getMaster] getName]
    if {$master ne $master_now} {
        puts $swap_list [list $name $master $master_now]
    }
}
close $swap_list

load_parasitics
swap_report "after the swaps"
report_check_types -max_slew -max_capacitance -violators
