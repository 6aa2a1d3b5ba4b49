module ftr_errors (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic [4:0] error_event,
  input  logic [4:0] clear_bits,
  input  logic [4:0] error_mask,
  output logic [4:0] error_status,
  output logic       err_link,
  output logic       err_descriptor
);

  // an error in the cycle of its clear stays recorded
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      error_status <= '0;
      err_link <= 1'b0;
      err_descriptor <= 1'b0;
    end else begin
      error_status <= (error_status & ~clear_bits) | error_event;
      err_link <= |(error_status[2:0] & ~error_mask[2:0]);
      err_descriptor <= |(error_status[4:3] & ~error_mask[4:3]);
    end
  end

endmodule
