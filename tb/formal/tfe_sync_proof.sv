// =============================================================================
// tfe_sync_proof.sv : synchronizer output is its input two edges late
// =============================================================================

module tfe_sync_proof (
  input logic async_in
);

  (* gclk *) logic step;

  logic clk = 1'b0;

  always @(posedge step)
    clk <= !clk;

  logic sync_out;

  tfe_sync u_sync (
    .clk      (clk),
    .async_in (async_in),
    .sync_out (sync_out)
  );

  // async_in as sampled at the last two rising edges of clk
  logic [1:0] sampled;
  logic [1:0] edges = 2'd0;

  always @(posedge clk) begin
    sampled <= {sampled[0], async_in};
    if (edges != 2'd2)
      edges <= edges + 2'd1;
  end

  always_comb
    if (edges == 2'd2)
      assert (sync_out == sampled[1]);

endmodule
