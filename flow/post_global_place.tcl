# Scan chain stitching

if {$::env(SFB_SCAN)} {
    source $::env(SFB_FLOW_DIR)/scan_stitch.tcl
    estimate_parasitics -placement
}
