module ftr_steer
  import ftr_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         is_valid,
  output logic                         is_ready,
  input  logic [1:0]                   is_slice,
  input  logic [ADDR_W-1:0]            is_addr,
  input  logic [DOMAIN_W-1:0]          is_domain,
  input  logic [EPOCH_W-1:0]           is_epoch,
  input  logic                         is_flag,

  input  logic                         fr_valid,
  output logic                         fr_ready,
  input  logic [1:0]                   fr_slice,
  input  logic [ADDR_W-1:0]            fr_addr,
  input  logic [DOMAIN_W-1:0]          fr_domain,
  input  logic [EPOCH_W-1:0]           fr_epoch,
  output logic                         fr_done,

  output logic [3:0]                   wr_valid,
  output logic [3:0][ADDR_W-1:0]       wr_addr,
  output logic [3:0][DOMAIN_W-1:0]     wr_domain,
  output logic [3:0][EPOCH_W-1:0]      wr_epoch,
  output logic [3:0]                   wr_flag,
  input  logic [3:0]                   wr_credit,

  input  logic [3:0]                   flag_holding,
  input  logic [3:0][DOMAIN_W-1:0]     flag_domain
);

  localparam int ENTRY_W = ADDR_W + DOMAIN_W + EPOCH_W;
  localparam int AGE_W = $clog2(FLAG_AGE_LIMIT + 1);
  localparam int CREDIT_W = $clog2(WR_CREDITS + 1);

  logic [3:0][CREDIT_W-1:0] credit_count;
  logic [3:0][CREDIT_W-1:0] credit_next;
  logic [3:0]               credit_ok;

  logic [3:0][ENTRY_W-1:0]  head_entry;
  logic [3:0]               head_valid;
  logic [3:0]               tail_valid;
  logic [3:0][AGE_W-1:0]    head_age;
  logic [3:0][AGE_W-1:0]    tail_age;
  logic [3:0]               head_aged;

  logic [7:0][1:0]          order_slice;
  logic [7:0]               order_valid;
  logic [7:0][1:0]          order_slice_next;
  logic [7:0]               order_valid_next;
  logic [1:0]               next_slice;
  logic                     next_valid;
  logic                     next_aged;
  logic                     next_yields;
  logic                     next_urgent;
  logic                     next_credit;
  logic                     next_free;
  logic                     stalled;
  logic [3:0]               head_blocked;
  logic [3:0]               head_loads;
  logic [3:0][ENTRY_W-1:0]  tail_entry;
  logic                     aged_go;
  logic                     aged_holds;
  logic                     plain_go;
  logic                     flag_go;
  logic [3:0]               flag_grant;

  logic [3:0]               push;
  logic [3:0]               pop;
  logic [ENTRY_W-1:0]       release_entry;

  // flags enter the slices in release order, so the next one is always the
  // head of its slice's buffer
  assign next_slice = order_slice[0];
  assign next_valid = order_valid[0];
  assign next_aged = head_aged[next_slice];

  // domain check, registered: each buffer head as it will be after this edge, against the flags
  // that the slices will hold after it. A flag that leaves east at this edge is still counted, which
  // only delays the next flag of its domain by a cycle
  logic [3:0][DOMAIN_W-1:0] head_domain_next;
  logic [DOMAIN_W-1:0]      entering_domain;
  logic                     entering;

  assign entering = flag_go || (plain_go && is_flag);
  assign entering_domain = flag_go ? head_entry[next_slice][EPOCH_W +: DOMAIN_W] : is_domain;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (head_loads[s] && tail_valid[s]) begin
        head_domain_next[s] = tail_entry[s][EPOCH_W +: DOMAIN_W];
      end else if (head_loads[s]) begin
        head_domain_next[s] = fr_domain;
      end else begin
        head_domain_next[s] = head_entry[s][EPOCH_W +: DOMAIN_W];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_blocked <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        head_blocked[s] <= entering && entering_domain == head_domain_next[s];
        for (int t = 0; t < 4; t++) begin
          if (flag_holding[t] && flag_domain[t] == head_domain_next[s]) begin
            head_blocked[s] <= 1'b1;
          end
        end
      end
    end
  end

  // the engine's skid entry behind is_* can hold a flag that skipped the queue, or a write to a
  // released flag's line, both older than the released flag, and the top does not see it. The skid
  // fills only while is_* waits, so released flags stay out in the cycle after is_* waits, and
  // while a flag is on is_*
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stalled <= 1'b0;
    end else begin
      stalled <= is_valid && !is_ready;
    end
  end

  assign next_free = !flag_holding[next_slice] && !head_blocked[next_slice] && !stalled &&
                     !(is_valid && is_flag);

  // an aged flag still yields to a plain write to its own line waiting at the
  // engine, because that write may be older and per-line order must hold
  assign next_yields = is_valid && is_addr == head_entry[next_slice][ENTRY_W-1 -: ADDR_W];
  // an aged flag that can't enter holds back nothing
  assign next_urgent = next_aged && !next_yields && next_free;
  assign next_credit = credit_ok[next_slice] && next_free;

  // an aged flag that can go holds back the plain write of every slice, so
  // that at most one write enters the slices a cycle
  assign aged_go = next_valid && next_urgent && next_credit;
  assign aged_holds = next_valid && next_urgent && next_slice == is_slice;
  assign is_ready = credit_ok[is_slice] && !aged_go && !aged_holds && (!is_flag || !flag_holding[is_slice]);
  assign plain_go = is_valid && is_ready;
  assign flag_go = next_valid && next_credit && (next_urgent || !plain_go);

  // writes toward the slices; the data select leaves out the flag decision,
  // so that the wide multiplexers hang only on engine and local registers.
  // a flag from the engine's plain path is steered like a plain write
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      flag_grant[s] = flag_go && next_slice == 2'(s);
      wr_valid[s] = (plain_go && is_slice == 2'(s)) || flag_grant[s];
      wr_flag[s] = flag_grant[s] || (plain_go && is_slice == 2'(s) && is_flag);
      if (!is_valid || is_slice != 2'(s) || (next_valid && next_urgent && next_slice == 2'(s))) begin
        {wr_addr[s], wr_domain[s], wr_epoch[s]} = head_entry[s];
      end else begin
        wr_addr[s] = is_addr;
        wr_domain[s] = is_domain;
        wr_epoch[s] = is_epoch;
      end
    end
  end

  // release order, one slot for each buffered flag
  always_comb begin
    logic previous;
    if (flag_go) begin
      order_slice_next = {2'b00, order_slice[7:1]};
      order_valid_next = {1'b0, order_valid[7:1]};
    end else begin
      order_slice_next = order_slice;
      order_valid_next = order_valid;
    end
    previous = 1'b1;
    for (int i = 0; i < 8; i++) begin
      if (|push && previous && !order_valid_next[i]) begin
        order_slice_next[i] = fr_slice;
        order_valid_next[i] = 1'b1;
        previous = 1'b0;
      end else begin
        previous = order_valid_next[i];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      order_slice <= '0;
      order_valid <= '0;
    end else begin
      order_slice <= order_slice_next;
      order_valid <= order_valid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n) begin
        credit_count[s] <= CREDIT_W'(WR_CREDITS);
        credit_ok[s] <= 1'b1;
      end else begin
        credit_count[s] <= credit_next[s];
        credit_ok[s] <= credit_next[s] != '0;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      credit_next[s] = credit_count[s] - CREDIT_W'(wr_valid[s]) + CREDIT_W'(wr_credit[s]);
    end
  end

  // released flag in its slice, for the engine's release count
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fr_done <= 1'b0;
    end else begin
      fr_done <= flag_go;
    end
  end

  // release buffers
  assign fr_ready = !tail_valid[fr_slice];
  assign release_entry = {fr_addr, fr_domain, fr_epoch};

  for (genvar s = 0; s < 4; s++) begin : g_release
    logic head_load;
    logic tail_load;
    logic head_gated_clk;
    logic tail_gated_clk;
    logic [ENTRY_W-1:0] head_data;
    logic [ENTRY_W-1:0] tail_data;
    logic [AGE_W-1:0]   head_age_next;

    assign push[s] = fr_valid && fr_ready && fr_slice == 2'(s);
    assign pop[s] = flag_grant[s];

    assign head_load = (pop[s] && tail_valid[s]) || (push[s] && (!head_valid[s] || pop[s]));
    assign head_loads[s] = head_load;
    assign tail_load = push[s] && head_valid[s] && (tail_valid[s] || !pop[s]);

    // ages saturate at the limit
    always_comb begin
      if (pop[s] && tail_valid[s]) begin
        head_age_next = tail_age[s] + AGE_W'(tail_age[s] != AGE_W'(FLAG_AGE_LIMIT));
      end else if (head_load) begin
        head_age_next = '0;
      end else if (head_valid[s] && !head_aged[s]) begin
        head_age_next = head_age[s] + 1'b1;
      end else begin
        head_age_next = head_age[s];
      end
    end

    clock_gate u_head_gate (
      .clk         (core_clk),
      .enable      (head_load),
      .test_enable (scan_en),
      .gated_clk   (head_gated_clk)
    );

    clock_gate u_tail_gate (
      .clk         (core_clk),
      .enable      (tail_load),
      .test_enable (scan_en),
      .gated_clk   (tail_gated_clk)
    );

    // a head that loads while the tail holds an entry always takes the tail
    always_ff @(posedge head_gated_clk) begin
      if (tail_valid[s]) begin
        head_data <= tail_data;
      end else begin
        head_data <= release_entry;
      end
    end

    always_ff @(posedge tail_gated_clk) begin
      tail_data <= release_entry;
    end

    assign head_entry[s] = head_data;
    assign tail_entry[s] = tail_data;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        head_valid[s] <= 1'b0;
        tail_valid[s] <= 1'b0;
        head_age[s] <= '0;
        head_aged[s] <= 1'b0;
        tail_age[s] <= '0;
      end else begin
        if (pop[s]) begin
          head_valid[s] <= tail_valid[s] || push[s];
          tail_valid[s] <= tail_valid[s] && push[s];
        end else if (push[s]) begin
          head_valid[s] <= 1'b1;
          tail_valid[s] <= head_valid[s];
        end

        head_age[s] <= head_age_next;
        head_aged[s] <= head_age_next == AGE_W'(FLAG_AGE_LIMIT);

        if (tail_load) begin
          tail_age[s] <= '0;
        end else if (tail_valid[s] && tail_age[s] != AGE_W'(FLAG_AGE_LIMIT)) begin
          tail_age[s] <= tail_age[s] + 1'b1;
        end
      end
    end
  end

endmodule
