// =============================================================================
// tfe_launch.sv : broadcast launch registers, one per inner tile
// =============================================================================

module tfe_launch (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         core_rst_n,
  input  logic [493:0] s4_word,
  output logic [493:0] launch_word [8]
);

  // Each copy sits under its own tile and must stay a separate register with
  // its own clock gate, so that no strip-to-tile net runs across the strip.
  for (genvar t = 0; t < 8; t++) begin : g_copy
    logic launch_clk;

    always_ff @(posedge clk)
      if (!core_rst_n)
        launch_word[t][0] <= 1'b0;
      else
        launch_word[t][0] <= s4_word[0];

    tfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (s4_word[0]),
      .scan_en   (scan_en),
      .gated_clk (launch_clk)
    );

    always_ff @(posedge launch_clk)
      launch_word[t][493:1] <= s4_word[493:1];
  end

endmodule
