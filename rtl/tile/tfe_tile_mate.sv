// =============================================================================
// tfe_tile_mate.sv : quad-mate differences and derivative mode
// =============================================================================

module tfe_tile_mate (
  input  logic [26:0] stage_clk,
  input  logic        quad_x,
  input  logic        quad_y,
  input  logic [23:0] own_u,
  input  logic [23:0] own_v,
  input  logic [95:0] hmate_in,
  input  logic [95:0] vmate_in,
  input  logic        coarse,
  output logic [95:0] hmate_out,
  output logic [95:0] vmate_out,
  output logic [23:0] dudx,
  output logic [23:0] dvdx,
  output logic [23:0] dudy,
  output logic [23:0] dvdy
);

  // ---------------------------------------------------------------------------
  // Stage 15: differences at 25 bits, right minus left and lower minus upper
  // ---------------------------------------------------------------------------
  logic [23:0] left_u;
  logic [23:0] left_v;
  logic [23:0] right_u;
  logic [23:0] right_v;
  logic [23:0] upper_u;
  logic [23:0] upper_v;
  logic [23:0] lower_u;
  logic [23:0] lower_v;
  logic [24:0] dudx_q15;
  logic [24:0] dvdx_q15;
  logic [24:0] dudy_q15;
  logic [24:0] dvdy_q15;

  assign left_u  = quad_x ? hmate_in[23:0]  : own_u;
  assign left_v  = quad_x ? hmate_in[47:24] : own_v;
  assign right_u = quad_x ? own_u : hmate_in[23:0];
  assign right_v = quad_x ? own_v : hmate_in[47:24];
  assign upper_u = quad_y ? vmate_in[23:0]  : own_u;
  assign upper_v = quad_y ? vmate_in[47:24] : own_v;
  assign lower_u = quad_y ? own_u : vmate_in[23:0];
  assign lower_v = quad_y ? own_v : vmate_in[47:24];

  always_ff @(posedge stage_clk[15]) begin
    dudx_q15 <= 25'($signed(right_u)) - 25'($signed(left_u));
    dvdx_q15 <= 25'($signed(right_v)) - 25'($signed(left_v));
    dudy_q15 <= 25'($signed(lower_u)) - 25'($signed(upper_u));
    dvdy_q15 <= 25'($signed(lower_v)) - 25'($signed(upper_v));
  end

  // ---------------------------------------------------------------------------
  // Stage 16: saturate to s15.8, fine derivatives
  // ---------------------------------------------------------------------------
  logic [23:0] fine_dudx_q16;
  logic [23:0] fine_dvdx_q16;
  logic [23:0] fine_dudy_q16;
  logic [23:0] fine_dvdy_q16;

  function automatic logic [23:0] saturate_25(logic [24:0] x);
    if (x[24] == x[23])
      return x[23:0];
    return x[24] ? 24'h80_0000 : 24'h7f_ffff;
  endfunction

  always_ff @(posedge stage_clk[16]) begin
    fine_dudx_q16 <= saturate_25(dudx_q15);
    fine_dvdx_q16 <= saturate_25(dvdx_q15);
    fine_dudy_q16 <= saturate_25(dudy_q15);
    fine_dvdy_q16 <= saturate_25(dvdy_q15);
  end

  // ---------------------------------------------------------------------------
  // Mate outputs
  // ---------------------------------------------------------------------------
  assign hmate_out = {fine_dvdy_q16, fine_dudy_q16, own_v, own_u};
  assign vmate_out = {fine_dvdx_q16, fine_dudx_q16, own_v, own_u};

  // ---------------------------------------------------------------------------
  // Stage 17: fine or coarse, x from row 0 and y from column 0 of the quad
  // ---------------------------------------------------------------------------
  logic take_vmate;
  logic take_hmate;

  assign take_vmate = coarse & quad_y;
  assign take_hmate = coarse & quad_x;

  always_ff @(posedge stage_clk[17]) begin
    dudx <= take_vmate ? vmate_in[71:48] : fine_dudx_q16;
    dvdx <= take_vmate ? vmate_in[95:72] : fine_dvdx_q16;
    dudy <= take_hmate ? hmate_in[71:48] : fine_dudy_q16;
    dvdy <= take_hmate ? hmate_in[95:72] : fine_dvdy_q16;
  end

endmodule
