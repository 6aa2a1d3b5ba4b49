module ftr_arbiter (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  input  logic       enable,
  output logic [3:0] grant,
  output logic [1:0] grant_index
);

  logic [1:0] last;
  logic [1:0] candidate;
  logic       found;

  // search starts one past the last winner
  always_comb begin
    grant = '0;
    grant_index = last;
    found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      candidate = last + 2'(step);
      if (!found && request[candidate]) begin
        found = 1'b1;
        grant_index = candidate;
      end
    end
    if (enable && found) begin
      grant[grant_index] = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      last <= 2'd3;
    end else if (enable && found) begin
      last <= grant_index;
    end
  end

endmodule
