# Timing repair after the tree

# Read the constraints again so that port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SFB_CONSTRAINTS_DIR)/flow.sdc
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
report_tns
report_wns
report_worst_slack -min
