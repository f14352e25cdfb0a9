# Flow constraints

# Leave scan_en and test_mode free so that shift paths get hold repair
set sfb_scan_free 1
source $::env(SFB_CONSTRAINTS_DIR)/func.sdc

# Bound scan_in to the reg_clk chain heads by 2.0 ns
# With scan_en free, the flow times scan_in into the first flop of the chain
# that starts in the reg_clk domain. Its budget counts from the mean clk
# arrival, which the 1.0 ns crossing bound cannot absorb, and the sign-off
# modes time this pin only in the shift mode.
set_max_delay 2000 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks reg_clk]
