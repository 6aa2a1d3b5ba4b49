module epoch_engine
  import ftr_pkg::*;
(
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [1:0]          scan_in,
  output logic [1:0]          scan_out,
  input  logic                desc_valid,
  output logic                desc_ready,
  input  logic [63:0]         desc_data,
  output logic                fc_valid,
  input  logic                fc_ready,
  output logic [DOMAIN_W-1:0] fc_domain,
  output logic [EPOCH_W-1:0]  fc_epoch,
  output logic                is_valid,
  input  logic                is_ready,
  output logic [1:0]          is_slice,
  output logic [ADDR_W-1:0]   is_addr,
  output logic [DOMAIN_W-1:0] is_domain,
  output logic [EPOCH_W-1:0]  is_epoch,
  output logic                is_flag,
  output logic                fr_valid,
  output logic [1:0]          fr_slice,
  output logic [ADDR_W-1:0]   fr_addr,
  output logic [DOMAIN_W-1:0] fr_domain,
  output logic [EPOCH_W-1:0]  fr_epoch,
  input  logic [3:0]          fr_done,
  input  logic                flag_inside,
  input  logic                rt_valid,
  input  logic [DOMAIN_W-1:0] rt_domain,
  input  logic [EPOCH_W-1:0]  rt_epoch,
  output logic                err_desc_type,
  output logic                err_desc_bits,
  input  logic [DOMAIN_W-1:0] query_domain,
  output logic [9:0]          query_state
);

  localparam int DOMAINS = 1 << DOMAIN_W;
  localparam int SLOTS = 1 << EPOCH_W;
  localparam int COUNT_W = 16;

  // scan chains are stitched in the flow
  assign scan_out = 2'b00;

  // local reset
  // the reset reaches several thousand flops across the partition, so it is registered at the port
  // and gets a whole cycle to fan out; the partition enters and leaves reset one cycle after the top
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // per-domain state
  logic [DOMAINS-1:0][EPOCH_W-1:0] tail;
  logic [DOMAINS-1:0][EPOCH_W-1:0] head;
  logic [DOMAINS-1:0][EPOCH_W-1:0] unreported;
  logic [DOMAINS-1:0][EPOCH_W-1:0] due;
  logic [DOMAINS-1:0]              bypass_open;
  logic [DOMAINS-1:0][SLOTS-1:0]   balanced;
  logic [DOMAINS-1:0]              fence_blocked;

  // count macro zeroing after reset
  logic                zero_done;
  logic [DOMAIN_W-1:0] zero_index;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      zero_done <= 1'b0;
      zero_index <= '0;
    end else if (!zero_done) begin
      zero_index <= zero_index + 1'b1;
      zero_done <= &zero_index;
    end
  end

  // west input register and skid
  logic        in_valid;
  logic [63:0] in_data;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_valid_next;
  logic        desc_fire;
  logic        in_free;
  logic        accept;

  assign desc_fire = desc_valid && desc_ready;
  assign in_free = !in_valid || accept;
  assign skid_valid_next = skid_valid ? !in_free : desc_fire && !in_free;

  // the port registers take the reset input directly, so that no descriptor is taken in the first
  // cycle of a reset
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      skid_valid <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      if (in_free) begin
        in_valid <= skid_valid || desc_fire;
      end
      skid_valid <= skid_valid_next;
      desc_ready <= zero_done && !skid_valid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (in_free) begin
      in_data <= skid_valid ? skid_data : desc_data;
    end
    if (!skid_valid) begin
      skid_data <= desc_data;
    end
  end

  // descriptor decode
  logic [ADDR_W-1:0]   in_addr;
  logic [DOMAIN_W-1:0] in_domain;
  logic [1:0]          in_type;
  logic                in_bad_type;
  logic                in_bad_bits;
  logic                in_good;
  logic                in_plain;
  logic                in_flag;
  logic                in_fence;
  logic [EPOCH_W-1:0]  in_tail;
  logic                flag_full;
  logic                flag_releasing;
  logic                in_bypass;
  logic                in_queue;
  logic                is_skid_valid;
  logic                is_skid_flag;
  logic                count_accept;

  assign in_addr = in_data[45:0];
  assign in_domain = in_data[52:46];
  assign in_type = in_data[54:53];
  assign in_bad_type = in_type == 2'd3;
  assign in_bad_bits = |in_data[63:55];
  assign in_good = !in_bad_type && !in_bad_bits;
  assign in_plain = in_good && in_type == TYPE_PLAIN;
  assign in_flag = in_good && in_type == TYPE_FLAG;
  assign in_fence = in_good && in_type == TYPE_FENCE;
  assign in_tail = tail[in_domain];

  // a flag that is free on arrival goes out with the plain writes. the release count and the
  // flags in the slices and on is_* stand in for per-domain checks, so that no flag overtakes
  // one of its domain in the top and a bypass rarely waits for a slice
  assign in_bypass = in_flag && bypass_open[in_domain] && !flag_releasing && !flag_inside &&
                     !(is_valid && is_flag) && !(is_skid_valid && is_skid_flag);
  assign in_queue = in_flag && !in_bypass;

  // a bad descriptor is taken and dropped
  assign accept = in_valid && (!in_good ||
                               ((in_plain || in_bypass) && !is_skid_valid) ||
                               (in_queue && !flag_full) ||
                               (in_fence && !fence_blocked[in_domain]));
  assign count_accept = accept && (in_plain || in_flag);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      err_desc_type <= 1'b0;
      err_desc_bits <= 1'b0;
    end else begin
      err_desc_type <= accept && in_bad_type;
      err_desc_bits <= accept && in_bad_bits;
    end
  end

  // issued write output and skid
  logic                is_take;
  logic                plain_accept;
  logic [1:0]          in_slice;
  logic [1:0]          is_skid_slice;
  logic [ADDR_W-1:0]   is_skid_addr;
  logic [DOMAIN_W-1:0] is_skid_domain;
  logic [EPOCH_W-1:0]  is_skid_epoch;

  assign is_take = is_valid && is_ready;
  assign plain_accept = accept && (in_plain || in_bypass);
  assign in_slice = addr_slice(in_addr);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      is_valid <= 1'b0;
      is_skid_valid <= 1'b0;
    end else if (!is_valid || is_take) begin
      is_valid <= is_skid_valid || plain_accept;
      is_skid_valid <= 1'b0;
    end else if (plain_accept) begin
      is_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!is_valid || is_take) begin
      if (is_skid_valid) begin
        is_slice <= is_skid_slice;
        is_addr <= is_skid_addr;
        is_domain <= is_skid_domain;
        is_epoch <= is_skid_epoch;
        is_flag <= is_skid_flag;
      end else begin
        is_slice <= in_slice;
        is_addr <= in_addr;
        is_domain <= in_domain;
        is_epoch <= in_tail;
        is_flag <= in_flag;
      end
    end
    if (!is_skid_valid) begin
      is_skid_slice <= in_slice;
      is_skid_addr <= in_addr;
      is_skid_domain <= in_domain;
      is_skid_epoch <= in_tail;
      is_skid_flag <= in_flag;
    end
  end

  // issue count pipeline
  logic                      issue_valid;
  logic [DOMAIN_W-1:0]       issue_domain;
  logic [EPOCH_W-1:0]        issue_slot;
  logic [63:0]               issued_a_word;
  logic [63:0]               issued_b_word;
  logic [COUNT_W-1:0]        issue_count;
  logic [COUNT_W-1:0]        issue_next;
  logic                      last_issue_valid;
  logic [DOMAIN_W-1:0]       last_issue_domain;
  logic [EPOCH_W-1:0]        last_issue_slot;
  logic [COUNT_W-1:0]        last_issue_count;
  logic                      issue_forward;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
      last_issue_valid <= 1'b0;
    end else begin
      issue_valid <= count_accept;
      last_issue_valid <= issue_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    issue_domain <= in_domain;
    issue_slot <= in_tail;
    last_issue_domain <= issue_domain;
    last_issue_slot <= issue_slot;
    last_issue_count <= issue_next;
  end

  // the macro returns the old word when the previous update wrote it
  assign issue_forward = last_issue_valid && last_issue_domain == issue_domain && last_issue_slot == issue_slot;
  assign issue_count = issue_forward ? last_issue_count : issued_a_word[issue_slot*COUNT_W +: COUNT_W];
  assign issue_next = issue_count + 1'b1;

  // ack count pipeline
  logic                      retire_valid;
  logic [DOMAIN_W-1:0]       retire_domain;
  logic [EPOCH_W-1:0]        retire_slot;
  logic                      ack_valid;
  logic [DOMAIN_W-1:0]       ack_domain;
  logic [EPOCH_W-1:0]        ack_slot;
  logic [63:0]               acked_word;
  logic [COUNT_W-1:0]        acked_count;
  logic [COUNT_W-1:0]        acked_next;
  logic [COUNT_W-1:0]        ack_issued;
  logic                      ack_pending;
  logic                      ack_balanced;
  logic                      last_ack_valid;
  logic [DOMAIN_W-1:0]       last_ack_domain;
  logic [EPOCH_W-1:0]        last_ack_slot;
  logic [COUNT_W-1:0]        last_ack_count;
  logic                      ack_forward;
  logic                      ack_issue_forward;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      retire_valid <= 1'b0;
      ack_valid <= 1'b0;
      last_ack_valid <= 1'b0;
    end else begin
      retire_valid <= rt_valid;
      ack_valid <= retire_valid;
      last_ack_valid <= ack_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    retire_domain <= rt_domain;
    retire_slot <= rt_epoch;
    ack_domain <= retire_domain;
    ack_slot <= retire_slot;
    last_ack_domain <= ack_domain;
    last_ack_slot <= ack_slot;
    last_ack_count <= acked_next;
  end

  assign ack_forward = last_ack_valid && last_ack_domain == ack_domain && last_ack_slot == ack_slot;
  assign acked_count = ack_forward ? last_ack_count : acked_word[ack_slot*COUNT_W +: COUNT_W];
  assign acked_next = acked_count + 1'b1;
  assign ack_issue_forward = last_issue_valid && last_issue_domain == ack_domain && last_issue_slot == ack_slot;
  assign ack_issued = ack_issue_forward ? last_issue_count : issued_b_word[ack_slot*COUNT_W +: COUNT_W];

  // a write in the issue stage for the same slot is not in copy B yet, and it can't have retired
  assign ack_pending = issue_valid && issue_domain == ack_domain && issue_slot == ack_slot;
  assign ack_balanced = !ack_pending && acked_next == ack_issued;

  // the balanced bit is written a cycle later, so a write counted in between clears the result
  logic                      done_valid;
  logic [DOMAIN_W-1:0]       done_domain;
  logic [EPOCH_W-1:0]        done_slot;
  logic                      done_result;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= ack_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    done_domain <= ack_domain;
    done_slot <= ack_slot;
    done_result <= ack_balanced && !(count_accept && in_domain == ack_domain && in_tail == ack_slot);
  end

  // count macros
  logic                      issue_wen;
  logic [DOMAIN_W-1:0]       issue_waddr;
  logic [63:0]               issue_wdata;
  logic [63:0]               issue_wmask;
  logic                      ack_wen;
  logic [DOMAIN_W-1:0]       ack_waddr;
  logic [63:0]               ack_wdata;
  logic [63:0]               ack_wmask;

  assign issue_wen = issue_valid || !zero_done;
  assign issue_waddr = zero_done ? issue_domain : zero_index;
  assign issue_wdata = zero_done ? {SLOTS{issue_next}} : '0;
  assign issue_wmask = zero_done ? 64'({COUNT_W{1'b1}}) << (issue_slot * COUNT_W) : '1;
  assign ack_wen = ack_valid || !zero_done;
  assign ack_waddr = zero_done ? ack_domain : zero_index;
  assign ack_wdata = zero_done ? {SLOTS{acked_next}} : '0;
  assign ack_wmask = zero_done ? 64'({COUNT_W{1'b1}}) << (ack_slot * COUNT_W) : '1;

  regfile_128x64 u_issued_a (
    .clk   (core_clk),
    .ren   (in_valid),
    .raddr (in_domain),
    .rdata (issued_a_word),
    .wen   (issue_wen),
    .waddr (issue_waddr),
    .wdata (issue_wdata),
    .wmask (issue_wmask)
  );

  regfile_128x64 u_issued_b (
    .clk   (core_clk),
    .ren   (retire_valid),
    .raddr (retire_domain),
    .rdata (issued_b_word),
    .wen   (issue_wen),
    .waddr (issue_waddr),
    .wdata (issue_wdata),
    .wmask (issue_wmask)
  );

  regfile_128x64 u_acked (
    .clk   (core_clk),
    .ren   (retire_valid),
    .raddr (retire_domain),
    .rdata (acked_word),
    .wen   (ack_wen),
    .waddr (ack_waddr),
    .wdata (ack_wdata),
    .wmask (ack_wmask)
  );

  // epochs, head advance and balanced bits
  logic                report_valid;
  logic [DOMAIN_W-1:0] report_domain;
  logic                leave_valid;
  logic [DOMAIN_W-1:0] leave_domain;
  logic [DOMAINS-1:0]  flag_held;

  // a completion counts until it has left west; registered to keep fc_ready off the counts
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      leave_valid <= 1'b0;
    end else begin
      leave_valid <= fc_valid && fc_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    leave_domain <= fc_domain;
  end

  for (genvar d = 0; d < DOMAINS; d++) begin : g_domain
    logic                 advance;
    logic                 report;
    logic                 leave;
    logic                 fence;
    logic [SLOTS-1:0]     clear;
    logic [SLOTS-1:0]     settle;
    logic [EPOCH_W-1:0]   tail_q;
    logic [EPOCH_W-1:0]   head_q;
    logic [EPOCH_W-1:0]   unreported_q;
    logic [EPOCH_W-1:0]   due_q;
    logic [SLOTS-1:0]     balanced_q;
    logic [EPOCH_W-1:0]   open_slots;
    logic                 blocked_q;

    assign advance = head_q != tail_q && balanced_q[head_q];
    assign report = report_valid && report_domain == DOMAIN_W'(d);
    assign leave = leave_valid && leave_domain == DOMAIN_W'(d);
    assign fence = accept && in_fence && in_domain == DOMAIN_W'(d);

    // a newly counted write wins over a retire of the same slot
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign clear[s] = count_accept && in_domain == DOMAIN_W'(d) && tail_q == EPOCH_W'(s);
      assign settle[s] = done_valid && done_domain == DOMAIN_W'(d) && done_slot == EPOCH_W'(s);
    end

    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        tail_q <= '0;
        head_q <= '0;
        unreported_q <= '0;
        due_q <= '0;
        balanced_q <= '1;
      end else begin
        tail_q <= tail_q + EPOCH_W'(fence);
        head_q <= head_q + EPOCH_W'(advance);
        unreported_q <= unreported_q + EPOCH_W'(advance) - EPOCH_W'(leave);
        due_q <= due_q + EPOCH_W'(advance) - EPOCH_W'(report);
        balanced_q <= (balanced_q & ~clear & ~settle) | ({SLOTS{done_result}} & settle & ~clear);
      end
    end

    // a slot is reused only after its completion has left west. the flag is registered and
    // ignores leaves, so a fence may wait one cycle longer than needed
    assign open_slots = tail_q - head_q + unreported_q;

    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        blocked_q <= 1'b0;
      end else begin
        blocked_q <= open_slots == EPOCH_W'(3) || (open_slots == EPOCH_W'(2) && fence);
      end
    end

    assign tail[d] = tail_q;
    assign head[d] = head_q;
    assign unreported[d] = unreported_q;
    assign due[d] = due_q;
    assign bypass_open[d] = head_q == tail_q && !flag_held[d];
    assign balanced[d] = balanced_q;
    assign fence_blocked[d] = blocked_q;
  end

  // fence completions
  epoch_completion u_completion (
    .core_clk      (core_clk),
    .rst_n         (reset_n),
    .port_rst_n    (rst_n),
    .due           (due),
    .head          (head),
    .report_valid  (report_valid),
    .report_domain (report_domain),
    .fc_valid      (fc_valid),
    .fc_ready      (fc_ready),
    .fc_domain     (fc_domain),
    .fc_epoch      (fc_epoch)
  );

  // flag queue
  epoch_flag_queue u_flag_queue (
    .core_clk    (core_clk),
    .rst_n       (reset_n),
    .push_valid  (accept && in_queue),
    .push_domain (in_domain),
    .push_epoch  (in_tail),
    .push_addr   (in_addr),
    .push_slice  (in_slice),
    .full        (flag_full),
    .held        (flag_held),
    .releasing   (flag_releasing),
    .done        (fr_done),
    .head        (head),
    .fr_valid    (fr_valid),
    .fr_slice    (fr_slice),
    .fr_addr     (fr_addr),
    .fr_domain   (fr_domain),
    .fr_epoch    (fr_epoch)
  );

  // domain query over three stages
  logic [DOMAIN_W-1:0]  query_index;
  logic [15:0]          query_select;
  logic [2:0]           query_high;
  logic [2:0]           query_group;
  logic [7:0][9:0]      query_member;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      query_index <= '0;
      query_select <= '0;
      query_high <= '0;
      query_group <= '0;
      query_member <= '0;
      query_state <= '0;
    end else begin
      query_index <= query_domain;
      for (int i = 0; i < 16; i++) begin
        query_select[i] <= query_index[3:0] == 4'(i);
      end
      query_high <= query_index[6:4];
      query_group <= query_high;
      for (int g = 0; g < 8; g++) begin
        logic [9:0] member;
        member = '0;
        for (int i = 0; i < 16; i++) begin
          member = member | ({10{query_select[i]}} & {balanced[g*16+i], unreported[g*16+i], tail[g*16+i], head[g*16+i]});
        end
        query_member[g] <= member;
      end
      query_state <= query_member[query_group];
    end
  end

endmodule
