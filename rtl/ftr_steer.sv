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
  input  logic [1:0]                   fr_slice,
  input  logic [ADDR_W-1:0]            fr_addr,
  input  logic [DOMAIN_W-1:0]          fr_domain,
  input  logic [EPOCH_W-1:0]           fr_epoch,
  output logic [3:0]                   fr_done,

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
  localparam int OLDER_W = 3;

  logic [3:0][CREDIT_W-1:0] credit_count;
  logic [3:0][CREDIT_W-1:0] credit_next;
  logic [3:0]               credit_ok;

  logic [3:0][ENTRY_W-1:0]  head_entry;
  logic [3:0][ENTRY_W-1:0]  tail_entry;
  logic [3:0]               head_valid;
  logic [3:0]               tail_valid;
  logic [3:0][AGE_W-1:0]    head_age;
  logic [3:0][AGE_W-1:0]    tail_age;
  logic [3:0]               head_aged;
  logic [3:0]               tail_aged;
  logic [3:0][OLDER_W-1:0]  head_older;
  logic [3:0][OLDER_W-1:0]  tail_older;

  logic [7:0]               slot_valid;
  logic [7:0][DOMAIN_W-1:0] slot_domain;
  logic [7:0][OLDER_W-1:0]  slot_older;
  logic [7:0]               slot_aged;
  logic [7:0][OLDER_W-1:0]  slot_older_next;
  logic [7:0][3:0]          slot_match;
  logic [7:0]               slot_held;
  logic [7:0]               eligible;
  logic [3:0]               release_held;
  logic [7:0]               release_match;
  logic [OLDER_W-1:0]       release_older;
  logic                     release_free;
  logic [2:0]               release_slot;

  logic                     pick_valid;
  logic [1:0]               pick_slice;
  logic                     pick_tail;
  logic [3:0][ENTRY_W-1:0]  pick_entry;
  logic                     pick_aged;
  logic                     pick_free;
  logic                     pick_yields;
  logic [3:0]               head_yields;
  logic [3:0]               tail_yields;
  logic                     pick_urgent;
  logic                     pick_credit;
  logic [7:0]               pick_mask;
  logic                     stay_found;
  logic [2:0]               stay_slot;
  logic                     moved_found;
  logic [2:0]               moved_slot;
  logic                     pick_valid_next;
  logic [2:0]               pick_slot_next;

  logic                     stalled;
  logic                     aged_go;
  logic                     aged_holds;
  logic                     plain_go;
  logic                     flag_go;
  logic [3:0]               flag_grant;

  logic [3:0]               push;
  logic [3:0]               pop_head;
  logic [3:0]               pop_tail;
  logic [3:0]               head_loads;
  logic [3:0]               tail_loads;
  logic [ENTRY_W-1:0]       release_entry;

  // first slot of a mask, aged slots first, heads (slots 0 to 3) ahead of tails
  function automatic logic [3:0] first_slot(input logic [7:0] mask, input logic [7:0] aged);
    logic [7:0] choice;
    first_slot = '0;
    choice = |(mask & aged) ? mask & aged : mask;
    for (int i = 7; i >= 0; i--) begin
      if (choice[i]) begin
        first_slot = {1'b1, 3'(i)};
      end
    end
  endfunction

  // slots 0 to 3 are the buffer heads of slices 0 to 3, slots 4 to 7 their tails
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_valid[s] = head_valid[s];
      slot_valid[s + 4] = tail_valid[s];
      slot_domain[s] = head_entry[s][EPOCH_W +: DOMAIN_W];
      slot_domain[s + 4] = tail_entry[s][EPOCH_W +: DOMAIN_W];
      slot_older[s] = head_older[s];
      slot_older[s + 4] = tail_older[s];
      slot_aged[s] = head_aged[s];
      slot_aged[s + 4] = tail_aged[s];
    end
  end

  // flags that can be picked, from registers only
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int t = 0; t < 4; t++) begin
        slot_match[i][t] = slot_domain[i] == flag_domain[t];
      end
      slot_held[i] = |(slot_match[i] & flag_holding);
      // an aged flag is picked without a credit and takes the slice's next one, because a credit
      // that comes back for one cycle at a time would otherwise go to plain writes for ever
      eligible[i] = slot_valid[i] && slot_older[i] == '0 && !slot_held[i] &&
                    !flag_holding[i % 4] && (credit_ok[i % 4] || slot_aged[i]);
    end
  end

  // a pushed flag counts the buffered flags of its domain as older. Each count goes down in the
  // cycle after one of them enters, when the flag bits of its slice show the domain
  always_comb begin
    release_older = '0;
    for (int i = 0; i < 8; i++) begin
      release_match[i] = slot_valid[i] && slot_domain[i] == fr_domain;
      release_older = release_older + OLDER_W'(release_match[i]);
      slot_older_next[i] = slot_older[i];
      if (|(fr_done & slot_match[i]) && slot_older[i] != '0) begin
        slot_older_next[i] = slot_older[i] - 1'b1;
      end
    end
    for (int t = 0; t < 4; t++) begin
      release_held[t] = flag_holding[t] && flag_domain[t] == fr_domain;
    end
  end

  // a flag released in this cycle can be picked for the next one when nothing older is eligible
  assign release_free = |push && release_older == '0 && !(|release_held) &&
                        !flag_holding[fr_slice] && credit_ok[fr_slice];
  assign release_slot = {head_valid[fr_slice], fr_slice};

  // the next pick is formed twice, for a cycle in which the picked flag stays and for one in
  // which it enters and its slice will hold a flag. The late flag decision only selects one
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pick_mask[i] = !(pick_valid && 2'(i % 4) == pick_slice);
    end
    {stay_found, stay_slot} = first_slot(eligible, slot_aged);
    {moved_found, moved_slot} = first_slot(eligible & pick_mask, slot_aged);
    if (!stay_found) begin
      stay_found = release_free;
      stay_slot = release_slot;
    end
    if (!moved_found) begin
      moved_found = release_free && fr_slice != pick_slice;
      moved_slot = release_slot;
    end
    pick_valid_next = flag_go ? moved_found : stay_found;
    pick_slot_next = flag_go ? moved_slot : stay_slot;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_slice <= '0;
      pick_tail <= 1'b0;
    end else begin
      pick_valid <= pick_valid_next;
      pick_slice <= pick_slot_next[1:0];
      pick_tail <= pick_slot_next[2];
    end
  end

  // the engine's skid entry behind is_* can hold a flag that skipped the queue, or a write to a
  // released flag's line, both older than the released flag, and the top does not see it. The skid
  // fills only while is_* waits, so released flags stay out in the cycle after is_* waits, and
  // while a flag is on is_*. They also stay out in the cycle after such a flag enters, when its
  // slice does not yet show its domain
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stalled <= 1'b0;
    end else begin
      stalled <= is_valid && (!is_ready || is_flag);
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      pick_entry[s] = pick_tail ? tail_entry[s] : head_entry[s];
    end
  end

  assign pick_aged = pick_tail ? tail_aged[pick_slice] : head_aged[pick_slice];
  assign pick_free = pick_valid && !stalled && !(is_valid && is_flag);
  assign pick_credit = credit_ok[pick_slice];

  // An aged flag still yields to a plain write to its own line waiting at the engine, because that
  // write may be older and per-line order must hold. Every buffered line is compared on its own and
  // the pick selects one bit, because a 46-bit select ahead of the compare was too slow.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      head_yields[s] = is_addr == head_entry[s][ENTRY_W-1 -: ADDR_W];
      tail_yields[s] = is_addr == tail_entry[s][ENTRY_W-1 -: ADDR_W];
    end
  end

  // A line on is_* can only match a flag of its own slice, so each slice's outcome comes from its
  // own two compares and its inputs are steered from logic near its pins.
  logic [3:0] slice_yields;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slice_yields[s] = is_valid && is_slice == 2'(s) && pick_slice == 2'(s) &&
                        (pick_tail ? tail_yields[s] : head_yields[s]);
    end
  end

  assign pick_yields = |slice_yields;

  // The steering is worked out for both outcomes of the line compare, which arrives last, and the
  // compare only selects between them. Index 0 is a flag whose line is not on is_*, index 1 one
  // that yields to it.
  // an aged flag that can't enter holds back nothing, and an aged flag that can go holds back the
  // plain write of every slice, so that at most one write enters the slices a cycle
  logic       urgent_clear;
  logic [1:0] urgent_either;
  logic [1:0] aged_go_either;
  logic [1:0] aged_holds_either;
  logic [1:0] is_ready_either;
  logic [1:0] plain_go_either;
  logic [1:0] flag_go_either;
  logic [1:0][3:0] wr_valid_either;
  logic [1:0][3:0] wr_flag_either;

  assign urgent_clear = pick_aged && pick_free;

  always_comb begin
    for (int y = 0; y < 2; y++) begin
      urgent_either[y] = (y == 0) && urgent_clear;
      aged_go_either[y] = urgent_either[y] && pick_credit;
      aged_holds_either[y] = urgent_either[y] && pick_slice == is_slice;
      is_ready_either[y] = credit_ok[is_slice] && !aged_go_either[y] && !aged_holds_either[y] &&
                           (!is_flag || !flag_holding[is_slice]);
      plain_go_either[y] = is_valid && is_ready_either[y];
      flag_go_either[y] = pick_free && pick_credit && (urgent_either[y] || !plain_go_either[y]);
      for (int s = 0; s < 4; s++) begin
        wr_valid_either[y][s] = (plain_go_either[y] && is_slice == 2'(s)) || (flag_go_either[y] && pick_slice == 2'(s));
        wr_flag_either[y][s] = (flag_go_either[y] && pick_slice == 2'(s)) || (plain_go_either[y] && is_slice == 2'(s) && is_flag);
      end
    end
  end

  assign pick_urgent = urgent_either[pick_yields];
  assign aged_go = aged_go_either[pick_yields];
  assign aged_holds = aged_holds_either[pick_yields];
  assign is_ready = is_ready_either[pick_yields];
  assign plain_go = plain_go_either[pick_yields];
  assign flag_go = flag_go_either[pick_yields];

  // writes toward the slices. The address select leaves out the line compare, because a flag that
  // yields has the line of the write on is_*, and only the domain and epoch wait for it.
  // a flag from the engine's plain path is steered like a plain write
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      flag_grant[s] = flag_go && pick_slice == 2'(s);
      // A flag that yields does so to a write of its own slice, which then enters in its place on
      // the same credit, so wr_valid is the same in both outcomes and leaves the compare out.
      // wr_flag and the domain and epoch bits differ, and their slice inputs have the time for it.
      wr_valid[s] = wr_valid_either[0][s];
      wr_flag[s] = wr_flag_either[slice_yields[s]][s];
      if (!is_valid || is_slice != 2'(s) || (urgent_clear && pick_slice == 2'(s))) begin
        wr_addr[s] = pick_entry[s][ENTRY_W-1 -: ADDR_W];
      end else begin
        wr_addr[s] = is_addr;
      end
      if (!is_valid || is_slice != 2'(s) || (urgent_clear && !slice_yields[s] && pick_slice == 2'(s))) begin
        {wr_domain[s], wr_epoch[s]} = pick_entry[s][DOMAIN_W + EPOCH_W - 1:0];
      end else begin
        wr_domain[s] = is_domain;
        wr_epoch[s] = is_epoch;
      end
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

  // released flag in its slice, for the engine's release count and its slice's release credit
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fr_done <= '0;
    end else begin
      fr_done <= flag_grant;
    end
  end

  // release buffers
  // the engine sends a slice at most as many released flags as its buffer has entries, through a
  // credit for each entry that fr_done gives back, so every released flag is taken
  assign release_entry = {fr_addr, fr_domain, fr_epoch};

  for (genvar s = 0; s < 4; s++) begin : g_release
    logic head_gated_clk;
    logic tail_gated_clk;
    logic [ENTRY_W-1:0] head_data;
    logic [ENTRY_W-1:0] tail_data;
    logic [AGE_W-1:0]   head_age_next;
    logic [AGE_W-1:0]   tail_age_next;

    // a push finds the tail empty, since the engine holds the credit of the pushed flag's entry
    assign push[s] = fr_valid && fr_slice == 2'(s);
    assign pop_head[s] = flag_grant[s] && !pick_tail;
    assign pop_tail[s] = flag_grant[s] && pick_tail;

    assign head_loads[s] = (pop_head[s] && tail_valid[s]) || (push[s] && (!head_valid[s] || pop_head[s]));
    assign tail_loads[s] = push[s] && head_valid[s] && !pop_head[s];

    // ages saturate at the limit
    always_comb begin
      if (pop_head[s] && tail_valid[s]) begin
        head_age_next = tail_age[s] + AGE_W'(tail_age[s] != AGE_W'(FLAG_AGE_LIMIT));
      end else if (head_loads[s]) begin
        head_age_next = '0;
      end else if (head_valid[s] && !head_aged[s]) begin
        head_age_next = head_age[s] + 1'b1;
      end else begin
        head_age_next = head_age[s];
      end

      if (tail_loads[s]) begin
        tail_age_next = '0;
      end else if (tail_valid[s] && !tail_aged[s]) begin
        tail_age_next = tail_age[s] + 1'b1;
      end else begin
        tail_age_next = tail_age[s];
      end
    end

    clock_gate u_head_gate (
      .clk         (core_clk),
      .enable      (head_loads[s]),
      .test_enable (scan_en),
      .gated_clk   (head_gated_clk)
    );

    clock_gate u_tail_gate (
      .clk         (core_clk),
      .enable      (tail_loads[s]),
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
        tail_aged[s] <= 1'b0;
        head_older[s] <= '0;
        tail_older[s] <= '0;
      end else begin
        if (pop_head[s]) begin
          head_valid[s] <= tail_valid[s] || push[s];
          tail_valid[s] <= 1'b0;
        end else if (pop_tail[s]) begin
          tail_valid[s] <= 1'b0;
        end else if (push[s]) begin
          head_valid[s] <= 1'b1;
          tail_valid[s] <= head_valid[s];
        end

        head_age[s] <= head_age_next;
        head_aged[s] <= head_age_next == AGE_W'(FLAG_AGE_LIMIT);
        tail_age[s] <= tail_age_next;
        tail_aged[s] <= tail_age_next == AGE_W'(FLAG_AGE_LIMIT);

        if (pop_head[s] && tail_valid[s]) begin
          head_older[s] <= slot_older_next[s + 4];
        end else if (head_loads[s]) begin
          head_older[s] <= release_older;
        end else begin
          head_older[s] <= slot_older_next[s];
        end

        if (tail_loads[s]) begin
          tail_older[s] <= release_older;
        end else begin
          tail_older[s] <= slot_older_next[s + 4];
        end
      end
    end
  end

endmodule
