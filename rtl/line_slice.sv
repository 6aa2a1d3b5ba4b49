module line_slice
  import ftr_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [1:0]             scan_in,
  output logic [1:0]             scan_out,

  input  logic                   wr_valid,
  input  logic [ADDR_W-1:0]      wr_addr,
  input  logic [DOMAIN_W-1:0]    wr_domain,
  input  logic [EPOCH_W-1:0]     wr_epoch,
  input  logic                   wr_flag,
  output logic                   wr_credit,

  output logic                   rt_valid,
  input  logic                   rt_ready,
  output logic [DOMAIN_W-1:0]    rt_domain,
  output logic [EPOCH_W-1:0]     rt_epoch,

  output logic                   iw_valid,
  input  logic                   iw_ready,
  output logic [ADDR_W-1:0]      iw_addr,
  output logic [SLICE_TAG_W-1:0] iw_tag,
  output logic                   iw_flag,

  input  logic                   go_valid,
  input  logic [SLICE_TAG_W-1:0] go_tag,
  output logic                   go_credit,

  input  logic                   sn_valid,
  input  logic [ADDR_W-1:0]      sn_addr,
  input  logic [SNOOP_ID_W-1:0]  sn_id,

  output logic                   sr_valid,
  input  logic                   sr_ready,
  output logic [SNOOP_ID_W-1:0]  sr_id,

  output logic                   sq_valid,
  input  logic                   sq_ready,
  output logic [SNOOP_ID_W-1:0]  sq_id,
  output logic                   sq_hit,

  output logic                   err_go,
  output logic [10:0]            occupancy
);

  localparam int WRITE_BUFFER_DEPTH = 8;

  // scan chains are stitched in the flow
  assign scan_out = 2'b00;

  // local reset
  // the reset reaches several thousand flops across the partition, so it is registered at the port
  // and gets a whole cycle to fan out; the partition enters and leaves reset one cycle after the top
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  logic                   clear_valid;
  logic [SLICE_TAG_W-1:0] clear_tag;

  // pending vector
  logic                   alloc_valid;
  logic [7:0]             alloc_set;
  logic [1:0]             alloc_way;
  logic [7:0]             write_set;
  logic [3:0]             write_ways;
  logic [7:0]             snoop_set;
  logic                   snoop_any;
  logic [7:0]             compare_set;
  logic [3:0]             compare_ways;
  logic [SLICE_TAG_W-1:0] check_tag;
  logic                   check_pending;
  logic                   alloc_done;

  slice_pending u_pending (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .alloc_valid   (alloc_valid),
    .alloc_set     (alloc_set),
    .alloc_way     (alloc_way),
    .clear_valid   (clear_valid),
    .clear_tag     (clear_tag),
    .counted_valid (alloc_done),
    .write_set     (write_set),
    .write_ways    (write_ways),
    .snoop_set     (snoop_set),
    .snoop_any     (snoop_any),
    .compare_set   (compare_set),
    .compare_ways  (compare_ways),
    .go_tag        (check_tag),
    .go_pending    (check_pending),
    .occupancy     (occupancy)
  );

  // allocation and issue
  logic [35:0]         alloc_tag;
  logic [DOMAIN_W-1:0] alloc_domain;
  logic [EPOCH_W-1:0]  alloc_epoch;
  logic                alloc_flag;
  logic                buffer_room;

  slice_write u_write (
    .clk          (core_clk),
    .rst_n        (reset_n),
    .wr_valid     (wr_valid),
    .wr_addr      (wr_addr),
    .wr_domain    (wr_domain),
    .wr_epoch     (wr_epoch),
    .wr_flag      (wr_flag),
    .wr_credit    (wr_credit),
    .iw_valid     (iw_valid),
    .iw_ready     (iw_ready),
    .iw_addr      (iw_addr),
    .iw_tag       (iw_tag),
    .iw_flag      (iw_flag),
    .lookup_set   (write_set),
    .lookup_ways  (write_ways),
    .alloc_valid  (alloc_valid),
    .alloc_set    (alloc_set),
    .alloc_way    (alloc_way),
    .alloc_tag    (alloc_tag),
    .alloc_domain (alloc_domain),
    .alloc_epoch  (alloc_epoch),
    .alloc_flag   (alloc_flag),
    .buffer_room  (buffer_room),
    .alloc_done   (alloc_done),
    .clear_valid  (clear_valid),
    .clear_set    (clear_tag[9:2])
  );

  // entry writes, one buffer a bank so that snoops to one bank hold up no write to the other
  logic [1:0]             bank_room;
  logic [1:0]             drain_request;
  logic [1:0]             drain_way [2];
  logic [6:0]             drain_index [2];
  logic [63:0]            drain_word [2];
  logic [1:0]             drain_grant;
  logic [SLICE_TAG_W-1:0] go_buffer_tag;
  logic [1:0]             go_buffer_hits;
  logic [DOMAIN_W-1:0]    go_buffer_domains [2];
  logic [EPOCH_W-1:0]     go_buffer_epochs [2];
  logic                   go_buffer_hit;
  logic [DOMAIN_W-1:0]    go_buffer_domain;
  logic [EPOCH_W-1:0]     go_buffer_epoch;
  logic [7:0]             snoop_buffer_set;
  logic [35:0]            snoop_buffer_tag;
  logic [3:0]             snoop_buffer_held [2];
  logic [3:0]             snoop_buffer_match [2];

  assign buffer_room = bank_room[write_set[7]];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    slice_write_buffer #(
      .DEPTH (WRITE_BUFFER_DEPTH)
    ) u_buffer (
      .clk           (core_clk),
      .rst_n         (reset_n),
      .push          (alloc_valid & (alloc_set[7] == 1'(b))),
      .push_set      (alloc_set),
      .push_way      (alloc_way),
      .push_tag      (alloc_tag),
      .push_domain   (alloc_domain),
      .push_epoch    (alloc_epoch),
      .push_flag     (alloc_flag),
      .room          (bank_room[b]),
      .drain_request (drain_request[b]),
      .drain_way     (drain_way[b]),
      .drain_index   (drain_index[b]),
      .drain_word    (drain_word[b]),
      .drain_grant   (drain_grant[b]),
      .clear_valid   (clear_valid),
      .clear_tag     (clear_tag),
      .go_tag        (go_buffer_tag),
      .go_hit        (go_buffer_hits[b]),
      .go_domain     (go_buffer_domains[b]),
      .go_epoch      (go_buffer_epochs[b]),
      .snoop_set     (snoop_buffer_set),
      .snoop_tag     (snoop_buffer_tag),
      .snoop_held    (snoop_buffer_held[b]),
      .snoop_match   (snoop_buffer_match[b])
    );
  end

  // a buffer answers only for its own bank, so the two answers can be merged
  assign go_buffer_hit = |go_buffer_hits;
  assign go_buffer_domain = go_buffer_domains[0] | go_buffer_domains[1];
  assign go_buffer_epoch = go_buffer_epochs[0] | go_buffer_epochs[1];

  // GO path
  logic       go_read_request;
  logic       go_read_bank;
  logic [1:0] go_read_way;
  logic [6:0] go_read_index;
  logic       go_read_grant;
  logic [8:0] read_fields [8];

  slice_go u_go (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .go_valid      (go_valid),
    .go_tag        (go_tag),
    .go_credit     (go_credit),
    .rt_valid      (rt_valid),
    .rt_ready      (rt_ready),
    .rt_domain     (rt_domain),
    .rt_epoch      (rt_epoch),
    .err_go        (err_go),
    .buffer_tag    (go_buffer_tag),
    .buffer_hit    (go_buffer_hit),
    .buffer_domain (go_buffer_domain),
    .buffer_epoch  (go_buffer_epoch),
    .read_request  (go_read_request),
    .read_bank     (go_read_bank),
    .read_way      (go_read_way),
    .read_index    (go_read_index),
    .read_grant    (go_read_grant),
    .read_fields   (read_fields),
    .check_tag     (check_tag),
    .check_pending (check_pending),
    .clear_valid   (clear_valid),
    .clear_tag     (clear_tag)
  );

  // snoop path
  logic                  snoop_read_request;
  logic                  snoop_read_bank;
  logic [6:0]            snoop_read_index;
  logic [35:0]           read_tags [8];
  logic                  queue_insert;
  logic [SNOOP_ID_W-1:0] queue_id;
  logic [7:0]            queue_set;
  logic [35:0]           queue_tag;
  logic [3:0]            queue_mask;
  logic                  queue_hit;
  logic                  line_busy;

  slice_snoop u_snoop (
    .clk          (core_clk),
    .rst_n        (reset_n),
    .sn_valid     (sn_valid),
    .sn_addr      (sn_addr),
    .sn_id        (sn_id),
    .sr_valid     (sr_valid),
    .sr_ready     (sr_ready),
    .sr_id        (sr_id),
    .lookup_set   (snoop_set),
    .lookup_any   (snoop_any),
    .read_request (snoop_read_request),
    .read_bank    (snoop_read_bank),
    .read_index   (snoop_read_index),
    .read_tags    (read_tags),
    .compare_set  (compare_set),
    .compare_ways (compare_ways),
    .buffer_set   (snoop_buffer_set),
    .buffer_tag   (snoop_buffer_tag),
    .buffer_held  (snoop_buffer_held[0] | snoop_buffer_held[1]),
    .buffer_match (snoop_buffer_match[0] | snoop_buffer_match[1]),
    .clear_valid  (clear_valid),
    .clear_tag    (clear_tag),
    .queue_insert (queue_insert),
    .queue_id     (queue_id),
    .queue_set    (queue_set),
    .queue_tag    (queue_tag),
    .queue_mask   (queue_mask),
    .queue_hit    (queue_hit),
    .line_busy    (line_busy)
  );

  slice_snoop_queue u_queue (
    .clk         (core_clk),
    .rst_n       (reset_n),
    .insert      (queue_insert),
    .insert_id   (queue_id),
    .insert_set  (queue_set),
    .insert_tag  (queue_tag),
    .insert_mask (queue_mask),
    .insert_hit  (queue_hit),
    .line_busy   (line_busy),
    .clear_valid (clear_valid),
    .clear_tag   (clear_tag),
    .sq_valid    (sq_valid),
    .sq_ready    (sq_ready),
    .sq_id       (sq_id),
    .sq_hit      (sq_hit)
  );

  // bank arbitration: the snoop lookup always wins, and the bank's entry writes
  // and GO reads take turns when they want it together. The turn is settled
  // without the snoop, whose set lookup comes late and only masks the grants.
  logic [1:0] snoop_bank;
  logic       go_turn;
  logic       collide;
  logic       go_ahead;
  logic [1:0] drain_ahead;

  assign snoop_bank = {snoop_read_request & snoop_read_bank, snoop_read_request & ~snoop_read_bank};
  assign collide = go_read_request & drain_request[go_read_bank];
  assign go_ahead = go_read_request & (~collide | go_turn);
  assign go_read_grant = go_ahead & ~snoop_bank[go_read_bank];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign drain_ahead[b] = drain_request[b] & ~(collide & (go_read_bank == 1'(b)) & go_turn);
    assign drain_grant[b] = drain_ahead[b] & ~snoop_bank[b];
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      go_turn <= 1'b0;
    end else if (collide && !snoop_bank[go_read_bank]) begin
      go_turn <= ~go_turn;
    end
  end

  // macro array: bank b, way w is macro 4b+w
  for (genvar m = 0; m < 8; m++) begin : g_macro
    localparam int BANK = m / 4;
    localparam logic [1:0] WAY = 2'(m % 4);

    logic        go_bank;
    logic        go_here;
    logic        drain_here;
    logic        drain_write;
    logic        enable;
    logic [6:0]  index;
    logic [63:0] word;

    assign go_bank = go_ahead & (go_read_bank == 1'(BANK));
    assign go_here = go_bank & (go_read_way == WAY);
    assign drain_here = drain_ahead[BANK] & (drain_way[BANK] == WAY);
    assign drain_write = drain_here & ~snoop_bank[BANK];
    assign enable = snoop_bank[BANK] | go_here | drain_here;
    assign index = snoop_bank[BANK] ? snoop_read_index : (go_bank ? go_read_index : drain_index[BANK]);

    sram_128x64 u_sram (
      .clk   (core_clk),
      .ce    (enable),
      .we    (drain_write),
      .addr  (index),
      .wdata (drain_word[BANK]),
      .rdata (word)
    );

    assign read_tags[m] = word[35:0];
    assign read_fields[m] = word[44:36];
  end

endmodule
