module ftr_snoop_path
  import ftr_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,

  input  logic                  snp_valid,
  input  logic [ADDR_W-1:0]     snp_addr,
  input  logic [SNOOP_ID_W-1:0] snp_id,
  output logic                  snp_credit,

  output logic [3:0]            slice_sn_valid,
  output logic [ADDR_W-1:0]     slice_sn_addr,
  output logic [SNOOP_ID_W-1:0] slice_sn_id,

  input  logic                  response_left,
  output logic                  snoop_accepted,
  output logic                  error_no_credit
);

  localparam int COUNT_W = $clog2(SNOOP_QUEUE_DEPTH + 1);

  logic                  snoop_valid;
  logic [ADDR_W-1:0]     snoop_addr;
  logic [SNOOP_ID_W-1:0] snoop_id;
  logic [1:0]            snoop_slice;
  logic [COUNT_W-1:0]    link_credits;
  logic [COUNT_W-1:0]    snoops_counted;
  logic                  grant;
  logic                  credit_held;

  // east input register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      snoop_valid <= 1'b0;
    end else begin
      snoop_valid <= snp_valid;
    end
    snoop_addr <= snp_addr;
    snoop_id <= snp_id;
  end

  // steering by the address fold
  // a snoop is judged a cycle after it was on the pins, so the credit shown on snp_credit in the
  // judging cycle was not yet granted to it
  assign credit_held = link_credits > COUNT_W'(snp_credit);
  assign snoop_slice = addr_slice(snoop_addr);
  assign snoop_accepted = snoop_valid && credit_held;
  assign error_no_credit = snoop_valid && !credit_held;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slice_sn_valid[s] = snoop_accepted && snoop_slice == 2'(s);
    end
  end

  assign slice_sn_addr = snoop_addr;
  assign slice_sn_id = snoop_id;

  // credits: a snoop counts from its credit until its response has left, and
  // credits go out at most every second cycle
  assign grant = !snp_credit && snoops_counted < COUNT_W'(SNOOP_QUEUE_DEPTH);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      snp_credit <= 1'b0;
      link_credits <= '0;
      snoops_counted <= '0;
    end else begin
      snp_credit <= grant;
      link_credits <= link_credits + COUNT_W'(grant) - COUNT_W'(snoop_accepted);
      snoops_counted <= snoops_counted + COUNT_W'(grant) - COUNT_W'(response_left);
    end
  end

endmodule
