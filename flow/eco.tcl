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

# Note every cell's master and place
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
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
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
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
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: $changed_cells new or resized cells, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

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
if {![design_is_routed]} {
    error "The repaired design has unrouted nets."
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Report after repair
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route.spef
read_spef -corner slow $::env(RESULTS_DIR)/5_2_route.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_2_route.spef
eco_report "after repair"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
