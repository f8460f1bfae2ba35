// =============================================================================
// tfe_tile_mate.sv : quad-mate differences and derivative mode
// =============================================================================

module tfe_tile_mate (
  input  logic [26:0] stage_clk,
  input  logic        quad_x,
  input  logic        quad_y,
  input  logic [23:0] u_next,
  input  logic [23:0] v_next,
  input  logic [23:0] own_u,
  input  logic [23:0] own_v,
  input  logic [95:0] hmate_w_in,
  input  logic [95:0] hmate_e_in,
  input  logic [95:0] vmate_in,
  input  logic        coarse,
  output logic [95:0] hmate_w_out,
  output logic [95:0] hmate_e_out,
  output logic [95:0] vmate_out,
  output logic [23:0] dudx,
  output logic [23:0] dvdx,
  output logic [23:0] dudy,
  output logic [23:0] dvdy
);

  // ---------------------------------------------------------------------------
  // Stage 14: u and v to the mates
  // ---------------------------------------------------------------------------
  // Each mate port has its own copy of the registers, so that a register
  // drives one pin within the 150 ps output budget.
  logic [47:0] west_coord_q14;
  logic [47:0] east_coord_q14;
  logic [47:0] vertical_coord_q14;

  always_ff @(posedge stage_clk[14]) begin
    west_coord_q14     <= {v_next, u_next};
    east_coord_q14     <= {v_next, u_next};
    vertical_coord_q14 <= {v_next, u_next};
  end

  // ---------------------------------------------------------------------------
  // Stage 15: mate minus own at 25 bits
  // ---------------------------------------------------------------------------
  // The sign for the tile's position is applied in the next stage, which keeps
  // the strap multiplexers out of this cycle's channel path.
  logic [95:0] hmate_in;
  logic [24:0] dudx_q15;
  logic [24:0] dvdx_q15;
  logic [24:0] dudy_q15;
  logic [24:0] dvdy_q15;

  assign hmate_in = quad_x ? hmate_w_in : hmate_e_in;

  always_ff @(posedge stage_clk[15]) begin
    dudx_q15 <= 25'($signed(hmate_in[23:0]))  - 25'($signed(own_u));
    dvdx_q15 <= 25'($signed(hmate_in[47:24])) - 25'($signed(own_v));
    dudy_q15 <= 25'($signed(vmate_in[23:0]))  - 25'($signed(own_u));
    dvdy_q15 <= 25'($signed(vmate_in[47:24])) - 25'($signed(own_v));
  end

  // ---------------------------------------------------------------------------
  // Stage 16: right minus left and lower minus upper, saturated to s15.8
  // ---------------------------------------------------------------------------
  logic [23:0] fine_dudx;
  logic [23:0] fine_dvdx;
  logic [23:0] fine_dudy;
  logic [23:0] fine_dvdy;
  logic [23:0] fine_dudx_q16;
  logic [23:0] fine_dvdx_q16;
  logic [23:0] fine_dudy_q16;
  logic [23:0] fine_dvdy_q16;
  logic [47:0] west_derivative_q16;
  logic [47:0] east_derivative_q16;
  logic [47:0] vertical_derivative_q16;

  // Both operands are s15.8, so the 25-bit difference and its negation never wrap.
  function automatic logic [23:0] oriented(logic [24:0] difference, logic negate);
    logic [24:0] x;
    x = negate ? 25'd0 - difference : difference;
    if (x[24] == x[23])
      return x[23:0];
    return x[24] ? 24'h80_0000 : 24'h7f_ffff;
  endfunction

  assign fine_dudx = oriented(dudx_q15, quad_x);
  assign fine_dvdx = oriented(dvdx_q15, quad_x);
  assign fine_dudy = oriented(dudy_q15, quad_y);
  assign fine_dvdy = oriented(dvdy_q15, quad_y);

  always_ff @(posedge stage_clk[16]) begin
    fine_dudx_q16           <= fine_dudx;
    fine_dvdx_q16           <= fine_dvdx;
    fine_dudy_q16           <= fine_dudy;
    fine_dvdy_q16           <= fine_dvdy;
    west_derivative_q16     <= {fine_dvdy, fine_dudy};
    east_derivative_q16     <= {fine_dvdy, fine_dudy};
    vertical_derivative_q16 <= {fine_dvdx, fine_dudx};
  end

  // ---------------------------------------------------------------------------
  // Mate outputs
  // ---------------------------------------------------------------------------
  assign hmate_w_out = {west_derivative_q16, west_coord_q14};
  assign hmate_e_out = {east_derivative_q16, east_coord_q14};
  assign vmate_out   = {vertical_derivative_q16, vertical_coord_q14};

  // ---------------------------------------------------------------------------
  // Stage 17: fine or coarse, x from row 0 and y from column 0 of the quad
  // ---------------------------------------------------------------------------
  logic        take_vmate;
  logic        take_hmate;

  assign take_vmate = coarse & quad_y;
  assign take_hmate = coarse & quad_x;

  always_ff @(posedge stage_clk[17]) begin
    dudx <= take_vmate ? vmate_in[71:48] : fine_dudx_q16;
    dvdx <= take_vmate ? vmate_in[95:72] : fine_dvdx_q16;
    dudy <= take_hmate ? hmate_in[71:48] : fine_dudy_q16;
    dvdy <= take_hmate ? hmate_in[95:72] : fine_dvdy_q16;
  end

endmodule
