// Single-port 64x64 SRAM wrapper

module sram_1p_64x64
  import sed_pkg::*;
(
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        a_clk,
  input  logic        a_en,
  input  logic        a_we,
  input  logic [5:0]  a_addr,
  input  logic [63:0] a_wdata,
  input  logic [63:0] a_wmask,
  output logic [63:0] a_rdata,

  input  bist_bus_t   bist,
  output logic        bist_fail
);

  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [5:0]  a_macro_addr;
  logic [63:0] a_din;
  logic [63:0] a_bm;
  logic [63:0] a_dout;

  sram_port #(
    .ADDR_BITS (6),
    .DATA_BITS (64),
    .TWO_PORT  (1'b0),
    .PORT_B    (1'b0),
    .BIT_MASK  (1'b1)
  ) u_port_a (
    .clk        (a_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .en         (a_en),
    .we         (a_we),
    .addr       (a_addr),
    .wdata      (a_wdata),
    .wmask      (a_wmask),
    .rdata      (a_rdata),
    .bist       (bist),
    .bist_fail  (bist_fail),
    .macro_men  (a_men),
    .macro_wen  (a_wen),
    .macro_ren  (a_ren),
    .macro_addr (a_macro_addr),
    .macro_din  (a_din),
    .macro_bm   (a_bm),
    .macro_dout (a_dout)
  );

  // Tie off the macro's own BIST ports
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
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
    .A_BIST_ADDR (6'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
