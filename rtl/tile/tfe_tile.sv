// =============================================================================
// tfe_tile.sv : one pixel of the 4x4 group
// =============================================================================

module tfe_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [493:0] bcast_a_in,
  output logic [110:0] res_a_out,
  output logic [110:0] res_a_fwd,
  output logic [493:0] bcast_b_out,
  input  logic [493:0] bcast_b_in,
  output logic [110:0] res_b_out,
  input  logic [110:0] res_b_in,
  output logic [95:0]  vmate_out,
  input  logic [95:0]  vmate_in,
  output logic [95:0]  hmate_w_out,
  input  logic [95:0]  hmate_w_in,
  output logic [95:0]  hmate_e_out,
  input  logic [95:0]  hmate_e_in,
  input  logic [63:0]  pt_in,
  output logic [63:0]  pt_out,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [1:0]   pos_x,
  input  logic [1:0]   pos_y
);

  // ---------------------------------------------------------------------------
  // Feed-throughs and pass-through
  // ---------------------------------------------------------------------------
  assign bcast_b_out = bcast_a_in;
  assign res_a_fwd   = res_b_in;

  always_ff @(posedge clk)
    pt_out <= pt_in;

  // Scan chains are stitched in the layout flow.
  assign scan_out = 4'b0000;

  // ---------------------------------------------------------------------------
  // Position straps
  // ---------------------------------------------------------------------------
  // The straps are tied, but a tile is timed alone, where they are inputs with
  // a strip budget. The copies below take their fan-out off that budget.
  logic       outer;
  logic [1:0] offset_x;
  logic [1:0] offset_y;
  logic       quad_x;
  logic       quad_y;

  always_ff @(posedge clk) begin
    offset_x <= pos_x;
    offset_y <= pos_y;
  end

  assign outer  = (offset_y == 2'd0) || (offset_y == 2'd3);
  assign quad_x = offset_x[0];
  assign quad_y = offset_y[0];

  // ---------------------------------------------------------------------------
  // Reset and valid chain
  // ---------------------------------------------------------------------------
  logic [493:0] bcast;
  logic         rst_n_q;
  logic [25:0]  valid;
  logic         quad_valid_q;
  logic         quad_any_q25;

  assign bcast = outer ? bcast_b_in : bcast_a_in;

  always_ff @(posedge clk)
    rst_n_q <= rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      valid        <= '0;
      quad_valid_q <= 1'b0;
    end else begin
      valid        <= {valid[24:0], bcast[0]};
      quad_valid_q <= valid[25] & quad_any_q25;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage clock gates, enabled by the group entering the stage
  // ---------------------------------------------------------------------------
  logic [26:0] stage_enable;
  logic [26:0] stage_clk;

  assign stage_enable = {valid, bcast[0]};

  for (genvar s = 0; s <= 26; s++) begin : g_gate
    tfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_enable[s]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[s])
    );
  end

  // ---------------------------------------------------------------------------
  // Stage 0: broadcast capture
  // ---------------------------------------------------------------------------
  logic [316:1] capture;

  always_ff @(posedge stage_clk[0])
    capture <= bcast[316:1];

  // broadcast fields
  logic [15:0] coverage;
  logic [35:0] i_origin;
  logic [31:0] i_coef_a;
  logic [31:0] i_coef_b;
  logic [35:0] j_origin;
  logic [31:0] j_coef_a;
  logic [31:0] j_coef_b;
  logic [35:0] inverse_w_origin;
  logic [31:0] inverse_w_coef_a;
  logic [31:0] inverse_w_coef_b;

  assign coverage         = capture[16:1];
  assign i_origin         = capture[52:17];
  assign i_coef_a         = capture[84:53];
  assign i_coef_b         = capture[116:85];
  assign j_origin         = capture[152:117];
  assign j_coef_a         = capture[184:153];
  assign j_coef_b         = capture[216:185];
  assign inverse_w_origin = capture[252:217];
  assign inverse_w_coef_a = capture[284:253];
  assign inverse_w_coef_b = capture[316:285];

  // Late fields
  // The strip delays these and launches each one for the stage that takes it.
  logic [143:0] terms_q11;
  logic         coarse_q16;
  logic [3:0]   limit_m1_q22;
  logic [27:0]  lod_settings_q24;

  always_ff @(posedge stage_clk[11])
    terms_q11 <= bcast[460:317];

  always_ff @(posedge stage_clk[16])
    coarse_q16 <= bcast[493];

  always_ff @(posedge stage_clk[22])
    limit_m1_q22 <= bcast[492:489];

  always_ff @(posedge stage_clk[24])
    lod_settings_q24 <= bcast[488:461];

  // ---------------------------------------------------------------------------
  // Stages 1-2: planes at the pixel center
  // ---------------------------------------------------------------------------
  logic [31:0] i_plane;
  logic [31:0] j_plane;
  logic [31:0] inverse_w_plane;

  tfe_tile_plane u_i_plane (
    .stage_clk (stage_clk),
    .origin    (i_origin),
    .coef_a    (i_coef_a),
    .coef_b    (i_coef_b),
    .offset_x  (offset_x),
    .offset_y  (offset_y),
    .value     (i_plane)
  );

  tfe_tile_plane u_j_plane (
    .stage_clk (stage_clk),
    .origin    (j_origin),
    .coef_a    (j_coef_a),
    .coef_b    (j_coef_b),
    .offset_x  (offset_x),
    .offset_y  (offset_y),
    .value     (j_plane)
  );

  tfe_tile_plane u_inverse_w_plane (
    .stage_clk (stage_clk),
    .origin    (inverse_w_origin),
    .coef_a    (inverse_w_coef_a),
    .coef_b    (inverse_w_coef_b),
    .offset_x  (offset_x),
    .offset_y  (offset_y),
    .value     (inverse_w_plane)
  );

  // ---------------------------------------------------------------------------
  // Stages 3-7: reciprocal
  // ---------------------------------------------------------------------------
  logic [15:0] w_mantissa;
  logic [4:0]  w_lead;
  logic [63:0] ij_plane_q7;

  tfe_tile_recip u_recip (
    .stage_clk (stage_clk),
    .plane     (inverse_w_plane),
    .mantissa  (w_mantissa),
    .lead      (w_lead)
  );

  tfe_tile_delay #(.WIDTH(64), .FIRST(3), .LAST(7)) u_ij_plane_delay (
    .stage_clk (stage_clk),
    .data_in   ({j_plane, i_plane}),
    .data_out  (ij_plane_q7)
  );

  // ---------------------------------------------------------------------------
  // Stages 8-11: barycentrics
  // ---------------------------------------------------------------------------
  logic [16:0] bary_i;
  logic [16:0] bary_j;

  tfe_tile_bary u_i_bary (
    .stage_clk (stage_clk),
    .plane     (ij_plane_q7[31:0]),
    .mantissa  (w_mantissa),
    .lead      (w_lead),
    .bary      (bary_i)
  );

  tfe_tile_bary u_j_bary (
    .stage_clk (stage_clk),
    .plane     (ij_plane_q7[63:32]),
    .mantissa  (w_mantissa),
    .lead      (w_lead),
    .bary      (bary_j)
  );

  // ---------------------------------------------------------------------------
  // Stages 12-14: u and v
  // ---------------------------------------------------------------------------
  logic [23:0]  u_next;
  logic [23:0]  v_next;
  logic [23:0]  u;
  logic [23:0]  v;

  tfe_tile_coord u_u_coord (
    .stage_clk  (stage_clk),
    .bary_i     (bary_i),
    .bary_j     (bary_j),
    .term_0     (terms_q11[23:0]),
    .term_1     (terms_q11[47:24]),
    .term_2     (terms_q11[71:48]),
    .coord_next (u_next),
    .coord      (u)
  );

  tfe_tile_coord u_v_coord (
    .stage_clk  (stage_clk),
    .bary_i     (bary_i),
    .bary_j     (bary_j),
    .term_0     (terms_q11[95:72]),
    .term_1     (terms_q11[119:96]),
    .term_2     (terms_q11[143:120]),
    .coord_next (v_next),
    .coord      (v)
  );

  // ---------------------------------------------------------------------------
  // Stages 15-17: quad-mate exchange
  // ---------------------------------------------------------------------------
  logic [23:0] dudx;
  logic [23:0] dvdx;
  logic [23:0] dudy;
  logic [23:0] dvdy;

  tfe_tile_mate u_mate (
    .stage_clk   (stage_clk),
    .quad_x      (quad_x),
    .quad_y      (quad_y),
    .u_next      (u_next),
    .v_next      (v_next),
    .own_u       (u),
    .own_v       (v),
    .hmate_w_in  (hmate_w_in),
    .hmate_e_in  (hmate_e_in),
    .vmate_in    (vmate_in),
    .coarse      (coarse_q16),
    .hmate_w_out (hmate_w_out),
    .hmate_e_out (hmate_e_out),
    .vmate_out   (vmate_out),
    .dudx        (dudx),
    .dvdx        (dvdx),
    .dudy        (dudy),
    .dvdy        (dvdy)
  );

  // ---------------------------------------------------------------------------
  // Stages 18-21: footprint lengths
  // ---------------------------------------------------------------------------
  logic        x_zero;
  logic [5:0]  x_exponent;
  logic [11:0] x_mantissa;
  logic        y_zero;
  logic [5:0]  y_exponent;
  logic [11:0] y_mantissa;
  logic [95:0] derivatives_q21;

  tfe_tile_length u_x_length (
    .stage_clk (stage_clk),
    .du        (dudx),
    .dv        (dvdx),
    .zero      (x_zero),
    .exponent  (x_exponent),
    .mantissa  (x_mantissa)
  );

  tfe_tile_length u_y_length (
    .stage_clk (stage_clk),
    .du        (dudy),
    .dv        (dvdy),
    .zero      (y_zero),
    .exponent  (y_exponent),
    .mantissa  (y_mantissa)
  );

  tfe_tile_delay #(.WIDTH(96), .FIRST(18), .LAST(21)) u_derivative_delay (
    .stage_clk (stage_clk),
    .data_in   ({dvdy, dudy, dvdx, dudx}),
    .data_out  (derivatives_q21)
  );

  // ---------------------------------------------------------------------------
  // Stages 22-26: sample count, LOD and step
  // ---------------------------------------------------------------------------
  logic [3:0]  count_m1;
  logic [8:0]  lod;
  logic [23:0] step_u;
  logic [23:0] step_v;

  tfe_tile_footprint u_footprint (
    .stage_clk  (stage_clk),
    .x_zero     (x_zero),
    .x_exponent (x_exponent),
    .x_mantissa (x_mantissa),
    .y_zero     (y_zero),
    .y_exponent (y_exponent),
    .y_mantissa (y_mantissa),
    .dudx       (derivatives_q21[23:0]),
    .dvdx       (derivatives_q21[47:24]),
    .dudy       (derivatives_q21[71:48]),
    .dvdy       (derivatives_q21[95:72]),
    .limit_m1   (limit_m1_q22),
    .lod_bias   (lod_settings_q24[9:0]),
    .lod_min    (lod_settings_q24[18:10]),
    .lod_max    (lod_settings_q24[27:19]),
    .count_m1   (count_m1),
    .lod        (lod),
    .step_u     (step_u),
    .step_v     (step_v)
  );

  // ---------------------------------------------------------------------------
  // Coverage and coordinates to the result stage
  // ---------------------------------------------------------------------------
  logic [1:0]  coverage_q1;
  logic [1:0]  coverage_q25;
  logic [47:0] coord_q25;
  logic [3:0]  quad_coverage;

  assign quad_coverage = {coverage[{offset_y[1], 1'b1, offset_x[1], 1'b1}],
                          coverage[{offset_y[1], 1'b1, offset_x[1], 1'b0}],
                          coverage[{offset_y[1], 1'b0, offset_x[1], 1'b1}],
                          coverage[{offset_y[1], 1'b0, offset_x[1], 1'b0}]};

  always_ff @(posedge stage_clk[1])
    coverage_q1 <= {|quad_coverage, coverage[{offset_y, offset_x}]};

  tfe_tile_delay #(.WIDTH(2), .FIRST(2), .LAST(25)) u_coverage_delay (
    .stage_clk (stage_clk),
    .data_in   (coverage_q1),
    .data_out  (coverage_q25)
  );

  tfe_tile_delay #(.WIDTH(48), .FIRST(15), .LAST(25)) u_coord_delay (
    .stage_clk (stage_clk),
    .data_in   ({v, u}),
    .data_out  (coord_q25)
  );

  assign quad_any_q25 = coverage_q25[1];

  // ---------------------------------------------------------------------------
  // Stage 26: result register
  // ---------------------------------------------------------------------------
  logic [109:0] result_q;

  always_ff @(posedge stage_clk[26])
    result_q <= {coverage_q25[0], count_m1, lod, step_v, step_u, coord_q25};

  assign res_a_out = {quad_valid_q, result_q};
  assign res_b_out = {quad_valid_q, result_q};

endmodule
