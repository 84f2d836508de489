// Single-port 64x64 SRAM model with read faults
`timescale 1ns/1ps

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [5:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [5:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  logic [63:0] a_read;
  logic [63:0] a_stuck_mask = '0;
  logic [63:0] a_stuck_value = '0;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (6)
  ) i_SRAM_1P_behavioral_bm_bist (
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
    .A_DOUT      (a_read)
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
      stuck_bit = (5 * number + 1) % 64;
      a_stuck_mask[stuck_bit] = 1'b1;
      a_stuck_value[stuck_bit] = (number % 2 == 0);
      $display("%m: port A read bit %0d stuck at %0d", stuck_bit, a_stuck_value[stuck_bit]);
    end
  end

  assign A_DOUT = (a_read & ~a_stuck_mask) | (a_stuck_value & a_stuck_mask);

endmodule
