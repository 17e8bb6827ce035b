// Clock gate cell for the shift simulation
module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input GATE;
  input SCE;
  input CLK;
  output GCLK;

  reg enabled;

  // Open the latch while the clock is low
  always @(*)
    if (!CLK)
      enabled = GATE | SCE;

  assign GCLK = CLK & enabled;
endmodule
