# Functional mode

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan and test off. The flow SDC sets sfb_scan_free to leave both
# inputs live, so that placement and the tree also repair hold on shift paths.
if {![info exists sfb_scan_free]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
# The RAMs have one typical view for every corner, so they get twice the margin.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Fabric, west edge
set fabric_inputs [get_ports {fab_req_valid fab_req_addr[*] fab_req_target[*] fab_req_class fab_req_last fab_req_data[*] fab_wr_ready}]
set fabric_outputs [get_ports {fab_req_ready fab_wr_valid fab_wr_addr[*] fab_wr_last fab_wr_data[*]}]
set_input_delay {*}$core_clock -max 500 $fabric_inputs
set_input_delay {*}$core_clock -min 0 $fabric_inputs
set_output_delay {*}$core_clock -max 500 $fabric_outputs
set_output_delay {*}$core_clock -min 0 $fabric_outputs

# Die-to-die adapter, east edge
set adapter_inputs [get_ports {d2d_tx_ready d2d_rx_valid d2d_rx_data[*]}]
set adapter_outputs [get_ports {d2d_tx_valid d2d_tx_start d2d_tx_data[*]}]
set_input_delay {*}$core_clock -max 350 $adapter_inputs
set_input_delay {*}$core_clock -min 0 $adapter_inputs
set_output_delay {*}$core_clock -max 350 $adapter_outputs
set_output_delay {*}$core_clock -min 0 $adapter_outputs

# Register port, south edge
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_clock -max 4000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 4000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# Clock domain crossings
# The register port crosses by a four-phase handshake through two-flop
# synchronizers, with address, data and read data held while the request or
# acknowledge is up. The receiving side samples a held bus at least two of its
# own clock edges after the first synchronizer stage, so one clk period
# (1000 ps) bounds the skew between the bus and its strobe.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]

# Skip hold on the crossings, since the clocks are asynchronous. In the shift
# mode the flops' data pins are not checked, and chains that change domain pass
# a lockup latch, which holds the bit for half a shift cycle.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Asynchronous resets
# rst_n and reg_rst_n assert at any time and enter reset synchronizers as
# data. Their paths are bounded to one clk period and get no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]


# Scan ports
# scan_in reaches only scan inputs, which are not timed while scan_en is 0,
# and scan_out follows the last flop of a chain. Both get the fabric budget,
# which also gives the chain ends hold repair in the flow.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_clock -max 500 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 500 $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs

# Bound scan_in to the reg_clk chain heads by 2.0 ns
# The functional mode still times a scan input, and one chain starts in the
# reg_clk domain. The budget above counts from the mean clk arrival, which the
# 1.0 ns crossing bound cannot absorb, and scan_in is sampled only while
# scan_en is 1, which the shift mode times.
set_max_delay 2000 -ignore_clock_latency -from $scan_inputs -to [get_clocks reg_clk]
