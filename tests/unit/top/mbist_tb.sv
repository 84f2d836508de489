// Memory BIST unit test

`timescale 1ns / 1ps

module mbist_tb;
  import sed_pkg::*;

  localparam int MACROS = 3;
  localparam real HALF = 7.843 / 2.0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(HALF) clk = ~clk;

  // Functional ports
  logic        a_en = 1'b0;
  logic        a_we = 1'b0;
  logic [8:0]  a_addr = '0;
  logic [31:0] a_wdata = '0;
  logic [31:0] a_rdata;
  logic        b_en = 1'b0;
  logic [8:0]  b_addr = '0;
  logic [31:0] b_rdata;

  logic        s_en = 1'b0;
  logic        s_we = 1'b0;
  logic [5:0]  s_addr = '0;
  logic [63:0] s_wdata = '0;
  logic [63:0] s_wmask = '0;
  logic [63:0] s_rdata;

  logic        m_en = 1'b0;
  logic        m_we = 1'b0;
  logic [8:0]  m_addr = '0;
  logic [63:0] m_wdata = '0;
  logic [63:0] m_wmask = '0;
  logic [63:0] m_rdata;

  // BIST controller and wrappers
  logic              start = 1'b0;
  logic              idle = 1'b1;
  logic [MACROS-1:0] macro_fail;
  bist_bus_t         bist;
  logic              active;
  logic              done;
  logic              pass;
  logic              refused;
  logic [MACROS-1:0] fail_mask;
  logic              bist_end;

  mbist_ctrl #(
    .MACROS (MACROS)
  ) u_mbist_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (start),
    .streams_disabled (1'b1),
    .idle             (idle),
    .macro_fail       (macro_fail),
    .bist             (bist),
    .active           (active),
    .done             (done),
    .pass             (pass),
    .refused          (refused),
    .fail_mask        (fail_mask),
    .bist_end         (bist_end)
  );

  sram_2p_512x32 u_fifo_ram (
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .a_clk     (clk),
    .a_en      (a_en),
    .a_we      (a_we),
    .a_addr    (a_addr),
    .a_wdata   (a_wdata),
    .a_rdata   (a_rdata),
    .b_clk     (clk),
    .b_en      (b_en),
    .b_we      (1'b0),
    .b_addr    (b_addr),
    .b_wdata   (32'd0),
    .b_rdata   (b_rdata),
    .bist      (bist),
    .bist_fail (macro_fail[0])
  );

  sram_1p_64x64 u_state_ram (
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .a_clk     (clk),
    .a_en      (s_en),
    .a_we      (s_we),
    .a_addr    (s_addr),
    .a_wdata   (s_wdata),
    .a_wmask   (s_wmask),
    .a_rdata   (s_rdata),
    .bist      (bist),
    .bist_fail (macro_fail[1])
  );

  sram_1p_512x64 u_bank_ram (
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .a_clk     (clk),
    .a_en      (m_en),
    .a_we      (m_we),
    .a_addr    (m_addr),
    .a_wdata   (m_wdata),
    .a_wmask   (m_wmask),
    .a_rdata   (m_rdata),
    .bist      (bist),
    .bist_fail (macro_fail[2])
  );

  int errors = 0;
  int end_pulses = 0;

  always @(posedge clk) begin
    if (bist_end) begin
      end_pulses <= end_pulses + 1;
      if (!active) begin
        $error("bist_end outside BIST");
        errors++;
      end
    end
  end

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  task automatic run_bist(output int cycles);
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    while (!done) begin
      @(negedge clk);
      cycles++;
      if (cycles == 100) begin
        start = 1'b1;
      end
      if (cycles == 101) begin
        start = 1'b0;
      end
      if (cycles > 20000) begin
        $error("BIST does not end");
        errors++;
        break;
      end
    end
  endtask

  int cycles;

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);

    // Check the read latency of both port kinds
    $display("mbist_tb: wrapper read latency");
    a_en = 1'b1;
    a_we = 1'b1;
    a_addr = 9'd5;
    a_wdata = 32'hDEAD_BEEF;
    @(negedge clk);
    a_en = 1'b0;
    a_we = 1'b0;
    repeat (2) @(negedge clk);
    b_en = 1'b1;
    b_addr = 9'd5;
    @(negedge clk);
    b_en = 1'b0;
    @(negedge clk);
    check(b_rdata !== 32'hDEAD_BEEF, "port B read data is early");
    @(negedge clk);
    check(b_rdata === 32'hDEAD_BEEF, "port B read data missing in the third cycle");

    s_en = 1'b1;
    s_we = 1'b1;
    s_addr = 6'd9;
    s_wdata = '1;
    s_wmask = '1;
    @(negedge clk);
    s_wdata = '0;
    s_wmask = 64'h0000_0000_FFFF_FFFF;
    @(negedge clk);
    s_we = 1'b0;
    @(negedge clk);
    s_en = 1'b0;
    repeat (2) @(negedge clk);
    check(s_rdata === 64'hFFFF_FFFF_0000_0000, "masked write of the state macro");

    // Refuse a start while the block is busy
    $display("mbist_tb: refused start");
    idle = 1'b0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (3) @(negedge clk);
    check(refused && !active && !done, "start while busy was not refused");
    idle = 1'b1;

    // Run the march on good macros
    $display("mbist_tb: march on good macros");
    run_bist(cycles);
    $display("mbist_tb: march took %0d cycles", cycles);
    check(done && pass && fail_mask == '0 && !refused && !active, "good macros fail");
    check(end_pulses == 1, "one end pulse expected");

    // Find a stuck read data bit on port B
    $display("mbist_tb: stuck bit on the FIFO macro port B");
    force u_fifo_ram.b_dout[5] = 1'b0;
    run_bist(cycles);
    release u_fifo_ram.b_dout[5];
    check(done && !pass && fail_mask == 3'b001, "port B fault not found");

    // Find a stuck read data bit on the state macro
    $display("mbist_tb: stuck read data bit on the state macro");
    force u_state_ram.a_dout[63] = 1'b1;
    run_bist(cycles);
    release u_state_ram.a_dout[63];
    check(done && !pass && fail_mask == 3'b010, "state macro fault not found");

    // Find a fault in one word of the bank macro
    $display("mbist_tb: stuck write data bit on the bank macro");
    force u_bank_ram.a_din[17] = 1'b0;
    run_bist(cycles);
    release u_bank_ram.a_din[17];
    check(done && !pass && fail_mask == 3'b100, "bank macro fault not found");

    // Pass again once the faults are gone
    $display("mbist_tb: march after the faults");
    run_bist(cycles);
    check(done && pass && fail_mask == '0, "fail flags were not cleared");

    // Functional access after BIST
    a_en = 1'b1;
    a_we = 1'b1;
    a_addr = 9'd300;
    a_wdata = 32'h1234_5678;
    @(negedge clk);
    a_en = 1'b0;
    a_we = 1'b0;
    b_en = 1'b1;
    b_addr = 9'd300;
    @(negedge clk);
    b_en = 1'b0;
    repeat (3) @(negedge clk);
    check(b_rdata === 32'h1234_5678, "functional access after BIST");

    if (errors == 0) begin
      $display("mbist_tb: PASS");
    end else begin
      $display("mbist_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $finish;
  end

endmodule
