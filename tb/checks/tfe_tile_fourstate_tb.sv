// =============================================================================
// tfe_tile_fourstate_tb.sv : tile quad valid known after reset
// =============================================================================

`timescale 1ns/1ps

module tfe_tile_fourstate_tb;

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------
  localparam int RESET_CYCLES = 4;
  localparam int GROUPS       = 3;
  localparam int LATENCY_MAX  = 40;

  // ---------------------------------------------------------------------------
  // Clock and ports
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic         rst_n;
  logic [493:0] bcast_a_in;
  logic [110:0] res_a_out;
  logic [110:0] res_a_fwd;
  logic [493:0] bcast_b_out;
  logic [110:0] res_b_out;
  logic [95:0]  vmate_out;
  logic [95:0]  hmate_w_out;
  logic [95:0]  hmate_e_out;
  logic [63:0]  pt_out;
  logic [3:0]   scan_out;

  // An inner tile at row 1, column 0, which captures bcast_a_in. Every data
  // input that the tile does not use is unknown.
  tfe_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .bcast_a_in  (bcast_a_in),
    .res_a_out   (res_a_out),
    .res_a_fwd   (res_a_fwd),
    .bcast_b_out (bcast_b_out),
    .bcast_b_in  ('x),
    .res_b_out   (res_b_out),
    .res_b_in    ('x),
    .vmate_out   (vmate_out),
    .vmate_in    ('x),
    .hmate_w_out (hmate_w_out),
    .hmate_w_in  ('x),
    .hmate_e_out (hmate_e_out),
    .hmate_e_in  ('x),
    .pt_in       ('x),
    .pt_out      (pt_out),
    .scan_in     ('x),
    .scan_out    (scan_out),
    .pos_x       (2'd0),
    .pos_y       (2'd1)
  );

  // ---------------------------------------------------------------------------
  // Quad valid
  // ---------------------------------------------------------------------------
  logic quad_valid;
  bit   checked;
  int   unknown;
  int   samples;
  int   quads;

  assign quad_valid = res_a_out[110];

  always @(negedge clk)
    if (checked) begin
      samples++;
      if ($isunknown(quad_valid)) begin
        if (unknown == 0)
          $display("fourstate: res_a_out[110] is %b at %t, first unknown cycle", quad_valid, $time);
        unknown++;
      end
      quads += quad_valid === 1'b1;
    end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  int failures;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    rst_n      = 1'b0;
    bcast_a_in = 'x;
    bcast_a_in[0] = 1'b0;
    repeat (RESET_CYCLES)
      @(posedge clk);
    @(negedge clk);
    rst_n   = 1'b1;
    checked = 1'b1;

    repeat (20)
      @(negedge clk);

    // Groups covering every pixel, with known fields
    for (int group = 0; group < GROUPS; group++) begin
      bcast_a_in          = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                             $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      bcast_a_in[0]       = 1'b1;
      bcast_a_in[16:1]    = 16'hffff;
      @(negedge clk);
      bcast_a_in          = 'x;
      bcast_a_in[0]       = 1'b0;
      repeat (3)
        @(negedge clk);
    end

    repeat (LATENCY_MAX)
      @(negedge clk);

    if (unknown > 0) begin
      $display("fourstate: res_a_out[110] unknown in %0d of %0d cycles", unknown, samples);
      failures++;
    end
    if (quads != GROUPS) begin
      $display("fourstate: %0d quads for %0d groups", quads, GROUPS);
      failures++;
    end

    $display("fourstate: %0d tile cycles checked, %0d quads", samples, quads);
    if (failures > 0)
      $error("FOURSTATE FAIL: %0d faults", failures);
    else
      $display("FOURSTATE PASS");
    $finish;
  end

endmodule
