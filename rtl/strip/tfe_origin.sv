// =============================================================================
// tfe_origin.sv : plane values at the group origin
// =============================================================================

module tfe_origin (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         core_rst_n,
  input  logic         s1_valid,
  input  logic [11:0]  s1_x,
  input  logic [11:0]  s1_y,
  input  logic         s2_valid,
  input  logic [15:0]  s2_cov,
  input  logic [32:0]  s2_settings,
  input  logic [447:0] s2_set,
  output logic [493:0] s4_word
);

  logic               position_clk;
  logic               s3_clk;
  logic               s4_clk;
  logic               s3_valid;
  logic               s4_valid;

  logic        [11:0] s2_x       [3];
  logic        [11:0] s2_y       [3];

  logic signed [31:0] plane_a    [3];
  logic signed [31:0] plane_b    [3];
  logic signed [31:0] plane_c    [3];
  logic        [4:0]  aniso_limit;
  logic        [8:0]  ring_bias;
  logic        [8:0]  lod_min;
  logic        [8:0]  lod_max;
  logic        [3:0]  log_width;
  logic        [3:0]  log_height;
  logic        [7:0]  set_bias;
  logic        [3:0]  level;
  logic        [8:0]  level_lod;

  logic signed [37:0] s3_a_low   [3];
  logic signed [37:0] s3_a_high  [3];
  logic signed [37:0] s3_b_low   [3];
  logic signed [37:0] s3_b_high  [3];
  logic signed [31:0] s3_a       [3];
  logic signed [31:0] s3_b       [3];
  logic signed [31:0] s3_c       [3];
  logic        [143:0] s3_vertex;
  logic        [15:0] s3_cov;
  logic        [9:0]  s3_bias;
  logic        [8:0]  s3_lod_min;
  logic        [8:0]  s3_lod_max;
  logic        [3:0]  s3_aniso;
  logic               s3_deriv;

  logic signed [47:0] origin     [3];
  logic signed [47:0] s4_origin  [3];
  logic signed [31:0] s4_a       [3];
  logic signed [31:0] s4_b       [3];
  logic        [143:0] s4_vertex;
  logic        [15:0] s4_cov;
  logic        [9:0]  s4_bias;
  logic        [8:0]  s4_lod_min;
  logic        [8:0]  s4_lod_max;
  logic        [3:0]  s4_aniso;
  logic               s4_deriv;
  logic        [35:0] origin_clamped [3];

  // Valid chain
  always_ff @(posedge clk)
    if (!core_rst_n) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end

  // Set and settings fields
  for (genvar k = 0; k < 3; k++) begin : g_field
    assign plane_a[k] = s2_set[96 * k      +: 32];
    assign plane_b[k] = s2_set[96 * k + 32 +: 32];
    assign plane_c[k] = s2_set[96 * k + 64 +: 32];
  end

  assign log_width   = s2_set[435:432];
  assign log_height  = s2_set[439:436];
  assign set_bias    = s2_set[447:440];

  assign aniso_limit = s2_settings[32:28];
  assign ring_bias   = s2_settings[26:18];
  assign lod_min     = s2_settings[17:9];
  assign lod_max     = s2_settings[8:0];

  assign level     = (log_width > log_height) ? log_width : log_height;
  assign level_lod = {1'b0, level, 4'b0000};

  // S2 group position
  // The position is held once per plane, because each copy feeds the
  // multiplies of one plane and a single copy is too slow to fan out.
  tfe_clock_gate u_position_gate (
    .clk       (clk),
    .enable    (s1_valid),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always_ff @(posedge position_clk)
    for (int k = 0; k < 3; k++) begin
      s2_x[k] <= s1_x;
      s2_y[k] <= s1_y;
    end

  // S3 products and limits
  // The origin multiplies are split on the 6-bit halves of the group position
  // and all summed in S4, because a whole 32 x 12 product and sum does not fit
  // in one cycle.
  tfe_clock_gate u_s3_gate (
    .clk       (clk),
    .enable    (s2_valid),
    .scan_en   (scan_en),
    .gated_clk (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    for (int k = 0; k < 3; k++) begin
      s3_a_low[k]   <= plane_a[k] * $signed({1'b0, s2_x[k][5:0]});
      s3_a_high[k]  <= plane_a[k] * $signed({1'b0, s2_x[k][11:6]});
      s3_b_low[k]   <= plane_b[k] * $signed({1'b0, s2_y[k][5:0]});
      s3_b_high[k]  <= plane_b[k] * $signed({1'b0, s2_y[k][11:6]});
      s3_a[k]       <= plane_a[k];
      s3_b[k]       <= plane_b[k];
      s3_c[k]       <= plane_c[k];
    end
    s3_vertex  <= s2_set[431:288];
    s3_cov     <= s2_cov;
    s3_bias    <= 10'($signed(set_bias)) + 10'($signed(ring_bias));
    s3_lod_min <= lod_min;
    s3_lod_max <= ($signed(lod_max) < $signed(level_lod)) ? lod_max : level_lod;
    s3_deriv   <= s2_settings[27];
    if (aniso_limit == 5'd0)
      s3_aniso <= 4'd0;
    else if (aniso_limit > 5'd16)
      s3_aniso <= 4'd15;
    else
      s3_aniso <= 4'(aniso_limit - 5'd1);
  end

  // S4 origin values, exact
  for (genvar k = 0; k < 3; k++) begin : g_origin
    assign origin[k] = 48'($signed({s3_a_high[k], 8'd0})) + 48'($signed({s3_a_low[k], 2'b00}))
                     + 48'($signed({s3_b_high[k], 8'd0})) + 48'($signed({s3_b_low[k], 2'b00}))
                     + 48'(s3_c[k]);
  end

  tfe_clock_gate u_s4_gate (
    .clk       (clk),
    .enable    (s3_valid),
    .scan_en   (scan_en),
    .gated_clk (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_origin  <= origin;
    s4_a       <= s3_a;
    s4_b       <= s3_b;
    s4_vertex  <= s3_vertex;
    s4_cov     <= s3_cov;
    s4_bias    <= s3_bias;
    s4_lod_min <= s3_lod_min;
    s4_lod_max <= s3_lod_max;
    s4_aniso   <= s3_aniso;
    s4_deriv   <= s3_deriv;
  end

  // Clamp to s11.24
  // The clamp is taken on the way to the launch registers, because the S4
  // sum leaves no time for it.
  for (genvar k = 0; k < 3; k++) begin : g_clamp
    logic above;
    logic below;

    assign above = ~s4_origin[k][47] &  (|s4_origin[k][46:35]);
    assign below =  s4_origin[k][47] & ~(&s4_origin[k][46:35]);

    always_comb
      if (above)
        origin_clamped[k] = {1'b0, {35{1'b1}}};
      else if (below)
        origin_clamped[k] = {1'b1, 35'd0};
      else
        origin_clamped[k] = s4_origin[k][35:0];
  end

  // Broadcast word
  assign s4_word[0]       = s4_valid;
  assign s4_word[16:1]    = s4_cov;
  assign s4_word[52:17]   = origin_clamped[0];
  assign s4_word[84:53]   = s4_a[0];
  assign s4_word[116:85]  = s4_b[0];
  assign s4_word[152:117] = origin_clamped[1];
  assign s4_word[184:153] = s4_a[1];
  assign s4_word[216:185] = s4_b[1];
  assign s4_word[252:217] = origin_clamped[2];
  assign s4_word[284:253] = s4_a[2];
  assign s4_word[316:285] = s4_b[2];
  assign s4_word[460:317] = s4_vertex;
  assign s4_word[470:461] = s4_bias;
  assign s4_word[479:471] = s4_lod_min;
  assign s4_word[488:480] = s4_lod_max;
  assign s4_word[492:489] = s4_aniso;
  assign s4_word[493]     = s4_deriv;

endmodule
