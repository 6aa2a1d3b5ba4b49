module ftr_flag_order (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic [3:0] entered,
  input  logic       issued,
  output logic [3:0] allowed,
  output logic [3:0] holding,
  output logic       holding_any
);

  // a slice holds one flag at a time, so at most four are in order here
  localparam int DEPTH = 8;
  localparam int POINTER_W = $clog2(DEPTH);

  logic [DEPTH-1:0][1:0]  slot;
  logic [POINTER_W-1:0]   read_pointer;
  logic [POINTER_W-1:0]   write_pointer;
  logic [POINTER_W:0]     count;
  logic [POINTER_W:0]     count_next;
  logic                   push;
  logic [1:0]             entered_slice;

  // slices that hold flags, in the order in which the flags entered them
  assign push = |entered;
  assign entered_slice = {entered[3] || entered[2], entered[3] || entered[1]};
  assign count_next = count + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(issued);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (issued) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (push) begin
      slot[write_pointer] <= entered_slice;
    end
  end

  // a slice can reorder flags to different sets through its set-conflict buffer, so it
  // holds one flag at a time, and the order above then names each flag exactly
  logic [3:0] holding_next;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      holding_next[s] = entered[s] || (holding[s] && !(issued && slot[read_pointer] == 2'(s)));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      holding <= '0;
      holding_any <= 1'b0;
    end else begin
      holding <= holding_next;
      holding_any <= |holding_next;
    end
  end

  // only the oldest flag may leave east
  always_comb begin
    allowed = '0;
    if (count != '0) begin
      allowed[slot[read_pointer]] = 1'b1;
    end
  end

endmodule
