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
    logic         launch_clk;
    logic         launch_valid;
    logic [493:1] launch_data;

    always_ff @(posedge clk)
      if (!core_rst_n)
        launch_valid <= 1'b0;
      else
        launch_valid <= s4_word[0];

    tfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (s4_word[0]),
      .scan_en   (scan_en),
      .gated_clk (launch_clk)
    );

    always_ff @(posedge launch_clk)
      launch_data <= s4_word[493:1];

    assign launch_word[t] = {launch_data, launch_valid};
  end

endmodule
