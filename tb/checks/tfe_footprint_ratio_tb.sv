// =============================================================================
// tfe_footprint_ratio_tb.sv : every sample-count ratio against the model
// =============================================================================

`timescale 1ns/1ps

module tfe_footprint_ratio_tb;

  import tfe_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------
  localparam int LATENCY   = 4;
  localparam int GAP_MAX   = 8;
  localparam int EXPONENT  = 20;
  localparam int MANTISSAS = 2048;

  // ---------------------------------------------------------------------------
  // Unit under test
  // ---------------------------------------------------------------------------
  // Every stage clock runs, so one case enters per cycle and its count leaves
  // LATENCY cycles later.
  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  length_t     x_length;
  length_t     y_length;
  logic [3:0]  count_m1;

  tfe_tile_footprint dut (
    .stage_clk  ({27{clk}}),
    .x_zero     (x_length.zero),
    .x_exponent (x_length.exponent),
    .x_mantissa (x_length.mantissa),
    .y_zero     (y_length.zero),
    .y_exponent (y_length.exponent),
    .y_mantissa (y_length.mantissa),
    .dudx       (24'd0),
    .dvdx       (24'd0),
    .dudy       (24'd0),
    .dvdy       (24'd0),
    .limit_m1   (4'd15),
    .lod_bias   (10'd0),
    .lod_min    (9'd0),
    .lod_max    (9'd0),
    .count_m1   (count_m1),
    .lod        (),
    .step_u     (),
    .step_v     ()
  );

  // ---------------------------------------------------------------------------
  // Model
  // ---------------------------------------------------------------------------
  // within_ratio rises with k, so the least k is found by stepping from the
  // previous case's answer.
  function automatic int least_count(length_t x, length_t y, int start);
    length_t longer;
    length_t shorter;
    int      n;
    longer  = length_ge(x, y) ? x : y;
    shorter = length_ge(x, y) ? y : x;
    n       = start;
    if (within_ratio(longer, shorter, n)) begin
      while (n > 1 && within_ratio(longer, shorter, n - 1))
        n--;
    end else begin
      while (n < 16 && !within_ratio(longer, shorter, n))
        n++;
    end
    return n;
  endfunction

  // ---------------------------------------------------------------------------
  // Checking
  // ---------------------------------------------------------------------------
  logic [3:0]  expected  [LATENCY];
  length_t     x_sent    [LATENCY];
  length_t     y_sent    [LATENCY];
  bit          sent      [LATENCY];
  longint      cases;
  longint      failures;
  longint      on_boundary [16];
  int          slot;

  task automatic apply(length_t x, length_t y, int n);
    @(negedge clk);
    if (sent[slot] && count_m1 !== expected[slot]) begin
      failures++;
      if (failures <= 20)
        $display("ratio: x %0d.%03x, y %0d.%03x: count_m1 %0d, expected %0d",
                 x_sent[slot].exponent, x_sent[slot].mantissa, y_sent[slot].exponent,
                 y_sent[slot].mantissa, count_m1, expected[slot]);
    end
    if (sent[slot])
      cases++;
    x_length       = x;
    y_length       = y;
    x_sent[slot]   = x;
    y_sent[slot]   = y;
    expected[slot] = 4'(n - 1);
    sent[slot]     = 1'b1;
    slot           = (slot + 1) % LATENCY;
  endtask

  function automatic length_t length(int exponent, int mantissa);
    length_t r;
    r.zero     = 1'b0;
    r.exponent = 6'(exponent);
    r.mantissa = 12'(mantissa);
    return r;
  endfunction

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------
  // x is the longer length by its exponent, so x holds the longer mantissa
  // shifted by the gap. At gap 0 the half with the lesser x mantissa makes y
  // the major axis.
  initial begin
    length_t x;
    length_t y;
    length_t zero;
    int      n;
    longint  target;
    x_length = '0;
    y_length = '0;
    for (int k = 0; k < LATENCY; k++)
      sent[k] = 1'b0;
    cases    = 0;
    failures = 0;
    slot     = 0;
    for (int k = 0; k < 16; k++)
      on_boundary[k] = 0;

    for (int gap = 0; gap <= GAP_MAX; gap++) begin
      for (int shorter = MANTISSAS; shorter < 2 * MANTISSAS; shorter++) begin
        y = length(EXPONENT, shorter);
        n = 16;
        for (int longer = MANTISSAS; longer < 2 * MANTISSAS; longer++) begin
          x = length(EXPONENT + gap, longer);
          n = least_count(x, y, n);
          apply(x, y, n);
          if (n > 1 && n < 16) begin
            target = longint'(longer) <<< gap;
            if (target == longint'(n * n) * longint'(shorter))
              on_boundary[n]++;
          end
        end
      end
    end

    // zero lengths and gaps past the shift
    zero      = '0;
    zero.zero = 1'b1;
    for (int mantissa = MANTISSAS; mantissa < 2 * MANTISSAS; mantissa += 97) begin
      apply(zero, length(EXPONENT, mantissa), least_count(zero, length(EXPONENT, mantissa), 16));
      apply(length(EXPONENT, mantissa), zero, least_count(length(EXPONENT, mantissa), zero, 16));
      for (int gap = GAP_MAX + 1; gap <= 12; gap++) begin
        x = length(EXPONENT + gap, MANTISSAS);
        y = length(EXPONENT, 2 * MANTISSAS - 1);
        apply(x, y, least_count(x, y, 16));
        apply(y, x, least_count(y, x, 16));
      end
    end
    apply(zero, zero, least_count(zero, zero, 16));
    repeat (LATENCY)
      apply(zero, zero, 1);

    $display("ratio: %0d cases", cases);
    for (int k = 2; k < 16; k++)
      $display("ratio: k = %0d, %0d cases on longer = k^2 shorter", k, on_boundary[k]);
    if (failures == 0 && cases > longint'(GAP_MAX + 1) * MANTISSAS * MANTISSAS)
      $display("RATIO PASS");
    else
      $error("RATIO FAIL: %0d of %0d cases differ from the model", failures, cases);
    $finish;
  end

endmodule
