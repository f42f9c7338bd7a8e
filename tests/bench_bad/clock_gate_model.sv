// Clock gate model for the bench builds

module sg13g2_slgcp_1 (
  output wire GCLK,
  input wire CLK,
  input wire GATE,
  input wire SCE
);
  reg enable;

  // Latch the enable while the clock is low
  always @(CLK or GATE or SCE)
    if (!CLK) enable <= GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
