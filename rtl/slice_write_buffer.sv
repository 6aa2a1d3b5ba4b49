module slice_write_buffer #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [7:0]  push_set,
  input  logic [1:0]  push_way,
  input  logic [35:0] push_tag,
  input  logic [6:0]  push_domain,
  input  logic [1:0]  push_epoch,
  input  logic        push_flag,
  output logic        room,

  output logic        drain_request,
  output logic [1:0]  drain_way,
  output logic [6:0]  drain_index,
  output logic [63:0] drain_word,
  input  logic        drain_grant,

  input  logic        clear_valid,
  input  logic [9:0]  clear_tag,

  input  logic [9:0]  go_tag,
  output logic        go_hit,
  output logic [6:0]  go_domain,
  output logic [1:0]  go_epoch,

  input  logic [7:0]  snoop_set,
  input  logic [35:0] snoop_tag,
  output logic [3:0]  snoop_held,
  output logic [3:0]  snoop_match
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [7:0]  entry_set    [DEPTH];
  logic [1:0]  entry_way    [DEPTH];
  logic [35:0] entry_tag    [DEPTH];
  logic [6:0]  entry_domain [DEPTH];
  logic [1:0]  entry_epoch  [DEPTH];
  logic        entry_flag   [DEPTH];
  logic [DEPTH-1:0] live;

  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] write_ptr;
  logic [DEPTH-1:0] filled;
  logic             occupied;
  logic             pop;

  assign occupied = filled[0];
  assign room = ~filled[DEPTH-1];

  // head entry toward the macros
  assign drain_request = occupied & live[read_ptr];
  assign drain_way = entry_way[read_ptr];
  assign drain_index = entry_set[read_ptr][6:0];
  assign drain_word = {18'b0, entry_flag[read_ptr], entry_epoch[read_ptr], entry_domain[read_ptr], entry_tag[read_ptr]};

  // an entry retired while still here needs no macro write
  assign pop = occupied & (~live[read_ptr] | drain_grant);

  // fill level as a thermometer, so that the late drain grant only selects
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      filled <= '0;
    end else begin
      read_ptr <= read_ptr + PTR_W'(pop);
      write_ptr <= write_ptr + PTR_W'(push);
      if (pop) begin
        filled <= push ? filled : filled >> 1;
      end else if (push) begin
        filled <= {filled[DEPTH-2:0], 1'b1};
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic cleared;

    assign cleared = clear_valid & ({entry_set[i], entry_way[i]} == clear_tag);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        live[i] <= 1'b0;
      end else if (push && write_ptr == PTR_W'(i)) begin
        live[i] <= 1'b1;
      end else if ((pop && read_ptr == PTR_W'(i)) || cleared) begin
        live[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (push && write_ptr == PTR_W'(i)) begin
        entry_set[i] <= push_set;
        entry_way[i] <= push_way;
        entry_tag[i] <= push_tag;
        entry_domain[i] <= push_domain;
        entry_epoch[i] <= push_epoch;
        entry_flag[i] <= push_flag;
      end
    end
  end

  // lookups: a retired entry is no longer live, so at most one live entry
  // holds a given set and way
  always_comb begin
    go_hit = 1'b0;
    go_domain = '0;
    go_epoch = '0;
    snoop_held = '0;
    snoop_match = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (live[i] && {entry_set[i], entry_way[i]} == go_tag) begin
        go_hit = 1'b1;
        go_domain = go_domain | entry_domain[i];
        go_epoch = go_epoch | entry_epoch[i];
      end
      if (live[i] && entry_set[i] == snoop_set) begin
        snoop_held[entry_way[i]] = 1'b1;
        if (entry_tag[i] == snoop_tag) begin
          snoop_match[entry_way[i]] = 1'b1;
        end
      end
    end
  end

endmodule
