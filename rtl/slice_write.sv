module slice_write
  import ftr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   wr_valid,
  input  logic [ADDR_W-1:0]      wr_addr,
  input  logic [DOMAIN_W-1:0]    wr_domain,
  input  logic [EPOCH_W-1:0]     wr_epoch,
  input  logic                   wr_flag,
  output logic                   wr_credit,

  output logic                   iw_valid,
  input  logic                   iw_ready,
  output logic [ADDR_W-1:0]      iw_addr,
  output logic [SLICE_TAG_W-1:0] iw_tag,
  output logic                   iw_flag,

  output logic [7:0]             lookup_set,
  input  logic [3:0]             lookup_ways,

  output logic                   alloc_valid,
  output logic [7:0]             alloc_set,
  output logic [1:0]             alloc_way,
  output logic [35:0]            alloc_tag,
  output logic [DOMAIN_W-1:0]    alloc_domain,
  output logic [EPOCH_W-1:0]     alloc_epoch,
  output logic                   alloc_flag,
  input  logic                   buffer_room,

  output logic                   alloc_done,

  input  logic                   clear_valid,
  input  logic [7:0]             clear_set
);

  localparam int ISSUE_DEPTH = 2;

  // buffered write: {flag, epoch, domain, addr, set}
  localparam int ADDR_LSB = 8;
  localparam int DOMAIN_LSB = ADDR_LSB + ADDR_W;
  localparam int EPOCH_LSB = DOMAIN_LSB + DOMAIN_W;
  localparam int FLAG_BIT = EPOCH_LSB + EPOCH_W;
  localparam int ENTRY_W = FLAG_BIT + 1;

  // input buffer, set computed on entry
  logic               input_valid;
  logic [ENTRY_W-1:0] input_entry;
  logic               input_pop;

  slice_fifo #(
    .WIDTH (ENTRY_W),
    .DEPTH (WR_CREDITS)
  ) u_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (wr_valid),
    .push_data  ({wr_flag, wr_epoch, wr_domain, wr_addr, addr_set(wr_addr)}),
    .pop        (input_pop),
    .head_valid (input_valid),
    .head_data  (input_entry),
    .filled     ()
  );

  // set-conflict buffer
  logic               conflict_full;
  logic               conflict_ready;
  logic [ENTRY_W-1:0] conflict_entry;
  logic               conflict_follow;
  logic               conflict_push;
  logic               conflict_pop;
  logic               conflict_failed;

  slice_conflict_buffer #(
    .WIDTH (ENTRY_W),
    .DEPTH (4)
  ) u_conflict (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (conflict_push),
    .push_data    (input_entry),
    .pop          (conflict_pop),
    .retry_failed (conflict_failed),
    .full         (conflict_full),
    .head_ready   (conflict_ready),
    .head_data    (conflict_entry),
    .probe_set    (input_entry[7:0]),
    .probe_hit    (conflict_follow),
    .clear_valid  (clear_valid),
    .clear_set    (clear_set)
  );

  // allocation: a conflict-buffer retry takes the lookup ahead of the input
  logic [ENTRY_W-1:0] candidate;
  logic               set_full;
  logic [1:0]         free_way;
  logic               room;
  logic [1:0]         issue_filled;
  logic               input_to_conflict;

  assign candidate = conflict_ready ? conflict_entry : input_entry;
  assign lookup_set = candidate[7:0];
  assign set_full = &lookup_ways;

  always_comb begin
    free_way = 2'd3;
    for (int w = 2; w >= 0; w--) begin
      if (!lookup_ways[w]) begin
        free_way = 2'(w);
      end
    end
  end

  assign room = buffer_room & ~issue_filled[ISSUE_DEPTH-1];
  assign input_to_conflict = conflict_follow | set_full;

  assign alloc_valid = room & ~set_full & (conflict_ready | (input_valid & ~conflict_follow));
  assign conflict_pop = conflict_ready & alloc_valid;
  assign conflict_failed = conflict_ready & set_full;
  assign conflict_push = ~conflict_ready & input_valid & input_to_conflict & ~conflict_full;
  assign input_pop = ~conflict_ready & input_valid & (input_to_conflict ? ~conflict_full : room);

  assign alloc_set = candidate[7:0];
  assign alloc_way = free_way;
  assign alloc_tag = candidate[DOMAIN_LSB-1:ADDR_LSB+10];
  assign alloc_domain = candidate[EPOCH_LSB-1:DOMAIN_LSB];
  assign alloc_epoch = candidate[FLAG_BIT-1:EPOCH_LSB];
  assign alloc_flag = candidate[FLAG_BIT];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_credit <= 1'b0;
      alloc_done <= 1'b0;
    end else begin
      wr_credit <= input_pop;
      alloc_done <= alloc_valid;
    end
  end

  // issued writes toward the east merge
  logic iw_pop;

  assign iw_pop = iw_valid & iw_ready;

  slice_fifo #(
    .WIDTH (ADDR_W + SLICE_TAG_W + 1),
    .DEPTH (ISSUE_DEPTH)
  ) u_issue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (alloc_valid),
    .push_data  ({candidate[DOMAIN_LSB-1:ADDR_LSB], alloc_set, alloc_way, alloc_flag}),
    .pop        (iw_pop),
    .head_valid (iw_valid),
    .head_data  ({iw_addr, iw_tag, iw_flag}),
    .filled     (issue_filled)
  );

endmodule
