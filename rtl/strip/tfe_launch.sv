// =============================================================================
// tfe_launch.sv : broadcast launch registers, one per inner tile
// =============================================================================

module tfe_launch (
  input  logic           clk,
  input  logic           scan_en,
  input  logic           core_rst_n,
  input  logic [493:0]   s4_word,
  input  logic [493:317] late_word,
  input  logic [3:0]     late_enable,
  output logic [493:0]   launch_word [8]
);

  // Each copy sits under its own tile and must stay a separate register with
  // its own clock gates, so that no strip-to-tile net runs across the strip.
  for (genvar t = 0; t < 8; t++) begin : g_copy
    logic         launch_clk;
    logic         launch_valid;
    logic [316:1] launch_data;
    logic [3:0]   late_clk;
    logic [143:0] late_terms;
    logic         late_mode;
    logic [3:0]   late_limit;
    logic [27:0]  late_lod;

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
      launch_data <= s4_word[316:1];

    // Late fields
    for (genvar f = 0; f < 4; f++) begin : g_late
      tfe_clock_gate u_gate (
        .clk       (clk),
        .enable    (late_enable[f]),
        .scan_en   (scan_en),
        .gated_clk (late_clk[f])
      );
    end

    always_ff @(posedge late_clk[0])
      late_terms <= late_word[460:317];

    always_ff @(posedge late_clk[1])
      late_mode <= late_word[493];

    always_ff @(posedge late_clk[2])
      late_limit <= late_word[492:489];

    always_ff @(posedge late_clk[3])
      late_lod <= late_word[488:461];

    assign launch_word[t] = {late_mode, late_limit, late_lod, late_terms, launch_data, launch_valid};
  end

endmodule
