// =============================================================================
// tfe_block_scan_tb.sv : block chains shift through strip and tiles
// =============================================================================

`timescale 1ns/1ps

module tfe_block_scan_tb;

  // ---------------------------------------------------------------------------
  // Chains
  // ---------------------------------------------------------------------------
  // The package holds the 21 chains as the layouts stitched them, tile lanes
  // included, with the inverters on their links and the positions of the
  // reset and toggle synchronizers and of the spare flops. The map gives
  // each position's QN.
  import tfe_block_scan_chains_pkg::*;

  tfe_block_scan_map map ();

  localparam int MARGIN  = 64;
  localparam int REPORTS = 8;

  int                    failures;
  int                    reports;
  logic [LENGTH_MAX-1:0] shifted [CHAINS];

  // ---------------------------------------------------------------------------
  // Clocks and ports
  // ---------------------------------------------------------------------------
  // Both clocks run at the scan_shift rate of 100 MHz with the same edges.
  // Inputs change 2 ns after the rising edge, and scan_out is read 8 ns after
  // it, while the tiles' lockup latches are open.
  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic              rst_n;
  logic              ring_rst_n;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              grp_valid;
  logic [11:0]       grp_x;
  logic [11:0]       grp_y;
  logic [6:0]        grp_prim;
  logic [15:0]       grp_cov;
  logic              cw_valid;
  logic [6:0]        cw_set;
  logic [1:0]        cw_beat;
  logic [127:0]      cw_data;
  logic [3:0]        credits;
  logic              ring_in_valid;
  logic [31:0]       ring_in_data;
  logic [5:0]        ring_id;
  logic [255:0]      pt_in;

  sculptor_tfe dut (
    .clk            (clk),
    .ring_clk       (clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .grp_valid      (grp_valid),
    .grp_ready      (),
    .grp_x          (grp_x),
    .grp_y          (grp_y),
    .grp_prim       (grp_prim),
    .grp_cov        (grp_cov),
    .cw_valid       (cw_valid),
    .cw_ready       (),
    .cw_set         (cw_set),
    .cw_beat        (cw_beat),
    .cw_data        (cw_data),
    .res_n0_valid   (),
    .res_n0_data    (),
    .res_n1_valid   (),
    .res_n1_data    (),
    .res_s0_valid   (),
    .res_s0_data    (),
    .res_s1_valid   (),
    .res_s1_data    (),
    .cred_n0        (credits[0]),
    .cred_n1        (credits[1]),
    .cred_s0        (credits[2]),
    .cred_s1        (credits[3]),
    .cred_open      (),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (),
    .ring_out_data  (),
    .ring_id        (ring_id),
    .pt_in          (pt_in),
    .pt_out         (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Functional inputs and both reset pins take new random values every
  // cycle, which the shift must ignore.
  task automatic scramble_inputs();
    rst_n         = 1'($urandom);
    ring_rst_n    = 1'($urandom);
    grp_valid     = 1'($urandom);
    grp_x         = 12'($urandom);
    grp_y         = 12'($urandom);
    grp_prim      = 7'($urandom);
    grp_cov       = 16'($urandom);
    cw_valid      = 1'($urandom);
    cw_set        = 7'($urandom);
    cw_beat       = 2'($urandom);
    foreach (cw_data[i])
      cw_data[i] = 1'($urandom);
    credits       = 4'($urandom);
    ring_in_valid = 1'($urandom);
    ring_in_data  = $urandom;
    ring_id       = 6'($urandom);
    foreach (pt_in[i])
      pt_in[i] = 1'($urandom);
  endtask

  // ---------------------------------------------------------------------------
  // Shift cycle
  // ---------------------------------------------------------------------------
  task automatic shift_cycle(input logic [CHAINS-1:0] bits_in, output logic [CHAINS-1:0] bits_out);
    scan_in = bits_in;
    scramble_inputs();
    #6;
    bits_out = scan_out;
    @(posedge clk);
    #2;
  endtask

  function automatic void fail(string message);
    failures++;
    $display("scan: %s", message);
  endfunction

  function automatic void report_flop(string step, int chain, int position, logic expected, logic actual);
    failures++;
    if (reports < REPORTS)
      $display("scan: %s: chain %0d position %0d (%s) is %b, expected %b",
               step, chain, position, map.name[chain][position], actual, expected);
    reports++;
  endfunction

  // ---------------------------------------------------------------------------
  // Shift through every chain
  // ---------------------------------------------------------------------------
  // Position p takes the QN of position p - 1, through the inverters of its
  // link, and inverts it once more. A chain of L flops so returns bit t of
  // the stream at read L + t, inverted when the flops and link inverters of
  // the chain are odd in number. After each edge every flop must hold the bit
  // of its position in the layout's chain, which a swap of two flops in the
  // netlist breaks. The stream starts with a 0 and a 1, which reach every
  // position and scan_out.
  task automatic shift_check();
    int                    cycles;
    logic [CHAINS-1:0]     stream [];
    logic [CHAINS-1:0]     seen [];
    logic [LENGTH_MAX-1:0] held_zero [CHAINS];
    logic [LENGTH_MAX-1:0] held_one [CHAINS];
    logic [LENGTH_MAX-1:0] expected [CHAINS];
    logic [LENGTH_MAX-1:0] filled [CHAINS];
    logic [LENGTH_MAX-1:0] in_chain [CHAINS];
    logic [LENGTH_MAX-1:0] misplaced [CHAINS];
    int                    order_faults [CHAINS];
    int                    first_wrong [CHAINS];
    int                    reset_cycles;
    int                    core_reset;

    cycles = LENGTH_MAX + MARGIN;
    stream = new[cycles];
    seen   = new[cycles];
    foreach (stream[t])
      stream[t] = CHAINS'($urandom);
    stream[0] = '0;
    stream[1] = '1;
    foreach (held_zero[chain]) begin
      held_zero[chain]    = '0;
      held_one[chain]     = '0;
      expected[chain]     = '0;
      filled[chain]       = '0;
      misplaced[chain]    = '0;
      order_faults[chain] = 0;
      first_wrong[chain]  = -1;
      for (int position = 0; position < LENGTH_MAX; position++)
        in_chain[chain][position] = position < CHAIN_LENGTH[chain];
    end
    // The core reset synchronizer's output, high at QN, is the internal reset
    // of the strip and the tiles.
    reset_cycles = 0;
    core_reset   = -1;
    for (int sync = 0; sync < SYNC_FLOPS; sync++)
      if (map.name[SYNC_CHAIN[sync]][SYNC_POSITION[sync]] == "u_core_reset_sync.sync_out$_DFF_P_")
        core_reset = sync;
    if (core_reset < 0)
      fail("no core reset synchronizer on the chains");

    for (int t = 0; t < cycles; t++) begin
      shift_cycle(stream[t], seen[t]);
      foreach (held_zero[chain]) begin
        logic [LENGTH_MAX-1:0] difference;

        held_zero[chain] |= ~map.qn[chain];
        held_one[chain]  |= map.qn[chain];
        expected[chain]   = ~({expected[chain][LENGTH_MAX-2:0], stream[t][chain]} ^ LINK_INVERT[chain]);
        filled[chain]     = {filled[chain][LENGTH_MAX-2:0], 1'b1} & in_chain[chain];
        difference        = (map.qn[chain] ^ expected[chain]) & filled[chain];
        if (difference !== '0) begin
          misplaced[chain] |= difference;
          order_faults[chain]++;
          if (first_wrong[chain] < 0)
            for (int position = 0; position < LENGTH_MAX && first_wrong[chain] < 0; position++)
              if (difference[position] !== 1'b0)
                first_wrong[chain] = position;
        end
      end
      if (core_reset >= 0)
        reset_cycles += map.qn[SYNC_CHAIN[core_reset]][SYNC_POSITION[core_reset]] === 1'b1;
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
      inverted = (length + $countones(LINK_INVERT[chain]) + OUT_INVERT[chain]) % 2;
      wrong    = 0;
      unknown  = 0;
      for (int t = length; t < cycles; t++)
        if ($isunknown(seen[t][chain]))
          unknown++;
        else if (seen[t][chain] !== (stream[t - length][chain] ^ inverted))
          wrong++;

      // The delay and polarity at which the stream does return
      measured = -1;
      for (int delay = 1; delay <= cycles - MARGIN && measured < 0; delay++)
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

    // Synchronizers shift like any flop, whatever the reset pins do
    for (int sync = 0; sync < SYNC_FLOPS; sync++) begin
      int  chain;
      int  position;
      bit  both;
      bit  in_place;

      chain    = SYNC_CHAIN[sync];
      position = SYNC_POSITION[sync];
      both     = held_zero[chain][position] === 1'b1 && held_one[chain][position] === 1'b1;
      in_place = misplaced[chain][position] === 1'b0;
      $display("scan: synchronizer %s stage %s: chain %0d position %0d of %0d, %s, %s",
               SYNC_FIRST[sync] ? "first" : "second", map.name[chain][position], chain, position,
               CHAIN_LENGTH[chain], both ? "held both 0 and 1" : "did not hold both 0 and 1",
               in_place ? "always the bit of its position" : "out of place");
      if (!both || !in_place)
        fail($sformatf("synchronizer %s does not shift as a flop of chain %0d", map.name[chain][position], chain));
      if (SYNC_FIRST[sync] && position == CHAIN_LENGTH[chain] - 1)
        fail($sformatf("chain %0d ends on the synchronizer first stage %s", chain, map.name[chain][position]));
    end
    shifted = expected;
    $display("scan: internal core reset asserted in %0d of %0d shift cycles", reset_cycles, cycles);
    if (reset_cycles == 0 || reset_cycles == cycles)
      fail("the internal core reset did not toggle during the shift");
  endtask

  // ---------------------------------------------------------------------------
  // Capture with both resets low, and unload
  // ---------------------------------------------------------------------------
  // The shift leaves every flop in a known state. Lowering scan_en and both
  // reset pins must leave that state alone until the capture edge, since no
  // register has an asynchronous clear. At the edge each synchronizer takes
  // its D like any flop, the first stages of the two reset synchronizers the
  // low pin, and each spare flop its tied-low D, so that its QN reads 1. The
  // unload then runs until every synchronizer and spare flop has reached
  // scan_out, and every bit that reaches scan_out must be the captured one.
  task automatic capture_check();
    logic [LENGTH_MAX-1:0] captured [CHAINS];
    logic [SYNC_FLOPS-1:0] data_before;
    logic [CHAINS-1:0]     unloaded [];
    int                    spares_held;
    int                    spares_turned;
    int                    moved;
    int                    changed;
    int                    unload;
    int                    wrong;
    int                    compared;

    scan_en    = 1'b0;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #6;
    moved = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++)
        if (map.qn[chain][position] !== shifted[chain][position]) begin
          moved++;
          report_flop("capture, before the edge", chain, position, shifted[chain][position], map.qn[chain][position]);
        end
    $display("scan: capture with both resets low: %0d of %0d flops changed before the edge", moved, FLOPS);
    data_before = map.sync_d;
    @(posedge clk);
    #2;
    captured = map.qn;
    scan_en  = 1'b1;

    changed = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++)
        changed += captured[chain][position] !== shifted[chain][position];
    $display("scan: capture with both resets low: %0d flops changed at the edge", changed);
    if (changed == 0)
      fail("the capture edge changed no flop");

    unload = 0;
    for (int sync = 0; sync < SYNC_FLOPS; sync++) begin
      int   chain;
      int   position;
      logic expected;

      chain    = SYNC_CHAIN[sync];
      position = SYNC_POSITION[sync];
      expected = SYNC_FROM_PIN[sync] ? 1'b1 : !data_before[sync];
      $display("scan: synchronizer %s: D %b before the edge, QN %b after it%s", map.name[chain][position],
               data_before[sync], captured[chain][position], SYNC_FROM_PIN[sync] ? ", from its reset pin" : "");
      if ($isunknown(data_before[sync]) || captured[chain][position] !== expected)
        report_flop("capture, synchronizer", chain, position, expected, captured[chain][position]);
      unload = CHAIN_LENGTH[chain] > unload ? CHAIN_LENGTH[chain] : unload;
    end

    spares_held   = 0;
    spares_turned = 0;
    for (int flop = 0; flop < SPARE_FLOPS; flop++) begin
      int chain;
      int position;

      chain    = SPARE_CHAIN[flop];
      position = SPARE_POSITION[flop];
      if (captured[chain][position] === 1'b1)
        spares_held++;
      else
        report_flop("capture, spare", chain, position, 1'b1, captured[chain][position]);
      spares_turned += shifted[chain][position] === 1'b0 && captured[chain][position] === 1'b1;
      unload = CHAIN_LENGTH[chain] - position > unload ? CHAIN_LENGTH[chain] - position : unload;
    end
    $display("scan: capture, spare flops: %0d of %0d at QN 1 from their tied D, %0d of them from QN 0",
             spares_held, SPARE_FLOPS, spares_turned);
    if (spares_turned == 0)
      fail("the capture edge turned no spare flop from QN 0");

    // Read j returns position L - 1 - j, through every inverter after it
    unloaded = new[unload];
    foreach (unloaded[t])
      shift_cycle(CHAINS'($urandom), unloaded[t]);
    wrong    = 0;
    compared = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      bit inverted;

      length   = CHAIN_LENGTH[chain];
      inverted = OUT_INVERT[chain];
      for (int t = 0; t < unload && t < length; t++) begin
        int   position;
        logic expected;

        position = length - 1 - t;
        expected = captured[chain][position] ^ inverted;
        compared++;
        if (unloaded[t][chain] !== expected) begin
          wrong++;
          report_flop("unload", chain, position, expected, unloaded[t][chain]);
        end
        inverted ^= 1'b1 ^ LINK_INVERT[chain][position];
      end
    end
    $display("scan: unload: %0d of %0d captured bits at scan_out as captured", compared - wrong, compared);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    scan_en = 1'b1;
    scan_in = '0;
    scramble_inputs();
    @(posedge clk);
    #2;

    shift_check();
    capture_check();

    if (reports > REPORTS)
      $display("scan: %0d more faults not listed", reports - REPORTS);
    if (failures > 0)
      $error("SCAN FAIL: %0d faults", failures);
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
