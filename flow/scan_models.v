// integrated clock gate with test enable: the enable is latched while the
// clock is low, which Liberty gives as a clock-gating table only
module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable <= GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
