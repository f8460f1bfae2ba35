// =============================================================================
// tfe_tile_coord.sv : texture coordinate as one fused dot product
// =============================================================================

module tfe_tile_coord (
  input  logic [26:0] stage_clk,
  input  logic [16:0] bary_i,
  input  logic [16:0] bary_j,
  input  logic [23:0] term_0,
  input  logic [23:0] term_1,
  input  logic [23:0] term_2,
  output logic [23:0] coord_next,
  output logic [23:0] coord
);

  // ---------------------------------------------------------------------------
  // Stage 12: partial products on the barycentric halves
  // ---------------------------------------------------------------------------
  logic signed [32:0] low_1_q12;
  logic signed [32:0] high_1_q12;
  logic signed [32:0] low_2_q12;
  logic signed [32:0] high_2_q12;
  logic [23:0]        term_0_q12;

  always_ff @(posedge stage_clk[12]) begin
    low_1_q12  <= 33'($signed(term_1) * $signed({1'b0, bary_i[7:0]}));
    high_1_q12 <= 33'($signed(term_1) * $signed(bary_i[16:8]));
    low_2_q12  <= 33'($signed(term_2) * $signed({1'b0, bary_j[7:0]}));
    high_2_q12 <= 33'($signed(term_2) * $signed(bary_j[16:8]));
    term_0_q12 <= term_0;
  end

  // ---------------------------------------------------------------------------
  // Stage 13: sum at 22 fraction bits
  // ---------------------------------------------------------------------------
  logic signed [42:0] sum_q13;

  always_ff @(posedge stage_clk[13])
    sum_q13 <= (43'($signed(term_0_q12)) <<< 14)
             + (43'(high_1_q12) <<< 8)
             + 43'(low_1_q12)
             + (43'(high_2_q12) <<< 8)
             + 43'(low_2_q12);

  // ---------------------------------------------------------------------------
  // Stage 14: round half to even, saturate to s15.8
  // ---------------------------------------------------------------------------
  logic               round_up;
  logic signed [28:0] rounded;

  assign round_up = sum_q13[13] & ((|sum_q13[12:0]) | sum_q13[14]);
  assign rounded  = sum_q13[42:14] + 29'(round_up);

  always_comb begin
    if (rounded[28:23] == 6'b000000 || rounded[28:23] == 6'b111111)
      coord_next = rounded[23:0];
    else if (rounded[28])
      coord_next = 24'h80_0000;
    else
      coord_next = 24'h7f_ffff;
  end

  always_ff @(posedge stage_clk[14])
    coord <= coord_next;

endmodule
