// Two-port 512x32 SRAM wrapper

module sram_2p_512x32
  import sed_pkg::*;
(
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        a_clk,
  input  logic        a_en,
  input  logic        a_we,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,

  input  logic        b_clk,
  input  logic        b_en,
  input  logic        b_we,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_wdata,
  output logic [31:0] b_rdata,

  input  bist_bus_t   bist,
  output logic        bist_fail
);

  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [8:0]  a_macro_addr;
  logic [31:0] a_din;
  logic [31:0] a_bm;
  logic [31:0] a_dout;
  logic        a_fail;

  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [8:0]  b_macro_addr;
  logic [31:0] b_din;
  logic [31:0] b_bm;
  logic [31:0] b_dout;
  logic        b_fail;

  sram_port #(
    .ADDR_BITS (9),
    .DATA_BITS (32),
    .TWO_PORT  (1'b1),
    .PORT_B    (1'b0),
    .BIT_MASK  (1'b0)
  ) u_port_a (
    .clk        (a_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .en         (a_en),
    .we         (a_we),
    .addr       (a_addr),
    .wdata      (a_wdata),
    .wmask      ('1),
    .rdata      (a_rdata),
    .bist       (bist),
    .bist_fail  (a_fail),
    .macro_men  (a_men),
    .macro_wen  (a_wen),
    .macro_ren  (a_ren),
    .macro_addr (a_macro_addr),
    .macro_din  (a_din),
    .macro_bm   (a_bm),
    .macro_dout (a_dout)
  );

  sram_port #(
    .ADDR_BITS (9),
    .DATA_BITS (32),
    .TWO_PORT  (1'b1),
    .PORT_B    (1'b1),
    .BIT_MASK  (1'b0)
  ) u_port_b (
    .clk        (b_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .en         (b_en),
    .we         (b_we),
    .addr       (b_addr),
    .wdata      (b_wdata),
    .wmask      ('1),
    .rdata      (b_rdata),
    .bist       (bist),
    .bist_fail  (b_fail),
    .macro_men  (b_men),
    .macro_wen  (b_wen),
    .macro_ren  (b_ren),
    .macro_addr (b_macro_addr),
    .macro_din  (b_din),
    .macro_bm   (b_bm),
    .macro_dout (b_dout)
  );

  assign bist_fail = a_fail || b_fail;

  // Tie off the macro's own BIST ports
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_macro_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (a_bm),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (b_clk),
    .B_MEN       (b_men),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_macro_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (b_bm),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
