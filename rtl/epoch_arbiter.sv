module epoch_arbiter #(
  parameter int WIDTH = 16,
  parameter int INDEX_W = 4
) (
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic [WIDTH-1:0]   request,
  input  logic               advance,
  input  logic [INDEX_W-1:0] advance_index,
  output logic               grant_valid,
  output logic [INDEX_W-1:0] grant_index
);

  logic [INDEX_W-1:0] last;
  logic               upper_found;
  logic [INDEX_W-1:0] upper_index;
  logic [INDEX_W-1:0] lower_index;

  // first request above the last grant, else the first request
  always_comb begin
    upper_found = 1'b0;
    upper_index = '0;
    lower_index = '0;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      if (request[i]) begin
        lower_index = INDEX_W'(i);
      end
      if (request[i] && INDEX_W'(i) > last) begin
        upper_found = 1'b1;
        upper_index = INDEX_W'(i);
      end
    end
  end

  assign grant_valid = |request;
  assign grant_index = upper_found ? upper_index : lower_index;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      last <= INDEX_W'(WIDTH - 1);
    end else if (advance) begin
      last <= advance_index;
    end
  end

endmodule
