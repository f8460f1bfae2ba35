// =============================================================================
// tfe_tile_footprint.sv : sample count, LOD and major-axis step
// =============================================================================

module tfe_tile_footprint (
  input  logic [26:0] stage_clk,
  input  logic        x_zero,
  input  logic [5:0]  x_exponent,
  input  logic [11:0] x_mantissa,
  input  logic        y_zero,
  input  logic [5:0]  y_exponent,
  input  logic [11:0] y_mantissa,
  input  logic [23:0] dudx,
  input  logic [23:0] dvdx,
  input  logic [23:0] dudy,
  input  logic [23:0] dvdy,
  input  logic [3:0]  limit_m1,
  input  logic [9:0]  lod_bias,
  input  logic [8:0]  lod_min,
  input  logic [8:0]  lod_max,
  output logic [3:0]  count_m1,
  output logic [8:0]  lod,
  output logic [23:0] step_u,
  output logic [23:0] step_v
);

  // ---------------------------------------------------------------------------
  // Stage 22: major axis, longer and shorter length
  // ---------------------------------------------------------------------------
  logic        major_x;
  logic [11:0] longer_mantissa;
  logic [5:0]  gap;
  logic        longer_zero_q22;
  logic [5:0]  longer_exponent_q22;
  logic [11:0] longer_mantissa_q22;
  logic        shorter_zero_q22;
  logic [11:0] shorter_mantissa_q22;
  logic [19:0] scaled_longer_q22;
  logic        gap_wide_q22;
  logic [23:0] major_u_q22;
  logic [23:0] major_v_q22;

  assign major_x         = y_zero | (~x_zero & ({x_exponent, x_mantissa} >= {y_exponent, y_mantissa}));
  assign longer_mantissa = major_x ? x_mantissa : y_mantissa;
  assign gap             = major_x ? x_exponent - y_exponent : y_exponent - x_exponent;

  always_ff @(posedge stage_clk[22]) begin
    longer_zero_q22      <= major_x ? x_zero : y_zero;
    longer_exponent_q22  <= major_x ? x_exponent : y_exponent;
    longer_mantissa_q22  <= longer_mantissa;
    shorter_zero_q22     <= major_x ? y_zero : x_zero;
    shorter_mantissa_q22 <= major_x ? y_mantissa : x_mantissa;
    scaled_longer_q22    <= 20'(longer_mantissa) << gap[3:0];
    gap_wide_q22         <= (gap > 6'd8);
    major_u_q22          <= major_x ? dudx : dudy;
    major_v_q22          <= major_x ? dvdx : dvdy;
  end

  // ---------------------------------------------------------------------------
  // Stage 23: sample count, the least n with longer <= n^2 shorter
  // ---------------------------------------------------------------------------
  logic [14:0] too_long;
  logic [3:0]  too_long_count;
  logic [3:0]  count_free;
  logic [5:0]  log_mantissa;
  logic [3:0]  count_m1_q23;
  logic [11:0] log_base_q23;
  logic        longer_zero_q23;
  logic [23:0] major_u_q23;
  logic [23:0] major_v_q23;

  for (genvar k = 1; k <= 15; k++) begin : g_ratio
    assign too_long[k-1] = scaled_longer_q22 > 20'(k * k) * 20'(shorter_mantissa_q22);
  end

  // The tests fail for n = 1 up to some n and pass above it, so too_long is a
  // thermometer code and its count is read off its edges.
  assign too_long_count[3] = too_long[7];
  assign too_long_count[2] = too_long[11] | (too_long[3] & ~too_long[7]);
  assign too_long_count[1] = too_long[13]
                           | (too_long[9] & ~too_long[11])
                           | (too_long[5] & ~too_long[7])
                           | (too_long[1] & ~too_long[3]);
  assign too_long_count[0] = too_long[14]
                           | (too_long[12] & ~too_long[13])
                           | (too_long[10] & ~too_long[11])
                           | (too_long[8] & ~too_long[9])
                           | (too_long[6] & ~too_long[7])
                           | (too_long[4] & ~too_long[5])
                           | (too_long[2] & ~too_long[3])
                           | (too_long[0] & ~too_long[1]);

  always_comb begin
    if (longer_zero_q22)
      count_free = 4'd0;
    else if (shorter_zero_q22 || gap_wide_q22)
      count_free = 4'd15;
    else
      count_free = too_long_count;
  end

  tfe_log_rom u_log_rom (
    .index (longer_mantissa_q22[10:5]),
    .value (log_mantissa)
  );

  always_ff @(posedge stage_clk[23]) begin
    count_m1_q23    <= (count_free < limit_m1) ? count_free : limit_m1;
    log_base_q23    <= {1'b0, longer_exponent_q22, 5'd0} - 12'd512 + 12'(log_mantissa);
    longer_zero_q23 <= longer_zero_q22;
    major_u_q23     <= major_u_q22;
    major_v_q23     <= major_v_q22;
  end

  // ---------------------------------------------------------------------------
  // Stage 24: unclamped LOD, step partial products on scale thirds
  // ---------------------------------------------------------------------------
  logic [8:0]         log_count;
  logic [16:0]        scale;
  logic signed [11:0] log_total;
  logic               lod_round_up;
  logic signed [9:0]  lod_rounded;
  logic [9:0]         lod_q24;
  logic [3:0]         count_m1_q24;
  logic signed [30:0] low_u_q24;
  logic signed [30:0] middle_u_q24;
  logic signed [29:0] high_u_q24;
  logic signed [30:0] low_v_q24;
  logic signed [30:0] middle_v_q24;
  logic signed [29:0] high_v_q24;

  tfe_log_count_rom u_log_count_rom (
    .index (count_m1_q23),
    .value (log_count)
  );

  tfe_step_scale_rom u_step_scale_rom (
    .index (count_m1_q23),
    .value (scale)
  );

  assign log_total   = log_base_q23 - 12'(log_count);
  assign lod_round_up = log_total[1] & (log_total[0] | log_total[2]);
  assign lod_rounded  = log_total[11:2] + 10'(lod_round_up);

  always_ff @(posedge stage_clk[24]) begin
    lod_q24      <= longer_zero_q23 ? 10'h300 : lod_rounded;
    count_m1_q24 <= count_m1_q23;
    low_u_q24    <= 31'($signed(major_u_q23) * $signed({1'b0, scale[5:0]}));
    middle_u_q24 <= 31'($signed(major_u_q23) * $signed({1'b0, scale[11:6]}));
    high_u_q24   <= 30'($signed(major_u_q23) * $signed({1'b0, scale[16:12]}));
    low_v_q24    <= 31'($signed(major_v_q23) * $signed({1'b0, scale[5:0]}));
    middle_v_q24 <= 31'($signed(major_v_q23) * $signed({1'b0, scale[11:6]}));
    high_v_q24   <= 30'($signed(major_v_q23) * $signed({1'b0, scale[16:12]}));
  end

  // ---------------------------------------------------------------------------
  // Stage 25: bias and clamps, full step products
  // ---------------------------------------------------------------------------
  logic signed [10:0] lod_biased;
  logic signed [10:0] lod_upper;
  logic signed [10:0] lod_lower;
  logic signed [10:0] lod_capped;
  logic signed [10:0] lod_floored;
  logic signed [40:0] product_u_q25;
  logic signed [40:0] product_v_q25;

  assign lod_biased  = 11'($signed(lod_q24)) + 11'($signed(lod_bias));
  assign lod_upper   = 11'($signed(lod_max));
  assign lod_lower   = 11'($signed(lod_min));
  assign lod_capped  = (lod_biased > lod_upper) ? lod_upper : lod_biased;
  assign lod_floored = (lod_capped < lod_lower) ? lod_lower : lod_capped;

  always_ff @(posedge stage_clk[25]) begin
    lod           <= lod_floored[8:0];
    count_m1      <= count_m1_q24;
    product_u_q25 <= (41'(high_u_q24) <<< 12) + (41'(middle_u_q24) <<< 6) + 41'(low_u_q24);
    product_v_q25 <= (41'(high_v_q24) <<< 12) + (41'(middle_v_q24) <<< 6) + 41'(low_v_q24);
  end

  // ---------------------------------------------------------------------------
  // Stage 26 logic: steps rounded half to even, to the result register
  // ---------------------------------------------------------------------------
  logic step_u_round_up;
  logic step_v_round_up;

  assign step_u_round_up = product_u_q25[15] & ((|product_u_q25[14:0]) | product_u_q25[16]);
  assign step_v_round_up = product_v_q25[15] & ((|product_v_q25[14:0]) | product_v_q25[16]);
  assign step_u          = product_u_q25[39:16] + 24'(step_u_round_up);
  assign step_v          = product_v_q25[39:16] + 24'(step_v_round_up);

endmodule
