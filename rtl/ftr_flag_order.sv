module ftr_flag_order
  import ftr_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic [3:0]                entered,
  input  logic [3:0][DOMAIN_W-1:0]  entered_domain,
  input  logic [3:0]                issued,
  output logic [3:0]                holding,
  output logic [3:0][DOMAIN_W-1:0]  held_domain,
  output logic                      holding_any
);

  // a slice holds one flag, and no two slices hold flags of one domain, so
  // flags of a domain leave east in the order in which they entered the slices
  logic [3:0] holding_next;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      holding_next[s] = entered[s] || (holding[s] && !issued[s]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      holding <= '0;
      holding_any <= 1'b0;
    end else begin
      holding <= holding_next;
      holding_any <= |holding_next;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (entered[s]) begin
        held_domain[s] <= entered_domain[s];
      end
    end
  end

endmodule
