# Scan flop swap

if {$::env(SFB_SCAN)} {
    source $::env(SFB_FLOW_DIR)/scan_swap.tcl
}
