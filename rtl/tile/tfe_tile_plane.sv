// =============================================================================
// tfe_tile_plane.sv : plane value at the pixel center
// =============================================================================

module tfe_tile_plane (
  input  logic [26:0] stage_clk,
  input  logic [35:0] origin,
  input  logic [31:0] coef_a,
  input  logic [31:0] coef_b,
  input  logic [1:0]  offset_x,
  input  logic [1:0]  offset_y,
  output logic [31:0] value
);

  // ---------------------------------------------------------------------------
  // Stage 1: twice the value, exact at 25 fraction bits
  // ---------------------------------------------------------------------------
  logic signed [37:0] origin_wide;
  logic signed [37:0] a_wide;
  logic signed [37:0] b_wide;
  logic signed [37:0] twice_sum;
  logic signed [37:0] twice_q;

  assign origin_wide = 38'($signed(origin));
  assign a_wide      = 38'($signed(coef_a));
  assign b_wide      = 38'($signed(coef_b));

  // 2 * origin + a * (2 dx + 1) + b * (2 dy + 1)
  assign twice_sum = (origin_wide <<< 1)
                   + a_wide
                   + (offset_x[0] ? (a_wide <<< 1) : 38'sd0)
                   + (offset_x[1] ? (a_wide <<< 2) : 38'sd0)
                   + b_wide
                   + (offset_y[0] ? (b_wide <<< 1) : 38'sd0)
                   + (offset_y[1] ? (b_wide <<< 2) : 38'sd0);

  always_ff @(posedge stage_clk[1])
    twice_q <= twice_sum;

  // ---------------------------------------------------------------------------
  // Stage 2: round half to even, saturate to s7.24
  // ---------------------------------------------------------------------------
  logic               round_up;
  logic signed [36:0] rounded;
  logic [31:0]        value_next;

  assign round_up = twice_q[1] & twice_q[0];
  assign rounded  = twice_q[37:1] + 37'(round_up);

  always_comb begin
    if (rounded[36:31] == 6'b000000 || rounded[36:31] == 6'b111111)
      value_next = rounded[31:0];
    else if (rounded[36])
      value_next = 32'h8000_0000;
    else
      value_next = 32'h7fff_ffff;
  end

  always_ff @(posedge stage_clk[2])
    value <= value_next;

endmodule
