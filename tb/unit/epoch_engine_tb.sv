`timescale 1ns/1ps

module epoch_engine_tb;

  import ftr_pkg::*;

  localparam int DOMAINS = 128;
  localparam int FLAG_ENTRIES = 64;
  localparam int IS_LATENCY = 2;
  localparam int FC_LATENCY = 7;
  localparam int FR_LATENCY = 9;
  localparam int RELEASE_CREDITS = 2;
  localparam int CREDIT_LOOP = 6;

  typedef struct {
    logic [45:0] addr;
    int          domain;
    int          epoch;
    int          seq;
  } write_t;

  typedef struct {
    int domain;
    int epoch;
    int due;
  } retire_t;

  // clock and reset
  real period_ns = 1.25;
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;

  // ports
  logic        desc_valid = 1'b0;
  logic        desc_ready;
  logic [63:0] desc_data = '0;
  logic        fc_valid;
  logic        fc_ready = 1'b1;
  logic [6:0]  fc_domain;
  logic [1:0]  fc_epoch;
  logic        is_valid;
  logic        is_ready = 1'b1;
  logic [1:0]  is_slice;
  logic        is_flag;
  logic [45:0] is_addr;
  logic [6:0]  is_domain;
  logic [1:0]  is_epoch;
  logic        fr_valid;
  logic [1:0]  fr_slice;
  logic [45:0] fr_addr;
  logic [6:0]  fr_domain;
  logic [1:0]  fr_epoch;
  logic [3:0]  fr_done = '0;
  logic        flag_inside = 1'b0;
  logic        rt_valid = 1'b0;
  logic [6:0]  rt_domain = '0;
  logic [1:0]  rt_epoch = '0;
  logic        err_desc_type;
  logic        err_desc_bits;
  logic [6:0]  query_domain = '0;
  logic [9:0]  query_state;
  logic [1:0]  scan_out;

  epoch_engine dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .fc_valid      (fc_valid),
    .fc_ready      (fc_ready),
    .fc_domain     (fc_domain),
    .fc_epoch      (fc_epoch),
    .is_valid      (is_valid),
    .is_ready      (is_ready),
    .is_slice      (is_slice),
    .is_addr       (is_addr),
    .is_domain     (is_domain),
    .is_epoch      (is_epoch),
    .is_flag       (is_flag),
    .fr_valid      (fr_valid),
    .fr_slice      (fr_slice),
    .fr_addr       (fr_addr),
    .fr_domain     (fr_domain),
    .fr_epoch      (fr_epoch),
    .fr_done       (fr_done),
    .flag_inside   (flag_inside),
    .rt_valid      (rt_valid),
    .rt_domain     (rt_domain),
    .rt_epoch      (rt_epoch),
    .err_desc_type (err_desc_type),
    .err_desc_bits (err_desc_bits),
    .query_domain  (query_domain),
    .query_state   (query_state)
  );

  // stimulus controls, written at the falling edge
  logic [63:0] desc_queue[$];
  int  desc_gap_pct = 0;
  int  is_ready_pct = 100;
  int  fc_ready_pct = 100;
  int  rt_delay_max = 0;
  int  done_delay_max = 4;
  bit  done_hold[4];
  int  inside_pct = 0;
  bit  hold_all = 1'b0;
  bit  hold[DOMAINS];
  int  allow[DOMAINS];

  // reference model
  int          m_tail[DOMAINS];
  int          m_head[DOMAINS];
  int unsigned issued[int];
  int unsigned acked[int];
  write_t      expect_is[$];
  write_t      expect_flag[DOMAINS][$];
  int          expect_fc[DOMAINS][$];
  retire_t     retires[$];
  int          expect_err_type;
  int          expect_err_bits;
  int          seen_err_type;
  int          seen_err_bits;
  int          flags_released;
  int          flags_bypassed;
  int          intake_seq;
  int          last_is_seq;
  int          done_due[4][$];
  int          done_domain[4][$];
  int          done_turn;
  int          in_top[DOMAINS];
  int          slice_out[4];
  int          slice_released[4];
  int          last_release_cycle;
  int          most_out;
  int          fences_done;
  int          writes_seen;
  int          fc_order[$];
  int          fr_order[$];

  // measurements
  int cycle;
  int errors;
  int desc_cycle;
  int is_latency;
  int rt_cycle[DOMAINS];
  int fc_latency;
  int fr_latency;
  bit prev_fr_valid;
  int ready_cycles;
  int release_cycle;
  bit prev_is_stall;
  bit prev_fc_stall;
  logic [57:0] prev_is;
  logic [56:0] prev_fr;
  logic [8:0]  prev_fc;
  bit prev_is_valid;
  bit prev_fc_valid;
  bit prev_rst_n;
  bit desc_hold;

  // the engine registers rst_n at its port: desc_ready and fc_valid fall at the first edge of a
  // reset and the rest of its outputs at the second, and the engine takes inputs again from the
  // second edge after rst_n rises
  int reset_edges = 0;
  bit quiet = 1'b0;

  function automatic int key(input int domain, input int epoch);
    return domain * 65536 + epoch;
  endfunction

  function automatic logic [63:0] make_desc(input int kind, input int domain, input logic [45:0] addr);
    return {9'd0, 2'(kind), 7'(domain), addr};
  endfunction

  function automatic logic [45:0] random_addr();
    return {14'($urandom), $urandom};
  endfunction

  // flip the lowest address bits so that the folded address selects the wanted slice
  function automatic logic [45:0] slice_addr(input int slice);
    logic [45:0] addr;
    addr = random_addr();
    addr[1:0] = addr[1:0] ^ addr_slice(addr) ^ 2'(slice);
    return addr;
  endfunction

  function automatic bit chance(input int pct);
    return int'($urandom_range(99)) < pct;
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    end
  endtask

  task automatic model_reset();
    desc_queue.delete();
    expect_is.delete();
    retires.delete();
    issued.delete();
    acked.delete();
    for (int d = 0; d < DOMAINS; d++) begin
      m_tail[d] = 0;
      m_head[d] = 0;
      expect_flag[d].delete();
      expect_fc[d].delete();
      hold[d] = 1'b0;
      allow[d] = 0;
    end
    hold_all = 1'b0;
    for (int s = 0; s < 4; s++) begin
      done_due[s].delete();
      done_domain[s].delete();
      slice_out[s] = 0;
      done_hold[s] = 1'b0;
    end
    for (int d = 0; d < DOMAINS; d++) begin
      in_top[d] = 0;
    end
    last_is_seq = intake_seq;
  endtask

  // intake into the model, in descriptor order
  task automatic model_intake(input logic [63:0] data);
    int domain;
    int kind;
    write_t item;
    domain = int'(data[52:46]);
    kind = int'(data[54:53]);
    if (kind == 3 || data[63:55] != '0) begin
      if (kind == 3) expect_err_type++;
      if (data[63:55] != '0) expect_err_bits++;
      return;
    end
    item.addr = data[45:0];
    item.domain = domain;
    item.epoch = m_tail[domain];
    intake_seq++;
    item.seq = intake_seq;
    if (kind == 0) begin
      expect_is.push_back(item);
      issued[key(domain, item.epoch)]++;
    end else if (kind == 1) begin
      expect_flag[domain].push_back(item);
      issued[key(domain, item.epoch)]++;
    end else begin
      expect_fc[domain].push_back(m_tail[domain]);
      m_tail[domain]++;
    end
  endtask

  task automatic schedule_retire(input int domain, input int epoch);
    retire_t item;
    item.domain = domain;
    item.epoch = epoch;
    item.due = cycle + int'($urandom_range(rt_delay_max));
    retires.push_back(item);
  endtask

  function automatic bit drained(input int k);
    int unsigned issued_count;
    int unsigned acked_count;
    issued_count = issued.exists(k) ? issued[k] : 0;
    acked_count = acked.exists(k) ? acked[k] : 0;
    return issued_count == acked_count;
  endfunction

  // clock
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    forever begin
      #(period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  // checks and drivers on the falling edge, where outputs are settled and the inputs for the
  // next rising edge are chosen, so that the bench does not race cell models at the clock edge
  always @(negedge core_clk) begin
    bit fire;
    cycle++;

    // inputs for the next rising edge
    if (!desc_hold) begin
      desc_valid = desc_queue.size() > 0 && !chance(desc_gap_pct) && rst_n;
      if (desc_queue.size() > 0) desc_data = desc_queue[0];
    end
    is_ready = chance(is_ready_pct);
    fc_ready = chance(fc_ready_pct);
    flag_inside = chance(inside_pct);

    // the top's release buffers: each release enters its slice later and reports it on that
    // slice's done bit, one bit a cycle over all slices, taken in turn
    fr_done = '0;
    if (rst_n && prev_rst_n) begin
      for (int i = 0; i < 4; i++) begin
        int s;
        s = (done_turn + i) % 4;
        if (!done_hold[s] && done_due[s].size() > 0 && done_due[s][0] <= cycle) begin
          fr_done[s] = 1'b1;
          in_top[done_domain[s][0]]--;
          slice_out[s]--;
          void'(done_due[s].pop_front());
          void'(done_domain[s].pop_front());
          done_turn = (s + 1) % 4;
          break;
        end
      end
    end
    rt_valid = 1'b0;
    if (rst_n && prev_rst_n) begin
      for (int i = 0; i < retires.size(); i++) begin
        retire_t item;
        item = retires[i];
        if (item.due <= cycle && !hold_all && (!hold[item.domain] || allow[item.domain] > 0)) begin
          if (hold[item.domain]) begin
            allow[item.domain]--;
          end
          retires.delete(i);
          rt_valid = 1'b1;
          rt_domain = 7'(item.domain);
          rt_epoch = 2'(item.epoch);
          acked[key(item.domain, item.epoch)]++;
          rt_cycle[item.domain] = cycle;
          break;
        end
      end
    end

    if (rst_n && prev_rst_n) begin
      // descriptor intake
      fire = desc_valid && desc_ready;
      desc_hold = desc_valid && !fire;
      if (fire) begin
        model_intake(desc_queue.pop_front());
        desc_cycle = cycle;
        quiet = 1'b0;
      end

      // a valid stays high until its transfer
      if (prev_is_stall && !is_valid) fail("is_valid fell without a transfer");
      if (prev_fc_stall && !fc_valid) fail("fc_valid fell without a transfer");

      // issued writes
      if (is_valid && !prev_is_valid) begin
        is_latency = cycle - desc_cycle;
      end
      if (prev_is_stall && {is_flag, is_slice, is_addr, is_domain, is_epoch} != prev_is) begin
        fail("is_* changed while stalled");
      end

      // a flag on the plain path: next of its domain, in intake order, none of its domain in the top
      if (is_valid && is_ready && is_flag) begin
        int domain;
        domain = int'(is_domain);
        if (expect_flag[domain].size() == 0) begin
          fail($sformatf("unexpected bypassed flag %h domain %0d", is_addr, domain));
        end else begin
          write_t item;
          item = expect_flag[domain].pop_front();
          if (is_addr != item.addr || int'(is_epoch) != item.epoch % 4 || is_slice != addr_slice(item.addr)) begin
            fail($sformatf("bypassed flag %h d%0d e%0d, expected %h e%0d", is_addr, domain, is_epoch, item.addr,
                           item.epoch % 4));
          end
          if (m_head[domain] < item.epoch) begin
            fail($sformatf("flag of domain %0d epoch %0d bypassed before epoch %0d drained", domain, item.epoch,
                           m_head[domain]));
          end
          if (item.seq < last_is_seq || (expect_is.size() > 0 && expect_is[0].seq < item.seq)) begin
            fail($sformatf("bypassed flag %h out of intake order", is_addr));
          end
          if (in_top[domain] != 0) begin
            fail($sformatf("bypassed flag %h of domain %0d overtakes a released one", is_addr, domain));
          end
          last_is_seq = item.seq;
          schedule_retire(domain, item.epoch);
          flags_bypassed++;
        end
      end else if (is_valid && is_ready) begin
        if (expect_is.size() == 0) begin
          fail($sformatf("unexpected write %h domain %0d", is_addr, is_domain));
        end else begin
          write_t item;
          item = expect_is.pop_front();
          if (is_addr != item.addr || int'(is_domain) != item.domain || int'(is_epoch) != item.epoch % 4 ||
              is_slice != addr_slice(item.addr)) begin
            fail($sformatf("write %h d%0d e%0d s%0d, expected %h d%0d e%0d", is_addr, is_domain, is_epoch,
                           is_slice, item.addr, item.domain, item.epoch % 4));
          end
          if (item.seq < last_is_seq) begin
            fail($sformatf("write %h out of intake order", is_addr));
          end
          last_is_seq = item.seq;
          schedule_retire(item.domain, item.epoch);
          writes_seen++;
        end
      end

      // flag releases
      if (fr_valid && !prev_fr_valid) begin
        fr_latency = cycle - rt_cycle[fr_domain];
      end
      if (fr_valid) begin
        int domain;
        domain = int'(fr_domain);

        // one cycle per release, and no more than its credits in a slice's buffer
        if (prev_fr_valid && {fr_slice, fr_addr, fr_domain, fr_epoch} == prev_fr) begin
          fail($sformatf("flag %h of domain %0d on fr_* for a second cycle", fr_addr, domain));
        end
        slice_out[fr_slice]++;
        slice_released[fr_slice]++;
        last_release_cycle = cycle;
        if (slice_out[fr_slice] > most_out) most_out = slice_out[fr_slice];
        if (slice_out[fr_slice] > RELEASE_CREDITS) begin
          fail($sformatf("slice %0d holds %0d released flags not yet done, over its %0d credits", fr_slice,
                         slice_out[fr_slice], RELEASE_CREDITS));
        end
        in_top[domain]++;
        done_due[fr_slice].push_back(cycle + 1 + int'($urandom_range(done_delay_max)));
        done_domain[fr_slice].push_back(domain);

        if (expect_flag[domain].size() == 0) begin
          fail($sformatf("unexpected flag %h domain %0d", fr_addr, domain));
        end else begin
          write_t item;
          item = expect_flag[domain].pop_front();
          if (fr_addr != item.addr || int'(fr_epoch) != item.epoch % 4 || fr_slice != addr_slice(item.addr)) begin
            fail($sformatf("flag %h d%0d e%0d, expected %h e%0d", fr_addr, domain, fr_epoch, item.addr,
                           item.epoch % 4));
          end
          if (m_head[domain] < item.epoch) begin
            fail($sformatf("flag of domain %0d epoch %0d released before epoch %0d drained", domain,
                           item.epoch, m_head[domain]));
          end
          schedule_retire(domain, item.epoch);
          flags_released++;
          fr_order.push_back(domain);
        end
      end

      // fence completions
      if (fc_valid && !prev_fc_valid) begin
        fc_latency = cycle - rt_cycle[fc_domain];
      end
      if (prev_fc_stall && {fc_domain, fc_epoch} != prev_fc) begin
        fail("fc_* changed while stalled");
      end
      if (fc_valid && fc_ready) begin
        int domain;
        domain = int'(fc_domain);
        if (expect_fc[domain].size() == 0) begin
          fail($sformatf("unexpected completion domain %0d epoch %0d", domain, fc_epoch));
        end else begin
          int epoch;
          epoch = expect_fc[domain].pop_front();
          if (int'(fc_epoch) != epoch % 4) begin
            fail($sformatf("completion domain %0d epoch %0d, expected %0d", domain, fc_epoch, epoch % 4));
          end
          if (m_head[domain] <= epoch) begin
            fail($sformatf("completion domain %0d epoch %0d before it drained", domain, epoch));
          end
          fences_done++;
          fc_order.push_back(domain);
        end
      end

      // errors
      if (err_desc_type) seen_err_type++;
      if (err_desc_bits) seen_err_bits++;

      // model head: oldest epoch that is open or not yet drained
      for (int d = 0; d < DOMAINS; d++) begin
        while (m_head[d] < m_tail[d] && drained(key(d, m_head[d]))) begin
          m_head[d]++;
        end
      end
    end else begin
      desc_hold = 1'b0;
    end

    // outputs in and after a reset
    if (reset_edges >= 1 && (desc_ready || fc_valid)) begin
      fail($sformatf("desc_ready %b, fc_valid %b after %0d edges of a reset", desc_ready, fc_valid, reset_edges));
    end
    if (reset_edges >= 2) begin
      quiet = 1'b1;
      if (query_state != '0) fail($sformatf("query_state %b after %0d edges of a reset", query_state, reset_edges));
    end
    if (quiet && (is_valid || fr_valid || fc_valid || err_desc_type || err_desc_bits)) begin
      fail($sformatf("is_valid %b, fr_valid %b, fc_valid %b, errors %b%b after a reset, before any descriptor",
                     is_valid, fr_valid, fc_valid, err_desc_type, err_desc_bits));
    end

    // zeroing time after reset
    if (rst_n && !prev_rst_n) begin
      release_cycle = cycle;
      ready_cycles = -1;
    end else if (rst_n && desc_ready && ready_cycles < 0) begin
      ready_cycles = cycle - release_cycle;
      if (ready_cycles < 128) fail($sformatf("desc_ready rose %0d cycles after reset", ready_cycles));
    end

    prev_rst_n = rst_n;
    prev_is_valid = is_valid;
    prev_fc_valid = fc_valid;
    prev_fr_valid = fr_valid;
    prev_is_stall = is_valid && !is_ready;
    prev_fc_stall = fc_valid && !fc_ready;
    prev_is = {is_flag, is_slice, is_addr, is_domain, is_epoch};
    prev_fr = {fr_slice, fr_addr, fr_domain, fr_epoch};
    prev_fc = {fc_domain, fc_epoch};
  end

  always @(posedge core_clk) begin
    reset_edges <= rst_n ? 0 : reset_edges + 1;
  end

  // test steps, a quarter period after the rising edge
  task automatic step(input int n);
    repeat (n) @(posedge core_clk);
    #(period_ns / 4.0);
  endtask

  task automatic send(input int kind, input int domain);
    desc_queue.push_back(make_desc(kind, domain, random_addr()));
  endtask

  task automatic send_flag(input int domain, input int slice);
    desc_queue.push_back(make_desc(1, domain, slice_addr(slice)));
  endtask

  task automatic set_done_hold(input bit value);
    for (int s = 0; s < 4; s++) done_hold[s] = value;
  endtask

  function automatic bit idle();
    bit quiet;
    quiet = desc_queue.size() == 0 && expect_is.size() == 0 && retires.size() == 0 && !desc_valid && !rt_valid;
    for (int d = 0; d < DOMAINS; d++) begin
      if (expect_flag[d].size() != 0 || expect_fc[d].size() != 0) quiet = 1'b0;
    end
    return quiet;
  endfunction

  task automatic wait_idle(input string name, input int limit);
    int waited;
    waited = 0;
    while (!idle() && waited < limit) begin
      step(1);
      waited++;
    end
    step(8);
    if (!idle()) begin
      int flags;
      int fences;
      flags = 0;
      fences = 0;
      for (int d = 0; d < DOMAINS; d++) begin
        flags += expect_flag[d].size();
        fences += expect_fc[d].size();
      end
      fail($sformatf("%s: not idle after %0d cycles (descriptors %0d, writes %0d, flags %0d, fences %0d, retires %0d)",
                     name, limit, desc_queue.size(), expect_is.size(), flags, fences, retires.size()));
    end
  endtask

  task automatic query(input int domain, output logic [9:0] state);
    query_domain = 7'(domain);
    step(5);
    state = query_state;
  endtask

  // every domain drained and reported, tails as the model counted
  task automatic check_all_domains(input string name);
    logic [9:0] state;
    for (int d = 0; d < DOMAINS; d++) begin
      query(d, state);
      if (state != {4'b1111, 2'd0, 2'(m_tail[d]), 2'(m_tail[d])}) begin
        fail($sformatf("%s: domain %0d state %b, tail %0d", name, d, state, m_tail[d] % 4));
      end
    end
  endtask

  // round robin: inside a group of sixteen domains every waiting member is served before one
  // is served again, and the groups share the first entries of a backlog evenly
  task automatic check_rotation(input string name, ref int order[$], input int window);
    for (int g = 0; g < 8; g++) begin
      int members[$];
      int group_order[$];
      int served;
      foreach (order[i]) begin
        if (order[i] / 16 == g) begin
          group_order.push_back(order[i]);
          if (!(order[i] inside {members})) members.push_back(order[i]);
        end
      end
      for (int i = 0; i < members.size() && i < group_order.size(); i++) begin
        for (int j = 0; j < i; j++) begin
          if (group_order[i] == group_order[j]) begin
            fail($sformatf("%s: domain %0d served again before the rest of its group", name, group_order[i]));
          end
        end
      end
      served = 0;
      for (int i = 0; i < window && i < order.size(); i++) begin
        if (order[i] / 16 == g) served++;
      end
      if (served > window / 8 + 3) fail($sformatf("%s: group %0d served %0d of the first %0d", name, g, served, window));
    end
  endtask

  task automatic apply_reset(input int cycles);
    rst_n = 1'b0;
    step(cycles);
    model_reset();
    rst_n = 1'b1;
  endtask

  task automatic wait_ready(input string name);
    int waited;
    waited = 0;
    while (!desc_ready && waited < 400) begin
      step(1);
      waited++;
    end
    if (!desc_ready) fail($sformatf("%s: desc_ready never rose", name));
  endtask

  // three epochs on every domain, writes between the fences
  task automatic fence_burst();
    for (int round = 0; round < 7; round++) begin
      for (int d = 0; d < DOMAINS; d++) begin
        send(round % 2 == 0 ? 0 : 2, d);
      end
    end
  endtask

  task automatic test_latency();
    logic [9:0] state;
    send(0, 1);
    step(10);
    if (is_latency != IS_LATENCY) fail($sformatf("write latency %0d cycles, expected %0d", is_latency, IS_LATENCY));
    $display("write latency: desc handshake to is_valid sampled %0d cycles", is_latency);
    wait_idle("latency write", 200);

    // fence waits for both writes of its epoch
    hold[9] = 1'b1;
    send(0, 9);
    send(0, 9);
    send(2, 9);
    step(60);
    if (expect_fc[9].size() != 1) fail("fence of domain 9 completed with writes pending");
    query(9, state);
    if (state != {4'b1110, 2'd0, 2'd1, 2'd0}) fail($sformatf("domain 9 state %b while draining", state));
    allow[9] = 1;
    step(40);
    if (expect_fc[9].size() != 1) fail("fence of domain 9 completed with one write pending");
    allow[9] = 1;
    step(40);
    if (expect_fc[9].size() != 0) fail("fence of domain 9 not completed after its last retire");
    if (fc_latency != FC_LATENCY) fail($sformatf("completion latency %0d cycles, expected %0d", fc_latency, FC_LATENCY));
    $display("completion latency: last retire to fc_valid sampled %0d cycles", fc_latency);
    hold[9] = 1'b0;
    wait_idle("latency fence", 200);
  endtask

  // back-to-back updates of one domain with retires at once
  task automatic test_race();
    rt_delay_max = 2;
    for (int i = 0; i < 400; i++) begin
      int r;
      r = int'($urandom_range(99));
      send(r < 70 ? 0 : r < 80 ? 1 : 2, i % 13 == 0 ? 6 : 5);
    end
    wait_idle("race", 4000);
    rt_delay_max = 0;
    for (int i = 0; i < 200; i++) begin
      send(i % 9 == 8 ? 2 : 0, 5);
    end
    wait_idle("race, no delay", 4000);

    // a retire meets the next write of its slot in each stage of the count pipeline
    for (int gap = 0; gap < 8; gap++) begin
      for (int slot = 0; slot < 4; slot++) begin
        send(0, 5);
        for (int i = 0; i < gap; i++) begin
          send(0, 40 + i);
        end
        send(slot % 2, 5);
        send(2, 5);
        step(gap + 20);
      end
    end
    wait_idle("race, gaps", 4000);
  endtask

  task automatic test_reserved();
    logic [9:0] state;
    int first_type;
    int first_bits;
    first_type = seen_err_type;
    first_bits = seen_err_bits;
    desc_queue.push_back(make_desc(3, 20, random_addr()));
    desc_queue.push_back(make_desc(0, 20, random_addr()) | (64'd1 << 55));
    desc_queue.push_back(make_desc(1, 20, random_addr()) | (64'd1 << 63));
    desc_queue.push_back(make_desc(2, 20, random_addr()) | (64'd5 << 58));
    desc_queue.push_back(make_desc(3, 20, random_addr()) | (64'd1 << 60));
    step(30);
    if (seen_err_type - first_type != 2) fail($sformatf("%0d reserved type pulses, expected 2", seen_err_type - first_type));
    if (seen_err_bits - first_bits != 4) fail($sformatf("%0d reserved bit pulses, expected 4", seen_err_bits - first_bits));
    query(20, state);
    if (state != {4'b1111, 2'd0, 2'd0, 2'd0}) fail($sformatf("domain 20 state %b after bad descriptors", state));
    send(2, 20);
    wait_idle("reserved", 200);
    query(20, state);
    if (state != {4'b1111, 2'd0, 2'd1, 2'd1}) fail($sformatf("domain 20 state %b after fence", state));
  endtask

  // one domain's flag waits while another domain streams flags
  task automatic test_flag_streams();
    int released_start;
    int bypassed_start;
    hold[3] = 1'b1;
    send(0, 3);
    send(2, 3);
    send(1, 3);
    for (int i = 0; i < 40; i++) begin
      send(1, 7);
    end
    released_start = flags_released;
    bypassed_start = flags_bypassed;
    step(250);
    if (flags_released + flags_bypassed - released_start - bypassed_start != 40) begin
      fail($sformatf("%0d flags of domain 7 out, expected 40", flags_released + flags_bypassed - released_start - bypassed_start));
    end
    // back to back, only the first flag finds no flag on is_* ahead of it
    if (flags_bypassed - bypassed_start != 1) fail($sformatf("%0d of 40 back-to-back flags bypassed the queue, expected 1", flags_bypassed - bypassed_start));
    if (expect_flag[3].size() != 1) fail("flag of domain 3 released before its epoch drained");
    hold[3] = 1'b0;
    step(40);

    if (expect_flag[3].size() != 0) fail("flag of domain 3 not released after its epoch drained");
    if (fr_latency != FR_LATENCY) fail($sformatf("release latency %0d cycles, expected %0d", fr_latency, FR_LATENCY));
    $display("release latency: last retire of the older epoch to fr_valid sampled %0d cycles", fr_latency);
    wait_idle("flag streams", 400);

    // a backlog of flags over 32 domains, each behind a closed epoch, leaves in rotation. The
    // flags share one slice so that a missing credit masks every domain alike. With every done
    // bit withheld only that slice's two flags leave before the rotation is recorded
    hold_all = 1'b1;
    set_done_hold(1'b1);
    for (int d = 0; d < DOMAINS; d += 4) begin
      send(0, d);
      send(2, d);
    end
    for (int round = 0; round < 2; round++) begin
      for (int d = 0; d < DOMAINS; d += 4) begin
        send_flag(d, 1);
      end
    end
    step(150);
    released_start = flags_released;
    hold_all = 1'b0;
    step(150);
    if (flags_released - released_start != RELEASE_CREDITS) begin
      fail($sformatf("%0d flags released with every done withheld, expected %0d", flags_released - released_start,
                     RELEASE_CREDITS));
    end
    fr_order.delete();
    done_delay_max = 0;
    set_done_hold(1'b0);
    step(200);
    check_rotation("flag releases", fr_order, 48);
    wait_idle("flag rotation", 400);
    done_delay_max = 4;
  endtask

  // flags that are free on arrival take the plain path, others the queue
  task automatic test_flag_bypass();
    int bypassed_start;
    int released_start;

    // free domain: the flag follows the write ahead of it on is_*
    bypassed_start = flags_bypassed;
    send(0, 30);
    send(1, 30);
    send(0, 31);
    step(10);
    if (flags_bypassed - bypassed_start != 1) fail("free flag did not take the plain path");
    send(1, 30);
    step(10);
    if (is_latency != IS_LATENCY) fail($sformatf("bypassed flag latency %0d cycles, expected %0d", is_latency, IS_LATENCY));
    wait_idle("bypass free", 200);

    // behind a closed epoch the flag queues, and so does the next one of its domain
    hold[32] = 1'b1;
    bypassed_start = flags_bypassed;
    released_start = flags_released;
    send(0, 32);
    send(2, 32);
    send(1, 32);
    send(1, 32);
    step(40);
    if (flags_bypassed != bypassed_start || expect_flag[32].size() != 2) fail("flag behind a closed epoch left early");
    hold[32] = 1'b0;
    wait_idle("bypass closed epoch", 400);
    if (flags_released - released_start != 2) fail("flags behind a closed epoch did not use the queue");

    // a released flag still in the top holds back the next flag of its domain and closes the
    // plain path for every other domain
    hold[33] = 1'b1;
    done_delay_max = 0;
    send(0, 33);
    send(2, 33);
    send(1, 33);
    step(20);
    set_done_hold(1'b1);
    released_start = flags_released;
    hold[33] = 1'b0;
    step(40);
    if (flags_released - released_start != 1 || in_top[33] != 1) fail("flag of domain 33 not released");
    bypassed_start = flags_bypassed;
    send(1, 33);
    send(1, 34);
    step(20);
    if (flags_bypassed - bypassed_start != 0) fail("flag bypassed while a release was pending");
    set_done_hold(1'b0);
    done_delay_max = 40;
    step(4);
    send(1, 33);
    wait_idle("bypass release pending", 400);
    done_delay_max = 4;

    // a flag inside a slice sends new flags to the queue
    inside_pct = 100;
    bypassed_start = flags_bypassed;
    released_start = flags_released;
    for (int i = 0; i < 8; i++) begin
      send(1, 35 + i);
    end
    wait_idle("bypass slice busy", 400);
    if (flags_bypassed != bypassed_start || flags_released - released_start != 8) fail("flag bypassed while a slice held one");
    inside_pct = 0;
  endtask

  // with one slice's done withheld, domains whose first flag is for that slice are passed over and
  // the other slices' flags go on; then the same backlog with every done withheld
  task automatic test_flag_pass_over();
    int held_slice;
    int others[3];
    int set[$];
    int kind[DOMAINS];
    int released_start;
    int slice_start[4];
    int queued_start[DOMAINS];
    int open_cycle;
    int waited;
    int free_flags;
    int bound;
    int intact;
    bit opened;
    held_slice = 2;
    others = '{0, 1, 3};
    for (int d = 0; d < DOMAINS; d += 4) set.push_back(d);

    for (int pass = 0; pass < 2; pass++) begin
      // every domain of the set behind a closed epoch, four domains of each group
      done_delay_max = 0;
      hold_all = 1'b1;
      if (pass == 0) begin
        done_hold[held_slice] = 1'b1;
      end else begin
        set_done_hold(1'b1);
      end
      foreach (set[i]) begin
        send(0, set[i]);
        send(2, set[i]);
      end

      // first flag for the held slice, two free flags, a free flag ahead of a held one, one free flag
      foreach (set[i]) begin
        int d;
        d = set[i];
        kind[d] = i % 4;
        case (kind[d])
          0: begin
            send_flag(d, held_slice);
            send_flag(d, others[i % 3]);
          end
          1: begin
            send_flag(d, others[i % 3]);
            send_flag(d, others[(i + 1) % 3]);
          end
          2: begin
            send_flag(d, others[i % 3]);
            send_flag(d, held_slice);
          end
          default: begin
            send_flag(d, others[i % 3]);
          end
        endcase
      end
      released_start = flags_released;
      step(200);
      if (flags_released != released_start || desc_queue.size() != 0) begin
        fail($sformatf("pass-over %0d: %0d flags released behind closed epochs, %0d descriptors left", pass,
                       flags_released - released_start, desc_queue.size()));
      end

      // open the epochs, one retire a cycle
      for (int s = 0; s < 4; s++) slice_start[s] = slice_released[s];
      foreach (set[i]) queued_start[set[i]] = expect_flag[set[i]].size();
      hold_all = 1'b0;
      opened = 1'b0;
      waited = 0;
      while (!opened && waited < 200) begin
        step(1);
        waited++;
        opened = 1'b1;
        foreach (set[i]) begin
          if (m_head[set[i]] != m_tail[set[i]]) opened = 1'b0;
        end
      end
      if (!opened) fail($sformatf("pass-over %0d: epochs not open after %0d cycles", pass, waited));
      open_cycle = cycle;
      free_flags = 0;
      foreach (set[i]) begin
        foreach (expect_flag[set[i]][j]) begin
          if (addr_slice(expect_flag[set[i]][j].addr) != 2'(held_slice)) free_flags++;
        end
      end

      // the last flag to open waits FR_LATENCY from its retire to fr_valid. A slice sends two flags
      // per credit round trip of CREDIT_LOOP cycles with the done one cycle after fr_valid (final
      // pick, grant, read, fr_valid, done, credit). The bound charges every flag for the other
      // slices still queued when the last epoch opens half a round trip, as if all went through
      // one slice.
      bound = FR_LATENCY + free_flags * CREDIT_LOOP / RELEASE_CREDITS;
      step(bound);

      if (pass == 0) begin
        // the three other slices' flags all out, two of the held slice, blocked domains untouched
        intact = 0;
        foreach (set[i]) begin
          int d;
          d = set[i];
          if (expect_flag[d].size() != 0 && addr_slice(expect_flag[d][0].addr) != 2'(held_slice)) begin
            fail($sformatf("pass-over: domain %0d still holds a flag for slice %0d %0d cycles after the last epoch opened",
                           d, addr_slice(expect_flag[d][0].addr), bound));
          end
          if (kind[d] == 0 && expect_flag[d].size() == queued_start[d]) intact++;
          if (kind[d] == 0 && expect_flag[d].size() != queued_start[d] && expect_flag[d].size() != 0) begin
            fail($sformatf("pass-over: domain %0d released %0d of its flags", d, queued_start[d] - expect_flag[d].size()));
          end
        end
        if (slice_released[held_slice] - slice_start[held_slice] != RELEASE_CREDITS) begin
          fail($sformatf("pass-over: %0d flags of the held slice %0d released, expected %0d",
                         slice_released[held_slice] - slice_start[held_slice], held_slice, RELEASE_CREDITS));
        end
        if (intact < set.size() / 4 - RELEASE_CREDITS) fail($sformatf("pass-over: only %0d blocked domains untouched", intact));
        $display("pass-over: %0d flags for other slices queued as the last epoch opened at cycle %0d, last release at cycle %0d (bound %0d cycles), %0d of %0d blocked domains untouched",
                 free_flags, open_cycle, last_release_cycle, bound, intact, set.size() / 4);
      end else begin
        // every slice's two credits used, nothing more
        for (int s = 0; s < 4; s++) begin
          if (slice_released[s] - slice_start[s] != RELEASE_CREDITS) begin
            fail($sformatf("pass-over, every done withheld: %0d flags of slice %0d released, expected %0d",
                           slice_released[s] - slice_start[s], s, RELEASE_CREDITS));
          end
        end
        $display("every done withheld: %0d/%0d/%0d/%0d flags released for slices 0-3", slice_released[0] - slice_start[0],
                 slice_released[1] - slice_start[1], slice_released[2] - slice_start[2], slice_released[3] - slice_start[3]);
      end

      // nothing further while the done bits stay withheld
      released_start = flags_released;
      step(200);
      if (flags_released != released_start) begin
        fail($sformatf("pass-over %0d: %0d more flags released with done withheld", pass, flags_released - released_start));
      end

      // the rest leaves in each domain's intake order once the done bits resume
      done_delay_max = 4;
      set_done_hold(1'b0);
      wait_idle($sformatf("pass-over %0d resumed", pass), 1000);
    end
  endtask

  // a full flag queue stops intake
  task automatic test_flag_full();
    hold[11] = 1'b1;
    send(0, 11);
    send(2, 11);
    for (int i = 0; i < FLAG_ENTRIES + 1; i++) begin
      send(1, 11);
    end
    send(0, 12);
    send(0, 13);
    step(200);
    if (expect_flag[11].size() != FLAG_ENTRIES + 1) fail("flags released before their epoch drained");
    if (desc_queue.size() != 1 || desc_ready) fail($sformatf("intake not stopped by a full flag queue (%0d left)", desc_queue.size()));
    if (expect_is.size() != 1 || is_valid) fail("write behind a full flag queue went out");
    hold[11] = 1'b0;
    wait_idle("flag full", 1000);
  endtask

  // fences with fc_ready low: retires go on, completions pile up
  task automatic test_fence_burst();
    logic [9:0] state;
    int unreported_sum;
    int blocked;
    fc_ready_pct = 0;
    rt_delay_max = 20;
    fence_burst();
    step(1500);
    if (desc_queue.size() != 0 || expect_is.size() != 0 || retires.size() != 0) begin
      fail($sformatf("fence burst stalled: descriptors %0d, writes %0d, retires %0d", desc_queue.size(),
                     expect_is.size(), retires.size()));
    end
    // a completion waiting in the output register has not left, so it still counts
    unreported_sum = 0;
    blocked = fc_valid ? int'(fc_domain) : -1;
    for (int d = 0; d < DOMAINS; d++) begin
      query(d, state);
      unreported_sum += int'(state[5:4]);
      if (state[5:4] != 2'd3) fail($sformatf("fence burst: domain %0d has %0d unreported", d, state[5:4]));
      if (state[9:6] != 4'b1111 || state[3:2] != 2'(m_tail[d]) || state[1:0] != 2'(m_tail[d])) begin
        fail($sformatf("fence burst: domain %0d state %b", d, state));
      end
    end
    if (unreported_sum != 3 * DOMAINS) fail($sformatf("fence burst: %0d unreported", unreported_sum));
    if (blocked < 0) fail("fence burst: no completion offered");

    // a fourth fence of the domain in the output register waits, and the write behind it too
    send(2, blocked);
    send(0, 1);
    step(40);
    if (desc_ready || expect_fc[blocked].size() != 4 || expect_is.size() != 1) fail("fourth fence not held");
    fc_order.delete();
    fc_ready_pct = 100;
    wait_idle("fence burst", 3000);
    check_rotation("completions", fc_order, 96);
    rt_delay_max = 0;
  endtask

  // reset with writes and flags outstanding in every slot, then use every slot again
  task automatic test_reset_midway();
    fc_ready_pct = 100;
    hold_all = 1'b1;
    fence_burst();
    for (int d = 0; d < 40; d++) begin
      send(1, d);
    end
    step(1000);
    apply_reset(8);
    send(0, 2);
    step(1);
    if (desc_ready || expect_is.size() != 0) fail("descriptor taken in the first cycle after reset");
    wait_ready("reset midway");
    step(2);
    $display("zeroing: desc_ready rose %0d cycles after reset", ready_cycles);

    // an empty epoch drains at once, then every slot is counted again
    for (int d = 0; d < DOMAINS; d++) begin
      send(2, d);
    end
    rt_delay_max = 6;
    fc_ready_pct = 60;
    fence_burst();
    wait_idle("after reset", 6000);
    check_all_domains("after reset");
    fc_ready_pct = 100;
    rt_delay_max = 0;
  endtask

  // resets with a completion and a write held at the ports and a release whose done is withheld,
  // at the minimum length and shorter, then one during the zeroing; afterwards every domain is idle
  // at epoch 0 with its release credits back, and traffic runs from there
  task automatic test_resets();
    int lengths[4] = '{8, 3, 2, 8};
    foreach (lengths[r]) begin
      int outstanding;
      is_ready_pct = 100;
      set_done_hold(1'b1);
      fc_ready_pct = 0;
      send(0, 50 + r);
      send(2, 50 + r);
      send(0, 60 + r);
      send(2, 60 + r);
      send(1, 60 + r);
      step(60);
      is_ready_pct = 0;
      send(0, 70 + r);
      step(10);
      outstanding = 0;
      for (int s = 0; s < 4; s++) outstanding += slice_out[s];
      if (!(fc_valid && outstanding == 1 && is_valid && desc_ready)) begin
        fail($sformatf("reset %0d: fc_valid %b, releases not done %0d, is_valid %b, desc_ready %b before it", r,
                       fc_valid, outstanding, is_valid, desc_ready));
      end

      apply_reset(lengths[r]);
      is_ready_pct = 100;
      fc_ready_pct = 100;
      if (r == 3) begin
        step(40);
        apply_reset(8);
      end
      wait_ready("resets");
      step(1);
      if (ready_cycles < 128) fail($sformatf("reset %0d: desc_ready rose %0d cycles after it", r, ready_cycles));
      check_all_domains($sformatf("after reset %0d", r));

      rt_delay_max = 4;
      for (int round = 0; round < 3; round++) begin
        for (int d = 40 + r; d < 80; d += 3) begin
          send(0, d);
          send(2, d);
          send(1, d);
          send(0, d);
        end
      end
      wait_idle("after a reset", 3000);
      check_all_domains($sformatf("traffic after reset %0d", r));
      rt_delay_max = 0;
    end
  endtask

  task automatic test_random(input int chunks, input int domains);
    done_delay_max = int'($urandom_range(30));
    inside_pct = int'($urandom_range(20));
    desc_gap_pct = int'($urandom_range(30));
    is_ready_pct = 50 + int'($urandom_range(50));
    fc_ready_pct = 30 + int'($urandom_range(70));
    rt_delay_max = int'($urandom_range(40));
    for (int chunk = 0; chunk < chunks; chunk++) begin
      int waited;
      if (chunk % 4 == 1) begin
        hold[$urandom_range(domains - 1)] = 1'b1;
        done_hold[$urandom_range(3)] = 1'b1;
      end
      for (int i = 0; i < 100; i++) begin
        int r;
        int domain;
        domain = int'($urandom_range(domains - 1));
        r = int'($urandom_range(99));
        if (r < 65) begin
          send(0, domain);
        end else if (r < 78) begin
          send(1, domain);
        end else if (r < 97) begin
          send(2, domain);
        end else begin
          desc_queue.push_back(make_desc(int'($urandom_range(3)), domain, random_addr()) | (64'($urandom_range(1)) << 60));
        end
      end
      waited = 0;
      while (desc_queue.size() > 20 && waited < 3000) begin
        step(1);
        waited++;
        if (waited == 400) begin
          for (int d = 0; d < DOMAINS; d++) hold[d] = 1'b0;
          set_done_hold(1'b0);
        end
      end
      if (chunk % 4 == 3) begin
        for (int d = 0; d < DOMAINS; d++) hold[d] = 1'b0;
        set_done_hold(1'b0);
      end
    end
    for (int d = 0; d < DOMAINS; d++) hold[d] = 1'b0;
    set_done_hold(1'b0);
    wait_idle("random", 20000);
  endtask

  initial begin
    string test;
    int seed;
    seed = 1;
    if (!$value$plusargs("test=%s", test)) test = "paths";
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    model_reset();

    prev_rst_n = 1'b0;
    rst_n = 1'b0;
    step(10);
    rst_n = 1'b1;
    wait_ready("first reset");

    if (test == "paths") begin
      test_latency();
      test_race();
      test_reserved();
    end else if (test == "flags") begin
      test_flag_streams();
      test_flag_bypass();
      test_flag_pass_over();
      test_flag_full();
    end else if (test == "fences") begin
      test_fence_burst();
      test_reset_midway();
      test_flag_full();
    end else if (test == "resets") begin
      test_resets();
    end else if (test == "random") begin
      test_random(30, 8);
      test_random(20, 2);
      test_random(30, DOMAINS);
    end else begin
      fail({"unknown test ", test});
    end

    check_all_domains("end");
    if (seen_err_type != expect_err_type || seen_err_bits != expect_err_bits) begin
      fail($sformatf("error pulses %0d/%0d, expected %0d/%0d", seen_err_type, seen_err_bits, expect_err_type, expect_err_bits));
    end
    $display("writes %0d, flags released %0d, flags bypassed %0d, fences %0d, cycles %0d, most releases not done in a slice %0d",
             writes_seen, flags_released, flags_bypassed, fences_done, cycle, most_out);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(period_ns * 400000.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
