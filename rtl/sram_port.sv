// SRAM port registers and BIST compare

module sram_port
  import sed_pkg::*;
#(
  parameter int   ADDR_BITS = 9,
  parameter int   DATA_BITS = 32,
  parameter logic TWO_PORT = 1'b0,
  parameter logic PORT_B = 1'b0,
  parameter logic BIT_MASK = 1'b1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 en,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [DATA_BITS-1:0] wdata,
  input  logic [DATA_BITS-1:0] wmask,
  output logic [DATA_BITS-1:0] rdata,

  input  bist_bus_t            bist,
  output logic                 bist_fail,

  output logic                 macro_men,
  output logic                 macro_wen,
  output logic                 macro_ren,
  output logic [ADDR_BITS-1:0] macro_addr,
  output logic [DATA_BITS-1:0] macro_din,
  output logic [DATA_BITS-1:0] macro_bm,
  input  logic [DATA_BITS-1:0] macro_dout
);

  localparam int COMPARE_DELAY = 3;

  logic                 bist_port;
  logic                 bist_in_range;
  logic                 bist_command;
  logic                 next_en;
  logic                 next_we;
  logic [ADDR_BITS-1:0] next_addr;
  logic [DATA_BITS-1:0] next_wdata;

  logic                 en_q;
  logic                 we_q;
  logic [ADDR_BITS-1:0] addr_q;
  logic [DATA_BITS-1:0] wdata_q;
  logic [DATA_BITS-1:0] wmask_q;
  logic [DATA_BITS-1:0] rdata_q;

  logic [COMPARE_DELAY-1:0] check_q;
  logic [COMPARE_DELAY-1:0] expect_q;
  logic                     fail_q;

  // Select BIST commands for this port
  assign bist_port = !TWO_PORT || (bist.port_b == PORT_B);
  assign bist_in_range = {1'b0, bist.address} < 10'(2 ** ADDR_BITS);
  assign bist_command = bist_port && bist_in_range && (bist.read || bist.write);

  // Hand the port to BIST while it is active
  always_comb begin
    if (bist.active) begin
      next_en = bist_command;
      next_we = bist.write;
      next_addr = bist.address[ADDR_BITS-1:0];
      next_wdata = {DATA_BITS{bist.data}};
    end else begin
      next_en = en;
      next_we = we;
      next_addr = addr;
      next_wdata = wdata;
    end
  end

  // Register the request
  // The core reset clears the enables. This port's clock is gated, so its
  // first edge after power-up or after a reset can come only once the other
  // port has written the macro, and a request held from before would then
  // write over that data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      en_q <= next_en;
      we_q <= next_we;
    end
  end

  always_ff @(posedge clk) begin
    if (next_en) begin
      addr_q <= next_addr;
      wdata_q <= next_wdata;
    end
  end

  // Register the bit mask where the macro port is masked
  if (BIT_MASK) begin : g_mask
    always_ff @(posedge clk) begin
      if (next_en) begin
        wmask_q <= bist.active ? '1 : wmask;
      end
    end
  end else begin : g_no_mask
    logic unused_wmask;

    assign unused_wmask = ^wmask;
    assign wmask_q = '1;
  end

  // Deselect the macro while the scan chains shift
  // The request registers are scan flops and carry pattern data in shift.
  assign macro_men = en_q && !scan_en;
  assign macro_wen = en_q && we_q && !scan_en;
  assign macro_ren = en_q && !we_q && !scan_en;
  assign macro_addr = addr_q;
  assign macro_din = wdata_q;
  assign macro_bm = wmask_q;

  // Capture read data straight from the macro
  always_ff @(posedge clk) begin
    rdata_q <= macro_dout;
  end

  assign rdata = rdata_q;

  // Delay the expected value to the captured read
  always_ff @(posedge clk) begin
    check_q <= {check_q[COMPARE_DELAY-2:0], bist.active && bist_command && bist.read};
    expect_q <= {expect_q[COMPARE_DELAY-2:0], bist.data};
  end

  // Keep a sticky fail flag
  // BIST holds clear for longer than the compare delay, so no compare left
  // from power-up can set the flag after the clear.
  always_ff @(posedge clk) begin
    if (bist.clear) begin
      fail_q <= 1'b0;
    end else if (check_q[COMPARE_DELAY-1] && (rdata_q != {DATA_BITS{expect_q[COMPARE_DELAY-1]}})) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

endmodule
