module slice_go
  import ftr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   go_valid,
  input  logic [SLICE_TAG_W-1:0] go_tag,
  output logic                   go_credit,

  output logic                   rt_valid,
  input  logic                   rt_ready,
  output logic [DOMAIN_W-1:0]    rt_domain,
  output logic [EPOCH_W-1:0]     rt_epoch,

  output logic                   err_go,

  output logic [SLICE_TAG_W-1:0] buffer_tag,
  input  logic                   buffer_hit,
  input  logic [DOMAIN_W-1:0]    buffer_domain,
  input  logic [EPOCH_W-1:0]     buffer_epoch,

  output logic                   read_request,
  output logic                   read_bank,
  output logic [1:0]             read_way,
  output logic [6:0]             read_index,
  input  logic                   read_grant,
  input  logic [8:0]             read_fields [8],

  output logic [SLICE_TAG_W-1:0] check_tag,
  input  logic                   check_pending,

  output logic                   clear_valid,
  output logic [SLICE_TAG_W-1:0] clear_tag
);

  localparam int RETIRE_DEPTH = 3;

  // GO queue
  logic                   queue_valid;
  logic [SLICE_TAG_W-1:0] queue_tag;
  logic                   issue;

  slice_fifo #(
    .WIDTH (SLICE_TAG_W),
    .DEPTH (GO_CREDITS)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (go_valid),
    .push_data  (go_tag),
    .pop        (issue),
    .head_valid (queue_valid),
    .head_data  (queue_tag),
    .filled     ()
  );

  // read issue: the write buffer answers without a macro cycle
  logic                    stage_valid;
  logic [RETIRE_DEPTH-1:0] retire_filled;
  logic                    retire_space;

  // room for the retire of the GO in the read stage and of this one
  assign retire_space = stage_valid ? ~retire_filled[RETIRE_DEPTH-2] : ~retire_filled[RETIRE_DEPTH-1];
  assign buffer_tag = queue_tag;
  assign read_request = queue_valid & retire_space & ~buffer_hit;
  assign read_bank = queue_tag[9];
  assign read_way = queue_tag[1:0];
  assign read_index = queue_tag[8:2];
  assign issue = queue_valid & retire_space & (buffer_hit | read_grant);

  logic [SLICE_TAG_W-1:0] stage_tag;
  logic                   stage_buffered;
  logic [DOMAIN_W-1:0]    stage_domain;
  logic [EPOCH_W-1:0]     stage_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      go_credit <= 1'b0;
    end else begin
      stage_valid <= issue;
      go_credit <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      stage_tag <= queue_tag;
      stage_buffered <= buffer_hit;
      stage_domain <= buffer_domain;
      stage_epoch <= buffer_epoch;
    end
  end

  // retire or reject
  logic [8:0]          fields;
  logic [DOMAIN_W-1:0] domain;
  logic [EPOCH_W-1:0]  epoch;
  logic                accepted;
  logic                retire;

  assign fields = read_fields[{stage_tag[9], stage_tag[1:0]}];
  assign domain = stage_buffered ? stage_domain : fields[6:0];
  assign epoch = stage_buffered ? stage_epoch : fields[8:7];
  assign check_tag = stage_tag;

  // the clear registered last cycle has not reached the pending vector yet
  assign accepted = check_pending & ~(clear_valid & (clear_tag == stage_tag));
  assign retire = stage_valid & accepted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
      err_go <= 1'b0;
    end else begin
      clear_valid <= retire;
      err_go <= stage_valid & ~accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      clear_tag <= stage_tag;
    end
  end

  logic retire_pop;

  assign retire_pop = rt_valid & rt_ready;

  slice_fifo #(
    .WIDTH (DOMAIN_W + EPOCH_W),
    .DEPTH (RETIRE_DEPTH)
  ) u_retire (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (retire),
    .push_data  ({domain, epoch}),
    .pop        (retire_pop),
    .head_valid (rt_valid),
    .head_data  ({rt_domain, rt_epoch}),
    .filled     (retire_filled)
  );

endmodule
