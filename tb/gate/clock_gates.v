// read_liberty leaves out the integrated clock gates, whose function is a statetable

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;

  always_latch
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (GCLK, CLK, GATE);
  output GCLK;
  input CLK, GATE;
  reg enable;

  always_latch
    if (!CLK) enable = GATE;

  assign GCLK = CLK & enable;
endmodule
