// Reset X check testbench
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD_NS = 7.843;
  localparam real REG_PERIOD_NS = 40.0;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int REG_RESET_CYCLES = 4;
  localparam int RUN_REG_CYCLES = 100;
  localparam int OUTPUTS = 8;
  localparam int CONTROL_OUTPUTS = 4;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n;
  logic reg_rst_n;

  // Idle inputs
  logic [63:0] in_tdata = '0;
  logic [7:0] in_tkeep = '0;
  logic [3:0] in_tid = '0;
  logic in_tuser = 1'b0;
  logic in_tlast = 1'b0;
  logic in_tvalid = 1'b0;
  logic rpt_tready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic test_clk0 = 1'b0;
  logic test_clk1 = 1'b0;
  logic test_clk2 = 1'b0;
  logic test_clk3 = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  // Outputs
  wire in_tready;
  wire [63:0] rpt_tdata;
  wire rpt_tlast;
  wire rpt_tvalid;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_irq;
  wire [15:0] scan_out;

  orthoclase_sed dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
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
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq),
    .test_clk0  (test_clk0),
    .test_clk1  (test_clk1),
    .test_clk2  (test_clk2),
    .test_clk3  (test_clk3),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run the clocks with rising edges a quarter period after each reset edge
  initial begin
    #(CORE_PERIOD_NS / 4);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD_NS / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD_NS / 2);
    end
  end

  initial begin
    #(REG_PERIOD_NS / 4);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2);
    end
  end

  // Output names, control outputs first
  string names [OUTPUTS] = '{"in_tready", "rpt_tvalid", "reg_ack", "reg_irq",
                             "rpt_tdata", "rpt_tlast", "reg_rdata", "scan_out"};
  int unknown_in_reset [OUTPUTS];
  int unknown_after [OUTPUTS];
  int unknown_while_valid [OUTPUTS];
  logic [63:0] last_value [OUTPUTS];
  int width [OUTPUTS] = '{1, 1, 1, 1, 64, 1, 32, 16};
  bit in_reset = 1'b1;
  bit sampling = 1'b0;
  int samples_in_reset = 0;
  int samples_after = 0;
  real ready_rise_ns = -1.0;

  function automatic logic [63:0] value_of(int index);
    case (index)
      0: return 64'(in_tready);
      1: return 64'(rpt_tvalid);
      2: return 64'(reg_ack);
      3: return 64'(reg_irq);
      4: return rpt_tdata;
      5: return 64'(rpt_tlast);
      6: return 64'(reg_rdata);
      default: return 64'(scan_out);
    endcase
  endfunction

  // Report data only where its valid is high
  function automatic logic qualifier(int index);
    case (index)
      4, 5: return rpt_tvalid;
      6: return reg_ack;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit unknown(logic [63:0] value, int bits);
    for (int bit_index = 0; bit_index < bits; bit_index++)
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) return 1'b1;
    return 1'b0;
  endfunction

  // Sample every output in the middle of each core cycle
  always @(negedge core_clk) begin
    if (sampling) begin
      if (in_reset) samples_in_reset++;
      else samples_after++;
      for (int index = 0; index < OUTPUTS; index++) begin
        automatic logic [63:0] value = value_of(index);
        last_value[index] = value;
        if (unknown(value, width[index])) begin
          if (in_reset) unknown_in_reset[index]++;
          else unknown_after[index]++;
          if (index >= CONTROL_OUTPUTS && qualifier(index) === 1'b1) unknown_while_valid[index]++;
        end
      end
      if (ready_rise_ns < 0 && in_tready === 1'b1) ready_rise_ns = $realtime;
    end
  end

  function automatic string pad(string text, int columns);
    while (text.len() < columns) text = {text, " "};
    return text;
  endfunction

  function automatic string state_text(int index);
    logic [63:0] value = last_value[index];
    if (width[index] == 1) return $sformatf("%b", value[0]);
    if (width[index] == 16) return $sformatf("%h", value[15:0]);
    if (width[index] == 32) return $sformatf("%h", value[31:0]);
    return $sformatf("%h", value);
  endfunction

  initial begin
    automatic int failures = 0;

    // Assert both resets from the unknown start
    $display("reset check: both resets low at 0 ns, inputs idle, test_mode 0, scan_en 0");
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(CORE_PERIOD_NS / 2);
    sampling = 1'b1;

    // Release each reset after its minimum length
    fork
      begin
        #(CORE_PERIOD_NS * CORE_RESET_CYCLES - CORE_PERIOD_NS / 2);
        core_rst_n = 1'b1;
        $display("reset check: core_rst_n released at %0.3f ns", $realtime);
      end
      begin
        #(REG_PERIOD_NS * REG_RESET_CYCLES - CORE_PERIOD_NS / 2);
        reg_rst_n = 1'b1;
        $display("reset check: reg_rst_n released at %0.3f ns", $realtime);
      end
    join
    in_reset = 1'b0;

    // Run idle after the release
    repeat (RUN_REG_CYCLES) @(posedge reg_clk);
    @(negedge core_clk);
    #1;
    $display("reset check: ran %0d reg_clk cycles after the release, %0d samples in reset, %0d after",
             RUN_REG_CYCLES, samples_in_reset, samples_after);
    if (ready_rise_ns >= 0)
      $display("reset check: in_tready first high at %0.3f ns", ready_rise_ns);
    else
      $display("reset check: in_tready never high");

    // Print every output and judge the control outputs
    $display("%s %s %6s %12s %8s %8s  %s", pad("output", 10), pad("kind", 8), "width", "X in reset",
             "X after", "verdict", "last value");
    for (int index = 0; index < OUTPUTS; index++) begin
      automatic string kind = index < CONTROL_OUTPUTS ? "control" : "data";
      automatic string verdict;
      if (index < CONTROL_OUTPUTS) begin
        verdict = (unknown_in_reset[index] + unknown_after[index] == 0) ? "PASS" : "FAIL";
      end else begin
        verdict = unknown_while_valid[index] == 0 ? "-" : "FAIL";
      end
      if (verdict == "FAIL") failures++;
      $display("%s %s %6d %12d %8d %8s  %s", pad(names[index], 10), pad(kind, 8), width[index],
               unknown_in_reset[index], unknown_after[index], verdict, state_text(index));
    end
    if (samples_after == 0 || samples_in_reset == 0) begin
      $display("reset check: no samples taken");
      failures++;
    end

    if (failures == 0) $display("RESET XCHECK PASS");
    else $display("RESET XCHECK FAIL (%0d outputs)", failures);
    $finish;
  end

endmodule
