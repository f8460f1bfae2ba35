// =============================================================================
// tfe_settings_sync.sv : core copy of the ring settings
// =============================================================================

module tfe_settings_sync (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        core_rst_n,
  input  logic        update_toggle,
  input  logic [32:0] ring_settings,
  output logic [32:0] settings,
  output logic        settings_ready
);

  logic       toggle_sync;
  logic       toggle_seen;
  logic       toggle_edge;
  logic [1:0] copy_pending;
  logic [4:0] guard_count;
  logic       guard_busy;
  logic       copy_enable;
  logic       copy_clk;

  tfe_sync u_toggle_sync (
    .clk      (clk),
    .async_in (update_toggle),
    .sync_out (toggle_sync)
  );

  // Edge detect, loaded from the synchronized toggle during reset
  always_ff @(posedge clk)
    toggle_seen <= toggle_sync;

  assign toggle_edge = toggle_sync ^ toggle_seen;

  always_ff @(posedge clk)
    if (!core_rst_n)
      copy_pending <= 2'b00;
    else
      copy_pending <= {copy_pending[0], toggle_edge};

  // Guard after the core reset
  // The count stops while a copy is pending, so a write that races the
  // snapshot is copied before the first group is accepted.
  assign guard_busy = toggle_edge | (|copy_pending);

  always_ff @(posedge clk)
    if (!core_rst_n)
      guard_count <= 5'd0;
    else if (!guard_count[4] && !guard_busy)
      guard_count <= guard_count + 5'd1;

  assign settings_ready = guard_count[4];

  // Copy
  assign copy_enable = copy_pending[1] | (core_rst_n & (guard_count == 5'd0));

  tfe_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (copy_enable),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk)
    settings <= ring_settings;

endmodule
