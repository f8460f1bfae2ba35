// =============================================================================
// tfe_tile_length.sv : squared footprint length on a 12-bit mantissa
// =============================================================================

module tfe_tile_length (
  input  logic [26:0] stage_clk,
  input  logic [23:0] du,
  input  logic [23:0] dv,
  output logic        zero,
  output logic [5:0]  exponent,
  output logic [11:0] mantissa
);

  // ---------------------------------------------------------------------------
  // Stage 18: square terms on 12-bit halves, x^2 = h^2 2^24 + 2 h l 2^12 + l^2
  // ---------------------------------------------------------------------------
  logic [23:0]        high_u_q18;
  logic signed [24:0] cross_u_q18;
  logic [23:0]        low_u_q18;
  logic [23:0]        high_v_q18;
  logic signed [24:0] cross_v_q18;
  logic [23:0]        low_v_q18;

  always_ff @(posedge stage_clk[18]) begin
    high_u_q18  <= 24'($signed(du[23:12]) * $signed(du[23:12]));
    cross_u_q18 <= 25'($signed(du[23:12]) * $signed({1'b0, du[11:0]}));
    low_u_q18   <= du[11:0] * du[11:0];
    high_v_q18  <= 24'($signed(dv[23:12]) * $signed(dv[23:12]));
    cross_v_q18 <= 25'($signed(dv[23:12]) * $signed({1'b0, dv[11:0]}));
    low_v_q18   <= dv[11:0] * dv[11:0];
  end

  // ---------------------------------------------------------------------------
  // Stage 19: sum of squares
  // ---------------------------------------------------------------------------
  logic [47:0] sum_q19;

  always_ff @(posedge stage_clk[19])
    sum_q19 <= ({24'd0, high_u_q18} << 24)
             + 48'(48'(cross_u_q18) <<< 13)
             + {24'd0, low_u_q18}
             + ({24'd0, high_v_q18} << 24)
             + 48'(48'(cross_v_q18) <<< 13)
             + {24'd0, low_v_q18};

  // ---------------------------------------------------------------------------
  // Stage 20: normalize, leading one to bit 47
  // ---------------------------------------------------------------------------
  logic [47:0] shift_1;
  logic [47:0] shift_2;
  logic [47:0] shift_3;
  logic [47:0] shift_4;
  logic [47:0] shift_5;
  logic [47:0] shift_6;
  logic [5:0]  zeros;
  logic [11:0] kept_q20;
  logic        round_q20;
  logic        sticky_q20;
  logic [5:0]  zeros_q20;

  assign zeros[5] = (sum_q19[47:16] == '0);
  assign shift_1  = zeros[5] ? {sum_q19[15:0], 32'd0} : sum_q19;
  assign zeros[4] = (shift_1[47:32] == '0);
  assign shift_2  = zeros[4] ? {shift_1[31:0], 16'd0} : shift_1;
  assign zeros[3] = (shift_2[47:40] == '0);
  assign shift_3  = zeros[3] ? {shift_2[39:0], 8'd0} : shift_2;
  assign zeros[2] = (shift_3[47:44] == '0);
  assign shift_4  = zeros[2] ? {shift_3[43:0], 4'd0} : shift_3;
  assign zeros[1] = (shift_4[47:46] == '0);
  assign shift_5  = zeros[1] ? {shift_4[45:0], 2'd0} : shift_4;
  assign zeros[0] = ~shift_5[47];
  assign shift_6  = zeros[0] ? {shift_5[46:0], 1'd0} : shift_5;

  always_ff @(posedge stage_clk[20]) begin
    kept_q20   <= shift_6[47:36];
    round_q20  <= shift_6[35];
    sticky_q20 <= |shift_6[34:0];
    zeros_q20  <= zeros;
  end

  // ---------------------------------------------------------------------------
  // Stage 21: round half to even, exponent of the leading one
  // ---------------------------------------------------------------------------
  logic        round_up;
  logic [12:0] rounded;
  logic [5:0]  msb;

  assign round_up = round_q20 & (sticky_q20 | kept_q20[0]);
  assign rounded  = {1'b0, kept_q20} + 13'(round_up);
  assign msb     = 6'd47 - zeros_q20;

  always_ff @(posedge stage_clk[21]) begin
    zero     <= ~kept_q20[11];
    exponent <= rounded[12] ? msb + 6'd1 : msb;
    mantissa <= rounded[12] ? 12'h800 : rounded[11:0];
  end

endmodule
