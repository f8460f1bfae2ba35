// =============================================================================
// tfe_settings_sync_proof.sv : settings copy forgets its power-up state
// =============================================================================

module tfe_settings_sync_proof (
  input logic        update_toggle,
  input logic        core_rst_n,
  input logic [32:0] ring_settings
);

  // ---------------------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------------------
  (* gclk *) logic step;

  logic clk = 1'b0;

  always @(posedge step)
    clk <= !clk;

  // ---------------------------------------------------------------------------
  // Two copies from unrelated start states
  // ---------------------------------------------------------------------------
  // Neither copy's registers are initialized, so the solver picks each start
  // state freely. The toggle synchronizer's and the edge detector's start
  // values give every pattern of toggle edges in cycles 0 to 2.
  logic [32:0] settings_a;
  logic [32:0] settings_b;
  logic        ready_a;
  logic        ready_b;

  tfe_settings_sync u_a (
    .clk            (clk),
    .scan_en        (1'b0),
    .core_rst_n     (core_rst_n),
    .update_toggle  (update_toggle),
    .ring_settings  (ring_settings),
    .settings       (settings_a),
    .settings_ready (ready_a)
  );

  tfe_settings_sync u_b (
    .clk            (clk),
    .scan_en        (1'b0),
    .core_rst_n     (core_rst_n),
    .update_toggle  (update_toggle),
    .ring_settings  (ring_settings),
    .settings       (settings_b),
    .settings_ready (ready_b)
  );

  // ---------------------------------------------------------------------------
  // Power-up reset
  // ---------------------------------------------------------------------------
  // rst_n is held low from power-up for at least 4 cycles, so the core reset
  // synchronizer holds core_rst_n low in cycles 2 to 5. Before that it shows
  // its own start state, and after it any further reset may follow.
  logic [2:0] cycle = 3'd0;

  always @(posedge clk)
    if (cycle != 3'd7)
      cycle <= cycle + 3'd1;

  always_comb
    if (cycle >= 3'd2 && cycle <= 3'd5)
      assume (!core_rst_n);

  // ---------------------------------------------------------------------------
  // Outputs agree
  // ---------------------------------------------------------------------------
  // settings are read only once settings_ready has risen, through grp_ready.
  always_comb
    if (cycle >= 3'd3) begin
      assert (ready_a == ready_b);
      if (ready_a)
        assert (settings_a == settings_b);
    end

endmodule
