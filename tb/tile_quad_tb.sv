// =============================================================================
// tile_quad_tb.sv : four tiles as one quad against the model
// =============================================================================

module tile_quad_tb;

  import tfe_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------
  localparam int LATENCY = 26;

  int          quad_index;
  int          group_count;
  longint      seed;
  int          quad_col;
  int          quad_row;
  int          inner_qy;

  // ---------------------------------------------------------------------------
  // Clock and tile ports
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n;
  logic scan_en;

  // one time unit per half period, so no timescale is needed
  always #1 clk = ~clk;

  logic [493:0] bcast;
  logic [493:0] bcast_a_in  [4];
  logic [493:0] bcast_b_in  [4];
  logic [493:0] bcast_b_out [4];
  logic [110:0] res_a_out   [4];
  logic [110:0] res_a_fwd   [4];
  logic [110:0] res_b_out   [4];
  logic [110:0] res_b_in    [4];
  logic [95:0]  vmate_out   [4];
  logic [95:0]  vmate_in    [4];
  logic [95:0]  hmate_w_out [4];
  logic [95:0]  hmate_w_in  [4];
  logic [95:0]  hmate_e_out [4];
  logic [95:0]  hmate_e_in  [4];
  logic [63:0]  pt_in       [4];
  logic [63:0]  pt_out      [4];
  logic [3:0]   scan_out    [4];
  logic [1:0]   pos_x       [4];
  logic [1:0]   pos_y       [4];
  logic [493:0] outer_junk  [2];
  logic [95:0]  mate_junk   [4];

  // Tile n of the quad sits at qx = n % 2, qy = n / 2.
  for (genvar n = 0; n < 4; n++) begin : g_tile
    tfe_tile u_tile (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .bcast_a_in  (bcast_a_in[n]),
      .res_a_out   (res_a_out[n]),
      .res_a_fwd   (res_a_fwd[n]),
      .bcast_b_out (bcast_b_out[n]),
      .bcast_b_in  (bcast_b_in[n]),
      .res_b_out   (res_b_out[n]),
      .res_b_in    (res_b_in[n]),
      .vmate_out   (vmate_out[n]),
      .vmate_in    (vmate_in[n]),
      .hmate_w_out (hmate_w_out[n]),
      .hmate_w_in  (hmate_w_in[n]),
      .hmate_e_out (hmate_e_out[n]),
      .hmate_e_in  (hmate_e_in[n]),
      .pt_in       (pt_in[n]),
      .pt_out      (pt_out[n]),
      .scan_in     (4'b1010),
      .scan_out    (scan_out[n]),
      .pos_x       (pos_x[n]),
      .pos_y       (pos_y[n])
    );
  end

  // ---------------------------------------------------------------------------
  // Tables against the model's definitions
  // ---------------------------------------------------------------------------
  logic [7:0]  seed_index;
  logic [7:0]  seed_value;
  logic [5:0]  log_index;
  logic [5:0]  log_value;
  logic [3:0]  count_index;
  logic [8:0]  log_count_value;
  logic [16:0] step_scale_value;

  tfe_seed_rom u_seed_rom (
    .index (seed_index),
    .value (seed_value)
  );

  tfe_log_rom u_log_rom (
    .index (log_index),
    .value (log_value)
  );

  tfe_log_count_rom u_log_count_rom (
    .index (count_index),
    .value (log_count_value)
  );

  tfe_step_scale_rom u_step_scale_rom (
    .index (count_index),
    .value (step_scale_value)
  );

  // Each entry gets a time step of its own, so that every simulator settles it.
  task automatic check_tables();
    for (int i = 0; i < 256; i++) begin
      seed_index = 8'(i);
      #1;
      if (int'(seed_value) != seed_entry(i))
        report_error($sformatf("seed table entry %0d is %0d, the model gives %0d", i, seed_value, seed_entry(i)));
    end
    for (int k = 0; k < 64; k++) begin
      log_index = 6'(k);
      #1;
      if (int'(log_value) != log_entry(k))
        report_error($sformatf("log table entry %0d is %0d, the model gives %0d", k, log_value, log_entry(k)));
    end
    for (int n = 1; n <= 16; n++) begin
      count_index = 4'(n - 1);
      #1;
      if (int'(log_count_value) != log_count_entry(n))
        report_error($sformatf("log count entry %0d is %0d, the model gives %0d", n, log_count_value, log_count_entry(n)));
      if (int'(step_scale_value) != step_scale_entry(n))
        report_error($sformatf("step scale entry %0d is %0d, the model gives %0d", n, step_scale_value, step_scale_entry(n)));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Quad wiring: the two tiles of a column meet at edge B, n ^ 2 is the other
  // ---------------------------------------------------------------------------
  int inner_tile [2];
  int outer_tile [2];

  for (genvar n = 0; n < 4; n++) begin : g_wire
    assign bcast_a_in[n] = (n / 2 == inner_qy) ? bcast : outer_junk[n % 2];
    assign bcast_b_in[n] = bcast_b_out[n ^ 2];
    assign res_b_in[n]   = res_b_out[n ^ 2];
    assign vmate_in[n]   = vmate_out[n ^ 2];
    assign hmate_w_in[n] = (n % 2 == 1) ? hmate_e_out[n ^ 1] : mate_junk[n];
    assign hmate_e_in[n] = (n % 2 == 0) ? hmate_w_out[n ^ 1] : mate_junk[n];
  end

  // ---------------------------------------------------------------------------
  // Random numbers from the seed plusarg
  // ---------------------------------------------------------------------------
  longint unsigned rng_state;

  function automatic longint unsigned next_random();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state;
  endfunction

  function automatic int pick(int count);
    return int'(next_random() % longint'(count));
  endfunction

  function automatic bit coin();
    return pick(2) != 0;
  endfunction

  function automatic logic [493:0] random_word();
    logic [511:0] word;
    for (int k = 0; k < 8; k++)
      word[64 * k +: 64] = next_random();
    return word[493:0];
  endfunction

  // signed value of the given width, shrunk by a random shift
  function automatic longint random_signed(int width, int max_shift);
    longint value;
    value = longint'(next_random() & ((64'd1 << width) - 1));
    if (value[width - 1])
      value = value - (longint'(1) <<< width);
    return value >>> pick(max_shift + 1);
  endfunction

  // ---------------------------------------------------------------------------
  // Set and settings helpers
  // ---------------------------------------------------------------------------
  localparam longint ONE = longint'(1) <<< 24;

  // Fields by part-select, which compiles far smaller than the model's bit loop.
  function automatic longint field_32(logic [SET_BITS-1:0] set, int lsb);
    return longint'($signed(set[lsb +: 32]));
  endfunction

  function automatic longint field_24(logic [SET_BITS-1:0] set, int lsb);
    return longint'($signed(set[lsb +: 24]));
  endfunction

  function automatic void put_field(ref logic [SET_BITS-1:0] set, input int lsb,
                                    input int width, input longint value);
    logic [SET_BITS-1:0] mask;
    mask = ((SET_BITS'(1) << width) - SET_BITS'(1)) << lsb;
    set  = (set & ~mask) | ((SET_BITS'(value) << lsb) & mask);
  endfunction

  function automatic void put_plane(ref logic [SET_BITS-1:0] set, input int plane,
                                    input longint a, input longint b, input longint c);
    put_field(set, 96 * plane, 32, a);
    put_field(set, 96 * plane + 32, 32, b);
    put_field(set, 96 * plane + 64, 32, c);
  endfunction

  function automatic void put_terms(ref logic [SET_BITS-1:0] set, input int coord,
                                    input longint t0, input longint t1, input longint t2);
    put_field(set, 288 + 72 * coord, 24, t0);
    put_field(set, 312 + 72 * coord, 24, t1);
    put_field(set, 336 + 72 * coord, 24, t2);
  endfunction

  function automatic settings_t random_settings();
    settings_t st;
    case (pick(6))
      0:       st.aniso_limit = 5'd0;
      1:       st.aniso_limit = 5'd1;
      2:       st.aniso_limit = 5'd16;
      3:       st.aniso_limit = 5'(17 + pick(15));
      default: st.aniso_limit = 5'(pick(32));
    endcase
    st.deriv_mode = 1'(pick(2));
    st.lod_bias   = 9'(pick(512));
    case (pick(4))
      0: begin
        st.lod_min = 9'h100;
        st.lod_max = 9'h0ff;
      end
      1: begin
        // lower clamp above the upper one
        st.lod_min = 9'(40 + pick(200));
        st.lod_max = 9'(pick(40));
      end
      default: begin
        st.lod_min = 9'(pick(512));
        st.lod_max = 9'(pick(512));
      end
    endcase
    return st;
  endfunction

  // ---------------------------------------------------------------------------
  // Broadcast as the strip forms it
  // ---------------------------------------------------------------------------
  localparam longint ORIGIN_MAX = (longint'(1) <<< 35) - 1;
  localparam longint ORIGIN_MIN = -(longint'(1) <<< 35);

  function automatic longint origin_exact(logic [SET_BITS-1:0] set, int plane, int gx, int gy);
    return field_32(set, 96 * plane) * longint'(4 * gx)
         + field_32(set, 96 * plane + 32) * longint'(4 * gy)
         + field_32(set, 96 * plane + 64);
  endfunction

  function automatic logic [493:0] make_broadcast(logic [SET_BITS-1:0] set, int gx, int gy,
                                                  logic valid, logic [15:0] coverage,
                                                  settings_t st);
    logic [493:0] b;
    longint       origin;
    longint       bias;
    longint       level;
    longint       upper;
    int           limit_m1;
    b      = '0;
    b[0]   = valid;
    b[16:1] = coverage;
    for (int plane = 0; plane < 3; plane++) begin
      origin = origin_exact(set, plane, gx, gy);
      if (origin > ORIGIN_MAX)
        origin = ORIGIN_MAX;
      if (origin < ORIGIN_MIN)
        origin = ORIGIN_MIN;
      b[17 + 100 * plane +: 36] = 36'(origin);
      b[53 + 100 * plane +: 32] = set[96 * plane +: 32];
      b[85 + 100 * plane +: 32] = set[96 * plane + 32 +: 32];
    end
    b[460:317] = set[431:288];
    bias       = longint'($signed(set[447:440])) + sext9(st.lod_bias);
    b[470:461] = 10'(bias);
    b[479:471] = st.lod_min;
    level      = (set[435:432] > set[439:436]) ? longint'(set[435:432]) : longint'(set[439:436]);
    upper      = (sext9(st.lod_max) < 16 * level) ? sext9(st.lod_max) : 16 * level;
    b[488:480] = 9'(upper);
    limit_m1   = (st.aniso_limit == 0) ? 0 : (st.aniso_limit > 16) ? 15 : int'(st.aniso_limit) - 1;
    b[492:489] = 4'(limit_m1);
    b[493]     = st.deriv_mode;
    return b;
  endfunction

  // ---------------------------------------------------------------------------
  // Late broadcast fields
  // ---------------------------------------------------------------------------
  // The tile takes these at its stage edges, not at capture. The strip
  // launches each in the cycle before the stage edge of its group, and a
  // late bit holds the last valid group's value between those edges.
  localparam int LATE_FIELDS = 4;

  function automatic logic [493:0] bit_range(int msb, int lsb);
    logic [493:0] range;
    range = '0;
    for (int b = lsb; b <= msb; b++)
      range[b] = 1'b1;
    return range;
  endfunction

  // u and v terms, derivative mode, anisotropy limit, LOD bias and clamps
  function automatic int late_stage(int field);
    case (field)
      0:       return 11;
      1:       return 16;
      2:       return 22;
      default: return 24;
    endcase
  endfunction

  function automatic logic [493:0] late_bits(int field);
    case (field)
      0:       return bit_range(460, 317);
      1:       return bit_range(493, 493);
      2:       return bit_range(492, 489);
      default: return bit_range(488, 461);
    endcase
  endfunction

  logic [493:0] late_all;
  logic [493:0] late_held;
  logic [493:0] late_word_at [int];

  // ---------------------------------------------------------------------------
  // Group generators
  // ---------------------------------------------------------------------------
  typedef enum int {
    SHAPE_RANDOM,
    SHAPE_PERSPECTIVE,
    SHAPE_MATE_20000,
    SHAPE_EXTREMES,
    SHAPE_SMALL_W,
    SHAPE_FLAT,
    SHAPE_STRETCHED,
    SHAPE_ORIGIN_CLAMP,
    SHAPE_PIXEL_EDGE,
    SHAPE_TIES,
    SHAPE_LARGE_Q,
    SHAPE_BARY_LIMIT,
    SHAPE_COORD_LIMIT,
    SHAPE_COUNT
  } shape_t;

  function automatic void random_terms(ref logic [SET_BITS-1:0] set);
    for (int coord = 0; coord < 2; coord++)
      put_terms(set, coord, random_signed(24, 20), random_signed(24, 20), random_signed(24, 20));
  endfunction

  function automatic logic [SET_BITS-1:0] make_set(shape_t shape, ref int gx, ref int gy);
    logic [SET_BITS-1:0] set;
    longint              sign;
    longint              target;
    longint              a;
    int                  lead;
    int                  m;
    int                  e;
    longint              weight;
    int                  plane;
    set = '0;
    for (int k = 0; k < SET_BITS / 32; k++)
      set[32 * k +: 32] = 32'(next_random());
    gx = pick(4096);
    gy = pick(4096);

    case (shape)
      SHAPE_PERSPECTIVE: begin
        if (pick(4) != 0) begin
          gx = pick(8);
          gy = pick(8);
        end
        put_plane(set, 2, random_signed(20, 12) >>> (gx + gy > 7 ? 6 : 0),
                  random_signed(20, 12) >>> (gx + gy > 7 ? 6 : 0),
                  (longint'(next_random() & 64'h07ff_ffff) >> pick(10)) + 1);
        put_plane(set, 0, random_signed(24, 14) >>> (gx + gy > 7 ? 8 : 0),
                  random_signed(24, 14) >>> (gx + gy > 7 ? 8 : 0), random_signed(27, 12));
        put_plane(set, 1, random_signed(24, 14) >>> (gx + gy > 7 ? 8 : 0),
                  random_signed(24, 14) >>> (gx + gy > 7 ? 8 : 0), random_signed(27, 12));
        random_terms(set);
      end

      SHAPE_MATE_20000: begin
        // i/w steps from +1 to -1 across the quad's columns, j/w across its rows
        gx   = 0;
        gy   = 0;
        sign = coin() ? 1 : -1;
        put_plane(set, 2, 0, 0, ONE);
        put_plane(set, 0, -2 * ONE, 0, (2 + 4 * quad_col) * ONE);
        put_plane(set, 1, 0, -2 * ONE, (2 + 4 * quad_row) * ONE);
        put_terms(set, 0, 0, sign * 20000 * 256, random_signed(24, 20) * pick(2));
        put_terms(set, 1, 0, random_signed(24, 20) * pick(2), -sign * 20000 * 256);
      end

      SHAPE_EXTREMES: begin
        // barycentrics of +-4 drive u and v to both ends of s15.8
        gx = 0;
        gy = 0;
        put_plane(set, 2, 0, 0, ONE);
        put_plane(set, 0, -8 * ONE, 0, (8 + 16 * quad_col) * ONE);
        put_plane(set, 1, 0, -8 * ONE, (8 + 16 * quad_row) * ONE);
        put_terms(set, 0, random_signed(24, 23), longint'(8388607), 0);
        put_terms(set, 1, random_signed(24, 23), 0, coin() ? longint'(8388607) : -longint'(8388608));
      end

      SHAPE_SMALL_W: begin
        // 1/w near zero, zero or below, and crossing zero inside the group
        case (pick(4))
          0: put_plane(set, 2, 0, 0, longint'(pick(256)));
          1: put_plane(set, 2, 0, 0, -(random_signed(31, 30) & 64'h3fff_ffff) - 1);
          2: begin
            gx = 0;
            gy = 0;
            put_plane(set, 2, random_signed(8, 4), random_signed(8, 4), random_signed(6, 3));
          end
          default: put_plane(set, 2, 0, 0, 0);
        endcase
        put_plane(set, 0, random_signed(12, 10), random_signed(12, 10), random_signed(16, 14));
        put_plane(set, 1, random_signed(12, 10), random_signed(12, 10), random_signed(16, 14));
        random_terms(set);
      end

      SHAPE_FLAT: begin
        // derivatives zero in both directions, or in one
        if (pick(3) == 0) begin
          put_terms(set, 0, random_signed(24, 10), 0, 0);
          put_terms(set, 1, random_signed(24, 10), 0, 0);
        end else begin
          gx = 0;
          gy = 0;
          put_plane(set, 2, 0, 0, ONE >>> pick(8));
          put_plane(set, 0, coin() ? random_signed(24, 12) : 0, 0, random_signed(25, 8));
          put_plane(set, 1, coin() ? random_signed(24, 12) : 0, 0, random_signed(25, 8));
          random_terms(set);
        end
      end

      SHAPE_STRETCHED: begin
        // strong anisotropy, the count runs into the limit
        gx = 0;
        gy = 0;
        put_plane(set, 2, 0, 0, ONE);
        put_plane(set, 0, random_signed(20, 2), random_signed(12, 2), ONE >>> 1);
        put_plane(set, 1, random_signed(12, 2), random_signed(12, 2), ONE >>> 2);
        random_terms(set);
        if (coin()) begin
          put_plane(set, 0, random_signed(12, 2), random_signed(20, 2), ONE >>> 1);
        end
      end

      SHAPE_ORIGIN_CLAMP: begin
        // exact origin on or just past the s11.24 bounds
        plane  = pick(3);
        gx     = 16 + pick(4080);
        gy     = pick(4096);
        target = (coin() ? ORIGIN_MAX : ORIGIN_MIN) + longint'(pick(7)) - 3;
        a      = target / longint'(4 * gx);
        put_plane(set, plane, a, 0, target - a * longint'(4 * gx));
      end

      SHAPE_PIXEL_EDGE: begin
        // pixel value rounds onto the s7.24 saturation bounds
        plane = pick(3);
        gx    = coin() ? 0 : pick(4096);
        gy    = pick(4096);
        a     = longint'(pick(4));
        if (coin())
          put_plane(set, plane, a, 0, longint'(32'h7fff_ffff) - longint'(pick(16)) - a * longint'(4 * gx));
        else
          put_plane(set, plane, -a, 0, -(longint'(1) <<< 31) + longint'(pick(16)) + a * longint'(4 * gx));
      end

      SHAPE_TIES: begin
        // 1/w a power of two and terms with trailing zeros, so that the
        // barycentric and coordinate roundings meet exact halves
        lead = 4 + pick(24);
        gx   = 0;
        gy   = 0;
        put_plane(set, 2, 0, 0, longint'(1) <<< lead);
        for (int k = 0; k < 2; k++) begin
          a = longint'(1 + 2 * pick(4)) <<< (lead + 1);
          if (a >= (longint'(1) <<< 31))
            a = random_signed(24, 8);
          put_plane(set, k, (coin() ? a : -a) <<< 1, 0, a);
        end
        for (int coord = 0; coord < 2; coord++)
          put_terms(set, coord, random_signed(24, 0),
                    random_signed(11, 0) <<< 13, random_signed(10, 0) <<< 14);
      end

      SHAPE_LARGE_Q: begin
        // 1/w in its top binade, unsaturated, with planes at their bounds
        gx = 0;
        gy = 0;
        put_plane(set, 2, random_signed(8, 4), random_signed(8, 4),
                  (longint'(1) <<< 30) + longint'(next_random() & 64'h3fff_f000));
        for (int k = 0; k < 2; k++) begin
          if (coin())
            put_plane(set, k, random_signed(32, 8), random_signed(32, 8),
                      coin() ? longint'(32'h7fff_0000) : -(longint'(1) <<< 31));
          else
            put_plane(set, k, random_signed(20, 8), random_signed(20, 8), random_signed(32, 4));
        end
        random_terms(set);
      end

      SHAPE_BARY_LIMIT: begin
        // w = 1 gives m = 65535, so i/w near +-4 rounds onto the s2.14 bounds
        gx = 0;
        gy = 0;
        put_plane(set, 2, 0, 0, ONE);
        for (int k = 0; k < 2; k++) begin
          if (coin())
            put_plane(set, k, random_signed(7, 0), 0, (longint'(1) <<< 26) + 640 + longint'(pick(256)));
          else
            put_plane(set, k, random_signed(7, 0), 0, -(longint'(1) <<< 26) - 1280 - longint'(pick(512)));
        end
        random_terms(set);
      end

      SHAPE_COORD_LIMIT: begin
        // u = t0 + bj * t2 / 2^14 with t0 at a bound and bj * t2 just past half an LSB
        gx = 0;
        gy = 0;
        put_plane(set, 2, 0, 0, ONE);
        put_plane(set, 0, 0, 0, 0);
        put_plane(set, 1, 0, 0, 4096 + longint'(pick(4096)));
        reciprocal(ONE, m, e);
        weight = barycentric(field_32(set, 160), m, e);
        for (int coord = 0; coord < 2; coord++) begin
          if (coin())
            put_terms(set, coord, longint'(8388607), random_signed(24, 0),
                      (8192 + longint'(pick(8192))) / weight);
          else
            put_terms(set, coord, -longint'(8388608), random_signed(24, 0),
                      -(8192 + longint'(pick(8192))) / weight);
        end
      end

      default: begin
      end
    endcase
    return set;
  endfunction

  // ---------------------------------------------------------------------------
  // Coverage of format edges
  // ---------------------------------------------------------------------------
  typedef enum int {
    EDGE_MATE_SATURATED,
    EDGE_MATE_EXTREMES,
    EDGE_MATE_SATURATED_COARSE,
    EDGE_W_NEGATIVE,
    EDGE_W_TINY,
    EDGE_COUNT_AT_LIMIT,
    EDGE_LIMIT_ONE,
    EDGE_LIMIT_SIXTEEN,
    EDGE_LOD_MIN_ABOVE_MAX,
    EDGE_COARSE,
    EDGE_FINE,
    EDGE_ZERO_DERIVATIVES,
    EDGE_ONE_AXIS_ZERO,
    EDGE_ORIGIN_CLAMPED_HIGH,
    EDGE_ORIGIN_CLAMPED_LOW,
    EDGE_ORIGIN_AT_BOUND,
    EDGE_PIXEL_SATURATED,
    EDGE_PIXEL_AT_BOUND,
    EDGE_PARTLY_COVERED,
    EDGE_QUAD_UNCOVERED,
    EDGE_FIRST_AFTER_RESET,
    EDGE_BARY_TIE,
    EDGE_COORD_TIE,
    EDGE_LENGTH_TIE,
    EDGE_W_TOP_BINADE,
    EDGE_BARY_ROUNDS_PAST_BOUND,
    EDGE_COORD_ROUNDS_PAST_BOUND,
    EDGE_COUNT
  } edge_t;

  string edge_names [EDGE_COUNT] = '{
    "mate difference saturated", "mates at both s15.8 extremes", "saturated difference in coarse mode",
    "1/w zero or negative", "1/w tiny", "sample count at the limit", "limit 1", "limit 16",
    "LOD minimum above maximum", "coarse mode", "fine mode", "zero derivatives",
    "one axis zero", "origin clamped high", "origin clamped low", "origin on a bound",
    "pixel value saturated", "pixel value on a bound", "quad partly covered", "quad not covered",
    "group in the first cycle after reset", "barycentric rounding tie",
    "coordinate rounding tie", "length rounding tie", "1/w in the top binade",
    "barycentric rounds past its bound", "coordinate rounds past its bound"
  };

  int edge_hits [EDGE_COUNT];

  function automatic longint signed_24(logic [23:0] x);
    return longint'($signed(x));
  endfunction

  function automatic bit length_tie(longint du, longint dv);
    longint sum;
    int     msb;
    sum = du * du + dv * dv;
    msb = 0;
    for (int k = 0; k < 48; k++)
      if (sum[k])
        msb = k;
    if (msb <= 11)
      return 1'b0;
    return (sum & ((longint'(1) <<< (msb - 11)) - 1)) == (longint'(1) <<< (msb - 12));
  endfunction

  function automatic logic [EDGE_COUNT-1:0] classify(logic [SET_BITS-1:0] set, int gx, int gy,
                                                     logic [15:0] coverage, settings_t st,
                                                     group_result_t g);
    logic [EDGE_COUNT-1:0] hit;
    int                    pixel [4];
    int                    odd_x [4];
    int                    odd_y [4];
    longint                u [4];
    longint                v [4];
    longint                q;
    longint                exact;
    longint                twice;
    int                    limit_m1;
    logic [3:0]            quad_coverage;
    int                    m;
    int                    e;
    longint                plane_value [2];
    longint                bary [2];
    longint                product;
    hit = '0;
    for (int n = 0; n < 4; n++) begin
      pixel[n] = 4 * (2 * quad_row + n / 2) + 2 * quad_col + n % 2;
      odd_x[n] = 2 * (2 * quad_col + n % 2) + 1;
      odd_y[n] = 2 * (2 * quad_row + n / 2) + 1;
      u[n]     = signed_24(g.pixel[pixel[n]][23:0]);
      v[n]     = signed_24(g.pixel[pixel[n]][47:24]);
      quad_coverage[n] = coverage[pixel[n]];
    end

    for (int n = 0; n < 2; n++) begin
      if (u[2 * n + 1] - u[2 * n] > 64'sd8388607 || u[2 * n + 1] - u[2 * n] < -64'sd8388608 ||
          v[n + 2] - v[n] > 64'sd8388607 || v[n + 2] - v[n] < -64'sd8388608) begin
        hit[EDGE_MATE_SATURATED] = 1'b1;
        if (st.deriv_mode)
          hit[EDGE_MATE_SATURATED_COARSE] = 1'b1;
      end
      if ((u[2 * n] == -64'sd8388608 && u[2 * n + 1] == 64'sd8388607) ||
          (u[2 * n] == 64'sd8388607 && u[2 * n + 1] == -64'sd8388608))
        hit[EDGE_MATE_EXTREMES] = 1'b1;
    end

    for (int n = 0; n < 4; n++) begin
      q = plane_at(field_32(set, 192), field_32(set, 224), field_32(set, 256),
                   gx, gy, pixel[n] % 4, pixel[n] / 4);
      if (q <= 0)
        hit[EDGE_W_NEGATIVE] = 1'b1;
      else if (q < 256)
        hit[EDGE_W_TINY] = 1'b1;
      for (int plane = 0; plane < 3; plane++) begin
        twice = 2 * origin_exact(set, plane, gx, gy)
              + field_32(set, 96 * plane) * longint'(odd_x[n])
              + field_32(set, 96 * plane + 32) * longint'(odd_y[n]);
        if (twice > 2 * longint'(32'h7fff_ffff) + 1 || twice < -(longint'(1) <<< 32) - 1)
          hit[EDGE_PIXEL_SATURATED] = 1'b1;
        if ((twice >= 2 * longint'(32'h7fff_ffff) - 2 && twice <= 2 * longint'(32'h7fff_ffff) + 2) ||
            (twice >= -(longint'(1) <<< 32) - 2 && twice <= -(longint'(1) <<< 32) + 2))
          hit[EDGE_PIXEL_AT_BOUND] = 1'b1;
      end
    end

    for (int plane = 0; plane < 3; plane++) begin
      exact = origin_exact(set, plane, gx, gy);
      if (exact > ORIGIN_MAX)
        hit[EDGE_ORIGIN_CLAMPED_HIGH] = 1'b1;
      if (exact < ORIGIN_MIN)
        hit[EDGE_ORIGIN_CLAMPED_LOW] = 1'b1;
      if (exact == ORIGIN_MAX || exact == ORIGIN_MIN)
        hit[EDGE_ORIGIN_AT_BOUND] = 1'b1;
    end

    limit_m1 = (st.aniso_limit == 0) ? 0 : (st.aniso_limit > 16) ? 15 : int'(st.aniso_limit) - 1;
    for (int n = 0; n < 4; n++) begin
      if (limit_m1 > 0 && int'(g.pixel[pixel[n]][108:105]) == limit_m1)
        hit[EDGE_COUNT_AT_LIMIT] = 1'b1;
    end
    if (limit_m1 == 0 && (u[0] != u[1] || u[0] != u[2]))
      hit[EDGE_LIMIT_ONE] = 1'b1;
    if (limit_m1 == 15)
      hit[EDGE_LIMIT_SIXTEEN] = 1'b1;

    if (sext9(st.lod_min) > longint'($signed(make_broadcast(set, gx, gy, 1'b1, coverage, st)[488:480])))
      hit[EDGE_LOD_MIN_ABOVE_MAX] = 1'b1;
    hit[EDGE_COARSE] = st.deriv_mode;
    hit[EDGE_FINE]   = ~st.deriv_mode;

    if (u[0] == u[1] && u[0] == u[2] && u[0] == u[3] &&
        v[0] == v[1] && v[0] == v[2] && v[0] == v[3])
      hit[EDGE_ZERO_DERIVATIVES] = 1'b1;
    else if ((u[0] == u[1] && v[0] == v[1] && u[2] == u[3] && v[2] == v[3]) ||
             (u[0] == u[2] && v[0] == v[2] && u[1] == u[3] && v[1] == v[3]))
      hit[EDGE_ONE_AXIS_ZERO] = 1'b1;

    // rounding ties on the way to u and v, and in the lengths
    for (int n = 0; n < 4; n++) begin
      q = plane_at(field_32(set, 192), field_32(set, 224), field_32(set, 256),
                   gx, gy, pixel[n] % 4, pixel[n] / 4);
      reciprocal(q, m, e);
      if (q >= (longint'(1) <<< 30) && q < longint'(32'h7fff_ffff))
        hit[EDGE_W_TOP_BINADE] = 1'b1;
      for (int k = 0; k < 2; k++) begin
        plane_value[k] = plane_at(field_32(set, 96 * k), field_32(set, 96 * k + 32),
                                  field_32(set, 96 * k + 64), gx, gy, pixel[n] % 4, pixel[n] / 4);
        product = plane_value[k] * longint'(m);
        if ((product & ((longint'(1) <<< (33 - e)) - 1)) == (longint'(1) <<< (32 - e)))
          hit[EDGE_BARY_TIE] = 1'b1;
        if (rne_shift(product, 33 - e) == 65536 || rne_shift(product, 33 - e) == -65537)
          hit[EDGE_BARY_ROUNDS_PAST_BOUND] = 1'b1;
        bary[k] = barycentric(plane_value[k], m, e);
      end
      for (int coord = 0; coord < 2; coord++) begin
        product = (field_24(set, 288 + 72 * coord) <<< 14)
                + bary[0] * field_24(set, 312 + 72 * coord)
                + bary[1] * field_24(set, 336 + 72 * coord);
        if ((product & 64'h3fff) == 64'h2000)
          hit[EDGE_COORD_TIE] = 1'b1;
        if (rne_shift(product, 14) == 8388608 || rne_shift(product, 14) == -8388609)
          hit[EDGE_COORD_ROUNDS_PAST_BOUND] = 1'b1;
      end
    end
    for (int n = 0; n < 2; n++) begin
      if (length_tie(difference(u[2 * n + 1], u[2 * n]), difference(v[2 * n + 1], v[2 * n])) ||
          length_tie(difference(u[n + 2], u[n]), difference(v[n + 2], v[n])))
        hit[EDGE_LENGTH_TIE] = 1'b1;
    end

    if (quad_coverage != 4'b0000 && quad_coverage != 4'b1111)
      hit[EDGE_PARTLY_COVERED] = 1'b1;
    if (quad_coverage == 4'b0000)
      hit[EDGE_QUAD_UNCOVERED] = 1'b1;
    return hit;
  endfunction

  // ---------------------------------------------------------------------------
  // Expected results by capture edge
  // ---------------------------------------------------------------------------
  logic                  reset_at  [int];
  logic                  valid_at  [int];
  group_result_t         result_at [int];
  logic [EDGE_COUNT-1:0] edges_at  [int];
  logic [255:0]          pt_at     [int];

  int edge_index;
  int errors;
  int checked_groups;
  int checked_quads;

  // The group captured at this edge is still valid in the register of the given stage.
  function automatic bit reaches(int capture_edge, int stage);
    if (!valid_at.exists(capture_edge) || !valid_at[capture_edge])
      return 1'b0;
    for (int e = capture_edge - 1; e <= capture_edge + stage - 1; e++)
      if (!reset_at.exists(e) || !reset_at[e])
        return 1'b0;
    return 1'b1;
  endfunction

  // The strip's stage for a field loads the group captured at edge k at edge
  // k + stage - 1 if the group enters it valid: valid at capture, and no
  // reset at edges k - 1 .. k + stage - 2, since the strip's chain clears one
  // edge before the tile's.
  function automatic bit launched(int capture_edge, int stage);
    if (!valid_at.exists(capture_edge) || !valid_at[capture_edge])
      return 1'b0;
    for (int e = capture_edge - 1; e <= capture_edge + stage - 2; e++)
      if (!reset_at.exists(e) || !reset_at[e])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [23:0] fine_difference(group_result_t g, int later, int earlier, int lsb);
    return 24'(difference(signed_24(g.pixel[later][lsb +: 24]), signed_24(g.pixel[earlier][lsb +: 24])));
  endfunction

  // Mate ports: u and v in the register of stage 14, fine derivatives in that of stage 16.
  task automatic check_mates(int e);
    int            pixel;
    int            left;
    int            top;
    logic [47:0]   coord;
    logic [47:0]   across;
    logic [47:0]   down;
    group_result_t g;

    if (reaches(e - 14, 14)) begin
      g = result_at[e - 14];
      for (int n = 0; n < 4; n++) begin
        pixel = 4 * (2 * quad_row + n / 2) + 2 * quad_col + n % 2;
        coord = g.pixel[pixel][47:0];
        if (vmate_out[n][47:0] !== coord || hmate_w_out[n][47:0] !== coord || hmate_e_out[n][47:0] !== coord)
          report_error($sformatf("tile %0d mate ports do not carry u and v of the group of edge %0d", n, e - 14));
      end
    end

    if (reaches(e - 16, 16)) begin
      g = result_at[e - 16];
      for (int n = 0; n < 4; n++) begin
        pixel  = 4 * (2 * quad_row + n / 2) + 2 * quad_col + n % 2;
        left   = pixel - pixel % 2;
        top    = pixel - 4 * ((pixel / 4) % 2);
        across = {fine_difference(g, left + 1, left, 24), fine_difference(g, left + 1, left, 0)};
        down   = {fine_difference(g, top + 4, top, 24), fine_difference(g, top + 4, top, 0)};
        if (vmate_out[n][95:48] !== across)
          report_error($sformatf("tile %0d vmate_out derivatives %h, expected %h (group of edge %0d)",
                                 n, vmate_out[n][95:48], across, e - 16));
        if (hmate_w_out[n][95:48] !== down || hmate_e_out[n][95:48] !== down)
          report_error($sformatf("tile %0d hmate derivatives %h %h, expected %h (group of edge %0d)",
                                 n, hmate_w_out[n][95:48], hmate_e_out[n][95:48], down, e - 16));
      end
    end
  endtask

  function automatic bit delivered(int capture_edge);
    return reaches(capture_edge, LATENCY);
  endfunction

  task automatic report_error(string what);
    errors++;
    if (errors <= 20)
      $display("ERROR edge %0d: %s", edge_index, what);
  endtask

  task automatic check_edge(int e);
    int            k;
    int            pixel;
    logic          expect_valid;
    logic [109:0]  expected;
    logic [110:0]  seen [4];
    group_result_t g;

    for (int n = 0; n < 4; n++) begin
      if (res_a_out[n] !== res_b_out[n])
        report_error($sformatf("tile %0d res_a_out and res_b_out differ", n));
      if (scan_out[n] !== 4'b0000)
        report_error($sformatf("tile %0d scan_out not low", n));
      if (bcast_b_out[n] !== bcast_a_in[n])
        report_error($sformatf("tile %0d bcast_b_out is not bcast_a_in", n));
      if (res_a_fwd[n] !== res_b_in[n])
        report_error($sformatf("tile %0d res_a_fwd is not res_b_in", n));
      if (pt_at.exists(e) && pt_out[n] !== pt_at[e][64 * n +: 64])
        report_error($sformatf("tile %0d pt_out is not pt_in of the same edge", n));
    end

    // results as they leave the quad, through the outer tiles
    for (int qx = 0; qx < 2; qx++) begin
      seen[outer_tile[qx]] = res_a_out[outer_tile[qx]];
      seen[inner_tile[qx]] = res_a_fwd[outer_tile[qx]];
    end

    check_mates(e);

    k = e - LATENCY;
    if (!reset_at.exists(k - 1))
      return;
    expect_valid = delivered(k);
    if (expect_valid)
      g = result_at[k];

    for (int n = 0; n < 4; n++) begin
      if (expect_valid) begin
        if (seen[n][110] !== g.quad_valid[quad_index])
          report_error($sformatf("tile %0d quad valid %b, expected %b (group of edge %0d)",
                                 n, seen[n][110], g.quad_valid[quad_index], k));
        pixel    = 4 * (2 * quad_row + n / 2) + 2 * quad_col + n % 2;
        expected = g.pixel[pixel];
        if (seen[n][109:0] !== expected)
          report_error($sformatf("tile %0d pixel %0d group of edge %0d: got u %h v %h su %h sv %h lod %h n-1 %h cov %b, expected u %h v %h su %h sv %h lod %h n-1 %h cov %b",
                                 n, pixel, k,
                                 seen[n][23:0], seen[n][47:24], seen[n][71:48], seen[n][95:72],
                                 seen[n][104:96], seen[n][108:105], seen[n][109],
                                 expected[23:0], expected[47:24], expected[71:48], expected[95:72],
                                 expected[104:96], expected[108:105], expected[109]));
      end else if (seen[n][110] !== 1'b0) begin
        report_error($sformatf("tile %0d quad valid %b without a delivered group", n, seen[n][110]));
      end
    end

    if (expect_valid) begin
      checked_groups++;
      if (g.quad_valid[quad_index])
        checked_quads++;
      for (int b = 0; b < EDGE_COUNT; b++)
        if (edges_at[k][b])
          edge_hits[b]++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  int          reset_left;
  int          after_reset;
  logic        offer_valid;
  logic [15:0] coverage;
  shape_t      shape;
  int          gx;
  int          gy;
  settings_t   st;
  logic [SET_BITS-1:0] set;
  group_result_t       g;
  logic [493:0]        word;
  int                  late_edge;

  logic running = 1'b0;
  logic done    = 1'b0;
  int   cycle   = -1;
  int   last_cycle;

  always @(posedge clk) begin
    if (running && !done) begin
      cycle           = cycle + 1;
      edge_index      = cycle;
      reset_at[cycle] = rst_n;
      pt_at[cycle]    = {pt_in[3], pt_in[2], pt_in[1], pt_in[0]};
    end
  end

  always @(negedge clk) begin
    if (running && !done && cycle >= 0) begin
      check_edge(cycle);

      // next edge: reset, junk on ignored inputs, pass-through
      if (cycle < group_count && reset_left == 0 && pick(400) == 0)
        reset_left = 1 + pick(12);
      if (reset_left > 0) begin
        rst_n = 1'b0;
        reset_left--;
        after_reset = 2;
      end else begin
        rst_n = 1'b1;
      end
      for (int qx = 0; qx < 2; qx++)
        outer_junk[qx] = random_word();
      for (int n = 0; n < 4; n++) begin
        mate_junk[n] = random_word()[95:0];
        pt_in[n]     = next_random();
      end

      // next group
      shape = shape_t'(pick(int'(SHAPE_COUNT)));
      set   = make_set(shape, gx, gy);
      st    = random_settings();
      case (pick(4))
        0:       coverage = 16'hffff;
        1:       coverage = '0;
        default: coverage = 16'(next_random());
      endcase
      offer_valid = (cycle < group_count) && (pick(5) != 0 || after_reset == 1);
      word        = make_broadcast(set, gx, gy, offer_valid, coverage, st);
      if (!offer_valid)
        word[493:1] = random_word()[493:1];

      // late fields of earlier groups, each its stage's cycles behind
      for (int field = 0; field < LATE_FIELDS; field++) begin
        late_edge = cycle + 1 - late_stage(field);
        if (launched(late_edge, late_stage(field)))
          late_held = (late_held & ~late_bits(field)) | (late_word_at[late_edge] & late_bits(field));
      end
      bcast = (word & ~late_all) | (late_held & late_all);

      valid_at[cycle + 1] = offer_valid;
      if (offer_valid) begin
        late_word_at[cycle + 1] = word;
        g                     = group(set, gx, gy, 1'b1, coverage, st);
        result_at[cycle + 1]  = g;
        edges_at[cycle + 1]   = classify(set, gx, gy, coverage, st, g);
        edges_at[cycle + 1][EDGE_FIRST_AFTER_RESET] = (after_reset == 1);
      end
      if (rst_n && after_reset > 0)
        after_reset--;
      if (cycle == last_cycle)
        done = 1'b1;
    end
  end

  initial begin
    if (!$value$plusargs("quad=%d", quad_index))
      quad_index = 0;
    if (!$value$plusargs("groups=%d", group_count))
      group_count = 4000;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    quad_col  = quad_index % 2;
    quad_row  = quad_index / 2;
    inner_qy  = (quad_row == 0) ? 1 : 0;
    for (int qx = 0; qx < 2; qx++) begin
      inner_tile[qx] = 2 * inner_qy + qx;
      outer_tile[qx] = 2 * (1 - inner_qy) + qx;
    end
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ longint'(seed) ^ (longint'(quad_index) << 32);
    for (int n = 0; n < 4; n++) begin
      pos_x[n] = 2'(2 * quad_col + n % 2);
      pos_y[n] = 2'(2 * quad_row + n / 2);
    end
    $display("quad %0d (tiles x %0d-%0d, y %0d-%0d), %0d groups, seed %0d",
             quad_index, 2 * quad_col, 2 * quad_col + 1, 2 * quad_row, 2 * quad_row + 1,
             group_count, seed);

    scan_en     = 1'b0;
    rst_n       = 1'b0;
    // Late bits hold junk until the first valid group reaches their stage.
    late_all    = bit_range(493, 317);
    late_held   = random_word() & late_all;
    bcast       = late_held;
    edge_index  = 0;
    errors      = 0;
    reset_left  = 6;
    after_reset = 0;
    for (int n = 0; n < 4; n++)
      pt_in[n] = '0;
    outer_junk[0] = '0;
    outer_junk[1] = '0;
    for (int n = 0; n < 4; n++)
      mate_junk[n] = '0;
    check_tables();

    // The cycles run in the edge processes above, which keeps the model's
    // large inlined functions out of this timed process.
    last_cycle = group_count + LATENCY + 3;
    running    = 1'b1;
    wait (done);

    $display("checked %0d groups, %0d valid quads", checked_groups, checked_quads);
    for (int b = 0; b < EDGE_COUNT; b++) begin
      $display("  %s %0d", edge_names[b], edge_hits[b]);
      if (edge_hits[b] == 0) begin
        errors++;
        $display("ERROR: edge case not reached: %s", edge_names[b]);
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------
  // The run takes group_count + LATENCY + 4 cycles, so this leaves it twice that.
  initial begin
    #1;
    repeat (2 * (group_count + LATENCY + 100))
      @(posedge clk);
    $display("BENCH FAIL: watchdog at %0t", $time);
    $fatal(1);
  end

endmodule
