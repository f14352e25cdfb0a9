# Scan shift mode

# Clocks
# The tester drives both clocks in phase at 100 MHz while shifting, so chain
# paths between the domains are timed as synchronous.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift with every reset synchronizer bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Core clock ports
set core_inputs [get_ports {rst_n fab_req_valid fab_req_addr[*] fab_req_target[*] fab_req_class fab_req_last fab_req_data[*] fab_wr_ready d2d_tx_ready d2d_rx_valid d2d_rx_data[*] scan_en test_mode scan_in[*]}]
set core_outputs [get_ports {fab_req_ready fab_wr_valid fab_wr_addr[*] fab_wr_last fab_wr_data[*] d2d_tx_valid d2d_tx_start d2d_tx_data[*] scan_out[*]}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Register clock ports
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_clock -max 4000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 4000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# Data pins of the register port's crossings and the resets
# With scan_en held at 1 every scan flop takes its scan input, so no flop
# captures a data pin while shifting. The register port's crossings reach data
# pins only: the request and acknowledge synchronizers' first stages, the held
# address, data and write flag into clk, and the read data into reg_clk. Their
# hold checks are skipped, as in the func mode. The scan chains' crossing
# between the clocks, through a lockup latch onto a scan input, stays timed.
set_false_path -hold -from [get_clocks reg_clk] -to [get_pins {u_regs.u_req_sync.stage1*/D u_regs.access_*/D}]
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_regs.u_ack_sync.stage1*/D u_regs.front_rdata*/D}]

# The tester holds rst_n and reg_rst_n inactive while shifting, and with
# test_mode at 1 the reset synchronizers pass them straight to the flops' data
# pins. They change only between shift sequences, so one shift period bounds
# their paths, and they get no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
