module slice_pending (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        alloc_valid,
  input  logic [7:0]  alloc_set,
  input  logic [1:0]  alloc_way,
  input  logic        clear_valid,
  input  logic [9:0]  clear_tag,
  input  logic        counted_valid,

  input  logic [7:0]  write_set,
  output logic [3:0]  write_ways,
  input  logic [7:0]  snoop_set,
  output logic        snoop_any,
  input  logic [7:0]  compare_set,
  output logic [3:0]  compare_ways,
  input  logic [9:0]  go_tag,
  output logic        go_pending,

  output logic [10:0] occupancy
);

  logic [3:0]   pending [256];
  logic [255:0] set_busy;

  // two-level set decode, shared by all 1,024 bits
  logic [15:0] alloc_high;
  logic [15:0] alloc_low;
  logic [3:0]  alloc_onehot;
  logic [15:0] clear_high;
  logic [15:0] clear_low;
  logic [3:0]  clear_onehot;

  assign alloc_high = 16'b1 << alloc_set[7:4];
  assign alloc_low = 16'b1 << alloc_set[3:0];
  assign alloc_onehot = alloc_valid ? 4'b1 << alloc_way : 4'b0;
  assign clear_high = 16'b1 << clear_tag[9:6];
  assign clear_low = 16'b1 << clear_tag[5:2];
  assign clear_onehot = clear_valid ? 4'b1 << clear_tag[1:0] : 4'b0;

  for (genvar s = 0; s < 256; s++) begin : g_set
    logic alloc_here;
    logic clear_here;

    assign alloc_here = alloc_high[s/16] & alloc_low[s%16];
    assign clear_here = clear_high[s/16] & clear_low[s%16];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[s] <= '0;
      end else begin
        pending[s] <= (pending[s] & ~(clear_onehot & {4{clear_here}})) | (alloc_onehot & {4{alloc_here}});
      end
    end

    assign set_busy[s] = |pending[s];
  end

  // lookups
  assign write_ways = pending[write_set];
  // the skip decision sits on the path to the macro pins, so it is an and-or of
  // predecoded set halves rather than a deep mux on the late set bits
  logic [15:0]  snoop_high;
  logic [15:0]  snoop_low;
  logic [255:0] snoop_hits;

  assign snoop_high = 16'b1 << snoop_set[7:4];
  assign snoop_low = 16'b1 << snoop_set[3:0];

  for (genvar s = 0; s < 256; s++) begin : g_snoop
    assign snoop_hits[s] = snoop_high[s/16] & snoop_low[s%16] & set_busy[s];
  end

  assign snoop_any = |snoop_hits;
  assign compare_ways = pending[compare_set];
  assign go_pending = pending[go_tag[9:2]][go_tag[1:0]];

  // the count takes an allocation a cycle after its pending bit, to keep the
  // allocation decision out of the adder
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + 11'(counted_valid) - 11'(clear_valid);
    end
  end

endmodule
