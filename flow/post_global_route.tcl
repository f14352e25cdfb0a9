# Repair after global routing

proc sfb_grt_report {when} {
    estimate_parasitics -global_routing
    puts "Timing $when, global-route parasitics"
    report_tns -digits 1
    report_wns -digits 1
    report_worst_slack -min -digits 1
}

# Repair slew, capacitance and setup with the first global routes
# The incremental routes may leave overflow, which the full route below
# takes up with its rip-up rounds. On the tenth run the first incremental
# route stopped the stage with GRT-0116 after the repair's 185 buffers and 17
# clones, while the full route before it had none. Overflow left after the
# last route is written to its congestion report, and the detailed routing
# stage refuses to start on it.
set_propagated_clock [all_clocks]
sfb_grt_report "before repair"
global_route -start_incremental
repair_design -verbose
set ::env(SETUP_SLACK_MARGIN) $::env(SFB_GRT_SETUP_MARGIN)
repair_timing_helper -setup
detailed_placement
global_route -end_incremental -allow_congestion
sfb_grt_report "after the first repair, incremental routes"

# Route the repaired design again in full and repair against those routes
# The incremental routes read setup 52 ps better than a full global route of
# the same repaired placement (-6.4 against -58.5 ps), and the routed design
# missed by 92.1 ps, so the second repair works from a full route, with a
# margin for the 34 ps that remained between that route and extraction.
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
sfb_grt_report "after a full global route of the repaired design"

# Repair setup again, then hold
# Hold is repaired here, before detailed routing, so that the routed design's
# repair adds few cells: on the sixth run it added 2,438 hold buffers after
# routing, and routing them beside the wires that stayed did not converge.
# Each hold buffer goes in with its own incremental route (1,441 buffers to
# the 5 ps margin took 16 minutes on the sixth run's global-route database).
global_route -start_incremental
repair_design -verbose
set ::env(SETUP_SLACK_MARGIN) $::env(SFB_GRT_SETUP_MARGIN_FULL)
repair_timing_helper -setup
set setup_before_hold [sta::worst_slack -max]
set ::env(SETUP_SLACK_MARGIN) 0
set ::env(HOLD_SLACK_MARGIN) $::env(SFB_GRT_HOLD_MARGIN)
repair_timing_helper -hold
detailed_placement
check_placement -verbose
set congestion_report $::env(REPORTS_DIR)/congestion_post_repair.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report

# Repair setup once more when the hold repair's routes cost it
# On the final revision setup read -57.7 ps after the setup repair and
# -218.4 ps once the hold buffers were routed, on scheduler paths that the
# setup repair had not reached. The pass runs only when setup fell by more
# than SFB_GRT_SETUP_SLIP, so a design that keeps its setup is not changed.
estimate_parasitics -global_routing
set setup_after_hold [sta::worst_slack -max]
puts [format "Setup %.1f ps after the setup repair, %.1f ps after the hold repair's routes" \
    $setup_before_hold $setup_after_hold]
if {$setup_before_hold - $setup_after_hold > $::env(SFB_GRT_SETUP_SLIP)} {
    puts "Repairing setup again"
    global_route -start_incremental
    set ::env(SETUP_SLACK_MARGIN) $::env(SFB_GRT_SETUP_MARGIN_FULL)
    repair_timing_helper -setup
    detailed_placement
    check_placement -verbose
    file delete -force $congestion_report
    global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
}

# Report and write the guides of the repaired routes
sfb_grt_report "after repair"
report_worst_slack -max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_guides $::env(RESULTS_DIR)/route.guide
