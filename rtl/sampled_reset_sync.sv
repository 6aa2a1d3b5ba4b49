module sampled_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic held;

  // no asynchronous clear, so that every register behind it takes the fall at the same edge
  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_in_n),
    .q     (held)
  );

  // scan controls reset directly
  assign rst_out_n = test_mode ? rst_in_n : held;

endmodule
