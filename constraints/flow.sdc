# Layout flow constraints

# Core clock
create_clock -name core_clk -period 7.843 [get_ports core_clk]

# Register port clock
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

set_clock_uncertainty -setup 0.235 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode selection
# test_mode, scan_en and the BIST enable register are left free, so the scan shift paths and both
# edges of BIST enable get setup and hold repair at the core clock.
# The clock muxes' selects are static in every mode, so their arcs into the clock network are cut.
# Left in, scan_en and test_mode reach every register clock pin as data, and the clock tree and the
# port budgets that count from the registers' mean clock arrival would see them.
set_disable_timing -from S -to X [get_cells {g_group[*].u_clock_mux.u_cell g_group[*].g_other.u_test_clock_mux.u_cell u_reg_clock_mux.u_cell}]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# Stream input, west edge
set core_edge [at_mean_arrival core_clk]
set stream_in [get_ports {in_tdata[*] in_tkeep[*] in_tid[*] in_tuser in_tlast in_tvalid}]
set_input_delay {*}$core_edge -max 2.9 $stream_in
set_input_delay {*}$core_edge -min 0.0 $stream_in
set_output_delay {*}$core_edge -max 2.9 [get_ports in_tready]
set_output_delay {*}$core_edge -min 0.0 [get_ports in_tready]

# Report output, east edge
set report_out [get_ports {rpt_tdata[*] rpt_tlast rpt_tvalid}]
set_output_delay {*}$core_edge -max 4.3 $report_out
set_output_delay {*}$core_edge -min 0.0 $report_out
set_input_delay {*}$core_edge -max 4.3 [get_ports rpt_tready]
set_input_delay {*}$core_edge -min 0.0 [get_ports rpt_tready]

# Register port, north edge
set reg_edge [at_mean_arrival reg_clk]
set register_in [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_input_delay {*}$reg_edge -max 18.0 $register_in
set_input_delay {*}$reg_edge -min 0.0 $register_in
set_output_delay {*}$reg_edge -max 18.0 $register_out
set_output_delay {*}$reg_edge -min 0.0 $register_out

# Core reset
# core_rst_n is asynchronous. With test_mode free it also reaches every register through the
# synchronizer bypass, so the bound below builds the reset tree that the test modes need.
set_max_delay 7.843 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Scan inputs
# scan_en and the chain inputs are timed against the core clock with no input delay, so that scan_en
# gets a buffer tree and every scan enable pin has a check. The test clock leaves them 11 ns (20 ns less
# the 9 ns budget), so the core period is the tighter bound. The shift and capture constraints hold
# their own budgets.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_edge -max 0.0 $scan_inputs
set_input_delay {*}$core_edge -min 0.0 $scan_inputs

# Scan outputs
# Each chain end also carries the functional value of its last flop, which the functional and BIST
# constraints give 3.9 ns outside the block, the tightest budget of any mode. The flow uses it, so that
# repair sees a last flop that stands far from its output pin.
set_output_delay {*}$core_edge -max 3.9 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]

# Register port crossings
# Every crossing between reg_clk and core_clk goes through the request, acknowledge, core ready or
# interrupt synchronizer.
# The data words are held while the handshake runs, so bound their skew against the synchronized
# request to one core period and drop the hold check.
set_max_delay 7.843 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 7.843 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
