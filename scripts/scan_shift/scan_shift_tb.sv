// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  // Chain lengths and inversions traced from the netlist
  `include "scan_chains.svh"

  localparam int CHAINS = 16;
  localparam int GROUPS = 4;
  localparam real PERIOD_NS = 20.0;
  localparam real GROUP_STEP_NS = 5.0;
  localparam real START_NS = 100.0;
  localparam real DRIVE_LEAD_NS = 7.5;
  localparam real SAMPLE_DELAY_NS = 7.5;

  // Shift plan: pattern, flush with zeros, one walking one, then zeros
  localparam int PATTERN_SHIFTS = MAX_LENGTH + 16;
  localparam int WALK_AT = PATTERN_SHIFTS + MAX_LENGTH + 8;
  localparam int SHIFTS = WALK_AT + MAX_LENGTH + 16;

  // Tester side
  logic test_clk [GROUPS];
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire in_tready;
  wire [63:0] rpt_tdata;
  wire rpt_tlast;
  wire rpt_tvalid;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_irq;

  // Functional inputs, which the tester may leave at any value while the chains shift
  logic core_clk = 1'b0;
  logic [63:0] in_tdata = '0;
  logic [7:0] in_tkeep = '0;
  logic [3:0] in_tid = '0;
  logic in_tuser = 1'b0;
  logic in_tlast = 1'b0;
  logic in_tvalid = 1'b0;
  logic rpt_tready = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  orthoclase_sed dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .in_tdata   (in_tdata),
    .in_tkeep   (in_tkeep),
    .in_tid     (in_tid),
    .in_tuser   (in_tuser),
    .in_tlast   (in_tlast),
    .in_tvalid  (in_tvalid),
    .in_tready  (in_tready),
    .rpt_tdata  (rpt_tdata),
    .rpt_tlast  (rpt_tlast),
    .rpt_tvalid (rpt_tvalid),
    .rpt_tready (rpt_tready),
    .reg_clk    (reg_clk),
    .reg_rst_n  (1'b1),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq),
    .test_clk0  (test_clk[0]),
    .test_clk1  (test_clk[1]),
    .test_clk2  (test_clk[2]),
    .test_clk3  (test_clk[3]),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Drive random functional inputs
  // Every functional input and both functional clocks change at random times, unrelated to the test
  // clocks, and one change in eight is to unknown. The chains must still shift exactly, because scan_en
  // selects every flop's scan input and opens every clock gate. +functional_inputs=hold keeps them at
  // 0 instead, to tell a fault on the scan path from one that the functional inputs reach.
  bit random_inputs = 1'b1;
  int input_changes = 0;
  logic [31:0] input_seed = 32'h2545F491;

  function automatic logic [31:0] next_random();
    input_seed ^= input_seed << 13;
    input_seed ^= input_seed >> 17;
    input_seed ^= input_seed << 5;
    return input_seed;
  endfunction

  initial begin
    automatic string setting;
    if ($value$plusargs("functional_inputs=%s", setting)) random_inputs = setting != "hold";
    $display("scan shift: functional inputs %s", random_inputs ? "random" : "held at 0");
    while (random_inputs) begin
      automatic logic [127:0] bits = {next_random(), next_random(), next_random(), next_random()};
      if (next_random() % 8 == 0) bits = 'x;
      #(0.25 * (1 + next_random() % 12));
      {core_clk, reg_clk, in_tuser, in_tlast, in_tvalid, rpt_tready, reg_req, reg_we} = bits[7:0];
      in_tkeep = bits[15:8];
      in_tid = bits[19:16];
      reg_addr = bits[31:20];
      reg_wdata = bits[63:32];
      in_tdata = bits[127:64];
      input_changes++;
    end
  end

  // Bits shifted into each chain
  bit stream [CHAINS][SHIFTS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [15:0] lfsr = 16'hACE1 ^ 16'(chain * 16'h1357);
      for (int shift = 0; shift < SHIFTS; shift++) begin
        if (shift < PATTERN_SHIFTS) begin
          stream[chain][shift] = lfsr[0];
          lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
        end else begin
          stream[chain][shift] = (shift == WALK_AT);
        end
      end
    end
  end

  // Per-chain results
  int matched [CHAINS];
  int mismatched [CHAINS];
  int known_early [CHAINS];
  int first_mismatch [CHAINS];
  int one_after [CHAINS];
  int ones_seen [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_mismatch[chain] = -1;
      one_after[chain] = -1;
    end
  end

  // Compare one chain output after shift edge number shift
  function automatic void check(int chain, int shift, logic value);
    automatic int length = CHAIN_LENGTH[chain];
    automatic int source = shift + 1 - length;
    automatic logic plain = value ^ CHAIN_INVERTED[chain];
    if (source < 0) begin
      if (value === 1'b0 || value === 1'b1) known_early[chain]++;
    end else if (plain === stream[chain][source]) begin
      matched[chain]++;
    end else begin
      mismatched[chain]++;
      if (first_mismatch[chain] < 0) first_mismatch[chain] = shift;
    end
    if (shift >= WALK_AT && plain === 1'b1) begin
      ones_seen[chain]++;
      if (one_after[chain] < 0) one_after[chain] = shift - WALK_AT + 1;
    end
  endfunction

  // Drive, clock and sample each group on its own staggered edge
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    initial begin
      test_clk[group] = 1'b0;
      #(START_NS + group * GROUP_STEP_NS - DRIVE_LEAD_NS);
      for (int shift = 0; shift < SHIFTS; shift++) begin
        for (int offset = 0; offset < CHAINS / GROUPS; offset++)
          scan_in[group * 4 + offset] = stream[group * 4 + offset][shift];
        #(DRIVE_LEAD_NS);
        test_clk[group] = 1'b1;
        #(SAMPLE_DELAY_NS);
        for (int offset = 0; offset < CHAINS / GROUPS; offset++)
          check(group * 4 + offset, shift, scan_out[group * 4 + offset]);
        #(PERIOD_NS / 2 - SAMPLE_DELAY_NS);
        test_clk[group] = 1'b0;
        #(PERIOD_NS / 2 - DRIVE_LEAD_NS);
      end
    end
  end

  // Report progress and results
  initial begin
    automatic int failures = 0;
    $display("scan shift: %0d chains, longest %0d, %0d shifts (pattern %0d, walking one at shift %0d)",
             CHAINS, MAX_LENGTH, SHIFTS, PATTERN_SHIFTS, WALK_AT);
    for (int step = 1; step <= 4; step++) begin
      #(SHIFTS * PERIOD_NS / 4);
      $display("scan shift: %0d of %0d shifts at %0.0f ns", SHIFTS * step / 4, SHIFTS, $realtime);
    end
    #(START_NS + PERIOD_NS);

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit pass = mismatched[chain] == 0 && known_early[chain] == 0 &&
                           one_after[chain] == CHAIN_LENGTH[chain] && ones_seen[chain] == 1 &&
                           matched[chain] == SHIFTS - CHAIN_LENGTH[chain] + 1;
      if (!pass) failures++;
      $display("chain %2d group %0d length %4d: one after %4d shifts, %4d bits matched, %0d wrong%s, %0d known before full, %s",
               chain, chain / 4, CHAIN_LENGTH[chain], one_after[chain], matched[chain], mismatched[chain],
               first_mismatch[chain] < 0 ? "" : $sformatf(" (first at shift %0d)", first_mismatch[chain]),
               known_early[chain], pass ? "PASS" : "FAIL");
    end

    if (random_inputs) $display("scan shift: %0d changes of the functional inputs", input_changes);
    if (failures == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL (%0d chains)", failures);
    $finish;
  end

endmodule
