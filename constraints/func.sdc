# Functional mode constraints

# Core clock
create_clock -name core_clk -period 7.843 [get_ports core_clk]

# Register port clock
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

set_clock_uncertainty -setup 0.235 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode selection
# The system ties test_mode low outside scan test.
set_case_analysis 0 [get_ports test_mode]
# The system ties scan_en low outside scan test.
set_case_analysis 0 [get_ports scan_en]
# The BIST enable register stays clear outside memory BIST, so its clock gate overrides are constant here.
set_case_analysis 0 [get_pins {u_mbist_ctrl.bist_active_q*/Q}]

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

# Scan ports
# With scan_en at 0 the chain inputs reach no register, and each chain output carries the functional
# value of its last flop, which nothing outside reads in this mode. Both get half the core period
# outside the block, so that every port stays constrained.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_edge -max 3.9 $scan_inputs
set_input_delay {*}$core_edge -min 0.0 $scan_inputs
set_output_delay {*}$core_edge -max 3.9 $scan_outputs
set_output_delay {*}$core_edge -min 0.0 $scan_outputs

# Core reset
# core_rst_n is asynchronous and reaches only the core reset synchronizer in this mode.
# Bound its wire to one core period and leave the synchronizer to resolve the release.
set_max_delay 7.843 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Register port crossings
# Every crossing between reg_clk and core_clk goes through the request, acknowledge, core ready or
# interrupt synchronizer.
# The data words are held while the handshake runs, so bound their skew against the synchronized
# request to one core period and drop the hold check.
set_max_delay 7.843 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 7.843 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
