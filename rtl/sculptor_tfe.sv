// =============================================================================
// sculptor_tfe.sv : block top, control strip and tile array
// =============================================================================

module sculptor_tfe (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,

  // Group input
  input  logic         grp_valid,
  output logic         grp_ready,
  input  logic [11:0]  grp_x,
  input  logic [11:0]  grp_y,
  input  logic [6:0]   grp_prim,
  input  logic [15:0]  grp_cov,

  // Coefficient writes
  input  logic         cw_valid,
  output logic         cw_ready,
  input  logic [6:0]   cw_set,
  input  logic [1:0]   cw_beat,
  input  logic [127:0] cw_data,

  // Results and credits
  output logic         res_n0_valid,
  output logic [439:0] res_n0_data,
  output logic         res_n1_valid,
  output logic [439:0] res_n1_data,
  output logic         res_s0_valid,
  output logic [439:0] res_s0_data,
  output logic         res_s1_valid,
  output logic [439:0] res_s1_data,
  input  logic         cred_n0,
  input  logic         cred_n1,
  input  logic         cred_s0,
  input  logic         cred_s1,
  output logic         cred_open,

  // Register ring
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  input  logic [5:0]   ring_id,

  // Pass-through
  input  logic [255:0] pt_in,
  output logic [255:0] pt_out,

  // Scan
  input  logic         scan_en,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  localparam int W = 494;
  localparam int R = 111;

  // ===========================================================================
  // Control strip
  // ===========================================================================

  logic         core_rst_n;
  logic         ring_sync_rst_n;
  logic [32:0]  ring_settings;
  logic         update_toggle;
  logic [32:0]  settings;
  logic         settings_ready;
  logic         s0_valid;
  logic [6:0]   s0_prim;
  logic         s1_valid;
  logic         s2_valid;
  logic [11:0]  s1_x;
  logic [11:0]  s1_y;
  logic [15:0]  s2_cov;
  logic [32:0]  s2_settings;
  logic [447:0] s2_set;
  logic [493:0] s4_word;
  logic [493:317] late_word;
  logic [3:0]   late_enable;
  logic [493:0] launch_word [8];

  // Resets
  // The synchronized core reset drives the strip and every tile rst_n pin
  // from one flop, so that strip and tiles enter and leave reset at the same
  // edge.
  tfe_sync u_core_reset_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_rst_n)
  );

  tfe_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .async_in (ring_rst_n),
    .sync_out (ring_sync_rst_n)
  );

  // Register ring and settings
  tfe_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_sync_rst_n (ring_sync_rst_n),
    .ring_id         (ring_id),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .settings        (ring_settings),
    .update_toggle   (update_toggle)
  );

  tfe_settings_sync u_settings_sync (
    .clk            (clk),
    .scan_en        (scan_en),
    .core_rst_n     (core_rst_n),
    .update_toggle  (update_toggle),
    .ring_settings  (ring_settings),
    .settings       (settings),
    .settings_ready (settings_ready)
  );

  // Credits
  tfe_credits u_credits (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .settings_ready (settings_ready),
    .grp_valid      (grp_valid),
    .grp_cov        (grp_cov),
    .credit_pulse   ({cred_s1, cred_s0, cred_n1, cred_n0}),
    .grp_ready      (grp_ready),
    .cred_open      (cred_open)
  );

  // Group pipeline
  tfe_group_input u_group_input (
    .clk         (clk),
    .scan_en     (scan_en),
    .core_rst_n  (core_rst_n),
    .grp_valid   (grp_valid),
    .grp_ready   (grp_ready),
    .grp_x       (grp_x),
    .grp_y       (grp_y),
    .grp_prim    (grp_prim),
    .grp_cov     (grp_cov),
    .settings    (settings),
    .s0_valid    (s0_valid),
    .s0_prim     (s0_prim),
    .s1_valid    (s1_valid),
    .s1_x        (s1_x),
    .s1_y        (s1_y),
    .s2_valid    (s2_valid),
    .s2_cov      (s2_cov),
    .s2_settings (s2_settings)
  );

  tfe_coef_store u_coef_store (
    .clk        (clk),
    .scan_en    (scan_en),
    .core_rst_n (core_rst_n),
    .cw_valid   (cw_valid),
    .cw_set     (cw_set),
    .cw_beat    (cw_beat),
    .cw_data    (cw_data),
    .cw_ready   (cw_ready),
    .s0_valid   (s0_valid),
    .s0_prim    (s0_prim),
    .s1_valid   (s1_valid),
    .s2_set     (s2_set)
  );

  tfe_origin u_origin (
    .clk         (clk),
    .scan_en     (scan_en),
    .core_rst_n  (core_rst_n),
    .s1_valid    (s1_valid),
    .s1_x        (s1_x),
    .s1_y        (s1_y),
    .s2_valid    (s2_valid),
    .s2_cov      (s2_cov),
    .s2_settings (s2_settings),
    .s2_set      (s2_set),
    .s4_word     (s4_word)
  );

  tfe_late_delay u_late_delay (
    .clk         (clk),
    .scan_en     (scan_en),
    .core_rst_n  (core_rst_n),
    .s4_word     (s4_word),
    .late_word   (late_word),
    .late_enable (late_enable)
  );

  tfe_launch u_launch (
    .clk         (clk),
    .scan_en     (scan_en),
    .core_rst_n  (core_rst_n),
    .s4_word     (s4_word),
    .late_word   (late_word),
    .late_enable (late_enable),
    .launch_word (launch_word)
  );

  // ===========================================================================
  // Tile array
  // ===========================================================================

  logic [W-1:0] bcast_a_in    [4][4];
  logic [W-1:0] bcast_b_out   [4][4];
  logic [W-1:0] bcast_b_in    [4][4];
  logic [R-1:0] res_a_out     [4][4];
  logic [R-1:0] res_a_fwd     [4][4];
  logic [R-1:0] res_b_out     [4][4];
  logic [R-1:0] res_b_in      [4][4];
  logic [95:0]  vmate_out     [4][4];
  logic [95:0]  vmate_in      [4][4];
  logic [95:0]  hmate_w_out   [4][4];
  logic [95:0]  hmate_w_in    [4][4];
  logic [95:0]  hmate_e_out   [4][4];
  logic [95:0]  hmate_e_in    [4][4];
  logic [63:0]  tile_pt_in    [4][4];
  logic [63:0]  tile_pt_out   [4][4];
  logic [3:0]   tile_scan_in  [4][4];
  logic [3:0]   tile_scan_out [4][4];

  for (genvar r = 0; r < 4; r++) begin : g_row
    for (genvar c = 0; c < 4; c++) begin : g_col

      // Broadcast, launched under the inner tiles only
      if (r == 1 || r == 2) begin : g_inner
        assign bcast_a_in[r][c] = launch_word[4 * (r - 1) + c];
      end else begin : g_outer
        assign bcast_a_in[r][c] = '0;
      end

      // Edge B, rows 0 and 1 face each other, as do rows 2 and 3
      assign bcast_b_in[r][c] = bcast_b_out[r ^ 1][c];
      assign res_b_in[r][c]   = res_b_out[r ^ 1][c];
      assign vmate_in[r][c]   = vmate_out[r ^ 1][c];

      // Edges W and E
      if (c == 0) begin : g_west
        assign hmate_w_in[r][c]   = '0;
        assign tile_pt_in[r][c]   = pt_in[64 * r +: 64];
        assign tile_scan_in[r][c] = scan_in[4 * r +: 4];
      end else begin : g_chain
        assign hmate_w_in[r][c]   = hmate_e_out[r][c - 1];
        assign tile_pt_in[r][c]   = tile_pt_out[r][c - 1];
        assign tile_scan_in[r][c] = tile_scan_out[r][c - 1];
      end

      if (c == 3) begin : g_east
        assign hmate_e_in[r][c] = '0;
      end else begin : g_link
        assign hmate_e_in[r][c] = hmate_w_out[r][c + 1];
      end

    end

    assign pt_out[64 * r +: 64]  = tile_pt_out[r][3];
    assign scan_out[4 * r +: 4]  = tile_scan_out[r][3];
  end

  // Strip chains are stitched in the layout flow
  assign scan_out[20:16] = '0;

  // ===========================================================================
  // Results
  // ===========================================================================

  // Outer rows 0 and 3 carry the quads to the ports: their own pixel on
  // res_a_out and the inner pixel of the same column on res_a_fwd.
  logic [439:0] quad_data  [4];
  logic [3:0]   quad_valid;

  for (genvar p = 0; p < 4; p++) begin : g_pipe
    localparam int Outer = (p < 2) ? 0 : 3;
    localparam int Col0  = 2 * (p % 2);

    for (genvar qy = 0; qy < 2; qy++) begin : g_qy
      for (genvar qx = 0; qx < 2; qx++) begin : g_qx
        localparam int Row = (p < 2) ? qy : 2 + qy;

        if (Row == Outer) begin : g_own
          assign quad_data[p][110 * (2 * qy + qx) +: 110] = res_a_out[Outer][Col0 + qx][109:0];
        end else begin : g_forwarded
          assign quad_data[p][110 * (2 * qy + qx) +: 110] = res_a_fwd[Outer][Col0 + qx][109:0];
        end
      end
    end

    assign quad_valid[p] = res_a_out[Outer][Col0][110];
  end

  assign res_n0_valid = quad_valid[0];
  assign res_n0_data  = quad_data[0];
  assign res_n1_valid = quad_valid[1];
  assign res_n1_data  = quad_data[1];
  assign res_s0_valid = quad_valid[2];
  assign res_s0_data  = quad_data[2];
  assign res_s1_valid = quad_valid[3];
  assign res_s1_data  = quad_data[3];

  // ===========================================================================
  // Tiles
  // ===========================================================================

  tfe_tile u_tile_r0c0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bcast_a_in  (bcast_a_in[0][0]),
    .res_a_out   (res_a_out[0][0]),
    .res_a_fwd   (res_a_fwd[0][0]),
    .bcast_b_out (bcast_b_out[0][0]),
    .bcast_b_in  (bcast_b_in[0][0]),
    .res_b_out   (res_b_out[0][0]),
    .res_b_in    (res_b_in[0][0]),
    .vmate_out   (vmate_out[0][0]),
    .vmate_in    (vmate_in[0][0]),
    .hmate_w_out (hmate_w_out[0][0]),
    .hmate_w_in  (hmate_w_in[0][0]),
    .hmate_e_out (hmate_e_out[0][0]),
    .hmate_e_in  (hmate_e_in[0][0]),
    .pt_in       (tile_pt_in[0][0]),
    .pt_out      (tile_pt_out[0][0]),
    .scan_in     (tile_scan_in[0][0]),
    .scan_out    (tile_scan_out[0][0]),
    .pos_x       (2'd0),
    .pos_y       (2'd0)
  );

  tfe_tile u_tile_r0c1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bcast_a_in  (bcast_a_in[0][1]),
    .res_a_out   (res_a_out[0][1]),
    .res_a_fwd   (res_a_fwd[0][1]),
    .bcast_b_out (bcast_b_out[0][1]),
    .bcast_b_in  (bcast_b_in[0][1]),
    .res_b_out   (res_b_out[0][1]),
    .res_b_in    (res_b_in[0][1]),
    .vmate_out   (vmate_out[0][1]),
    .vmate_in    (vmate_in[0][1]),
    .hmate_w_out (hmate_w_out[0][1]),
    .hmate_w_in  (hmate_w_in[0][1]),
    .hmate_e_out (hmate_e_out[0][1]),
    .hmate_e_in  (hmate_e_in[0][1]),
    .pt_in       (tile_pt_in[0][1]),
    .pt_out      (tile_pt_out[0][1]),
    .scan_in     (tile_scan_in[0][1]),
    .scan_out    (tile_scan_out[0][1]),
    .pos_x       (2'd1),
    .pos_y       (2'd0)
  );

  tfe_tile u_tile_r0c2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bcast_a_in  (bcast_a_in[0][2]),
    .res_a_out   (res_a_out[0][2]),
    .res_a_fwd   (res_a_fwd[0][2]),
    .bcast_b_out (bcast_b_out[0][2]),
    .bcast_b_in  (bcast_b_in[0][2]),
    .res_b_out   (res_b_out[0][2]),
    .res_b_in    (res_b_in[0][2]),
    .vmate_out   (vmate_out[0][2]),
    .vmate_in    (vmate_in[0][2]),
    .hmate_w_out (hmate_w_out[0][2]),
    .hmate_w_in  (hmate_w_in[0][2]),
    .hmate_e_out (hmate_e_out[0][2]),
    .hmate_e_in  (hmate_e_in[0][2]),
    .pt_in       (tile_pt_in[0][2]),
    .pt_out      (tile_pt_out[0][2]),
    .scan_in     (tile_scan_in[0][2]),
    .scan_out    (tile_scan_out[0][2]),
    .pos_x       (2'd2),
    .pos_y       (2'd0)
  );

  tfe_tile u_tile_r0c3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bcast_a_in  (bcast_a_in[0][3]),
    .res_a_out   (res_a_out[0][3]),
    .res_a_fwd   (res_a_fwd[0][3]),
    .bcast_b_out (bcast_b_out[0][3]),
    .bcast_b_in  (bcast_b_in[0][3]),
    .res_b_out   (res_b_out[0][3]),
    .res_b_in    (res_b_in[0][3]),
    .vmate_out   (vmate_out[0][3]),
    .vmate_in    (vmate_in[0][3]),
    .hmate_w_out (hmate_w_out[0][3]),
    .hmate_w_in  (hmate_w_in[0][3]),
    .hmate_e_out (hmate_e_out[0][3]),
    .hmate_e_in  (hmate_e_in[0][3]),
    .pt_in       (tile_pt_in[0][3]),
    .pt_out      (tile_pt_out[0][3]),
    .scan_in     (tile_scan_in[0][3]),
    .scan_out    (tile_scan_out[0][3]),
    .pos_x       (2'd3),
    .pos_y       (2'd0)
  );

  tfe_tile u_tile_r1c0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bcast_a_in  (bcast_a_in[1][0]),
    .res_a_out   (res_a_out[1][0]),
    .res_a_fwd   (res_a_fwd[1][0]),
    .bcast_b_out (bcast_b_out[1][0]),
    .bcast_b_in  (bcast_b_in[1][0]),
    .res_b_out   (res_b_out[1][0]),
    .res_b_in    (res_b_in[1][0]),
    .vmate_out   (vmate_out[1][0]),
    .vmate_in    (vmate_in[1][0]),
    .hmate_w_out (hmate_w_out[1][0]),
    .hmate_w_in  (hmate_w_in[1][0]),
    .hmate_e_out (hmate_e_out[1][0]),
    .hmate_e_in  (hmate_e_in[1][0]),
    .pt_in       (tile_pt_in[1][0]),
    .pt_out      (tile_pt_out[1][0]),
    .scan_in     (tile_scan_in[1][0]),
    .scan_out    (tile_scan_out[1][0]),
    .pos_x       (2'd0),
    .pos_y       (2'd1)
  );

  tfe_tile u_tile_r1c1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bcast_a_in  (bcast_a_in[1][1]),
    .res_a_out   (res_a_out[1][1]),
    .res_a_fwd   (res_a_fwd[1][1]),
    .bcast_b_out (bcast_b_out[1][1]),
    .bcast_b_in  (bcast_b_in[1][1]),
    .res_b_out   (res_b_out[1][1]),
    .res_b_in    (res_b_in[1][1]),
    .vmate_out   (vmate_out[1][1]),
    .vmate_in    (vmate_in[1][1]),
    .hmate_w_out (hmate_w_out[1][1]),
    .hmate_w_in  (hmate_w_in[1][1]),
    .hmate_e_out (hmate_e_out[1][1]),
    .hmate_e_in  (hmate_e_in[1][1]),
    .pt_in       (tile_pt_in[1][1]),
    .pt_out      (tile_pt_out[1][1]),
    .scan_in     (tile_scan_in[1][1]),
    .scan_out    (tile_scan_out[1][1]),
    .pos_x       (2'd1),
    .pos_y       (2'd1)
  );

  tfe_tile u_tile_r1c2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bcast_a_in  (bcast_a_in[1][2]),
    .res_a_out   (res_a_out[1][2]),
    .res_a_fwd   (res_a_fwd[1][2]),
    .bcast_b_out (bcast_b_out[1][2]),
    .bcast_b_in  (bcast_b_in[1][2]),
    .res_b_out   (res_b_out[1][2]),
    .res_b_in    (res_b_in[1][2]),
    .vmate_out   (vmate_out[1][2]),
    .vmate_in    (vmate_in[1][2]),
    .hmate_w_out (hmate_w_out[1][2]),
    .hmate_w_in  (hmate_w_in[1][2]),
    .hmate_e_out (hmate_e_out[1][2]),
    .hmate_e_in  (hmate_e_in[1][2]),
    .pt_in       (tile_pt_in[1][2]),
    .pt_out      (tile_pt_out[1][2]),
    .scan_in     (tile_scan_in[1][2]),
    .scan_out    (tile_scan_out[1][2]),
    .pos_x       (2'd2),
    .pos_y       (2'd1)
  );

  tfe_tile u_tile_r1c3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bcast_a_in  (bcast_a_in[1][3]),
    .res_a_out   (res_a_out[1][3]),
    .res_a_fwd   (res_a_fwd[1][3]),
    .bcast_b_out (bcast_b_out[1][3]),
    .bcast_b_in  (bcast_b_in[1][3]),
    .res_b_out   (res_b_out[1][3]),
    .res_b_in    (res_b_in[1][3]),
    .vmate_out   (vmate_out[1][3]),
    .vmate_in    (vmate_in[1][3]),
    .hmate_w_out (hmate_w_out[1][3]),
    .hmate_w_in  (hmate_w_in[1][3]),
    .hmate_e_out (hmate_e_out[1][3]),
    .hmate_e_in  (hmate_e_in[1][3]),
    .pt_in       (tile_pt_in[1][3]),
    .pt_out      (tile_pt_out[1][3]),
    .scan_in     (tile_scan_in[1][3]),
    .scan_out    (tile_scan_out[1][3]),
    .pos_x       (2'd3),
    .pos_y       (2'd1)
  );

  tfe_tile u_tile_r2c0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bcast_a_in  (bcast_a_in[2][0]),
    .res_a_out   (res_a_out[2][0]),
    .res_a_fwd   (res_a_fwd[2][0]),
    .bcast_b_out (bcast_b_out[2][0]),
    .bcast_b_in  (bcast_b_in[2][0]),
    .res_b_out   (res_b_out[2][0]),
    .res_b_in    (res_b_in[2][0]),
    .vmate_out   (vmate_out[2][0]),
    .vmate_in    (vmate_in[2][0]),
    .hmate_w_out (hmate_w_out[2][0]),
    .hmate_w_in  (hmate_w_in[2][0]),
    .hmate_e_out (hmate_e_out[2][0]),
    .hmate_e_in  (hmate_e_in[2][0]),
    .pt_in       (tile_pt_in[2][0]),
    .pt_out      (tile_pt_out[2][0]),
    .scan_in     (tile_scan_in[2][0]),
    .scan_out    (tile_scan_out[2][0]),
    .pos_x       (2'd0),
    .pos_y       (2'd2)
  );

  tfe_tile u_tile_r2c1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bcast_a_in  (bcast_a_in[2][1]),
    .res_a_out   (res_a_out[2][1]),
    .res_a_fwd   (res_a_fwd[2][1]),
    .bcast_b_out (bcast_b_out[2][1]),
    .bcast_b_in  (bcast_b_in[2][1]),
    .res_b_out   (res_b_out[2][1]),
    .res_b_in    (res_b_in[2][1]),
    .vmate_out   (vmate_out[2][1]),
    .vmate_in    (vmate_in[2][1]),
    .hmate_w_out (hmate_w_out[2][1]),
    .hmate_w_in  (hmate_w_in[2][1]),
    .hmate_e_out (hmate_e_out[2][1]),
    .hmate_e_in  (hmate_e_in[2][1]),
    .pt_in       (tile_pt_in[2][1]),
    .pt_out      (tile_pt_out[2][1]),
    .scan_in     (tile_scan_in[2][1]),
    .scan_out    (tile_scan_out[2][1]),
    .pos_x       (2'd1),
    .pos_y       (2'd2)
  );

  tfe_tile u_tile_r2c2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bcast_a_in  (bcast_a_in[2][2]),
    .res_a_out   (res_a_out[2][2]),
    .res_a_fwd   (res_a_fwd[2][2]),
    .bcast_b_out (bcast_b_out[2][2]),
    .bcast_b_in  (bcast_b_in[2][2]),
    .res_b_out   (res_b_out[2][2]),
    .res_b_in    (res_b_in[2][2]),
    .vmate_out   (vmate_out[2][2]),
    .vmate_in    (vmate_in[2][2]),
    .hmate_w_out (hmate_w_out[2][2]),
    .hmate_w_in  (hmate_w_in[2][2]),
    .hmate_e_out (hmate_e_out[2][2]),
    .hmate_e_in  (hmate_e_in[2][2]),
    .pt_in       (tile_pt_in[2][2]),
    .pt_out      (tile_pt_out[2][2]),
    .scan_in     (tile_scan_in[2][2]),
    .scan_out    (tile_scan_out[2][2]),
    .pos_x       (2'd2),
    .pos_y       (2'd2)
  );

  tfe_tile u_tile_r2c3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bcast_a_in  (bcast_a_in[2][3]),
    .res_a_out   (res_a_out[2][3]),
    .res_a_fwd   (res_a_fwd[2][3]),
    .bcast_b_out (bcast_b_out[2][3]),
    .bcast_b_in  (bcast_b_in[2][3]),
    .res_b_out   (res_b_out[2][3]),
    .res_b_in    (res_b_in[2][3]),
    .vmate_out   (vmate_out[2][3]),
    .vmate_in    (vmate_in[2][3]),
    .hmate_w_out (hmate_w_out[2][3]),
    .hmate_w_in  (hmate_w_in[2][3]),
    .hmate_e_out (hmate_e_out[2][3]),
    .hmate_e_in  (hmate_e_in[2][3]),
    .pt_in       (tile_pt_in[2][3]),
    .pt_out      (tile_pt_out[2][3]),
    .scan_in     (tile_scan_in[2][3]),
    .scan_out    (tile_scan_out[2][3]),
    .pos_x       (2'd3),
    .pos_y       (2'd2)
  );

  tfe_tile u_tile_r3c0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bcast_a_in  (bcast_a_in[3][0]),
    .res_a_out   (res_a_out[3][0]),
    .res_a_fwd   (res_a_fwd[3][0]),
    .bcast_b_out (bcast_b_out[3][0]),
    .bcast_b_in  (bcast_b_in[3][0]),
    .res_b_out   (res_b_out[3][0]),
    .res_b_in    (res_b_in[3][0]),
    .vmate_out   (vmate_out[3][0]),
    .vmate_in    (vmate_in[3][0]),
    .hmate_w_out (hmate_w_out[3][0]),
    .hmate_w_in  (hmate_w_in[3][0]),
    .hmate_e_out (hmate_e_out[3][0]),
    .hmate_e_in  (hmate_e_in[3][0]),
    .pt_in       (tile_pt_in[3][0]),
    .pt_out      (tile_pt_out[3][0]),
    .scan_in     (tile_scan_in[3][0]),
    .scan_out    (tile_scan_out[3][0]),
    .pos_x       (2'd0),
    .pos_y       (2'd3)
  );

  tfe_tile u_tile_r3c1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bcast_a_in  (bcast_a_in[3][1]),
    .res_a_out   (res_a_out[3][1]),
    .res_a_fwd   (res_a_fwd[3][1]),
    .bcast_b_out (bcast_b_out[3][1]),
    .bcast_b_in  (bcast_b_in[3][1]),
    .res_b_out   (res_b_out[3][1]),
    .res_b_in    (res_b_in[3][1]),
    .vmate_out   (vmate_out[3][1]),
    .vmate_in    (vmate_in[3][1]),
    .hmate_w_out (hmate_w_out[3][1]),
    .hmate_w_in  (hmate_w_in[3][1]),
    .hmate_e_out (hmate_e_out[3][1]),
    .hmate_e_in  (hmate_e_in[3][1]),
    .pt_in       (tile_pt_in[3][1]),
    .pt_out      (tile_pt_out[3][1]),
    .scan_in     (tile_scan_in[3][1]),
    .scan_out    (tile_scan_out[3][1]),
    .pos_x       (2'd1),
    .pos_y       (2'd3)
  );

  tfe_tile u_tile_r3c2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bcast_a_in  (bcast_a_in[3][2]),
    .res_a_out   (res_a_out[3][2]),
    .res_a_fwd   (res_a_fwd[3][2]),
    .bcast_b_out (bcast_b_out[3][2]),
    .bcast_b_in  (bcast_b_in[3][2]),
    .res_b_out   (res_b_out[3][2]),
    .res_b_in    (res_b_in[3][2]),
    .vmate_out   (vmate_out[3][2]),
    .vmate_in    (vmate_in[3][2]),
    .hmate_w_out (hmate_w_out[3][2]),
    .hmate_w_in  (hmate_w_in[3][2]),
    .hmate_e_out (hmate_e_out[3][2]),
    .hmate_e_in  (hmate_e_in[3][2]),
    .pt_in       (tile_pt_in[3][2]),
    .pt_out      (tile_pt_out[3][2]),
    .scan_in     (tile_scan_in[3][2]),
    .scan_out    (tile_scan_out[3][2]),
    .pos_x       (2'd2),
    .pos_y       (2'd3)
  );

  tfe_tile u_tile_r3c3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bcast_a_in  (bcast_a_in[3][3]),
    .res_a_out   (res_a_out[3][3]),
    .res_a_fwd   (res_a_fwd[3][3]),
    .bcast_b_out (bcast_b_out[3][3]),
    .bcast_b_in  (bcast_b_in[3][3]),
    .res_b_out   (res_b_out[3][3]),
    .res_b_in    (res_b_in[3][3]),
    .vmate_out   (vmate_out[3][3]),
    .vmate_in    (vmate_in[3][3]),
    .hmate_w_out (hmate_w_out[3][3]),
    .hmate_w_in  (hmate_w_in[3][3]),
    .hmate_e_out (hmate_e_out[3][3]),
    .hmate_e_in  (hmate_e_in[3][3]),
    .pt_in       (tile_pt_in[3][3]),
    .pt_out      (tile_pt_out[3][3]),
    .scan_in     (tile_scan_in[3][3]),
    .scan_out    (tile_scan_out[3][3]),
    .pos_x       (2'd3),
    .pos_y       (2'd3)
  );

endmodule
