// =============================================================================
// tfe_credits.sv : filter pipe credit counters and group ready
// =============================================================================

module tfe_credits (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        settings_ready,
  input  logic        grp_valid,
  input  logic [15:0] grp_cov,
  input  logic [3:0]  credit_pulse,
  output logic        grp_ready,
  output logic        cred_open
);

  logic       accept;
  logic [3:0] quad_covered;
  logic [3:0] take;
  logic [3:0] give;
  logic [3:0] nonzero_next;

  assign accept = grp_valid & grp_ready;

  // Quads n0, n1, s0, s1
  assign quad_covered[0] = |{grp_cov[5:4],   grp_cov[1:0]};
  assign quad_covered[1] = |{grp_cov[7:6],   grp_cov[3:2]};
  assign quad_covered[2] = |{grp_cov[13:12], grp_cov[9:8]};
  assign quad_covered[3] = |{grp_cov[15:14], grp_cov[11:10]};

  assign take = quad_covered & {4{accept}};
  assign give = credit_pulse & {4{cred_open}};

  // Counters
  for (genvar p = 0; p < 4; p++) begin : g_pipe
    logic [7:0] count;
    logic       count_zero;
    logic       count_one;

    assign count_zero = (count == 8'd0);
    assign count_one  = (count == 8'd1);

    // Take and give arrive late, so they only select among flags of the count.
    always_comb
      case ({take[p], give[p]})
        2'b10:   nonzero_next[p] = ~count_one;
        2'b01:   nonzero_next[p] = 1'b1;
        default: nonzero_next[p] = ~count_zero;
      endcase

    always_ff @(posedge clk)
      if (!core_rst_n)
        count <= 8'd0;
      else if (take[p] != give[p])
        count <= give[p] ? count + 8'd1 : count - 8'd1;
  end

  // Ready and open
  always_ff @(posedge clk)
    if (!core_rst_n) begin
      grp_ready <= 1'b0;
      cred_open <= 1'b0;
    end else begin
      grp_ready <= settings_ready & (&nonzero_next);
      cred_open <= 1'b1;
    end

endmodule
