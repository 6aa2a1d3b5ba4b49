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
  logic [7:0]         head_set;
  logic [DEPTH-1:0]   retry;
  logic [DEPTH-1:0]   retry_now;
  logic [DEPTH-1:0]   filled;
  logic [DEPTH-1:0]   first_of_set;
  logic [DEPTH-1:0]   eligible;
  logic [DEPTH-1:0]   pick;
  logic [DEPTH-1:0]   head_at;
  logic [DEPTH-1:0]   head_below;
  logic [WIDTH-1:0]   pick_data;
  logic [COUNT_W-1:0] count;
  logic               push_retry;

  // the set sits in the low byte of an entry
  assign push_set = push_data[7:0];
  assign head_set = head_data[7:0];
  assign full = count == COUNT_W'(DEPTH);
  assign push_retry = clear_valid & (push_set == clear_set);

  // a freed way of its set, or the entry ahead of it in its set leaving, lets an entry try again
  for (genvar i = 0; i < DEPTH; i++) begin : g_retry
    assign filled[i] = count > COUNT_W'(i);
    assign retry_now[i] = retry[i] | (clear_valid & (entry_set[i] == clear_set)) | (pop & (entry_set[i] == head_set));
  end

  // the oldest entry that may try, among the first entries of their sets
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      first_of_set[i] = 1'b1;
      for (int j = 0; j < i; j++) begin
        if (filled[j] && entry_set[j] == entry_set[i]) begin
          first_of_set[i] = 1'b0;
        end
      end
      eligible[i] = filled[i] & retry[i] & first_of_set[i];
    end
    pick = '0;
    pick_data = entry[0];
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (eligible[i]) begin
        pick = DEPTH'(1) << i;
        pick_data = entry[i];
      end
    end
  end

  // The offered entry is chosen a cycle ahead and held in a register of its own, so that the
  // allocation lookup starts from a flop as it does for the input. After a pop or a failed try the
  // choice is made again from the new state, which costs one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ready <= 1'b0;
      head_at <= '0;
    end else begin
      head_ready <= |eligible & ~pop & ~retry_failed;
      head_at <= pick;
    end
  end

  always_ff @(posedge clk) begin
    head_data <= pick_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // A pop removes the offered entry and moves the younger ones down. Push and pop never meet,
  // because the offered entry takes the allocation cycle.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic fill;
    logic shift;

    assign head_below[i] = (i == 0) ? head_at[0] : (head_below[(i+DEPTH-1)%DEPTH] | head_at[i]);
    assign fill = push & (count == COUNT_W'(i));
    assign shift = pop & head_below[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        retry[i] <= 1'b0;
      end else if (shift) begin
        retry[i] <= (i < DEPTH - 1) ? retry_now[(i+1)%DEPTH] : 1'b0;
      end else if (fill) begin
        retry[i] <= push_retry;
      end else if (retry_failed && head_at[i]) begin
        retry[i] <= clear_valid & (entry_set[i] == clear_set);
      end else begin
        retry[i] <= retry_now[i];
      end
    end

    always_ff @(posedge clk) begin
      if (shift && i < DEPTH - 1) begin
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
