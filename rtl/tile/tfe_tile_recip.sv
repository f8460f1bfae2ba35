// =============================================================================
// tfe_tile_recip.sv : seeded Newton-Raphson reciprocal of 1/w
// =============================================================================

module tfe_tile_recip (
  input  logic [26:0] stage_clk,
  input  logic [31:0] plane,
  output logic [15:0] mantissa,
  output logic [4:0]  lead
);

  // ---------------------------------------------------------------------------
  // Stage 3: normalize to d in [1, 2)
  // ---------------------------------------------------------------------------
  logic [31:0] shift_0;
  logic [31:0] shift_1;
  logic [31:0] shift_2;
  logic [31:0] shift_3;
  logic [31:0] shift_4;
  logic [31:0] shift_5;
  logic [4:0]  zeros;
  logic [22:0] fraction_q3;
  logic [4:0]  zeros_q3;

  // A value below zero takes 1 in place of itself. Zero passes the shifter as
  // zero and takes the count of 1 at the end, so no wide compare leads the stage.
  assign shift_0 = plane[31] ? 32'd2 : {plane[30:0], 1'b0};

  assign zeros[4] = (shift_0[31:16] == '0);
  assign shift_1  = zeros[4] ? {shift_0[15:0], 16'd0} : shift_0;
  assign zeros[3] = (shift_1[31:24] == '0);
  assign shift_2  = zeros[3] ? {shift_1[23:0], 8'd0} : shift_1;
  assign zeros[2] = (shift_2[31:28] == '0);
  assign shift_3  = zeros[2] ? {shift_2[27:0], 4'd0} : shift_2;
  assign zeros[1] = (shift_3[31:30] == '0);
  assign shift_4  = zeros[1] ? {shift_3[29:0], 2'd0} : shift_3;
  assign zeros[0] = ~shift_4[31];
  assign shift_5  = zeros[0] ? {shift_4[30:0], 1'd0} : shift_4;

  always_ff @(posedge stage_clk[3]) begin
    fraction_q3 <= shift_5[30:8];
    zeros_q3    <= shift_5[31] ? zeros : 5'd30;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: seed lookup
  // ---------------------------------------------------------------------------
  logic [7:0]  seed;
  logic [7:0]  seed_q4;
  logic [22:0] fraction_q4;
  logic [4:0]  lead_q4;

  tfe_seed_rom u_seed_rom (
    .index (fraction_q3[22:15]),
    .value (seed)
  );

  always_ff @(posedge stage_clk[4]) begin
    seed_q4     <= seed;
    fraction_q4 <= fraction_q3;
    lead_q4     <= 5'd30 - zeros_q3;
  end

  // ---------------------------------------------------------------------------
  // Stage 5: y = (2^33 - d * x0) / 2^16
  // ---------------------------------------------------------------------------
  logic [32:0] seed_product;
  logic [33:0] residual;
  logic [16:0] correction_q5;
  logic [7:0]  seed_q5;
  logic [4:0]  lead_q5;

  assign seed_product = {1'b1, fraction_q4} * {1'b1, seed_q4};
  assign residual     = 34'h2_0000_0000 - {1'b0, seed_product};

  always_ff @(posedge stage_clk[5]) begin
    correction_q5 <= residual[32:16];
    seed_q5       <= seed_q4;
    lead_q5       <= lead_q4;
  end

  // ---------------------------------------------------------------------------
  // Stage 6: x1 = x0 * y
  // ---------------------------------------------------------------------------
  logic [25:0] refined_q6;
  logic [4:0]  lead_q6;

  always_ff @(posedge stage_clk[6]) begin
    refined_q6 <= {1'b1, seed_q5} * correction_q5;
    lead_q6    <= lead_q5;
  end

  // ---------------------------------------------------------------------------
  // Stage 7: round to a 16-bit mantissa
  // ---------------------------------------------------------------------------
  logic        round_up;
  logic [17:0] mantissa_rounded;
  logic [15:0] mantissa_next;

  assign round_up         = refined_q6[8] & ((|refined_q6[7:0]) | refined_q6[9]);
  assign mantissa_rounded = {1'b0, refined_q6[25:9]} + 18'(round_up);

  always_comb begin
    if (mantissa_rounded > 18'd65535)
      mantissa_next = 16'hffff;
    else if (mantissa_rounded < 18'd32768)
      mantissa_next = 16'h8000;
    else
      mantissa_next = mantissa_rounded[15:0];
  end

  always_ff @(posedge stage_clk[7]) begin
    mantissa <= mantissa_next;
    lead     <= lead_q6;
  end

endmodule
