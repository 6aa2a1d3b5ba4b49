module ftr_retire_merge
  import ftr_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,

  input  logic [3:0]                slice_rt_valid,
  output logic [3:0]                slice_rt_ready,
  input  logic [3:0][DOMAIN_W-1:0]  slice_rt_domain,
  input  logic [3:0][EPOCH_W-1:0]   slice_rt_epoch,

  output logic                      rt_valid,
  output logic [DOMAIN_W-1:0]       rt_domain,
  output logic [EPOCH_W-1:0]        rt_epoch
);

  logic [1:0] winner;

  ftr_arbiter u_arbiter (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .request     (slice_rt_valid),
    .enable      (1'b1),
    .grant       (slice_rt_ready),
    .grant_index (winner)
  );

  // the engine takes a retire in every cycle
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rt_valid <= 1'b0;
    end else begin
      rt_valid <= |slice_rt_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (|slice_rt_valid) begin
      rt_domain <= slice_rt_domain[winner];
      rt_epoch <= slice_rt_epoch[winner];
    end
  end

endmodule
