module ftr_go_path
  import ftr_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,

  input  logic                   go_valid,
  output logic                   go_ready,
  input  logic [TAG_W-1:0]       go_tag,

  output logic [3:0]             slice_go_valid,
  output logic [SLICE_TAG_W-1:0] slice_go_tag,
  input  logic [3:0]             slice_go_credit,

  output logic                   go_accepted
);

  localparam int CREDIT_W = $clog2(GO_CREDITS + 1);

  logic                     head_valid;
  logic [TAG_W-1:0]         head_tag;
  logic                     skid_valid;
  logic [TAG_W-1:0]         skid_tag;
  logic                     accept;
  logic                     head_take;
  logic                     head_free;
  logic                     skid_valid_next;
  logic [1:0]               head_slice;
  logic [3:0][CREDIT_W-1:0] credit_count;
  logic [3:0]               credit_ok;

  // east input register with skid
  assign accept = go_valid && go_ready;
  assign head_slice = head_tag[TAG_W-1:SLICE_TAG_W];
  assign head_take = head_valid && credit_ok[head_slice];
  assign head_free = !head_valid || head_take;
  assign skid_valid_next = skid_valid ? !head_free : (accept && !head_free);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      go_ready <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid || accept;
      end
      skid_valid <= skid_valid_next;
      go_ready <= !skid_valid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_free) begin
      head_tag <= skid_valid ? skid_tag : go_tag;
    end
    if (accept && !head_free) begin
      skid_tag <= go_tag;
    end
  end

  // steering by the slice bits of the tag
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      credit_ok[s] = credit_count[s] != '0;
      slice_go_valid[s] = head_take && head_slice == 2'(s);
    end
  end

  assign slice_go_tag = head_tag[SLICE_TAG_W-1:0];
  assign go_accepted = head_take;

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n) begin
        credit_count[s] <= CREDIT_W'(GO_CREDITS);
      end else begin
        credit_count[s] <= credit_count[s] - CREDIT_W'(slice_go_valid[s]) + CREDIT_W'(slice_go_credit[s]);
      end
    end
  end

endmodule
