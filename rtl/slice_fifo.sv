module slice_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic               head_valid,
  output logic [WIDTH-1:0]   head_data,
  output logic [DEPTH-1:0]   filled
);

  logic [WIDTH-1:0] entry [DEPTH];

  assign head_valid = filled[0];
  assign head_data = entry[0];

  // fill level as a thermometer, so that a late pop only selects
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else if (pop) begin
      filled <= push ? filled : filled >> 1;
    end else if (push) begin
      filled <= {filled[DEPTH-2:0], 1'b1};
    end
  end

  // entry 0 is the head, so the outputs come straight from flip-flops. The
  // push slot is decoded for both outcomes of pop, which is selected last.
  // Credits keep a push away from a full buffer.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic fill_hold;

    assign fill_hold = push & ~filled[i] & ((i == 0) | filled[(i+DEPTH-1)%DEPTH]);

    if (i < DEPTH - 1) begin : g_shift
      logic fill_shift;

      assign fill_shift = push & filled[i] & ~filled[i+1];

      always_ff @(posedge clk) begin
        if (pop) begin
          entry[i] <= fill_shift ? push_data : entry[i+1];
        end else if (fill_hold) begin
          entry[i] <= push_data;
        end
      end
    end else begin : g_tail
      always_ff @(posedge clk) begin
        if (!pop && fill_hold) begin
          entry[i] <= push_data;
        end
      end
    end
  end

endmodule
