module slice_conflict_buffer #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  input  logic             retry_failed,
  output logic             full,

  output logic             head_ready,
  output logic [WIDTH-1:0] head_data,

  input  logic [7:0]       probe_set,
  output logic             probe_hit,

  input  logic             clear_valid,
  input  logic [7:0]       clear_set
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]   entry [DEPTH];
  logic [7:0]         entry_set [DEPTH];
  logic [7:0]         push_set;
  logic [DEPTH-1:0]   retry;
  logic [DEPTH-1:0]   retry_now;
  logic [DEPTH-1:0]   filled;
  logic [COUNT_W-1:0] count;
  logic               push_retry;

  // the set sits in the low byte of an entry
  assign push_set = push_data[7:0];
  assign full = count == COUNT_W'(DEPTH);
  assign head_ready = filled[0] & retry[0];
  assign head_data = entry[0];
  assign push_retry = clear_valid & (push_set == clear_set);

  // a freed way of its set, or the head of its set leaving, lets an entry try again
  for (genvar i = 0; i < DEPTH; i++) begin : g_retry
    assign filled[i] = count > COUNT_W'(i);
    assign retry_now[i] = retry[i] | (clear_valid & (entry_set[i] == clear_set)) | (pop & (entry_set[i] == entry_set[0]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // push and pop never meet, because a retry of the head takes the allocation cycle
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic fill;

    assign fill = push & (count == COUNT_W'(i));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        retry[i] <= 1'b0;
      end else if (pop) begin
        retry[i] <= (i < DEPTH - 1) ? retry_now[(i+1)%DEPTH] : 1'b0;
      end else if (fill) begin
        retry[i] <= push_retry;
      end else if (i == 0 && retry_failed) begin
        retry[i] <= clear_valid & (entry_set[i] == clear_set);
      end else begin
        retry[i] <= retry_now[i];
      end
    end

    always_ff @(posedge clk) begin
      if (pop && i < DEPTH - 1) begin
        entry[i] <= entry[(i+1)%DEPTH];
      end else if (fill) begin
        entry[i] <= push_data;
      end
    end

    assign entry_set[i] = entry[i][7:0];
  end

  always_comb begin
    probe_hit = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      probe_hit = probe_hit | (filled[i] & (entry_set[i] == probe_set));
    end
  end

endmodule
