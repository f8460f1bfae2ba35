// =============================================================================
// tfe_group_input.sv : group input register and control stages
// =============================================================================

module tfe_group_input (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        core_rst_n,
  input  logic        grp_valid,
  input  logic        grp_ready,
  input  logic [11:0] grp_x,
  input  logic [11:0] grp_y,
  input  logic [6:0]  grp_prim,
  input  logic [15:0] grp_cov,
  input  logic [32:0] settings,
  output logic        s0_valid,
  output logic [6:0]  s0_prim,
  output logic        s1_valid,
  output logic [11:0] s1_x,
  output logic [11:0] s1_y,
  output logic        s2_valid,

  output logic [15:0] s2_cov,
  output logic [32:0] s2_settings
);

  logic        accept;
  logic        s0_clk;
  logic        s1_clk;
  logic        s2_clk;
  logic [11:0] s0_x;
  logic [11:0] s0_y;
  logic [15:0] s0_cov;
  logic [32:0] s0_settings;
  logic [15:0] s1_cov;
  logic [32:0] s1_settings;

  assign accept = grp_valid & grp_ready;

  // Valid chain
  always_ff @(posedge clk)
    if (!core_rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s0_valid <= accept;
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
    end

  // S0 input register
  tfe_clock_gate u_s0_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (s0_clk)
  );

  always_ff @(posedge s0_clk) begin
    s0_x        <= grp_x;
    s0_y        <= grp_y;
    s0_prim     <= grp_prim;
    s0_cov      <= grp_cov;
    s0_settings <= settings;
  end

  // S1
  tfe_clock_gate u_s1_gate (
    .clk       (clk),
    .enable    (s0_valid),
    .scan_en   (scan_en),
    .gated_clk (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_x        <= s0_x;
    s1_y        <= s0_y;
    s1_cov      <= s0_cov;
    s1_settings <= s0_settings;
  end

  // S2
  tfe_clock_gate u_s2_gate (
    .clk       (clk),
    .enable    (s1_valid),
    .scan_en   (scan_en),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_cov      <= s1_cov;
    s2_settings <= s1_settings;
  end

endmodule
