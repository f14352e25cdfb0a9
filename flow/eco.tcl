# Routed design repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(SFB_FLOW_DIR)/pre_global_route.tcl
set block [ord::get_db_block]

# Extract the routed wires and load them at both corners
# The kit's extraction rules have one corner, so the slow and the fast
# corner read the same parasitics with their own cell delays.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_drt.spef
read_spef -corner slow $::env(RESULTS_DIR)/5_2_route_drt.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_2_route_drt.spef

proc eco_report {when} {
    puts "Timing $when, extracted parasitics"
    report_tns -digits 1
    report_wns -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
eco_report "before repair"

# Note every cell's master and place, and every net's pins
# Pin swaps and removed buffers change a net's pins without moving a cell, so
# the pins are compared as well.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# A cell whose master changed to one with the same size, pins and routing
# obstructions, as in a threshold-voltage swap, keeps its wires: the kit's
# threshold-voltage flavours differ only in their implant layers.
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
        dict set footprints "$old $new" [expr {[master_footprint [$db findMaster $old]] eq [master_footprint [$db findMaster $new]]}]
    }
    return [dict get $footprints "$old $new"]
}

# A cell is kept when it stands where it stood with the same footprint
proc cell_kept {inst {moved_ok 0}} {
    global before
    set name [$inst getName]
    if {![dict exists $before $name]} {
        return 0
    }
    lassign [dict get $before $name] master location
    if {!$moved_ok && $location ne [$inst getLocation]} {
        return 0
    }
    return [same_footprint $master [[$inst getMaster] getName]]
}

# Repair slew, capacitance, setup and hold
# Hold gets 5 ps beyond the constraints' uncertainty, because the sign-off's
# extraction sets its own via resistances. Setup gets no margin.
global_route -start_incremental
repair_design -verbose
set ::env(SETUP_SLACK_MARGIN) 0
set ::env(HOLD_SLACK_MARGIN) 5
repair_timing_helper -setup
repair_timing_helper -hold

# Split the scan enable nets that repair_design leaves over the slew limit
# On the seventh run's routed database, 23 nets of the scan enable tree, each
# a BUFx24 driving 60 to 75 scan flops spread over a region, still drove
# their loads above 320 ps after repair_design, which sized their drivers but
# did not split them. Each such net's loads are sorted along the longer side
# of their spread and cut into groups of at most SFB_ECO_SPLIT_FANOUT (20
# unless set), and each group gets a BUFx12 at its centre.
source $::env(SFB_FLOW_DIR)/split_nets.tcl
proc sfb_split_slow_nets {limit group_size} {
    set nets {}
    foreach pin [get_pins -quiet */SE] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $limit} {
            continue
        }
        set net [get_nets -of_objects $pin]
        dict set nets [get_full_name $net] $net
    }
    set buffers 0
    dict for {name net} $nets {
        incr buffers [sfb_split_net $name $group_size BUFx12_ASAP7_75t_R eco_split [expr {$buffers + 1}]]
    }
    puts "ECO: [dict size $nets] scan enable nets over $limit ps split with $buffers buffers"
}
set split_fanout [expr {[env_var_exists_and_non_empty SFB_ECO_SPLIT_FANOUT] ? $::env(SFB_ECO_SPLIT_FANOUT) : 20}]
sfb_split_slow_nets 320 $split_fanout

# Legalize the new and resized cells alone
# Every other cell is locked while the legalizer runs, so that its wires
# stay valid.
set locked {}
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[cell_kept $inst 1]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } else {
        incr changed_cells
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Drop the wires of every net whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[cell_kept $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} {
        continue
    }
    if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net]} {
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] && [cell_kept $inst]} {
        incr swapped
    }
}
puts "ECO: $changed_cells new or resized cells, $swapped cells swapped to a master of the same footprint, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Hold the routed wires of every other net
# The router routes every net that has a guide, and wires already in the
# database stay beside the new ones: on this design's routed database that gave
# 2,951,113 violations a third of the way through the first round. So each
# net that keeps its wires becomes, while the router runs, a special net with
# its shapes as special wires and without pins, guides or ordinary wire; the
# router then sees those shapes as fixed and routes the changed nets alone.
# Afterwards each held net gets its pins and its own wire back. Nets that
# reach a port are routed again rather than held, since the router stops on a
# port without a net. A held wire within SFB_ECO_CLEARANCE_UM of a new or
# changed cell, on M1 to M3, is routed again too, so that the new cells' pins
# can be reached.
set dbu [$block getDbUnitsPerMicron]
set clearance_um [expr {[env_var_exists_and_non_empty SFB_ECO_CLEARANCE_UM] ? $::env(SFB_ECO_CLEARANCE_UM) : 0.3}]
set clearance [expr {round($clearance_um * $dbu)}]
set bucket [expr {2 * $dbu}]
set near_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[cell_kept $inst]} {
        continue
    }
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    lassign $area ax0 ay0 ax1 ay1
    for {set bx [expr {$ax0 / $bucket}]} {$bx <= $ax1 / $bucket} {incr bx} {
        for {set by [expr {$ay0 / $bucket}]} {$by <= $ay1 / $bucket} {incr by} {
            dict lappend near_cells "$bx,$by" $area
        }
    }
}
set pin_layers {M1 M2 M3}

proc wire_shapes {wire} {
    set shapes {}
    set path_itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set point [$path_shape cget -point]
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list via $via [$point getX] [$point getY]]
            } else {
                lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $shapes
}

proc near_changed_cell {shapes} {
    upvar near_cells near_cells bucket bucket pin_layers pin_layers
    foreach shape $shapes {
        lassign $shape kind layer x0 y0 x1 y1
        if {$kind ne "rect" || [$layer getName] ni $pin_layers} {
            continue
        }
        for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
            for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
                if {![dict exists $near_cells "$bx,$by"]} {
                    continue
                }
                foreach area [dict get $near_cells "$bx,$by"] {
                    lassign $area ax0 ay0 ax1 ay1
                    if {$x0 < $ax1 && $x1 > $ax0 && $y0 < $ay1 && $y1 > $ay0} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

set held {}
set held_shapes 0
set near_nets 0
set port_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} {
        continue
    }
    if {[llength [$net getBTerms]] > 0} {
        odb::dbWire_destroy [$net getWire]
        incr port_nets
        continue
    }
    set wire [$net getWire]
    set shapes [wire_shapes $wire]
    if {[near_changed_cell $shapes]} {
        odb::dbWire_destroy $wire
        incr near_nets
        continue
    }
    set special_wire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
        odb::dbSBox_create $special_wire {*}[lrange $shape 1 end] NONE
    }
    incr held_shapes [llength $shapes]
    $wire detach
    set iterms [$net getITerms]
    foreach iterm $iterms {
        $iterm disconnect
    }
    $net setSpecial
    $net clearGuides
    lappend held [list $net $wire $special_wire $iterms]
}
puts "ECO: [llength $held] nets held with $held_shapes shapes; routed again: [dict size $touched] changed, $near_nets near a changed cell, $port_nets at a port"

# Route the changed nets with the flow's router settings
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

# Give the held nets their pins and wires back
foreach entry $held {
    lassign $entry net wire special_wire iterms
    odb::dbSWire_destroy $special_wire
    $net clearSpecial
    foreach iterm $iterms {
        $iterm connect $net
    }
    $wire attach $net
}
puts "ECO: wires given back to [llength $held] nets"
if {![design_is_routed]} {
    error "The repaired design has unrouted nets."
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Report after repair
# The sign-off extracts the final design again, so SFB_ECO_REPORT=0 leaves
# the closing extraction and report out; the database is written first
# either way.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
if {![env_var_exists_and_non_empty SFB_ECO_REPORT] || $::env(SFB_ECO_REPORT)} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_2_route.spef
    read_spef -corner slow $::env(RESULTS_DIR)/5_2_route.spef
    read_spef -corner fast $::env(RESULTS_DIR)/5_2_route.spef
    eco_report "after repair"
} else {
    puts "ECO: no extraction after repair (SFB_ECO_REPORT=0)"
}
