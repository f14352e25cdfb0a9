# Floorplan and scan check

# Read the flow settings, as ORFS prints them
set settings {}
set settings_file [open $::env(FLOORPLAN_SETTINGS)]
foreach line [split [read $settings_file] "\n"] {
    if {[regexp {^(\w+): ?(.*)$} $line -> name value]} {
        dict set settings $name [string trim $value]
    }
}
close $settings_file

proc setting {name} {
    global settings
    if {![dict exists $settings $name]} {
        error "Setting $name is missing from $::env(FLOORPLAN_SETTINGS)."
    }
    return [dict get $settings $name]
}

# Load the placed database, and apply a test edit if one is given
puts "Checking [file tail $::env(FLOORPLAN_ODB)]"
read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]

# Stitch the chains of a database from before the clock stage
# The flow stitches at the clock stage, so a placed database gets the same
# script here and its chains are traced below.
set stitched_here 0
if {[setting SFB_SCAN]} {
    set stitched_here 1
    foreach inst [$block getInsts] {
        set si [$inst findITerm SI]
        if {$si ne "NULL" && [$si getNet] ne "NULL"} {
            set stitched_here 0
            break
        }
    }
    if {$stitched_here} {
        puts "Stitching the chains with [file tail [setting SFB_SCAN_STITCH]], as the clock stage does"
        source [setting SFB_SCAN_STITCH]
    }
}

if {[info exists ::env(FLOORPLAN_EDIT)] && $::env(FLOORPLAN_EDIT) ne ""} {
    puts "Applying [file tail $::env(FLOORPLAN_EDIT)]"
    source $::env(FLOORPLAN_EDIT)
}

set results {}
proc report {check problems summary} {
    global results
    if {[llength $problems] == 0} {
        puts "PASS $check: $summary"
        dict set results $check 1
    } else {
        foreach problem [lrange $problems 0 19] {
            puts "  $check: $problem"
        }
        if {[llength $problems] > 20} {
            puts "  $check: and [expr {[llength $problems] - 20}] more"
        }
        puts "FAIL $check: [llength $problems] problems"
        dict set results $check 0
    }
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc near {a b {tolerance 0.001}} {
    return [expr {abs($a - $b) <= $tolerance}]
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $core core_left core_bottom core_right core_top

# Collect macros, taps and standard cells
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}
              || [string match TAPCELL* [$master getName]]} {
        continue
    } else {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}

# Check the outline
set problems {}
lassign $die die_left die_bottom die_right die_top
set ratio [expr {($die_right - $die_left) / ($die_top - $die_bottom)}]
if {abs($ratio - 1.5) > 0.015} {
    lappend problems [format "die is %.3f times wider than tall, not 1.5" $ratio]
}
foreach {name actual} [list DIE_AREA $die CORE_AREA $core] {
    foreach want [setting $name] have $actual {
        if {![near $want $have]} {
            lappend problems "$name is [setting $name] in the settings but $actual in the database"
            break
        }
    }
}
report outline $problems [format "die %.3f x %.3f um, core %.3f x %.3f um" \
    [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] \
    [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]

# Check utilization of the free core area
# The target holds for the routed design, whose cells include scan flops, the
# clock tree and every repair and hold buffer. An earlier database may only
# lie below the target's upper bound.
set problems {}
set free_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) - $macro_area}]
set placed_util [expr {$cell_area / $free_area}]
set stat_file [open [file join [setting REPORTS_DIR] synth_stat.txt]]
set stat [read $stat_file]
close $stat_file
set synth_area 0.0
foreach line [split $stat "\n"] {
    if {[regexp {^\s+\d+\s+([0-9.eE+]+)\s+\S+_ASAP7_75t_\S+$} $line -> area]} {
        set synth_area [expr {$synth_area + $area}]
    }
}
if {$synth_area == 0.0} {
    error "No standard cells in synth_stat.txt."
}
set synth_util [expr {$synth_area / $free_area}]
set target [setting SFB_UTILIZATION]

# Tell a routed database by its signal wires
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed && abs($placed_util - $target) > 0.02} {
    lappend problems [format "routed utilization is %.1f%%, the outline was sized for %.1f%%" \
        [expr {100 * $placed_util}] [expr {100 * $target}]]
}
if {!$routed && $placed_util > $target + 0.02} {
    lappend problems [format "placed utilization is %.1f%%, above %.1f%% before routing" \
        [expr {100 * $placed_util}] [expr {100 * ($target + 0.02)}]]
}
report utilization $problems [format "%.1f%% synthesized, %.1f%% %s (%.0f um2 of cells in %.0f um2)" \
    [expr {100 * $synth_util}] [expr {100 * $placed_util}] [expr {$routed ? "routed" : "placed, not routed"}] \
    $cell_area $free_area]

# Sort the RAMs by master and by the index in their names
set rams {}
foreach inst $macros {
    set master_name [[$inst getMaster] getName]
    if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
        set index -1
    }
    dict set rams $master_name $index $inst
}

# Check macro positions and orientations
# fakeram pins all sit on the west edge in R0, so R0 faces the pins west and
# MY east. A vertical flip would take the pins off the M4 track grid.
set problems {}
proc pin_side {inst} {
    return [expr {[$inst getOrient] eq "R0" ? "west" : [$inst getOrient] eq "MY" ? "east" : "none"}]
}
foreach inst $macros {
    set name [$inst getName]
    lassign [box_um [$inst getBBox]] left bottom right top
    if {![$inst isFixed]} {
        lappend problems "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend problems "$name is in orientation [$inst getOrient]"
    }
    if {$left < $core_left - 0.001 || $bottom < $core_bottom - 0.001 || $right > $core_right + 0.001 || $top > $core_top + 0.001} {
        lappend problems "$name lies outside the core"
    }
    if {abs($bottom / 0.048 - round($bottom / 0.048)) > 0.001} {
        lappend problems "$name is off the M4 track grid (y $bottom)"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} {
            continue
        }
        lassign [box_um [$other getBBox]] other_left other_bottom other_right other_top
        if {$left < $other_right - 0.001 && $other_left < $right - 0.001 && $bottom < $other_top - 0.001 && $other_bottom < $top - 0.001} {
            lappend problems "$name overlaps [$other getName]"
        }
    }
}
set tag_rams [expr {[dict exists $rams fakeram7_64x256] ? [dict get $rams fakeram7_64x256] : {}}]
set line_rams [expr {[dict exists $rams fakeram_256x64] ? [dict get $rams fakeram_256x64] : {}}]
if {[lsort -integer [dict keys $tag_rams]] ne {0 1}} {
    lappend problems "expected tag RAMs 0 and 1, found [dict keys $tag_rams]"
}
if {[lsort -integer [dict keys $line_rams]] ne {0 1 2 3 4 5 6 7}} {
    lappend problems "expected line RAMs 0 to 7, found [dict keys $line_rams]"
}
set tag_east $core_left
dict for {index inst} $tag_rams {
    lassign [box_um [$inst getBBox]] left bottom right top
    set tag_east [expr {max($tag_east, $right)}]
    if {[pin_side $inst] ne "west"} {
        lappend problems "tag RAM $index has its pins [pin_side $inst], not west"
    }
    set setback [expr {$left - $core_left}]
    if {$setback < 15 || $setback > 25} {
        lappend problems [format "tag RAM %d stands %.2f um from the west core edge, not about 20" $index $setback]
    }
    if {$index == 0 && ![near $top $core_top]} {
        lappend problems "tag RAM 0 is not flush with the north core edge"
    }
    if {$index == 1 && ![near $bottom $core_bottom]} {
        lappend problems "tag RAM 1 is not flush with the south core edge"
    }
}
dict for {index inst} $line_rams {
    lassign [box_um [$inst getBBox]] left bottom right top
    if {$index < 4 && ![near $top $core_top]} {
        lappend problems "line RAM $index is not flush with the north core edge"
    }
    if {$index >= 4 && ![near $bottom $core_bottom]} {
        lappend problems "line RAM $index is not flush with the south core edge"
    }
    if {$left < $tag_east} {
        lappend problems "line RAM $index is not east of the tag RAMs"
    }
}

# Check that each line RAM's pins face a partner across a channel
set channels {}
dict for {index inst} $line_rams {
    set side [pin_side $inst]
    lassign [box_um [$inst getBBox]] left bottom right top
    set partner ""
    set distance 1e9
    dict for {other_index other} $line_rams {
        lassign [box_um [$other getBBox]] other_left other_bottom other_right other_top
        if {$other eq $inst || ![near $other_bottom $bottom]} {
            continue
        }
        set gap [expr {$side eq "east" ? $other_left - $right : $left - $other_right}]
        if {$gap > -0.001 && $gap < $distance} {
            set distance $gap
            set partner $other_index
        }
    }
    if {$partner eq "" || [pin_side [dict get $line_rams $partner]] ne [expr {$side eq "east" ? "west" : "east"}]} {
        lappend problems "line RAM $index faces its pins $side, and no RAM there faces back"
    } elseif {$distance < 8 || $distance > 12} {
        lappend problems [format "line RAMs %d and %s have a pin channel of %.2f um, not about 10" $index $partner $distance]
    } elseif {$side eq "east"} {
        lappend channels [list [expr {$right}] $bottom [expr {$right + $distance}] $top]
    }
}
report macros $problems "[llength $macros] RAMs placed, [llength $channels] pin channels"

# Check keep-outs around macros and in the pin channels
# Rows stop short of each macro by the halo. Global placement still spills
# cells into halos and onto macros until legalization, so cells are held to
# the halo only once every cell sits on a row.
set problems {}
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set macro_boxes {}
foreach inst $macros {
    lassign [box_um [$inst getBBox]] left bottom right top
    lappend macro_boxes [list [$inst getName] $left $bottom $right $top]
}
proc overlaps {a b {margin_x 0} {margin_y 0}} {
    lassign $a a_left a_bottom a_right a_top
    lassign $b b_left b_bottom b_right b_top
    return [expr {$a_left < $b_right + $margin_x - 0.01 && $b_left - $margin_x < $a_right - 0.01
                  && $a_bottom < $b_top + $margin_y - 0.01 && $b_bottom - $margin_y < $a_top - 0.01}]
}
foreach row [$block getRows] {
    set row_box [box_um [$row getBBox]]
    foreach macro_box $macro_boxes {
        if {[overlaps $row_box [lrange $macro_box 1 4] $halo_x $halo_y]} {
            lappend problems "row [$row getName] runs into the halo of [lindex $macro_box 0]"
        }
    }
}
set legal 1
set row_height 0.27
foreach inst $cells {
    lassign [box_um [$inst getBBox]] left bottom right top
    if {abs(($bottom - $core_bottom) / $row_height - round(($bottom - $core_bottom) / $row_height)) > 0.001} {
        set legal 0
        break
    }
}
set in_halo 0
set in_channel 0
foreach inst $cells {
    if {![$inst isPlaced]} {
        lappend problems "[$inst getName] is not placed"
        continue
    }
    set cell_box [box_um [$inst getBBox]]
    lassign $cell_box left bottom right top
    set x [expr {($left + $right) / 2}]
    set y [expr {($bottom + $top) / 2}]
    foreach macro_box $macro_boxes {
        lassign $macro_box macro_name box_left box_bottom box_right box_top
        if {[overlaps $cell_box [lrange $macro_box 1 4] $halo_x $halo_y]} {
            incr in_halo
            if {$legal} {
                lappend problems "[$inst getName] lies inside the halo of $macro_name"
            }
        }
    }
    foreach channel $channels {
        lassign $channel box_left box_bottom box_right box_top
        if {$x > $box_left && $x < $box_right && $y > $box_bottom && $y < $box_top} {
            incr in_channel
        }
    }
}
foreach channel $channels {
    set covered 0
    foreach blockage [$block getBlockages] {
        lassign [box_um [$blockage getBBox]] left bottom right top
        if {[$blockage isSoft] && $left <= [lindex $channel 0] + 0.5 && $right >= [lindex $channel 2] - 0.5
            && $bottom <= [lindex $channel 1] + 0.5 && $top >= [lindex $channel 3] - 0.5} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend problems "pin channel at [format %.2f [lindex $channel 0]] um has no soft placement blockage"
    }
}
if {$in_channel > 0.02 * [llength $cells]} {
    lappend problems "$in_channel cells sit in pin channels"
}
report keepouts $problems [format "rows clear a %s x %s um halo, %d cells in halos (%s), %d in pin channels" \
    $halo_x $halo_y $in_halo [expr {$legal ? "legalized" : "before legalization"}] $in_channel]

# Read the pin order
proc expand_pins {words} {
    set names {}
    foreach word $words {
        if {[regexp {^(.+)\[(\d+):(\d+)\]$} $word -> base high low]} {
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend names "$base\[$bit\]"
            }
        } else {
            lappend names $word
        }
    }
    return $names
}
set order_file [open [setting SFB_PIN_ORDER]]
set spans {}
foreach line [split [read $order_file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} {
        lappend spans [list [lindex $line 0] [lindex $line 1] [lindex $line 2] [expand_pins [lrange $line 3 end]]]
    }
}
close $order_file

# Check pin edges, spans, layers and order
set problems {}
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set listed {}
set pin_count 0
foreach span $spans {
    lassign $span edge start end names
    set length [expr {$edge in {west east} ? $die_height : $die_width}]
    set low [expr {min($start, $end) * $length - 0.5}]
    set high [expr {max($start, $end) * $length + 0.5}]
    set previous ""
    foreach name $names {
        dict set listed $name 1
        set term [$block findBTerm $name]
        if {$term eq "NULL"} {
            lappend problems "$name is in the pin order but not in the design"
            continue
        }
        set pins [$term getBPins]
        if {[llength $pins] != 1} {
            lappend problems "$name has [llength $pins] pins"
            continue
        }
        set pin [lindex $pins 0]
        set boxes [$pin getBoxes]
        if {[llength $boxes] == 0 || [$pin getPlacementStatus] in {NONE UNPLACED}} {
            lappend problems "$name is not placed"
            continue
        }
        set box [lindex $boxes 0]
        set layer [[$box getTechLayer] getName]
        lassign [box_um $box] left bottom right top
        set x [expr {($left + $right) / 2}]
        set y [expr {($bottom + $top) / 2}]
        switch $edge {
            west  { set on_edge [near $left $die_left];   set along $y; set want M4 }
            east  { set on_edge [near $right $die_right]; set along $y; set want M4 }
            south { set on_edge [near $bottom $die_bottom]; set along $x; set want M5 }
            north { set on_edge [near $top $die_top];     set along $x; set want M5 }
        }
        if {!$on_edge} {
            lappend problems "$name is not on the $edge edge"
        } elseif {$along < $low || $along > $high} {
            lappend problems [format "%s lies at %.2f um, outside its span of the %s edge" $name $along $edge]
        }
        if {$layer ne $want} {
            lappend problems "$name is on $layer, not $want"
        }
        if {$previous ne "" && (($end > $start && $along <= $previous) || ($end < $start && $along >= $previous))} {
            lappend problems "$name is out of order on the $edge edge"
        }
        set previous $along
        incr pin_count
    }
}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && ![dict exists $listed [$term getName]]} {
        lappend problems "[$term getName] is missing from the pin order"
    }
}
report pins $problems "$pin_count pins on their edges, in order"

# Check routing layers and supply pins
set problems {}
if {[setting MIN_ROUTING_LAYER] ne "M2" || [setting MAX_ROUTING_LAYER] ne "M7"} {
    lappend problems "signals route on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], not M2 to M7"
}
set top_signal [[[ord::get_db] getTech] findLayer [setting MAX_ROUTING_LAYER]]
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$term getSigType] in {POWER GROUND}} {
                if {[$layer getName] ne "M9"} {
                    lappend problems "supply pin [$term getName] is on [$layer getName], not M9"
                }
            } elseif {[$layer getRoutingLevel] > [$top_signal getRoutingLevel]} {
                lappend problems "[$term getName] is on [$layer getName], above [setting MAX_ROUTING_LAYER]"
            }
        }
    }
}
# Walk each signal net's routed wire. The decoder's layer is the one of the
# path, segment point or patch that the last opcode began or added.
set layer_ops [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
    $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE \
    $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_RECT]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while 1 {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op in $layer_ops} {
            set layer [$decoder getLayer]
            if {[$layer getRoutingLevel] > [$top_signal getRoutingLevel]} {
                lappend problems "[$net getName] is routed on [$layer getName]"
                break
            }
        }
    }
}
foreach supply {VDD VSS} {
    if {[$block findBTerm $supply] eq "NULL"} {
        lappend problems "the block has no $supply pin"
    }
}
report layers $problems "signals on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], supply pins on M9"

# Trace the scan chains from scan_in to scan_out
# A chain passes through buffers and lockup latches between flops. It must not
# end on a synchronizer's first stage, whose value is not yet settled.
proc next_hop {net} {
    set hops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        set pin_name [[$iterm getMTerm] getName]
        if {[string match SDF* $master_name] && $pin_name eq "SI"} {
            lappend hops [list flop $inst [[$inst findITerm QN] getNet]]
        } elseif {[string match DLL* $master_name] && $pin_name eq "D"} {
            lappend hops [list lockup $inst [[$inst findITerm Q] getNet]]
        } elseif {[regexp {^(BUF|HB)} $master_name]} {
            lappend hops [list buffer $inst [[$inst getFirstOutput] getNet]]
        }
    }
    return $hops
}

# Tell whether a net leads on to a scan input or a scan port through buffers
# Repair strings up to a few dozen buffers on a chain's long hops, such as the
# wire from the last flop to its port.
proc leads_to_scan {net depth} {
    if {$net eq "NULL" || $depth > 64} {
        return 0
    }
    foreach term [$net getBTerms] {
        if {[string match scan_out* [$term getName]]} {
            return 1
        }
    }
    foreach hop [next_hop $net] {
        lassign $hop kind inst next
        if {$kind ne "buffer" || [leads_to_scan $next [expr {$depth + 1}]]} {
            return 1
        }
    }
    return 0
}

set problems {}
set chain_summary {}
if {[setting SFB_SCAN]} {
    set scan_flops {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            dict set scan_flops $inst 0
        }
    }
    set lengths {}
    for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set out_term [$block findBTerm "scan_out\[$chain\]"]
        set length 0
        set last ""
        set steps 0
        while {$net ne "NULL" && [lsearch -exact [$net getBTerms] $out_term] < 0 && $steps < 1000000} {
            set hops [next_hop $net]
            set flops [lsearch -all -inline -index 0 $hops flop]
            set onward $flops
            if {[llength $flops] == 0} {
                foreach hop $hops {
                    if {[lindex $hop 0] eq "lockup" || [leads_to_scan [lindex $hop 2] 0]} {
                        lappend onward $hop
                    }
                }
            }
            if {[llength $flops] > 1 || [llength $onward] != 1} {
                lappend problems "chain $chain forks or stops at net [$net getName]"
                set net NULL
                break
            }
            lassign [lindex $onward 0] kind inst net
            if {$kind eq "flop"} {
                incr length
                set last [$inst getName]
                dict incr scan_flops $inst
            }
            incr steps
        }
        if {$net eq "NULL"} {
            lappend problems "chain $chain does not reach scan_out\[$chain\]"
        }
        if {[regexp {sync[^.]*\.stage1} $last]} {
            lappend problems "chain $chain ends on synchronizer stage $last"
        }
        lappend lengths $length
    }
    if {[llength $lengths] != 8} {
        lappend problems "found [llength $lengths] chains, not 8"
    }
    dict for {inst count} $scan_flops {
        if {$count != 1} {
            lappend problems "[$inst getName] is on $count chains"
        }
    }
    if {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        lappend problems "chain lengths $lengths differ by more than one"
    }
    set chain_summary "[dict size $scan_flops] scan flops in chains of $lengths"
    if {$stitched_here} {
        append chain_summary ", stitched by this check"
    }
} else {
    set chain_summary "scan is off in the settings"
}
report chains $problems $chain_summary

# Summarize
set failed [llength [lsearch -all [dict values $results] 0]]
puts "Floorplan check: [expr {[dict size $results] - $failed}] of [dict size $results] checks passed"
if {$failed > 0} {
    exit 1
}
