# Scan shift mode constraints

# Shift group clocks
# The tester staggers the four group clocks by 5 ns to limit its peak supply current.
create_clock -name test_clk0 -period 20.0 -waveform {0.0 10.0} [get_ports test_clk0]
create_clock -name test_clk1 -period 20.0 -waveform {5.0 15.0} [get_ports test_clk1]
create_clock -name test_clk2 -period 20.0 -waveform {10.0 20.0} [get_ports test_clk2]
create_clock -name test_clk3 -period 20.0 -waveform {15.0 25.0} [get_ports test_clk3]

set_clock_uncertainty -setup 0.235 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode selection
# The tester holds test_mode high through every scan pattern.
set_case_analysis 1 [get_ports test_mode]
# The tester holds scan_en high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# Scan flop data inputs
# scan_en holds SCE high on every scan flop while the chains shift, so each flop loads SCD and its D
# input reaches no state. The Liberty checks D against CLK whatever SCE is, so that check is disabled
# here, setup and hold alike. The chain links into SCD stay timed, and the functional paths into D are
# timed in capture.
set scan_flops [get_cells -filter "ref_name =~ sg13g2_sdf*" *]
set_disable_timing -from CLK -to D $scan_flops

# Root clock gate enables
# scan_en also holds SCE high on every root clock gate, so each gate passes its clock whatever its
# GATE input is, and the check of GATE against CLK is disabled here as well. The scan enable proof
# among the scan shift checks shows both from the cells' Liberty functions and the netlist's scan_en
# wiring.
set clock_gates [get_cells -filter "ref_name =~ sg13g2_slgcp_*" *]
set_disable_timing -from CLK -to GATE $clock_gates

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

# Scan chains, four per group
for {set group 0} {$group < 4} {incr group} {
    set group_edge [at_mean_arrival test_clk$group]
    set chain_in {}
    set chain_out {}
    for {set chain [expr {4 * $group}]} {$chain < 4 * $group + 4} {incr chain} {
        lappend chain_in [get_ports "scan_in\[$chain\]"]
        lappend chain_out [get_ports "scan_out\[$chain\]"]
    }
    set_input_delay {*}$group_edge -max 9.0 $chain_in
    set_input_delay {*}$group_edge -min 0.0 $chain_in
    set_output_delay {*}$group_edge -max 9.0 $chain_out
    set_output_delay {*}$group_edge -min 0.0 $chain_out
}

# Stream input and register port on group 0
set group0_edge [at_mean_arrival test_clk0]
set group0_in [get_ports {in_tdata[*] in_tkeep[*] in_tid[*] in_tuser in_tlast in_tvalid reg_req reg_we reg_addr[*] reg_wdata[*]}]
set group0_out [get_ports {in_tready reg_ack reg_rdata[*] reg_irq}]
set_input_delay {*}$group0_edge -max 9.0 $group0_in
set_input_delay {*}$group0_edge -min 0.0 $group0_in
set_output_delay {*}$group0_edge -max 9.0 $group0_out
set_output_delay {*}$group0_edge -min 0.0 $group0_out

# Report port on group 0
# The report formatter and the error queue run on the report clock gate, which hangs on group 0.
set report_out [get_ports {rpt_tdata[*] rpt_tlast rpt_tvalid}]
set_input_delay {*}$group0_edge -max 9.0 [get_ports rpt_tready]
set_input_delay {*}$group0_edge -min 0.0 [get_ports rpt_tready]
set_output_delay {*}$group0_edge -max 9.0 $report_out
set_output_delay {*}$group0_edge -min 0.0 $report_out

# Ready output from the BIST flag
# in_tready also depends on the BIST flag, which shifts on test_clk3 15 ns into the cycle and so can
# never meet a strobe 9 ns before the next test_clk0 edge. The tester compares only the chain outputs
# while the chains shift, so this crossing is bounded to one test clock period instead.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks test_clk3] -to [get_ports in_tready]

# Resets
# The tester holds both resets released while the chains shift; a pattern resets the block only in
# capture, where the resets are timed. The reset synchronizers are bypassed in test modes, so without
# this the raw reset input would be timed against all four staggered group clocks.
set_case_analysis 1 [get_ports {core_rst_n reg_rst_n}]
