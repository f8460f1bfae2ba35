// =============================================================================
// tfe_length_proof.sv : a nonzero length has its leading mantissa bit set
// =============================================================================

module tfe_length_proof (
  input logic [23:0] du,
  input logic [23:0] dv
);

  (* gclk *) logic step;

  logic clk = 1'b0;

  always @(posedge step)
    clk <= !clk;

  logic        zero;
  logic [5:0]  exponent;
  logic [11:0] mantissa;

  tfe_tile_length u_length (
    .stage_clk ({27{clk}}),
    .du        (du),
    .dv        (dv),
    .zero      (zero),
    .exponent  (exponent),
    .mantissa  (mantissa)
  );

  // The stage registers start free, so after one edge the output register
  // holds what stage 21 makes of any stage-20 contents.
  logic taken = 1'b0;

  always @(posedge clk)
    taken <= 1'b1;

  always_comb
    if (taken && !zero)
      assert (mantissa[11]);

endmodule
