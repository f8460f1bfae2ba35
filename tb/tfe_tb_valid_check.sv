// =============================================================================
// tfe_tb_valid_check.sv : tile valid chains cleared by the core reset
// =============================================================================

// The block's ports show a tile's valid chain only through the tiles that
// drive res_*_valid, so this check reads every tile's chain by name. It is
// bound into the bench for the project's own runs and is not part of the
// sign-off bench, which runs on netlists too.

`timescale 1ns/1ps

module tfe_tb_valid_check (
  input logic clk,
  input logic rst_n
);

  localparam int TILES = 16;

  // ---------------------------------------------------------------------------
  // Tile valid chains
  // ---------------------------------------------------------------------------
  logic [25:0] valid      [TILES];
  logic        quad_valid [TILES];

`define TFE_TILE_VALID(index, name) \
  assign valid[index]      = sculptor_tfe_tb.dut.name.valid; \
  assign quad_valid[index] = sculptor_tfe_tb.dut.name.quad_valid_q;

  `TFE_TILE_VALID( 0, u_tile_r0c0)
  `TFE_TILE_VALID( 1, u_tile_r0c1)
  `TFE_TILE_VALID( 2, u_tile_r0c2)
  `TFE_TILE_VALID( 3, u_tile_r0c3)
  `TFE_TILE_VALID( 4, u_tile_r1c0)
  `TFE_TILE_VALID( 5, u_tile_r1c1)
  `TFE_TILE_VALID( 6, u_tile_r1c2)
  `TFE_TILE_VALID( 7, u_tile_r1c3)
  `TFE_TILE_VALID( 8, u_tile_r2c0)
  `TFE_TILE_VALID( 9, u_tile_r2c1)
  `TFE_TILE_VALID(10, u_tile_r2c2)
  `TFE_TILE_VALID(11, u_tile_r2c3)
  `TFE_TILE_VALID(12, u_tile_r3c0)
  `TFE_TILE_VALID(13, u_tile_r3c1)
  `TFE_TILE_VALID(14, u_tile_r3c2)
  `TFE_TILE_VALID(15, u_tile_r3c3)

`undef TFE_TILE_VALID

  // ---------------------------------------------------------------------------
  // Core reset count
  // ---------------------------------------------------------------------------
  // Counting the edge that first samples rst_n low as edge 0, the tile's own
  // reset register falls at edge 2 and the chain is cleared at edge 3. The
  // chains are read at the falling edge after edge 2, with their groups still
  // in place, and from the falling edge after edge 3 on they must be empty.
  int     low_edges;
  int     resets;
  int     failures;
  longint cycles_checked;
  int     held        [TILES];
  int     bits_held   [TILES];
  int     reported    [TILES];

  initial begin
    low_edges      = 0;
    resets         = 0;
    failures       = 0;
    cycles_checked = 0;
    for (int t = 0; t < TILES; t++) begin
      held[t]      = 0;
      bits_held[t] = 0;
      reported[t]  = 0;
    end
  end

  always @(posedge clk)
    low_edges <= (rst_n === 1'b1) ? 0 : low_edges + 1;

  always @(negedge clk) begin
    if (low_edges == 3) begin
      resets++;
      for (int t = 0; t < TILES; t++)
        if ((|valid[t]) === 1'b1) begin
          held[t]++;
          bits_held[t] += $countones(valid[t]);
        end
    end
    if (low_edges >= 4) begin
      cycles_checked++;
      for (int t = 0; t < TILES; t++)
        if (valid[t] !== '0 || quad_valid[t] !== 1'b0) begin
          failures++;
          if (reported[t] != resets) begin
            reported[t] = resets;
            $display("valid: reset %0d, tile r%0dc%0d chain %b quad %b, %0d edges into the core reset",
                     resets, t / 4, t % 4, valid[t], quad_valid[t], low_edges);
          end
        end
    end
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------
  // Every tile must have held a group at some reset, or the check proved
  // nothing about it.
  final begin
    int idle;
    idle = 0;
    for (int t = 0; t < TILES; t++) begin
      $display("valid: tile r%0dc%0d held groups at %0d of %0d resets, %0d valid bits",
               t / 4, t % 4, held[t], resets, bits_held[t]);
      if (held[t] == 0)
        idle++;
    end
    if (failures == 0 && idle == 0 && cycles_checked > 0)
      $display("VALID PASS: %0d cycles in reset checked", cycles_checked);
    else
      $display("VALID FAIL: %0d chains not cleared, %0d tiles never held a group at a reset",
               failures, idle);
  end

endmodule

bind sculptor_tfe_tb tfe_tb_valid_check u_valid_check (
  .clk   (clk),
  .rst_n (rst_n)
);
