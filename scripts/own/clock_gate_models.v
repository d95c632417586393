// Clock gate cell models

// Liberty leaves the integrated clock gates without a function, so these
// models replace them: a latch open while CLK is low, then an AND with CLK.
module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE;
  input CLK;
  reg enable_latched;

  // Hold the enable while the clock is high
  always @(CLK or GATE)
    if (!CLK) enable_latched = GATE;

  assign GCLK = CLK & enable_latched;
endmodule

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;
  reg enable_latched;

  // Hold the enable or the test enable while the clock is high
  always @(CLK or GATE or SCE)
    if (!CLK) enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;
endmodule
