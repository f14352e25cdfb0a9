# Flow constraints

# Leave scan_en and test_mode free so that shift paths get hold repair
set sfb_scan_free 1
source $::env(SFB_CONSTRAINTS_DIR)/func.sdc
