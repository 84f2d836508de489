// Two-port 512x32 SRAM model with read faults
`timescale 1ns/1ps

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  logic [31:0] a_read;
  logic [31:0] a_stuck_mask = '0;
  logic [31:0] a_stuck_value = '0;
  logic [31:0] b_read;
  logic [31:0] b_stuck_mask = '0;
  logic [31:0] b_stuck_value = '0;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_2P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .A_DOUT      (a_read),
    .B_CLK       (B_CLK),
    .B_MEN       (B_MEN),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_ADDR      (B_ADDR),
    .B_DLY       (B_DLY),
    .B_DIN       (B_DIN),
    .B_BM        (B_BM),
    .B_BIST_CLK  (B_BIST_CLK),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM),
    .B_DOUT      (b_read)
  );

  // Number the macro as the BIST failing mask does, from its instance name
  function automatic int macro_number(input string path);
    for (int at = 0; at + 7 < path.len(); at++) begin
      if (path.substr(at, at + 6) == "g_lane[") return int'(path.getc(at + 7)) - 48;
      if (path.substr(at, at + 6) == "g_bank[") return 4 + int'(path.getc(at + 7)) - 48;
    end
    for (int at = 0; at + 12 < path.len(); at++) begin
      if (path.substr(at, at + 12) == "u_state_store") return 8;
      if (path.substr(at, at + 12) == "u_error_queue") return 9;
    end
    return -1;
  endfunction

  // Hold one read bit when a plusarg names this macro
  // The plusargs carry a mask in the numbering of the BIST register
  // (+sram_fault_a=HEX, and +sram_fault_b=HEX for the second port).
  initial begin
    logic [31:0] selected;
    int number;
    int stuck_bit;
    number = macro_number($sformatf("%m"));
    if (number < 0 && ($test$plusargs("sram_fault_a=") || $test$plusargs("sram_fault_b=")))
      $error("%m: no macro number in the instance name, so no fault can be placed");
    if ($value$plusargs("sram_fault_a=%h", selected) && number >= 0 && selected[number]) begin
      stuck_bit = (5 * number + 1) % 32;
      a_stuck_mask[stuck_bit] = 1'b1;
      a_stuck_value[stuck_bit] = (number % 2 == 0);
      $display("%m: port A read bit %0d stuck at %0d", stuck_bit, a_stuck_value[stuck_bit]);
    end
    if ($value$plusargs("sram_fault_b=%h", selected) && number >= 0 && selected[number]) begin
      stuck_bit = (5 * number + 17) % 32;
      b_stuck_mask[stuck_bit] = 1'b1;
      b_stuck_value[stuck_bit] = !(number % 2 == 0);
      $display("%m: port B read bit %0d stuck at %0d", stuck_bit, b_stuck_value[stuck_bit]);
    end
  end

  assign A_DOUT = (a_read & ~a_stuck_mask) | (a_stuck_value & a_stuck_mask);
  assign B_DOUT = (b_read & ~b_stuck_mask) | (b_stuck_value & b_stuck_mask);

endmodule
