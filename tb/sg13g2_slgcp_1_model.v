// -----------------------------------------------------------------------------
// sg13g2_slgcp_1_model.v : behavioural clock gate for the four-state run
// -----------------------------------------------------------------------------
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
