// =============================================================================
// tfe_settings_race_tb.sv : settings copy against a ring reset
// =============================================================================

`timescale 1ns/1ps

module tfe_settings_race_tb;

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------
  localparam int  UNIT_ID        = 9;
  localparam int  RING_RESET_MIN = 6;
  localparam int  CORE_RESET     = 8;
  localparam int  FIRST_OFFSET   = -10;
  localparam int  LAST_OFFSET    = 130;
  localparam int  TRIAL_END      = 230;
  localparam int  WAIT_LIMIT     = 400;
  localparam real SETTLE_NS      = 1.0;

  localparam logic [32:0] RESET_SETTINGS = {5'd1, 1'b0, 9'h000, 9'h100, 9'h0ff};

  // 0 or just under the crossing's bound, given by the run
  real toggle_delay_ns = 0.0;

  // ---------------------------------------------------------------------------
  // Clocks and ports
  // ---------------------------------------------------------------------------
  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  always #0.5 clk = ~clk;

  // Ring edges come 0.2 ns before a core edge, so each settling window holds
  // exactly one core edge.
  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  logic         rst_n;
  logic         ring_rst_n;
  logic         grp_valid;
  logic         grp_ready;
  logic         cw_ready;
  logic [3:0]   cred;
  logic         cred_open;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         res_valid [4];
  logic [439:0] res_data [4];
  logic [255:0] pt_out;
  logic [20:0]  scan_out;

  sculptor_tfe dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .grp_valid      (grp_valid),
    .grp_ready      (grp_ready),
    .grp_x          (12'd5),
    .grp_y          (12'd7),
    .grp_prim       (7'd2),
    .grp_cov        (16'hffff),
    .cw_valid       (1'b0),
    .cw_ready       (cw_ready),
    .cw_set         (7'd0),
    .cw_beat        (2'd0),
    .cw_data        (128'd0),
    .res_n0_valid   (res_valid[0]),
    .res_n0_data    (res_data[0]),
    .res_n1_valid   (res_valid[1]),
    .res_n1_data    (res_data[1]),
    .res_s0_valid   (res_valid[2]),
    .res_s0_data    (res_data[2]),
    .res_s1_valid   (res_valid[3]),
    .res_s1_data    (res_data[3]),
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
    .pt_in          (256'd0),
    .pt_out         (pt_out),
    .scan_en        (1'b0),
    .scan_in        (21'd0),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Crossing model
  // ---------------------------------------------------------------------------
  // The core sees the ring's settings unknown for the crossing's 1 ns bound
  // after every change, and the toggle late by the delay of the run. The
  // ring side is watched at its registers, so that the forces below cannot
  // feed back into what is watched.
  logic [32:0] ring_vector;
  logic [32:0] vector_seen;
  logic        toggle_seen;
  int          vector_changes;

  assign ring_vector = {dut.u_ring.aniso_limit, dut.u_ring.deriv_mode, dut.u_ring.lod_bias,
                        dut.u_ring.lod_min, dut.u_ring.lod_max};

  always @(ring_vector) begin
    vector_changes++;
    vector_seen = 'x;
    fork
      automatic int change = vector_changes;
      begin
        #(SETTLE_NS);
        if (change == vector_changes)
          vector_seen = ring_vector;
      end
    join_none
  end

  always @(dut.u_ring.update_toggle)
    toggle_seen <= #(toggle_delay_ns) dut.u_ring.update_toggle;

  initial begin
    force dut.u_settings_sync.ring_settings = vector_seen;
    force dut.u_settings_sync.update_toggle = toggle_seen;
  end

  // ---------------------------------------------------------------------------
  // Groups and credits
  // ---------------------------------------------------------------------------
  // A group is offered in every cycle and a credit returned on every pipe
  // while credits are open, so that grp_ready follows the settings guard.
  always @(negedge clk)
    cred <= {4{cred_open === 1'b1}};

  // ---------------------------------------------------------------------------
  // Copy at each accepted group
  // ---------------------------------------------------------------------------
  logic [32:0] core_copy;
  bit          core_out;
  int          trial_offset;
  int          trial_groups;
  int          trial_late_groups;
  bit          trial_unknown;
  bit          ring_released;
  int          torn_groups;
  int          early_groups;
  int          settled_groups;
  int          first_torn_offset;

  assign core_copy = dut.u_settings_sync.settings;

  always @(negedge clk)
    if (core_out) begin
      if ($isunknown(core_copy))
        trial_unknown = 1'b1;
      if (grp_valid === 1'b1 && grp_ready === 1'b1) begin
        trial_groups++;
        if (ring_released) begin
          trial_late_groups++;
          settled_groups++;
          if (core_copy !== RESET_SETTINGS) begin
            if (early_groups == 0)
              $display("race: group accepted at %t with the copy %h after the settle time, core released %0d ns after ring_rst_n fell",
                       $time, core_copy, trial_offset);
            early_groups++;
          end
        end
        if ($isunknown(core_copy)) begin
          if (torn_groups == 0)
            first_torn_offset = trial_offset;
          torn_groups++;
          if (torn_groups <= 5)
            $display("race: group accepted at %t with the copy %b, core released %0d ns after ring_rst_n fell",
                     $time, core_copy, trial_offset);
        end
      end
    end

  // ---------------------------------------------------------------------------
  // Ring words
  // ---------------------------------------------------------------------------
  task automatic ring_write(input logic [3:0] address, input logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {6'(UNIT_ID), 1'b0, 5'd0, address, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 'x;
  endtask

  // Settings apart from the reset values in every field that the copy takes.
  // Two writes leave the toggle high and three leave it low, since the ring
  // reset's end left it high.
  task automatic write_settings(input bit toggle_high);
    ring_write(4'd0, 16'h0108);
    ring_write(4'd2, 16'h0040);
    if (!toggle_high)
      ring_write(4'd1, 16'h0013);
    repeat (8)
      @(negedge ring_clk);
  endtask

  // ---------------------------------------------------------------------------
  // One trial
  // ---------------------------------------------------------------------------
  // ring_rst_n falls at a ring edge's midpoint and is held for the shortest
  // time that one unit allows. rst_n is held for CORE_RESET cycles and
  // released offset ns after ring_rst_n fell, on a falling edge of clk.
  int failures;

  task automatic trial(input bit toggle_high, input int offset);
    realtime ring_fall;
    realtime core_release;
    int      wait_cycles;

    ring_released = 1'b0;
    write_settings(toggle_high);
    if (dut.u_ring.update_toggle !== toggle_high) begin
      $display("race: the toggle is %b before the ring reset, not %b", dut.u_ring.update_toggle, toggle_high);
      failures++;
    end

    @(negedge ring_clk);
    ring_fall         = $realtime + 40.0;
    core_release      = $floor(ring_fall) + real'(offset);
    trial_offset      = offset;
    trial_groups      = 0;
    trial_late_groups = 0;
    trial_unknown     = 1'b0;

    fork
      begin
        repeat (4)
          @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (RING_RESET_MIN)
          @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      begin
        #(core_release - real'(CORE_RESET) - $realtime);
        rst_n    = 1'b0;
        core_out = 1'b0;
        #(real'(CORE_RESET));
        rst_n    = 1'b1;
        repeat (2)
          @(negedge clk);
        core_out = 1'b1;
      end
    join

    // Groups accepted from 4 ring cycles and 8 core cycles after ring_rst_n
    // rises take the reset values.
    repeat (4)
      @(posedge ring_clk);
    repeat (8)
      @(posedge clk);
    @(negedge clk);
    ring_released = 1'b1;

    #($floor(ring_fall) + real'(TRIAL_END) - $realtime);
    for (wait_cycles = 0; trial_late_groups == 0 && wait_cycles < WAIT_LIMIT; wait_cycles++)
      @(negedge clk);
    if (trial_late_groups == 0) begin
      $display("race: no group accepted after the ring reset, core released %0d ns after ring_rst_n fell", offset);
      failures++;
    end
    if (core_copy !== RESET_SETTINGS) begin
      $display("race: the copy is %h after the ring reset, not the reset values, core released %0d ns after ring_rst_n fell",
               core_copy, offset);
      failures++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  int unknown_trials [2];
  int torn_at_start;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("toggle_delay_ns=%f", toggle_delay_ns));
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    grp_valid     = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data  = 'x;
    core_out      = 1'b0;

    repeat (RING_RESET_MIN)
      @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4)
      @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4)
      @(negedge clk);
    core_out = 1'b1;

    for (int toggle_high = 0; toggle_high < 2; toggle_high++) begin
      torn_at_start = torn_groups;
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
        trial(toggle_high, offset);
        if (trial_unknown)
          unknown_trials[toggle_high]++;
      end
      $display("race: toggle %s, core released %0d to %0d ns after ring_rst_n fell: %0d groups on a torn copy, %0d trials with an unknown copy",
               toggle_high ? "high" : "low", FIRST_OFFSET, LAST_OFFSET, torn_groups - torn_at_start,
               unknown_trials[toggle_high]);
    end

    // A sweep that never met a settling window tested nothing
    foreach (unknown_trials[toggle_high])
      if (unknown_trials[toggle_high] == 0) begin
        $display("race: no trial with the toggle %s took a copy in a settling window",
                 toggle_high ? "high" : "low");
        failures++;
      end
    $display("race: %0d groups accepted after the settle time, %0d of them without the reset values",
             settled_groups, early_groups);
    if (early_groups > 0) begin
      failures++;
    end
    if (torn_groups > 0) begin
      $display("race: %0d groups accepted on a torn copy, the first with the core released %0d ns after ring_rst_n fell",
               torn_groups, first_torn_offset);
      failures++;
    end

    if (failures > 0)
      $error("RACE FAIL: %0d faults", failures);
    else
      $display("RACE PASS");
    $finish;
  end

  // A hung sequence fails rather than runs on
  initial begin
    #2000000;
    $error("RACE FAIL: time-out");
    $finish;
  end

endmodule
