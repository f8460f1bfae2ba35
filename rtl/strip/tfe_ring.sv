// =============================================================================
// tfe_ring.sv : register ring transport and settings registers
// =============================================================================

module tfe_ring (
  input  logic        ring_clk,
  input  logic        ring_sync_rst_n,
  input  logic [5:0]  ring_id,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic [32:0] settings,
  output logic        update_toggle
);

  localparam logic [4:0] AnisoReset   = 5'd1;
  localparam logic [8:0] LodMinReset  = 9'h100;
  localparam logic [8:0] LodMaxReset  = 9'h0ff;

  logic        capture_valid;
  logic [31:0] capture_data;
  logic        middle_valid;
  logic [31:0] middle_data;
  logic        last_valid;
  logic [31:0] last_data;

  logic        addressed;
  logic        is_read;
  logic [3:0]  address;
  logic        mapped;
  logic        write_applied;
  logic [15:0] read_value;
  logic        ring_started;

  logic [4:0]  aniso_limit;
  logic        deriv_mode;
  logic [8:0]  lod_bias;
  logic [8:0]  lod_min;
  logic [8:0]  lod_max;

  logic        publish;
  logic [4:0]  aniso_now;
  logic        deriv_now;
  logic [8:0]  bias_now;
  logic [8:0]  min_now;
  logic [8:0]  max_now;

  // Transport
  always_ff @(posedge ring_clk) begin
    capture_valid  <= ring_in_valid;
    capture_data   <= ring_in_data;
    middle_valid   <= capture_valid;
    middle_data    <= capture_data;
    last_valid     <= middle_valid;
    last_data      <= middle_data;
    ring_out_valid <= last_valid;
    ring_out_data  <= (addressed & is_read) ? {last_data[31:16], read_value} : last_data;
  end

  // Decode at the forward stage
  assign addressed     = last_valid & (last_data[31:26] == ring_id) & ring_sync_rst_n;
  assign is_read       = last_data[25];
  assign address       = last_data[19:16];
  assign mapped        = (address < 4'd4);
  assign write_applied = addressed & ~is_read & mapped;

  // Values in force at this edge: the reset values at the first edge after
  // the ring reset, the registers after it
  assign aniso_now = ring_started ? aniso_limit : AnisoReset;
  assign deriv_now = ring_started ? deriv_mode  : 1'b0;
  assign bias_now  = ring_started ? lod_bias    : 9'd0;
  assign min_now   = ring_started ? lod_min     : LodMinReset;
  assign max_now   = ring_started ? lod_max     : LodMaxReset;

  always_comb
    case (address)
      4'd0:    read_value = {7'd0, deriv_now, 3'd0, aniso_now};
      4'd1:    read_value = {7'd0, bias_now};
      4'd2:    read_value = {7'd0, min_now};
      4'd3:    read_value = {7'd0, max_now};
      default: read_value = 16'd0;
    endcase

  // Settings registers and update toggle
  // The settings change only at an edge where the toggle flips: at an applied
  // write, and at the first edge after the ring reset, which loads the reset
  // values and then the write of that edge, if any. They keep their values
  // through the ring reset, so the core's copy is never left behind by a
  // change that no toggle edge follows. The toggle returns to 0 in the ring
  // reset, with the settings unchanged.
  assign publish = ring_sync_rst_n & (write_applied | ~ring_started);

  always_ff @(posedge ring_clk)
    if (publish) begin
      aniso_limit <= aniso_now;
      deriv_mode  <= deriv_now;
      lod_bias    <= bias_now;
      lod_min     <= min_now;
      lod_max     <= max_now;
      if (write_applied)
        case (address[1:0])
          2'd0: begin
            aniso_limit <= last_data[4:0];
            deriv_mode  <= last_data[8];
          end
          2'd1:    lod_bias <= last_data[8:0];
          2'd2:    lod_min  <= last_data[8:0];
          default: lod_max  <= last_data[8:0];
        endcase
    end

  always_ff @(posedge ring_clk)
    if (!ring_sync_rst_n) begin
      ring_started  <= 1'b0;
      update_toggle <= 1'b0;
    end else begin
      ring_started <= 1'b1;
      if (publish)
        update_toggle <= ~update_toggle;
    end

  assign settings = {aniso_limit, deriv_mode, lod_bias, lod_min, lod_max};

endmodule
