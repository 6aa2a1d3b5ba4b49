module slice_snoop_queue
  import ftr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   insert,
  input  logic [SNOOP_ID_W-1:0]  insert_id,
  input  logic [7:0]             insert_set,
  input  logic [35:0]            insert_tag,
  input  logic [3:0]             insert_mask,
  input  logic                   insert_hit,
  output logic                   line_busy,

  input  logic                   clear_valid,
  input  logic [SLICE_TAG_W-1:0] clear_tag,

  output logic                   sq_valid,
  input  logic                   sq_ready,
  output logic [SNOOP_ID_W-1:0]  sq_id,
  output logic                   sq_hit
);

  localparam int DEPTH = SNOOP_QUEUE_DEPTH;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  // slot 0 holds the oldest snoop, and later slots close up behind a departure
  logic [DEPTH-1:0][SNOOP_ID_W-1:0] slot_id;
  logic [DEPTH-1:0][7:0]            slot_set;
  logic [DEPTH-1:0][35:0]           slot_tag;
  logic [DEPTH-1:0][3:0]            slot_mask;
  logic [DEPTH-1:0]                 slot_hit;
  logic [DEPTH-1:0]                 slot_valid;
  logic [COUNT_W-1:0]               count;

  // wake on the registered GO clear
  logic [3:0]       woken [DEPTH];
  logic [DEPTH-1:0] free;

  for (genvar i = 0; i < DEPTH; i++) begin : g_wake
    assign woken[i] = slot_mask[i] & ~(clear_valid && slot_set[i] == clear_tag[9:2] ? 4'b1 << clear_tag[1:0] : 4'b0);
    assign free[i] = slot_valid[i] & (slot_mask[i] == '0);
  end

  // oldest snoop whose line is free moves to the answer register
  logic                  answer_room;
  logic                  take;
  logic [DEPTH-1:0]      behind;
  logic [SNOOP_ID_W-1:0] take_id;
  logic [7:0]            take_set;
  logic [35:0]           take_tag;
  logic                  take_hit;

  always_comb begin
    behind = '0;
    take_id = '0;
    take_set = '0;
    take_tag = '0;
    take_hit = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (i > 0) begin
        behind[i] = behind[i-1] | free[i-1];
      end
      take_id = take_id | ({SNOOP_ID_W{free[i] & ~behind[i]}} & slot_id[i]);
      take_set = take_set | ({8{free[i] & ~behind[i]}} & slot_set[i]);
      take_tag = take_tag | ({36{free[i] & ~behind[i]}} & slot_tag[i]);
      take_hit = take_hit | (free[i] & ~behind[i] & slot_hit[i]);
    end
  end

  assign take = answer_room & (|free);

  logic [COUNT_W-1:0] insert_slot;

  assign insert_slot = take ? count - 1'b1 : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_W'(insert) - COUNT_W'(take);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic shift;
    logic load;

    assign shift = take & (behind[i] | free[i]);
    assign load = insert & (insert_slot == COUNT_W'(i));

    if (i < DEPTH - 1) begin : g_inner
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          slot_valid[i] <= 1'b0;
        end else if (load) begin
          slot_valid[i] <= 1'b1;
        end else if (shift) begin
          slot_valid[i] <= slot_valid[i+1];
        end
      end

      always_ff @(posedge clk) begin
        if (load) begin
          slot_id[i] <= insert_id;
          slot_set[i] <= insert_set;
          slot_tag[i] <= insert_tag;
          slot_mask[i] <= insert_mask;
          slot_hit[i] <= insert_hit;
        end else if (shift) begin
          slot_id[i] <= slot_id[i+1];
          slot_set[i] <= slot_set[i+1];
          slot_tag[i] <= slot_tag[i+1];
          slot_mask[i] <= woken[i+1];
          slot_hit[i] <= slot_hit[i+1];
        end else begin
          slot_mask[i] <= woken[i];
        end
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          slot_valid[i] <= 1'b0;
        end else if (load) begin
          slot_valid[i] <= 1'b1;
        end else if (shift) begin
          slot_valid[i] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (load) begin
          slot_id[i] <= insert_id;
          slot_set[i] <= insert_set;
          slot_tag[i] <= insert_tag;
          slot_mask[i] <= insert_mask;
          slot_hit[i] <= insert_hit;
        end else begin
          slot_mask[i] <= woken[i];
        end
      end
    end
  end

  // queued-answer register, two deep so that answers can leave every cycle
  logic [1:0]                 answer_valid;
  logic [1:0][SNOOP_ID_W-1:0] answer_id;
  logic [1:0][7:0]            answer_set;
  logic [1:0][35:0]           answer_tag;
  logic [1:0]                 answer_hit;
  logic                       answer_pop;
  logic                       answer_second;

  assign answer_room = ~answer_valid[1];
  assign answer_pop = answer_valid[0] & sq_ready;
  assign answer_second = answer_valid[0] & ~answer_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid[0] <= 1'b0;
      answer_valid[1] <= 1'b0;
    end else begin
      answer_valid[0] <= answer_valid[1] | take | answer_second;
      answer_valid[1] <= ~answer_pop & (answer_valid[1] | (answer_valid[0] & take));
    end
  end

  always_ff @(posedge clk) begin
    if (answer_pop || !answer_valid[0]) begin
      if (answer_valid[1]) begin
        answer_id[0] <= answer_id[1];
        answer_set[0] <= answer_set[1];
        answer_tag[0] <= answer_tag[1];
        answer_hit[0] <= answer_hit[1];
      end else begin
        answer_id[0] <= take_id;
        answer_set[0] <= take_set;
        answer_tag[0] <= take_tag;
        answer_hit[0] <= take_hit;
      end
    end
    if (take) begin
      answer_id[1] <= take_id;
      answer_set[1] <= take_set;
      answer_tag[1] <= take_tag;
      answer_hit[1] <= take_hit;
    end
  end

  assign sq_valid = answer_valid[0];
  assign sq_id = answer_id[0];
  assign sq_hit = answer_hit[0];

  // line check for a new snoop: queued snoops and waiting answers to the same line
  logic [DEPTH-1:0] same_line;

  always_comb begin
    line_busy = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      same_line[i] = slot_valid[i] & (slot_set[i] == insert_set) & (slot_tag[i] == insert_tag);
      line_busy = line_busy | same_line[i];
    end
    for (int i = 0; i < 2; i++) begin
      line_busy = line_busy | (answer_valid[i] & (answer_set[i] == insert_set) & (answer_tag[i] == insert_tag));
    end
  end

endmodule
