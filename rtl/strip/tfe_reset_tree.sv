// =============================================================================
// tfe_reset_tree.sv : reset synchronizers and core reset copies
// =============================================================================

module tfe_reset_tree (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       ring_rst_n,
  output logic       core_rst_n,
  output logic [3:0] tile_rst_n,
  output logic       ring_sync_rst_n
);

  logic core_sync_rst_n;

  tfe_sync u_core_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_sync_rst_n)
  );

  tfe_sync u_ring_sync (
    .clk      (ring_clk),
    .async_in (ring_rst_n),
    .sync_out (ring_sync_rst_n)
  );

  // The strip takes its reset from a copy loaded at the same edge as the tile
  // row copies, so that strip and tiles enter and leave reset together.
  always_ff @(posedge clk) begin
    core_rst_n <= core_sync_rst_n;
    tile_rst_n <= {4{core_sync_rst_n}};
  end

endmodule
