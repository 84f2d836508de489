// Clock gate cell model

module sg13g2_lgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK
);

  reg enable_latch;

  // Pass the enable while the clock is low
  always @(CLK or GATE)
    if (!CLK)
      enable_latch <= GATE;

  assign GCLK = CLK & enable_latch;

endmodule
