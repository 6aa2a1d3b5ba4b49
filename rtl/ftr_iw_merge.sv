module ftr_iw_merge
  import ftr_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         rst_n,

  input  logic [3:0]                   slice_iw_valid,
  output logic [3:0]                   slice_iw_ready,
  input  logic [3:0][ADDR_W-1:0]       slice_iw_addr,
  input  logic [3:0][SLICE_TAG_W-1:0]  slice_iw_tag,
  input  logic [3:0]                   slice_iw_flag,
  output logic [3:0]                   flag_issued,

  output logic                         iw_valid,
  output logic [ADDR_W-1:0]            iw_addr,
  output logic [TAG_W-1:0]             iw_tag,
  output logic                         iw_flag,
  input  logic                         iw_credit,

  output logic                         error_credit_overflow
);

  localparam int CREDIT_W = $clog2(IW_CREDIT_MAX + 1);

  logic                credit_in;
  logic [CREDIT_W-1:0] credit_count;
  logic                credit_held;
  logic [3:0]          request;
  logic                issue;
  logic [1:0]          winner;
  logic [3:0]          waiting;
  logic [3:0][3:0]     older;
  logic [3:0][3:0]     order;

  // credit input register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= iw_credit;
    end
  end

  assign credit_held = credit_count != '0;

  assign request = slice_iw_valid;

  // oldest first: a write that reached the merge earlier leaves first, so
  // that a queue at the east port delays each write by the older ones only
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (waiting[i] && waiting[j]) begin
          order[i][j] = older[i][j];
        end else if (waiting[i] || waiting[j]) begin
          order[i][j] = waiting[i];
        end else begin
          order[i][j] = i < j;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      slice_iw_ready[i] = credit_held && request[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i && request[j] && !order[i][j]) begin
          slice_iw_ready[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    winner = '0;
    for (int i = 0; i < 4; i++) begin
      if (slice_iw_ready[i]) begin
        winner = 2'(i);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      waiting <= '0;
      older <= '0;
    end else begin
      waiting <= request & ~slice_iw_ready;
      older <= order;
    end
  end

  assign issue = |slice_iw_ready;
  assign flag_issued = slice_iw_ready & slice_iw_flag;

  // a credit that would pass the maximum is dropped
  assign error_credit_overflow = credit_in && !issue && credit_count == CREDIT_W'(IW_CREDIT_MAX);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_count <= '0;
    end else begin
      credit_count <= credit_count + CREDIT_W'(credit_in && !error_credit_overflow) - CREDIT_W'(issue);
    end
  end

  // east output register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      iw_valid <= 1'b0;
      iw_flag <= 1'b0;
    end else begin
      iw_valid <= issue;
      iw_flag <= issue && slice_iw_flag[winner];
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      iw_addr <= slice_iw_addr[winner];
      iw_tag <= {winner, slice_iw_tag[winner]};
    end
  end

endmodule
