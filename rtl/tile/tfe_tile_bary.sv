// =============================================================================
// tfe_tile_bary.sv : perspective-correct barycentric in s2.14
// =============================================================================

module tfe_tile_bary (
  input  logic [26:0] stage_clk,
  input  logic [31:0] plane,
  input  logic [15:0] mantissa,
  input  logic [4:0]  lead,
  output logic [16:0] bary
);

  // ---------------------------------------------------------------------------
  // Stage 8: partial products on the mantissa halves
  // ---------------------------------------------------------------------------
  logic signed [39:0] low_product_q8;
  logic signed [39:0] high_product_q8;
  logic [4:0]         lead_q8;

  always_ff @(posedge stage_clk[8]) begin
    low_product_q8  <= 40'($signed(plane) * $signed({1'b0, mantissa[7:0]}));
    high_product_q8 <= 40'($signed(plane) * $signed({1'b0, mantissa[15:8]}));
    lead_q8         <= lead;
  end

  // ---------------------------------------------------------------------------
  // Stage 9: full product
  // ---------------------------------------------------------------------------
  logic signed [47:0] product_q9;
  logic [4:0]         lead_q9;

  always_ff @(posedge stage_clk[9]) begin
    product_q9 <= (48'(high_product_q8) <<< 8) + 48'(low_product_q8);
    lead_q9    <= lead_q8;
  end

  // ---------------------------------------------------------------------------
  // Stage 10: shift right by lead + 2, rounding information
  // ---------------------------------------------------------------------------
  logic signed [47:0] shifted;
  logic [47:0]        sticky_mask;
  logic [47:0]        high_mask;
  logic               round_bit;
  logic               sticky;
  logic               fits;
  logic [16:0]        kept_q10;
  logic               fits_q10;
  logic               negative_q10;
  logic               increment_q10;

  // The masks depend on the shift alone, so they form beside the shifter.
  assign shifted     = (product_q9 >>> 2) >>> lead_q9;
  assign round_bit   = product_q9[lead_q9 + 6'd1];
  assign sticky_mask = ~(48'hffff_ffff_ffff << (lead_q9 + 6'd1));
  assign high_mask   = 48'hffff_ffff_ffff << (lead_q9 + 6'd18);
  assign sticky      = |(product_q9 & sticky_mask);
  assign fits        = ~|((product_q9 ^ {48{product_q9[47]}}) & high_mask);

  always_ff @(posedge stage_clk[10]) begin
    kept_q10      <= shifted[16:0];
    fits_q10      <= fits;
    negative_q10  <= product_q9[47];
    increment_q10 <= round_bit & (sticky | shifted[0]);
  end

  // ---------------------------------------------------------------------------
  // Stage 11: round half to even, saturate to s2.14
  // ---------------------------------------------------------------------------
  logic [16:0] bary_next;

  always_comb begin
    if (!fits_q10)
      bary_next = negative_q10 ? 17'h10000 : 17'h0ffff;
    else if (increment_q10 && kept_q10 == 17'h0ffff)
      bary_next = 17'h0ffff;
    else
      bary_next = kept_q10 + 17'(increment_q10);
  end

  always_ff @(posedge stage_clk[11])
    bary <= bary_next;

endmodule
