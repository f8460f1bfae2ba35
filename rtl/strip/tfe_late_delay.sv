// =============================================================================
// tfe_late_delay.sv : broadcast fields delayed once for every tile
// =============================================================================

module tfe_late_delay (
  input  logic           clk,
  input  logic           scan_en,
  input  logic           core_rst_n,
  input  logic [493:0]   s4_word,
  output logic [493:317] late_word,
  output logic [3:0]     late_enable
);

  localparam int TermsStage = 11;
  localparam int ModeStage  = 16;
  localparam int LimitStage = 22;
  localparam int LodStage   = 24;

  // ---------------------------------------------------------------------------
  // Valid of the group entering each stage
  // ---------------------------------------------------------------------------
  // Stage j loads at edge n + 5 + j, so its enable is the launch valid of
  // s4 delayed by j cycles. The chain is reset with the strip.
  logic [LodStage:0] enable;

  assign enable[0] = s4_word[0];

  always_ff @(posedge clk)
    if (!core_rst_n)
      enable[LodStage:1] <= '0;
    else
      enable[LodStage:1] <= enable[LodStage-1:0];

  // ---------------------------------------------------------------------------
  // Delay line
  // ---------------------------------------------------------------------------
  for (genvar j = 0; j < LodStage; j++) begin : g_stage
    logic stage_clk;

    tfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable[j]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    if (j < TermsStage) begin : g_terms
      logic [143:0] held;

      if (j == 0) begin : g_first
        always_ff @(posedge stage_clk)
          held <= s4_word[460:317];
      end else begin : g_next
        always_ff @(posedge stage_clk)
          held <= g_stage[j-1].g_terms.held;
      end
    end

    if (j < ModeStage) begin : g_mode
      logic held;

      if (j == 0) begin : g_first
        always_ff @(posedge stage_clk)
          held <= s4_word[493];
      end else begin : g_next
        always_ff @(posedge stage_clk)
          held <= g_stage[j-1].g_mode.held;
      end
    end

    if (j < LimitStage) begin : g_limit
      logic [3:0] held;

      if (j == 0) begin : g_first
        always_ff @(posedge stage_clk)
          held <= s4_word[492:489];
      end else begin : g_next
        always_ff @(posedge stage_clk)
          held <= g_stage[j-1].g_limit.held;
      end
    end

    if (j < LodStage) begin : g_lod
      logic [27:0] held;

      if (j == 0) begin : g_first
        always_ff @(posedge stage_clk)
          held <= s4_word[488:461];
      end else begin : g_next
        always_ff @(posedge stage_clk)
          held <= g_stage[j-1].g_lod.held;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fields and enables for the launch copies
  // ---------------------------------------------------------------------------
  assign late_word[460:317] = g_stage[TermsStage-1].g_terms.held;
  assign late_word[493]     = g_stage[ModeStage-1].g_mode.held;
  assign late_word[492:489] = g_stage[LimitStage-1].g_limit.held;
  assign late_word[488:461] = g_stage[LodStage-1].g_lod.held;

  assign late_enable = {enable[LodStage], enable[LimitStage], enable[ModeStage], enable[TermsStage]};

endmodule
