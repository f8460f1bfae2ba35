// =============================================================================
// tfe_tile_scan_tb.sv : tile chains shift, load, capture and unload
// =============================================================================

`timescale 1ns/1ps

module tfe_tile_scan_tb;

  // ---------------------------------------------------------------------------
  // Chains
  // ---------------------------------------------------------------------------
  // The package holds the chains as the layout stitched them, the flops that
  // the RTL's reset sets and the spare flops. The map gives a view of each
  // flop's QN, D and CLK pins by chain position.
  import tfe_tile_scan_chains_pkg::*;

  tfe_tile_scan_map map ();

  localparam int MARGIN  = 64;
  localparam int REPORTS = 8;

  int                failures;
  int                reports;
  logic [CHAINS-1:0] load_out;

  // ---------------------------------------------------------------------------
  // Clock and ports
  // ---------------------------------------------------------------------------
  // Shift runs at the scan_shift clock of 100 MHz. Inputs change 2 ns after the
  // rising edge, and scan_out is read 8 ns after it, while the lockup latches
  // are open.
  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic              rst_n;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [493:0]      bcast_a_in;
  logic [493:0]      bcast_b_in;
  logic [110:0]      res_b_in;
  logic [95:0]       vmate_in;
  logic [95:0]       hmate_w_in;
  logic [95:0]       hmate_e_in;
  logic [63:0]       pt_in;
  logic [1:0]        pos_x;
  logic [1:0]        pos_y;

  tfe_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .bcast_a_in  (bcast_a_in),
    .res_a_out   (),
    .res_a_fwd   (),
    .bcast_b_out (),
    .bcast_b_in  (bcast_b_in),
    .res_b_out   (),
    .res_b_in    (res_b_in),
    .vmate_out   (),
    .vmate_in    (vmate_in),
    .hmate_w_out (),
    .hmate_w_in  (hmate_w_in),
    .hmate_e_out (),
    .hmate_e_in  (hmate_e_in),
    .pt_in       (pt_in),
    .pt_out      (),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .pos_x       (pos_x),
    .pos_y       (pos_y)
  );

  // ---------------------------------------------------------------------------
  // Shift cycle
  // ---------------------------------------------------------------------------
  task automatic shift_cycle(input logic [CHAINS-1:0] bits_in, output logic [CHAINS-1:0] bits_out);
    scan_in = bits_in;
    #6;
    bits_out = scan_out;
    @(posedge clk);
    #2;
  endtask

  function automatic void fail(string message);
    failures++;
    $display("scan: %s", message);
  endfunction

  // ---------------------------------------------------------------------------
  // Shift through every chain
  // ---------------------------------------------------------------------------
  // A chain of L flops returns bit t of the stream at read L + t, inverted when
  // L is odd, since every flop inverts and the lockup latch does not. After
  // each edge every flop must also hold the bit of its position in the
  // layout's chain, which a swap of two flops in the netlist breaks.
  task automatic shift_check();
    int                    cycles;
    logic [CHAINS-1:0]     stream [];
    logic [CHAINS-1:0]     seen [];
    logic [LENGTH_MAX-1:0] held_zero [CHAINS];
    logic [LENGTH_MAX-1:0] held_one [CHAINS];
    logic [LENGTH_MAX-1:0] expected [CHAINS];
    logic [LENGTH_MAX-1:0] filled [CHAINS];
    logic [LENGTH_MAX-1:0] in_chain [CHAINS];
    int                    order_faults [CHAINS];
    int                    first_wrong [CHAINS];

    cycles = 2 * LENGTH_MAX + MARGIN;
    stream = new[cycles];
    seen   = new[cycles];
    foreach (stream[t])
      stream[t] = CHAINS'($urandom);
    foreach (held_zero[chain]) begin
      held_zero[chain]    = '0;
      held_one[chain]     = '0;
      expected[chain]     = '0;
      filled[chain]       = '0;
      in_chain[chain]     = '0;
      order_faults[chain] = 0;
      first_wrong[chain]  = -1;
    end
    foreach (in_chain[chain])
      for (int position = 0; position < LENGTH_MAX; position++)
        in_chain[chain][position] = position < CHAIN_LENGTH[chain];

    for (int t = 0; t < cycles; t++) begin
      shift_cycle(stream[t], seen[t]);
      foreach (held_zero[chain]) begin
        logic [LENGTH_MAX-1:0] difference;

        held_zero[chain] |= ~map.qn[chain];
        held_one[chain]  |= map.qn[chain];
        expected[chain]   = ~{expected[chain][LENGTH_MAX-2:0], stream[t][chain]};
        filled[chain]     = {filled[chain][LENGTH_MAX-2:0], 1'b1} & in_chain[chain];
        difference        = (map.qn[chain] ^ expected[chain]) & filled[chain];
        if (difference !== '0) begin
          order_faults[chain]++;
          if (first_wrong[chain] < 0)
            for (int position = 0; position < LENGTH_MAX && first_wrong[chain] < 0; position++)
              if (difference[position] !== 1'b0)
                first_wrong[chain] = position;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int    length;
      bit    inverted;
      int    wrong;
      int    unknown;
      int    measured;
      bit    measured_inverted;
      int    positions;
      string returned;

      length   = CHAIN_LENGTH[chain];
      inverted = length % 2;
      wrong    = 0;
      unknown  = 0;
      for (int t = length; t < cycles; t++)
        if ($isunknown(seen[t][chain]))
          unknown++;
        else if (seen[t][chain] !== (stream[t - length][chain] ^ inverted))
          wrong++;

      // The delay and polarity at which the stream does return
      measured = -1;
      for (int delay = 1; delay < cycles - MARGIN && measured < 0; delay++)
        for (int polarity = 0; polarity < 2 && measured < 0; polarity++) begin
          bit aligned;

          aligned = 1'b1;
          for (int t = delay; t < cycles && aligned; t++)
            aligned = seen[t][chain] === (stream[t - delay][chain] ^ 1'(polarity));
          if (aligned) begin
            measured          = delay;
            measured_inverted = polarity;
          end
        end

      positions = 0;
      for (int position = 0; position < length; position++)
        positions += held_zero[chain][position] === 1'b1 && held_one[chain][position] === 1'b1;

      if (measured < 0)
        returned = "stream not returned at any delay";
      else
        returned = $sformatf("stream returned after %0d cycles%s", measured, measured_inverted ? " inverted" : " unchanged");
      $display("scan: chain %0d shift: %0d flops in the layout, %s, %0d of %0d bits wrong, %0d unknown, %0d positions held both 0 and 1, %0d cycles with a flop out of place",
               chain, length, returned, wrong, cycles - length, unknown, positions, order_faults[chain]);
      if (measured != length || measured_inverted != inverted)
        fail($sformatf("chain %0d: %s, where the layout gives %0d flops%s", chain, returned, length,
                       inverted ? ", inverted" : ""));
      if (wrong > 0 || unknown > 0)
        fail($sformatf("chain %0d returns %0d wrong and %0d unknown bits", chain, wrong, unknown));
      if (positions != length)
        fail($sformatf("chain %0d: %0d of %0d positions held both 0 and 1", chain, positions, length));
      if (order_faults[chain] > 0)
        fail($sformatf("chain %0d: in %0d cycles a flop did not hold the bit of its position, first at position %0d (%s)",
                       chain, order_faults[chain], first_wrong[chain], map.name[chain][first_wrong[chain]]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reset values at the flops
  // ---------------------------------------------------------------------------
  // Each flop stores its register's RTL value, so its QN shows the complement.
  // A functional reset first shows that the flops that the RTL's reset sets
  // take that value at QN.
  logic reset_state [RESET_FLOPS];

  task automatic functional_reset();
    int wrong;

    foreach (reset_state[flop])
      reset_state[flop] = !RESET_VALUE[flop];

    scan_en = 1'b0;
    rst_n   = 1'b0;
    repeat (3)
      @(posedge clk);
    #2;
    wrong = 0;
    for (int flop = 0; flop < RESET_FLOPS; flop++)
      if (map.qn[RESET_CHAIN[flop]][RESET_POSITION[flop]] !== reset_state[flop]) begin
        wrong++;
        report_flop("functional reset", RESET_CHAIN[flop], RESET_POSITION[flop], reset_state[flop],
                    map.qn[RESET_CHAIN[flop]][RESET_POSITION[flop]]);
      end
    $display("scan: functional reset: %0d of %0d flops that the RTL's reset sets hold its value",
             RESET_FLOPS - wrong, RESET_FLOPS);
    rst_n   = 1'b1;
    scan_en = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Load, capture and unload
  // ---------------------------------------------------------------------------
  // The load gives every flop a random QN, but the flops that rst_n sets
  // directly take their reset value, so that the capture cycle sees the
  // internal reset asserted, as it is from the second edge of a reset. Without
  // the reset they take the other value and rst_n stays high. The spare flops
  // load QN 0, so that only a capture of their tied-low D turns them to 1.
  task automatic load_capture(input bit reset_active, input logic [LENGTH_MAX-1:0] state [CHAINS],
                              output logic [LENGTH_MAX-1:0] captured [CHAINS]);
    logic [LENGTH_MAX-1:0] loaded [CHAINS];
    logic [LENGTH_MAX-1:0] data_before [CHAINS];
    logic [LENGTH_MAX-1:0] clocked [CHAINS];
    logic [CHAINS-1:0]     bits;
    string                 step;
    int                    reset_taken;
    int                    changed;

    step   = reset_active ? "capture with reset" : "capture without reset";
    loaded = state;
    for (int flop = 0; flop < RESET_FLOPS; flop++)
      if (RESET_DIRECT[flop])
        loaded[RESET_CHAIN[flop]][RESET_POSITION[flop]] = reset_active ? reset_state[flop] : !reset_state[flop];
    for (int flop = 0; flop < SPARE_FLOPS; flop++)
      loaded[SPARE_CHAIN[flop]][SPARE_POSITION[flop]] = 1'b0;

    // Load: position p of a chain holds bit LENGTH_MAX - 1 - p of the stream
    for (int t = 0; t < LENGTH_MAX; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;

        position    = LENGTH_MAX - 1 - t;
        bits[chain] = position < CHAIN_LENGTH[chain] ? loaded[chain][position] ^ !(position % 2) : 1'b0;
      end
      shift_cycle(bits, load_out);
    end
    compare_state({step, ", load"}, loaded);

    // Capture, with the loaded state checked again just before the edge
    scan_en = 1'b0;
    rst_n   = !reset_active;
    #6;
    compare_state({step, ", load before the edge"}, loaded);
    data_before = map.d;
    @(posedge clk);
    #1;
    clocked = map.clk;
    #1;
    captured = map.qn;
    scan_en  = 1'b1;
    rst_n    = 1'b1;

    changed = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        logic expected;

        expected = clocked[chain][position] === 1'b1 ? !data_before[chain][position] : loaded[chain][position];
        if ($isunknown(clocked[chain][position]) || captured[chain][position] !== expected)
          report_flop(step, chain, position, expected, captured[chain][position]);
        changed += captured[chain][position] !== loaded[chain][position];
      end
    reset_taken = 0;
    for (int flop = 0; flop < RESET_FLOPS; flop++) begin
      int chain;
      int position;

      chain    = RESET_CHAIN[flop];
      position = RESET_POSITION[flop];
      if (captured[chain][position] === reset_state[flop])
        reset_taken++;
      else if (reset_active)
        report_flop(step, chain, position, reset_state[flop], captured[chain][position]);
    end
    $display("scan: %s: %0d of %0d reset flops hold their reset value, %0d flops changed",
             step, reset_taken, RESET_FLOPS, changed);
    spare_check(step, captured);
    if (changed <= RESET_FLOPS)
      fail($sformatf("%s changed no more flops than the reset flops", step));
  endtask

  // Spare flops: QN 1 from the tied D, with or without the reset
  function automatic void spare_check(string step, logic [LENGTH_MAX-1:0] captured [CHAINS]);
    int held;

    held = 0;
    for (int flop = 0; flop < SPARE_FLOPS; flop++) begin
      int chain;
      int position;

      chain    = SPARE_CHAIN[flop];
      position = SPARE_POSITION[flop];
      if (captured[chain][position] === 1'b1)
        held++;
      else
        report_flop({step, ", spare"}, chain, position, 1'b1, captured[chain][position]);
    end
    $display("scan: %s: %0d of %0d spare flops at QN 1 from their tied D", step, held, SPARE_FLOPS);
  endfunction

  // Unload: read j returns position L - 1 - j, inverted j times
  task automatic unload_check(input logic [LENGTH_MAX-1:0] captured [CHAINS]);
    logic [CHAINS-1:0] unloaded [];

    unloaded = new[LENGTH_MAX];
    foreach (unloaded[t])
      shift_cycle(CHAINS'($urandom), unloaded[t]);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int wrong;

      length = CHAIN_LENGTH[chain];
      wrong  = 0;
      for (int t = 0; t < length; t++) begin
        int   position;
        logic expected;

        position = length - 1 - t;
        expected = captured[chain][position] ^ (t % 2);
        if (unloaded[t][chain] !== expected) begin
          wrong++;
          report_flop("unload", chain, position, expected, unloaded[t][chain]);
        end
      end
      $display("scan: chain %0d unload: %0d of %0d bits as captured", chain, length - wrong, length);
    end
  endtask

  // The same state captured with and without the reset differs only at the
  // flops that the RTL's reset sets.
  task automatic reset_only_where_rtl();
    logic [LENGTH_MAX-1:0] state [CHAINS];
    logic [LENGTH_MAX-1:0] with_reset [CHAINS];
    logic [LENGTH_MAX-1:0] without_reset [CHAINS];
    logic [LENGTH_MAX-1:0] reset_flop [CHAINS];
    int                    differ;

    foreach (state[chain]) begin
      reset_flop[chain] = '0;
      for (int position = 0; position < LENGTH_MAX; position++)
        state[chain][position] = position < CHAIN_LENGTH[chain] ? 1'($urandom) : 1'b0;
    end
    for (int flop = 0; flop < RESET_FLOPS; flop++)
      reset_flop[RESET_CHAIN[flop]][RESET_POSITION[flop]] = 1'b1;

    load_capture(1'b1, state, with_reset);
    unload_check(with_reset);
    load_capture(1'b0, state, without_reset);

    differ = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++)
        if (!reset_flop[chain][position] && with_reset[chain][position] !== without_reset[chain][position]) begin
          differ++;
          report_flop("reset where the RTL has none", chain, position, without_reset[chain][position],
                      with_reset[chain][position]);
        end
    $display("scan: %0d flops without a reset in the RTL captured otherwise under the reset", differ);
  endtask

  function automatic void report_flop(string step, int chain, int position, logic expected, logic actual);
    failures++;
    if (reports < REPORTS)
      $display("scan: %s: chain %0d position %0d (%s) is %b, expected %b",
               step, chain, position, map.name[chain][position], actual, expected);
    reports++;
  endfunction

  function automatic void compare_state(string step, logic [LENGTH_MAX-1:0] expected [CHAINS]);
    int wrong;

    wrong = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++)
        if (map.qn[chain][position] !== expected[chain][position]) begin
          wrong++;
          report_flop(step, chain, position, expected[chain][position], map.qn[chain][position]);
        end
    $display("scan: %s: %0d of %0d flops as loaded", step, FLOPS - wrong, FLOPS);
  endfunction

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // Functional inputs hold known values, so that the capture has known data.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    rst_n      = 1'b1;
    scan_en    = 1'b1;
    scan_in    = '0;
    foreach (bcast_a_in[i])
      bcast_a_in[i] = 1'($urandom);
    foreach (bcast_b_in[i])
      bcast_b_in[i] = 1'($urandom);
    foreach (res_b_in[i])
      res_b_in[i] = 1'($urandom);
    foreach (vmate_in[i])
      vmate_in[i] = 1'($urandom);
    foreach (hmate_w_in[i])
      hmate_w_in[i] = 1'($urandom);
    foreach (hmate_e_in[i])
      hmate_e_in[i] = 1'($urandom);
    foreach (pt_in[i])
      pt_in[i] = 1'($urandom);
    pos_x      = 2'd1;
    pos_y      = 2'd2;
    @(posedge clk);
    #2;

    functional_reset();
    shift_check();
    reset_only_where_rtl();

    if (reports > REPORTS)
      $display("scan: %0d more faults not listed", reports - REPORTS);
    if (failures > 0)
      $error("SCAN FAIL: %0d faults", failures);
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
