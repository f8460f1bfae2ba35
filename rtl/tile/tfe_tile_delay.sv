// =============================================================================
// tfe_tile_delay.sv : data carried along the tile pipeline
// =============================================================================

module tfe_tile_delay #(
  parameter int WIDTH = 1,
  parameter int FIRST = 1,
  parameter int LAST  = 1
) (
  input  logic [26:0]      stage_clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  for (genvar s = FIRST; s <= LAST; s++) begin : g_stage
    logic [WIDTH-1:0] held;

    if (s == FIRST) begin : g_first
      always_ff @(posedge stage_clk[s])
        held <= data_in;
    end else begin : g_next
      always_ff @(posedge stage_clk[s])
        held <= g_stage[s-1].held;
    end
  end

  assign data_out = g_stage[LAST].held;

endmodule
