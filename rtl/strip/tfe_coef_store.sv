// =============================================================================
// tfe_coef_store.sv : coefficient beats, SRAMs and read bypass
// =============================================================================

module tfe_coef_store (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         core_rst_n,
  input  logic         cw_valid,
  input  logic [6:0]   cw_set,
  input  logic [1:0]   cw_beat,
  input  logic [127:0] cw_data,
  output logic         cw_ready,
  input  logic         s0_valid,
  input  logic [6:0]   s0_prim,
  input  logic         s1_valid,
  output logic [447:0] s2_set
);

  logic         beat_accept;
  logic         beat_valid;
  logic         beat_clk;
  logic [6:0]   beat_set;
  logic [1:0]   beat_number;
  logic [127:0] beat_data;
  logic [63:0]  read_word [7];
  logic         bypass_match;
  logic         bypass_clk;
  logic [3:0]   bypass_beat;
  logic [127:0] bypass_data;
  logic         set_clk;

  // Beat register
  always_ff @(posedge clk)
    if (!core_rst_n)
      cw_ready <= 1'b0;
    else
      cw_ready <= 1'b1;

  assign beat_accept = cw_valid & cw_ready;

  // The beat valid takes no reset of its own: cw_ready is low in reset, and a
  // beat accepted at the edge where the reset takes effect must still be written.
  always_ff @(posedge clk)
    beat_valid <= beat_accept;

  tfe_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat_accept),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_set    <= cw_set;
    beat_number <= cw_beat;
    beat_data   <= cw_data;
  end

  // Macros, one 64-bit word of each set per macro
  for (genvar m = 0; m < 7; m++) begin : g_macro
    tfe_coef_ram u_ram (
      .clk           (clk),
      .read_enable   (s0_valid),
      .read_address  (s0_prim),
      .read_data     (read_word[m]),
      .write_enable  (beat_valid & (beat_number == 2'(m / 2))),
      .write_address (beat_set),
      .write_data    (beat_data[64 * (m % 2) +: 64])
    );
  end

  // Write-to-read bypass
  // A beat and a group on one set at the same edge meet in the macros at the
  // next edge, where the read is not defined, so the beat is kept for the set.
  assign bypass_match = s0_valid & beat_valid & (beat_set == s0_prim);

  always_ff @(posedge clk)
    for (int b = 0; b < 4; b++)
      bypass_beat[b] <= bypass_match & (beat_number == 2'(b));

  tfe_clock_gate u_bypass_gate (
    .clk       (clk),
    .enable    (bypass_match),
    .scan_en   (scan_en),
    .gated_clk (bypass_clk)
  );

  always_ff @(posedge bypass_clk)
    bypass_data <= beat_data;

  // S2 set register
  tfe_clock_gate u_set_gate (
    .clk       (clk),
    .enable    (s1_valid),
    .scan_en   (scan_en),
    .gated_clk (set_clk)
  );

  always_ff @(posedge set_clk)
    for (int m = 0; m < 7; m++)
      s2_set[64 * m +: 64] <= bypass_beat[m / 2] ? bypass_data[64 * (m % 2) +: 64] : read_word[m];

endmodule
