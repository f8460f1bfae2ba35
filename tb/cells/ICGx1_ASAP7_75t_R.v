// =============================================================================
// ICGx1_ASAP7_75t_R.v : simulation model of the kit's clock gate cell
// =============================================================================

// Written from the cell's Liberty function for the project's own simulations.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latched;

  // transparent while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule
