# Repair after global routing

# Repair slew, capacitance and setup with global-route parasitics
# Hold is left to the routed design's repair, because each hold buffer placed
# here is routed again as it goes in (10 buffers in 16 minutes on this block).
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "Timing before repair, global-route parasitics"
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_design -verbose
set ::env(SETUP_SLACK_MARGIN) $::env(SFB_GRT_SETUP_MARGIN)
repair_timing_helper -setup
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

# Report and write the guides of the repaired routes
estimate_parasitics -global_routing
puts "Timing after repair, global-route parasitics"
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_guides $::env(RESULTS_DIR)/route.guide
