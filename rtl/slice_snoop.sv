module slice_snoop
  import ftr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   sn_valid,
  input  logic [ADDR_W-1:0]      sn_addr,
  input  logic [SNOOP_ID_W-1:0]  sn_id,

  output logic                   sr_valid,
  input  logic                   sr_ready,
  output logic [SNOOP_ID_W-1:0]  sr_id,

  output logic [7:0]             lookup_set,
  input  logic                   lookup_any,
  output logic                   read_request,
  output logic                   read_bank,
  output logic [6:0]             read_index,

  input  logic [35:0]            read_tags [8],
  output logic [7:0]             compare_set,
  input  logic [3:0]             compare_ways,
  output logic [7:0]             buffer_set,
  output logic [35:0]            buffer_tag,
  input  logic [3:0]             buffer_held,
  input  logic [3:0]             buffer_match,

  input  logic                   clear_valid,
  input  logic [SLICE_TAG_W-1:0] clear_tag,

  output logic                   queue_insert,
  output logic [SNOOP_ID_W-1:0]  queue_id,
  output logic [7:0]             queue_set,
  output logic [35:0]            queue_tag,
  output logic [3:0]             queue_mask,
  output logic                   queue_hit,
  input  logic                   line_busy
);

  // snoop register
  logic                  input_valid;
  logic [ADDR_W-1:0]     input_addr;
  logic [SNOOP_ID_W-1:0] input_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= sn_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_addr <= sn_addr;
    input_id <= sn_id;
  end

  // set read, skipped when no way of the set is pending
  logic [7:0] input_set;

  assign input_set = addr_set(input_addr);
  assign lookup_set = input_set;
  assign read_request = input_valid & lookup_any;
  assign read_bank = input_set[7];
  assign read_index = input_set[6:0];

  logic                  compare_valid;
  logic [SNOOP_ID_W-1:0] compare_id;
  logic [35:0]           compare_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_id <= input_id;
    compare_set <= input_set;
    compare_tag <= input_addr[ADDR_W-1:10];
  end

  // compare against the macro word, or the write buffer while the entry waits there.
  // The pending ways are read from the vector in this cycle, less the GO clear that
  // reaches the vector at the coming edge.
  logic [3:0] compare_cleared;
  logic [3:0] compare_pending;
  logic [3:0] macro_match;
  logic [3:0] line_match;
  logic [3:0] wait_mask;

  assign buffer_set = compare_set;
  assign buffer_tag = compare_tag;
  assign compare_cleared = clear_valid && clear_tag[9:2] == compare_set ? 4'b1 << clear_tag[1:0] : 4'b0;
  assign compare_pending = compare_ways & ~compare_cleared;

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign macro_match[w] = read_tags[{compare_set[7], 2'(w)}] == compare_tag;
  end

  assign line_match = (buffer_held & buffer_match) | (~buffer_held & macro_match);
  assign wait_mask = compare_pending & line_match;

  logic                  respond_valid;
  logic [SNOOP_ID_W-1:0] respond_id;
  logic [7:0]            respond_set;
  logic [35:0]           respond_tag;
  logic [3:0]            respond_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      respond_valid <= 1'b0;
    end else begin
      respond_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    respond_id <= compare_id;
    respond_set <= compare_set;
    respond_tag <= compare_tag;
    respond_mask <= wait_mask;
  end

  // respond at once, or queue behind a pending write or an earlier snoop to the line
  logic [3:0] respond_cleared;
  logic [3:0] own_mask;
  logic       answer;

  assign respond_cleared = clear_valid && clear_tag[9:2] == respond_set ? 4'b1 << clear_tag[1:0] : 4'b0;
  assign own_mask = respond_mask & ~respond_cleared;
  assign queue_insert = respond_valid & ((|own_mask) | line_busy);
  assign queue_id = respond_id;
  assign queue_set = respond_set;
  assign queue_tag = respond_tag;
  assign queue_mask = own_mask;
  assign queue_hit = |own_mask;
  assign answer = respond_valid & ~queue_insert;

  logic sr_pop;

  assign sr_pop = sr_valid & sr_ready;

  slice_fifo #(
    .WIDTH (SNOOP_ID_W),
    .DEPTH (SNOOP_QUEUE_DEPTH)
  ) u_answer (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (answer),
    .push_data  (respond_id),
    .pop        (sr_pop),
    .head_valid (sr_valid),
    .head_data  (sr_id),
    .filled     ()
  );

endmodule
