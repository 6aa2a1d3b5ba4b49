module sync_2ff (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic        meta;
  logic        held = 1'b0;
  logic [31:0] draw;
  int          late_percent;
  int          changes = 0;
  int          late_edges = 0;

  // each instance has a stream of its own, from +sync_seed and its path, so that a run repeats
  initial begin
    int    seed;
    string path;
    if (!$value$plusargs("sync_seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("sync_late_percent=%d", late_percent))
      late_percent = 50;
    path = $sformatf("%m");
    draw = 32'h811C_9DC5 ^ (32'(seed) * 32'h9E37_79B9);
    for (int i = 0; i < path.len(); i++)
      draw = (draw ^ 32'(path[i])) * 32'h0100_0193;
    if (draw == '0)
      draw = 32'h1;
  end

  function automatic logic [31:0] next_draw(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // A first stage that sees its input change keeps its old value for one edge at random, as a flop
  // that resolves late would. It takes the input at the next edge whatever it is, so it is never
  // two edges late.
  always @(posedge clk) begin
    if (!rst_n) begin
      meta <= 1'b0;
      q <= 1'b0;
      held <= 1'b0;
    end else begin
      if (d != meta && !held) begin
        changes <= changes + 1;
        draw <= next_draw(draw);
        if (int'(draw % 100) < late_percent) begin
          held <= 1'b1;
          late_edges <= late_edges + 1;
        end else begin
          meta <= d;
        end
      end else begin
        meta <= d;
        held <= 1'b0;
      end
      q <= meta;
    end
  end

  final
    $display("sync_2ff %m: %0d of %0d input changes taken an edge late", late_edges, changes);

endmodule
