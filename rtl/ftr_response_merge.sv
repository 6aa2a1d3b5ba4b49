module ftr_response_merge
  import ftr_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,

  input  logic [3:0]                    slice_sr_valid,
  output logic [3:0]                    slice_sr_ready,
  input  logic [3:0][SNOOP_ID_W-1:0]    slice_sr_id,
  input  logic [3:0]                    slice_sq_valid,
  output logic [3:0]                    slice_sq_ready,
  input  logic [3:0][SNOOP_ID_W-1:0]    slice_sq_id,
  input  logic [3:0]                    slice_sq_hit,

  output logic                          sr_valid,
  input  logic                          sr_ready,
  output logic [SNOOP_ID_W-1:0]         sr_id,
  output logic                          sr_hit,

  output logic                          response_left,
  output logic                          hit_answered
);

  logic                  merge_ready;
  logic                  immediate_any;
  logic [1:0]            immediate_winner;
  logic [1:0]            queued_winner;
  logic                  merged_valid;
  logic [SNOOP_ID_W-1:0] merged_id;
  logic                  merged_hit;
  logic                  skid_valid;
  logic [SNOOP_ID_W-1:0] skid_id;
  logic                  skid_hit;
  logic                  output_free;

  // immediate answers go ahead of queued ones
  assign immediate_any = |slice_sr_valid;

  ftr_arbiter u_immediate_arbiter (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .request     (slice_sr_valid),
    .enable      (merge_ready),
    .grant       (slice_sr_ready),
    .grant_index (immediate_winner)
  );

  ftr_arbiter u_queued_arbiter (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .request     (slice_sq_valid),
    .enable      (merge_ready && !immediate_any),
    .grant       (slice_sq_ready),
    .grant_index (queued_winner)
  );

  assign merged_valid = merge_ready && (immediate_any || |slice_sq_valid);
  assign merged_id = immediate_any ? slice_sr_id[immediate_winner] : slice_sq_id[queued_winner];
  assign merged_hit = !immediate_any && slice_sq_hit[queued_winner];

  // east output register with skid: the slices see only the registered
  // skid state, never sr_ready
  assign merge_ready = !skid_valid;
  assign output_free = !sr_valid || sr_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sr_valid <= 1'b0;
      skid_valid <= 1'b0;
      response_left <= 1'b0;
      hit_answered <= 1'b0;
    end else begin
      if (output_free) begin
        sr_valid <= skid_valid || merged_valid;
        skid_valid <= 1'b0;
      end else if (merged_valid) begin
        skid_valid <= 1'b1;
      end
      response_left <= sr_valid && sr_ready;
      hit_answered <= sr_valid && sr_ready && sr_hit;
    end
  end

  always_ff @(posedge core_clk) begin
    if (output_free) begin
      if (skid_valid) begin
        sr_id <= skid_id;
      end else if (merged_valid) begin
        sr_id <= merged_id;
      end
    end else if (merged_valid) begin
      skid_id <= merged_id;
      skid_hit <= merged_hit;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sr_hit <= 1'b0;
    end else if (output_free) begin
      sr_hit <= skid_valid ? skid_hit : merged_valid && merged_hit;
    end
  end

endmodule
