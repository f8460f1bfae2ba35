// =============================================================================
// fakeregfile_128x64.sv : coefficient SRAM model with the macro's LEF pins
// =============================================================================

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];

  always_ff @(posedge wclk)
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  // A read of the row being written in the same cycle is not defined for the
  // macro, so the model returns unknown data to expose a missing bypass.
  always_ff @(posedge rclk)
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= 'x;
      else
        rdata_out <= mem[raddr_in];
    end

endmodule
