// =============================================================================
// tfe_fourstate_tb.sv : block control outputs known after reset
// =============================================================================

`timescale 1ns/1ps

module tfe_fourstate_tb;

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------
  localparam int UNIT_ID        = 5;
  localparam int RING_RESET_MIN = 6;
  localparam int GROUPS         = 4;
  localparam int CREDITS        = 8;
  localparam int SET_INDEX      = 3;
  localparam int WAIT_LIMIT     = 200;

  int core_reset_cycles = 4;
  int ring_reset_cycles = RING_RESET_MIN;

  // ---------------------------------------------------------------------------
  // Clocks and ports
  // ---------------------------------------------------------------------------
  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  always #0.5 clk = ~clk;

  // The ring clock starts off the core clock's edges, as an unrelated clock.
  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  logic         rst_n;
  logic         ring_rst_n;
  logic         grp_valid;
  logic         grp_ready;
  logic [11:0]  grp_x;
  logic [11:0]  grp_y;
  logic [6:0]   grp_prim;
  logic [15:0]  grp_cov;
  logic         cw_valid;
  logic         cw_ready;
  logic [6:0]   cw_set;
  logic [1:0]   cw_beat;
  logic [127:0] cw_data;
  logic         res_n0_valid;
  logic [439:0] res_n0_data;
  logic         res_n1_valid;
  logic [439:0] res_n1_data;
  logic         res_s0_valid;
  logic [439:0] res_s0_data;
  logic         res_s1_valid;
  logic [439:0] res_s1_data;
  logic [3:0]   cred;
  logic         cred_open;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [255:0] pt_in;
  logic [255:0] pt_out;
  logic         scan_en;
  logic [20:0]  scan_in;
  logic [20:0]  scan_out;

  sculptor_tfe dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .grp_valid      (grp_valid),
    .grp_ready      (grp_ready),
    .grp_x          (grp_x),
    .grp_y          (grp_y),
    .grp_prim       (grp_prim),
    .grp_cov        (grp_cov),
    .cw_valid       (cw_valid),
    .cw_ready       (cw_ready),
    .cw_set         (cw_set),
    .cw_beat        (cw_beat),
    .cw_data        (cw_data),
    .res_n0_valid   (res_n0_valid),
    .res_n0_data    (res_n0_data),
    .res_n1_valid   (res_n1_valid),
    .res_n1_data    (res_n1_data),
    .res_s0_valid   (res_s0_valid),
    .res_s0_data    (res_s0_data),
    .res_s1_valid   (res_s1_valid),
    .res_s1_data    (res_s1_data),
    .cred_n0        (cred[0]),
    .cred_n1        (cred[1]),
    .cred_s0        (cred[2]),
    .cred_s1        (cred[3]),
    .cred_open      (cred_open),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_id        (6'(UNIT_ID)),
    .pt_in          (pt_in),
    .pt_out         (pt_out),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Unknown control outputs
  // ---------------------------------------------------------------------------
  // Core outputs are checked from the release of rst_n, the ring output from
  // the release of ring_rst_n, each once a cycle in the middle of the cycle.
  localparam int CORE_OUTPUTS = 7;

  string core_names [CORE_OUTPUTS] = '{"grp_ready", "cw_ready", "cred_open",
      "res_n0_valid", "res_n1_valid", "res_s0_valid", "res_s1_valid"};

  logic [CORE_OUTPUTS-1:0] core_outputs;
  int                      core_unknown [CORE_OUTPUTS];
  int                      ring_unknown;
  bit                      core_checked;
  bit                      ring_checked;
  int                      core_samples;
  int                      ring_samples;

  assign core_outputs = {res_s1_valid, res_s0_valid, res_n1_valid, res_n0_valid,
                         cred_open, cw_ready, grp_ready};

  always @(negedge clk)
    if (core_checked) begin
      core_samples++;
      for (int i = 0; i < CORE_OUTPUTS; i++)
        if ($isunknown(core_outputs[i])) begin
          if (core_unknown[i] == 0)
            $display("fourstate: %s is %b at %t, first unknown cycle", core_names[i], core_outputs[i], $time);
          core_unknown[i]++;
        end
    end

  always @(negedge ring_clk)
    if (ring_checked) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) begin
        if (ring_unknown == 0)
          $display("fourstate: ring_out_valid is %b at %t, first unknown cycle", ring_out_valid, $time);
        ring_unknown++;
      end
    end

  // ---------------------------------------------------------------------------
  // Transfer counts
  // ---------------------------------------------------------------------------
  int groups_taken;
  int beats_taken;
  int quads_seen [4];
  int ring_words_out;

  always @(posedge clk) begin
    if (grp_valid === 1'b1 && grp_ready === 1'b1)
      groups_taken++;
    if (cw_valid === 1'b1 && cw_ready === 1'b1)
      beats_taken++;
    quads_seen[0] += res_n0_valid === 1'b1;
    quads_seen[1] += res_n1_valid === 1'b1;
    quads_seen[2] += res_s0_valid === 1'b1;
    quads_seen[3] += res_s1_valid === 1'b1;
  end

  always @(posedge ring_clk)
    if (ring_checked && ring_out_valid === 1'b1)
      ring_words_out++;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // By default both resets are held for the shortest time that the interface
  // allows. Each is released on a falling edge, away from the synchronizers'
  // sampling edge.
  initial begin
    rst_n = 1'b0;
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    repeat (core_reset_cycles)
      @(posedge clk);
    @(negedge clk);
    rst_n        = 1'b1;
    core_checked = 1'b1;
  end

  initial begin
    ring_rst_n = 1'b0;
    void'($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles));
    repeat (ring_reset_cycles)
      @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n   = 1'b1;
    ring_checked = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Idle inputs
  // ---------------------------------------------------------------------------
  // Data inputs stay unknown whenever their valid is low.
  initial begin
    grp_valid     = 1'b0;
    grp_x         = 'x;
    grp_y         = 'x;
    grp_prim      = 'x;
    grp_cov       = 'x;
    cw_valid      = 1'b0;
    cw_set        = 'x;
    cw_beat       = 'x;
    cw_data       = 'x;
    cred          = '0;
    ring_in_valid = 1'b0;
    ring_in_data  = 'x;
    pt_in         = 'x;
    scan_en       = 1'b0;
    scan_in       = 'x;
  end

  // ---------------------------------------------------------------------------
  // Ring words
  // ---------------------------------------------------------------------------
  // A write of CTRL and a read of LOD_BIAS, on consecutive ring cycles
  task automatic ring_words();
    logic [31:0] words [2];

    words[0] = {6'(UNIT_ID), 1'b0, 5'd0, 4'd0, 16'h0004};
    words[1] = {6'(UNIT_ID), 1'b1, 5'd0, 4'd1, 16'h0000};
    foreach (words[i]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = words[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 'x;
  endtask

  // ---------------------------------------------------------------------------
  // Coefficient set, credits and groups
  // ---------------------------------------------------------------------------
  task automatic coefficient_set();
    logic [447:0] set;

    // small planes and vertex terms, so that every stage sees known data
    set          = '0;
    set[95:64]   = 32'h0080_0000;
    set[287:256] = 32'h0100_0000;
    set[311:288] = 24'h000400;
    set[383:360] = 24'h000800;
    set[435:432] = 4'd6;
    set[439:436] = 4'd6;
    for (int beat = 0; beat < 4; beat++) begin
      @(negedge clk);
      for (int wait_cycles = 0; cw_ready !== 1'b1 && wait_cycles < WAIT_LIMIT; wait_cycles++)
        @(negedge clk);
      cw_valid = 1'b1;
      cw_set   = 7'(SET_INDEX);
      cw_beat  = 2'(beat);
      cw_data  = beat < 3 ? set[128 * beat +: 128] : {64'd0, set[447:384]};
    end
    @(negedge clk);
    cw_valid = 1'b0;
    cw_set   = 'x;
    cw_beat  = 'x;
    cw_data  = 'x;
  endtask

  task automatic credits();
    for (int wait_cycles = 0; cred_open !== 1'b1 && wait_cycles < WAIT_LIMIT; wait_cycles++)
      @(negedge clk);
    repeat (CREDITS) begin
      @(negedge clk);
      cred = '1;
    end
    @(negedge clk);
    cred = '0;
  endtask

  task automatic groups();
    int sent;
    int tries;

    sent  = 0;
    tries = 0;
    @(negedge clk);
    while (sent < GROUPS && tries < WAIT_LIMIT) begin
      tries++;
      grp_valid = 1'b1;
      grp_x     = 12'(2 * sent);
      grp_y     = 12'(sent + 1);
      grp_prim  = 7'(SET_INDEX);
      grp_cov   = 16'hffff;
      @(posedge clk);
      if (grp_ready === 1'b1)
        sent++;
      @(negedge clk);
    end
    grp_valid = 1'b0;
    grp_x     = 'x;
    grp_y     = 'x;
    grp_prim  = 'x;
    grp_cov   = 'x;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  int failures;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    wait (core_checked && ring_checked);
    repeat (40)
      @(negedge clk);

    ring_words();
    coefficient_set();
    credits();

    // grp_ready may still wait for the settings written above
    for (int wait_cycles = 0; grp_ready !== 1'b1 && wait_cycles < WAIT_LIMIT; wait_cycles++)
      @(negedge clk);
    groups();

    repeat (60)
      @(negedge clk);
    repeat (4)
      @(negedge ring_clk);

    // Results
    foreach (core_unknown[i])
      if (core_unknown[i] > 0) begin
        $display("fourstate: %s unknown in %0d of %0d cycles", core_names[i], core_unknown[i], core_samples);
        failures++;
      end
    if (ring_unknown > 0) begin
      $display("fourstate: ring_out_valid unknown in %0d of %0d ring cycles", ring_unknown, ring_samples);
      failures++;
    end

    // The transfers must have happened, or the run checked only idle outputs
    if (groups_taken != GROUPS || beats_taken != 4 || ring_words_out != 2) begin
      $display("fourstate: transfers short: %0d of %0d groups, %0d of 4 beats, %0d of 2 ring words",
               groups_taken, GROUPS, beats_taken, ring_words_out);
      failures++;
    end
    foreach (quads_seen[pipe])
      if (quads_seen[pipe] != GROUPS) begin
        $display("fourstate: pipe %0d presented %0d quads for %0d groups", pipe, quads_seen[pipe], GROUPS);
        failures++;
      end

    $display("fourstate: %0d core cycles, %0d ring cycles checked, %0d groups, %0d beats, %0d ring words",
             core_samples, ring_samples, groups_taken, beats_taken, ring_words_out);
    if (failures > 0)
      $error("FOURSTATE FAIL: %0d faults", failures);
    else
      $display("FOURSTATE PASS");
    $finish;
  end

  // A hung sequence fails rather than runs on
  initial begin
    #50000;
    $error("FOURSTATE FAIL: time-out");
    $finish;
  end

endmodule
