// =============================================================================
// tfe_tile_reset_tb.sv : tile RTL registers that a reset sets
// =============================================================================

`timescale 1ns/1ps

module tfe_tile_reset_tb;

  // Every input but the clock, rst_n and scan_en is unknown. The dump is read
  // at 1.0 ns (after the first edge) and at 2.0 ns (after the second), once
  // with rst_n low and once, with +free, with rst_n high. Unknown inputs still
  // give some registers known bits through the RTL's selects, so only a bit
  // that the low rst_n makes known, or changes, counts as reset.
  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  initial
    if ($test$plusargs("free"))
      rst_n = 1'b1;

  tfe_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .bcast_a_in  ('x),
    .res_a_out   (),
    .res_a_fwd   (),
    .bcast_b_out (),
    .bcast_b_in  ('x),
    .res_b_out   (),
    .res_b_in    ('x),
    .vmate_out   (),
    .vmate_in    ('x),
    .hmate_w_out (),
    .hmate_w_in  ('x),
    .hmate_e_out (),
    .hmate_e_in  ('x),
    .pt_in       ('x),
    .pt_out      (),
    .scan_in     ('x),
    .scan_out    (),
    .pos_x       ('x),
    .pos_y       ('x)
  );

  initial begin
    #2.8;
    $display("RESET DUMP DONE");
    $finish;
  end

endmodule
