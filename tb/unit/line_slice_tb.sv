`timescale 1ns / 1ps

module line_slice_tb;
  import ftr_pkg::*;

  localparam real PERIOD = 1.25;

  // entries of each bank's write buffer in the slice
  localparam int WRITE_BUFFER_DEPTH = 8;

  logic clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  logic        rst_n;
  logic        wr_valid;
  logic [45:0] wr_addr;
  logic [6:0]  wr_domain;
  logic [1:0]  wr_epoch;
  logic        wr_flag;
  logic        wr_credit;
  logic        rt_valid;
  logic        rt_ready;
  logic [6:0]  rt_domain;
  logic [1:0]  rt_epoch;
  logic        iw_valid;
  logic        iw_ready;
  logic [45:0] iw_addr;
  logic [9:0]  iw_tag;
  logic        iw_flag;
  logic        go_valid;
  logic [9:0]  go_tag;
  logic        go_credit;
  logic        sn_valid;
  logic [45:0] sn_addr;
  logic [7:0]  sn_id;
  logic        sr_valid;
  logic        sr_ready;
  logic [7:0]  sr_id;
  logic        sq_valid;
  logic        sq_ready;
  logic [7:0]  sq_id;
  logic        sq_hit;
  logic        err_go;
  logic [10:0] occupancy;
  logic [1:0]  scan_out;

  line_slice dut (
    .core_clk  (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .scan_in   (2'b00),
    .scan_out  (scan_out),
    .wr_valid  (wr_valid),
    .wr_addr   (wr_addr),
    .wr_domain (wr_domain),
    .wr_epoch  (wr_epoch),
    .wr_flag   (wr_flag),
    .wr_credit (wr_credit),
    .rt_valid  (rt_valid),
    .rt_ready  (rt_ready),
    .rt_domain (rt_domain),
    .rt_epoch  (rt_epoch),
    .iw_valid  (iw_valid),
    .iw_ready  (iw_ready),
    .iw_addr   (iw_addr),
    .iw_tag    (iw_tag),
    .iw_flag   (iw_flag),
    .go_valid  (go_valid),
    .go_tag    (go_tag),
    .go_credit (go_credit),
    .sn_valid  (sn_valid),
    .sn_addr   (sn_addr),
    .sn_id     (sn_id),
    .sr_valid  (sr_valid),
    .sr_ready  (sr_ready),
    .sr_id     (sr_id),
    .sq_valid  (sq_valid),
    .sq_ready  (sq_ready),
    .sq_id     (sq_id),
    .sq_hit    (sq_hit),
    .err_go    (err_go),
    .occupancy (occupancy)
  );

  int cycle = 0;
  int errors = 0;

  // the slice registers rst_n at its port, so its logic leaves reset one edge after the port does
  // and the bench drives and judges the ports only from then on
  logic slice_live = 1'b0;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endtask

  // line address with a chosen set and stored tag (slice bits zero)
  function automatic logic [45:0] line(input logic [7:0] set, input logic [35:0] tag);
    logic [45:0] addr;
    logic [9:0]  folded;
    addr = {tag, 10'b0};
    folded = {set[6:0], set[7], 2'b00};
    addr[9:0] = folded ^ addr[19:10] ^ addr[29:20] ^ addr[39:30] ^ {4'b0, addr[45:40]};
    return addr;
  endfunction

  // scoreboard records
  typedef struct {
    logic [45:0] addr;
    logic [6:0]  domain;
    logic [1:0]  epoch;
    logic        flag;
    int          wr_cycle;
    int          iw_cycle;
    int          go_cycle;
    int          rt_cycle;
    int          tag;
  } write_t;

  typedef struct {
    logic [45:0] addr;
    int          send_cycle;
    int          answer_cycle;
    bit          queued;
    bit          hit;
  } snoop_t;

  write_t writes[$];
  snoop_t snoops[$];
  int     unissued[logic [45:0]][$];
  int     line_writes[logic [45:0]][$];
  int     line_snoops[logic [45:0]][$];
  int     tag_owner[int];
  int     tag_free_cycle[int];
  int     retire_expect[$];
  int     snoop_of_id[int];
  int     err_expected;
  int     err_seen;
  int     err_cycles[$];
  int     err_seen_cycles[$];
  int     model_occupancy;

  // stimulus queues
  typedef struct {
    logic [45:0] addr;
    logic [6:0]  domain;
    logic [1:0]  epoch;
    logic        flag;
  } request_t;

  typedef struct {
    int tag;
    int not_before;
  } go_request_t;

  typedef struct {
    logic [45:0] addr;
    int          not_before;
    int          id;
  } snoop_request_t;

  request_t       write_queue[$];
  go_request_t    go_queue[$];
  snoop_request_t snoop_queue[$];

  int  write_credits;
  int  go_credits;
  int  snoops_in_flight;
  int  next_id;
  int  auto_go_delay;
  int  auto_go_jitter;
  bit  auto_go;
  int  snoop_gap;
  int  last_snoop_cycle;
  int  ready_percent_iw;
  int  ready_percent_rt;
  int  ready_percent_sr;
  int  ready_percent_sq;
  bit  hold_rt;
  bit  flood;
  logic [7:0] flood_set;
  int  flood_tag;

  // answer FIFO model, for tests in which every snoop is a miss
  typedef struct {
    int cycle;
    int id;
  } answer_due_t;

  bit          track_answers;
  bit          sr_open[int];
  answer_due_t answers_due[$];
  int          answers_held[$];
  int          level_push[SNOOP_QUEUE_DEPTH + 1][2];
  int          level_pop[SNOOP_QUEUE_DEPTH + 1];

  // drivers, on the falling edge
  always @(negedge clk) begin
    wr_valid <= 1'b0;
    go_valid <= 1'b0;
    sn_valid <= 1'b0;
    if (rst_n && slice_live) begin
      if (write_queue.size() > 0 && write_credits > 0) begin
        request_t request;
        write_t   record;
        request = write_queue.pop_front();
        wr_valid <= 1'b1;
        wr_addr <= request.addr;
        wr_domain <= request.domain;
        wr_epoch <= request.epoch;
        wr_flag <= request.flag;
        write_credits--;
        record.addr = request.addr;
        record.domain = request.domain;
        record.epoch = request.epoch;
        record.flag = request.flag;
        record.wr_cycle = cycle;
        record.iw_cycle = -1;
        record.go_cycle = -1;
        record.rt_cycle = -1;
        record.tag = -1;
        writes.push_back(record);
        unissued[request.addr].push_back(writes.size() - 1);
        line_writes[request.addr].push_back(writes.size() - 1);
      end
      if (go_queue.size() > 0 && go_credits > 0 && cycle >= go_queue[0].not_before) begin
        go_request_t request;
        request = go_queue.pop_front();
        go_valid <= 1'b1;
        go_tag <= 10'(request.tag);
        go_credits--;
        if (tag_owner.exists(request.tag)) begin
          writes[tag_owner[request.tag]].go_cycle = cycle;
          retire_expect.push_back(tag_owner[request.tag]);
          tag_free_cycle[request.tag] = cycle;
          tag_owner.delete(request.tag);
        end else begin
          err_expected++;
          err_cycles.push_back(cycle);
        end
      end
      if (snoops_in_flight < SNOOP_QUEUE_DEPTH && cycle >= last_snoop_cycle + snoop_gap &&
          ((snoop_queue.size() > 0 && cycle >= snoop_queue[0].not_before) || flood)) begin
        snoop_request_t request;
        snoop_t         record;
        int id;
        if (snoop_queue.size() > 0 && cycle >= snoop_queue[0].not_before) begin
          request = snoop_queue.pop_front();
        end else begin
          request.addr = line(flood_set, 36'(flood_tag));
          request.id = -1;
          flood_tag++;
        end
        if (request.id < 0) begin
          id = next_id;
          next_id = (next_id + 1) % 256;
        end else begin
          id = request.id;
        end
        if (snoop_of_id.exists(id)) fail($sformatf("bench error: snoop id %0d sent twice", id));
        sn_valid <= 1'b1;
        sn_addr <= request.addr;
        sn_id <= 8'(id);
        record.addr = request.addr;
        record.send_cycle = cycle;
        record.answer_cycle = -1;
        record.queued = 1'b0;
        record.hit = 1'b0;
        snoops.push_back(record);
        snoop_of_id[id] = snoops.size() - 1;
        line_snoops[request.addr].push_back(snoops.size() - 1);
        snoops_in_flight++;
        last_snoop_cycle = cycle;
        if (track_answers) begin
          answer_due_t due;
          due.cycle = cycle + 3;
          due.id = id;
          answers_due.push_back(due);
        end
      end
    end
    iw_ready <= $urandom_range(99) < ready_percent_iw;
    rt_ready <= !hold_rt && $urandom_range(99) < ready_percent_rt;
    sr_ready <= sr_open.exists(cycle) || $urandom_range(99) < ready_percent_sr;
    sq_ready <= $urandom_range(99) < ready_percent_sq;
  end

  // monitors, on the rising edge
  always @(posedge clk) begin
    slice_live <= rst_n;
    if (rst_n && slice_live) begin
      if (wr_credit) begin
        write_credits++;
        if (write_credits > WR_CREDITS) fail("write credit past the buffer depth");
      end
      if (go_credit) begin
        go_credits++;
        if (go_credits > GO_CREDITS) fail("GO credit past the queue depth");
      end

      if (iw_valid && iw_ready) begin
        if (!unissued.exists(iw_addr) || unissued[iw_addr].size() == 0) begin
          fail($sformatf("issued write to %h was never written or issued twice", iw_addr));
        end else begin
          int seq;
          seq = unissued[iw_addr].pop_front();
          writes[seq].iw_cycle = cycle;
          writes[seq].tag = int'(iw_tag);
          if (iw_flag !== writes[seq].flag) fail("issued write carries the wrong flag");
          if (iw_tag[9:2] !== addr_set(iw_addr)) fail($sformatf("tag %h is not in the set of %h", iw_tag, iw_addr));
          if (tag_owner.exists(int'(iw_tag))) fail($sformatf("tag %h allocated twice", iw_tag));
          if (tag_free_cycle.exists(int'(iw_tag)) && cycle < tag_free_cycle[int'(iw_tag)] + 5)
            fail($sformatf("tag %h reused %0d cycles after its GO", iw_tag, cycle - tag_free_cycle[int'(iw_tag)]));
          tag_owner[int'(iw_tag)] = seq;
          model_occupancy++;
          if (auto_go) begin
            go_request_t request;
            request.tag = int'(iw_tag);
            request.not_before = cycle + auto_go_delay + $urandom_range(auto_go_jitter);
            go_queue.push_back(request);
          end
        end
      end

      if (rt_valid && rt_ready) begin
        if (retire_expect.size() == 0) begin
          fail("retire without a GO");
        end else begin
          int seq;
          seq = retire_expect.pop_front();
          writes[seq].rt_cycle = cycle;
          model_occupancy--;
          if (rt_domain !== writes[seq].domain || rt_epoch !== writes[seq].epoch)
            fail($sformatf("retire of tag %h gave domain %0d epoch %0d, expected %0d %0d",
                           writes[seq].tag, rt_domain, rt_epoch, writes[seq].domain, writes[seq].epoch));
        end
      end

      if (err_go) begin
        err_seen++;
        err_seen_cycles.push_back(cycle);
      end

      // a miss enters the answer FIFO three edges after the snoop
      if (track_answers) begin
        bit push;
        bit pop;
        int level;
        level = answers_held.size();
        if (sr_valid !== (level > 0)) fail($sformatf("sr_valid %b with %0d answers held", sr_valid, level));
        else if (sr_valid && int'(sr_id) != answers_held[0]) fail($sformatf("sr_id %0d, expected %0d", sr_id, answers_held[0]));
        push = answers_due.size() > 0 && answers_due[0].cycle == cycle;
        pop = sr_valid && sr_ready;
        if (push) level_push[level][pop]++;
        if (pop) begin
          level_pop[level]++;
          void'(answers_held.pop_front());
        end
        if (push) answers_held.push_back(answers_due.pop_front().id);
      end

      if (sr_valid && sr_ready) answer(int'(sr_id), 1'b0, 1'b0);
      if (sq_valid && sq_ready) answer(int'(sq_id), 1'b1, sq_hit);
    end
    cycle++;
  end

  task automatic answer(input int id, input bit queued, input bit hit);
    int index;
    if (!snoop_of_id.exists(id)) begin
      fail($sformatf("answer for snoop %0d that is not in flight", id));
      return;
    end
    index = snoop_of_id[id];
    snoop_of_id.delete(id);
    snoops_in_flight--;
    snoops[index].answer_cycle = cycle;
    snoops[index].queued = queued;
    snoops[index].hit = hit;
    if (!queued && hit) fail("immediate answer with hit");
    if (line_snoops[snoops[index].addr].size() == 0 || line_snoops[snoops[index].addr][0] != index)
      fail($sformatf("snoop %0d to %h answered out of order", id, snoops[index].addr));
    else
      void'(line_snoops[snoops[index].addr].pop_front());
  endtask

  // snoop rules that hold under any backpressure, judged once a test has drained
  task automatic check_snoops();
    int last_immediate;
    last_immediate = -1;
    foreach (snoops[s]) begin
      snoop_t snoop;
      bit     must_wait;
      bit     may_wait;
      bit     earlier_queued;
      snoop = snoops[s];
      if (snoop.answer_cycle < 0) begin
        fail($sformatf("snoop to %h sent in cycle %0d never answered", snoop.addr, snoop.send_cycle));
        continue;
      end
      must_wait = 1'b0;
      may_wait = 1'b0;
      foreach (line_writes[snoop.addr][k]) begin
        write_t write;
        bit     allocated_before;
        bit     allocated_after;
        bit     retired_before;
        bit     go_after;
        write = writes[line_writes[snoop.addr][k]];
        allocated_before = write.iw_cycle >= 0 && write.iw_cycle <= snoop.send_cycle + 2;
        allocated_after = write.wr_cycle >= snoop.send_cycle + 1;
        retired_before = write.rt_cycle >= 0 && write.rt_cycle <= snoop.send_cycle + 3;
        go_after = write.go_cycle < 0 || write.go_cycle >= snoop.send_cycle + 1;
        if (allocated_before && go_after) begin
          must_wait = 1'b1;
          if (write.go_cycle >= 0 && snoop.answer_cycle < write.go_cycle + 5)
            fail($sformatf("snoop to %h answered in cycle %0d before the GO of cycle %0d took effect",
                           snoop.addr, snoop.answer_cycle, write.go_cycle));
        end
        if (!allocated_after && !retired_before) may_wait = 1'b1;
      end
      if (must_wait && !(snoop.queued && snoop.hit))
        fail($sformatf("snoop to %h sent in cycle %0d was not held for its pending write", snoop.addr, snoop.send_cycle));
      if (snoop.hit && !may_wait)
        fail($sformatf("snoop to %h sent in cycle %0d reported a hit with nothing pending", snoop.addr, snoop.send_cycle));
      earlier_queued = 1'b0;
      for (int e = 0; e < s; e++) begin
        if (snoops[e].addr == snoop.addr && snoops[e].queued && snoops[e].answer_cycle >= snoop.send_cycle + 3 &&
            snoops[e].send_cycle <= snoop.send_cycle - 1)
          earlier_queued = 1'b1;
      end
      if (earlier_queued && !snoop.queued)
        fail($sformatf("snoop to %h sent in cycle %0d overtook a queued snoop to its line", snoop.addr, snoop.send_cycle));

      // immediate answers keep the order of their snoops, since the path has a fixed latency and a FIFO
      if (!snoop.queued) begin
        if (snoop.answer_cycle <= last_immediate)
          fail($sformatf("immediate answer to the snoop of cycle %0d overtook an earlier one", snoop.send_cycle));
        last_immediate = snoop.answer_cycle;
      end
    end
  endtask

  // test control
  task automatic clear_bench();
    write_queue.delete();
    go_queue.delete();
    snoop_queue.delete();
    writes.delete();
    snoops.delete();
    unissued.delete();
    line_writes.delete();
    line_snoops.delete();
    tag_owner.delete();
    tag_free_cycle.delete();
    retire_expect.delete();
    snoop_of_id.delete();
    err_cycles.delete();
    err_seen_cycles.delete();
    err_expected = 0;
    err_seen = 0;
    model_occupancy = 0;
    write_credits = WR_CREDITS;
    go_credits = GO_CREDITS;
    snoops_in_flight = 0;
    next_id = 0;
    auto_go = 1'b0;
    auto_go_delay = 0;
    auto_go_jitter = 0;
    snoop_gap = 1;
    last_snoop_cycle = -100;
    ready_percent_iw = 100;
    ready_percent_rt = 100;
    ready_percent_sr = 100;
    ready_percent_sq = 100;
    hold_rt = 1'b0;
    flood = 1'b0;
    flood_set = '0;
    flood_tag = 'h10000;
    track_answers = 1'b0;
    sr_open.delete();
    answers_due.delete();
    answers_held.delete();
    for (int level = 0; level <= SNOOP_QUEUE_DEPTH; level++) begin
      level_push[level] = '{0, 0};
      level_pop[level] = 0;
    end
  endtask

  task automatic reset_dut();
    rst_n = 1'b0;
    clear_bench();
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic push_write(input logic [45:0] addr, input int domain, input int epoch, input bit flag);
    request_t request;
    request.addr = addr;
    request.domain = 7'(domain);
    request.epoch = 2'(epoch);
    request.flag = flag;
    write_queue.push_back(request);
  endtask

  task automatic push_go(input int tag, input int not_before);
    go_request_t request;
    request.tag = tag;
    request.not_before = not_before;
    go_queue.push_back(request);
  endtask

  task automatic push_snoop(input logic [45:0] addr, input int not_before, input int id = -1);
    snoop_request_t request;
    request.addr = addr;
    request.not_before = not_before;
    request.id = id;
    snoop_queue.push_back(request);
  endtask

  task automatic wait_until_issued(input int count);
    int waited;
    waited = 0;
    forever begin
      int issued;
      issued = 0;
      foreach (writes[k]) if (writes[k].iw_cycle >= 0) issued++;
      if (issued >= count) break;
      @(negedge clk);
      waited++;
      if (waited > 5000) begin
        fail("writes not issued");
        break;
      end
    end
  endtask

  // every write issued, every GO retired, every snoop answered
  task automatic drain(input string name);
    int waited;
    waited = 0;
    while ((write_queue.size() > 0 || go_queue.size() > 0 || snoop_queue.size() > 0 ||
            retire_expect.size() > 0 || snoops_in_flight > 0) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    idle(10);
    if (waited >= 20000) fail($sformatf("%s: traffic did not drain", name));
    foreach (unissued[addr]) begin
      if (unissued[addr].size() != 0) fail($sformatf("%s: write to %h never issued", name, addr));
    end
    if (err_seen != err_expected) fail($sformatf("%s: err_go pulsed %0d times, expected %0d", name, err_seen, err_expected));
    if (int'(occupancy) != model_occupancy) fail($sformatf("%s: occupancy %0d, expected %0d", name, occupancy, model_occupancy));
    if (write_credits != WR_CREDITS) fail($sformatf("%s: %0d write credits returned of %0d", name, write_credits, WR_CREDITS));
    if (go_credits != GO_CREDITS) fail($sformatf("%s: %0d GO credits returned of %0d", name, go_credits, GO_CREDITS));
    check_snoops();
    begin
      int hits;
      int ordered;
      hits = 0;
      ordered = 0;
      foreach (snoops[k]) begin
        if (snoops[k].queued && snoops[k].hit) hits++;
        if (snoops[k].queued && !snoops[k].hit) ordered++;
      end
      $display("test %s done at cycle %0d: %0d writes, %0d snoops (%0d held for a write, %0d for order), errors so far %0d",
               name, cycle, writes.size(), snoops.size(), hits, ordered, errors);
    end
  endtask

  // writes to a free set, then a second write to the same line
  task automatic test_write_free();
    logic [45:0] a;
    reset_dut();
    a = line(8'h25, 36'h123456789);
    push_write(a, 5, 1, 1'b0);
    idle(8);
    if (writes[0].iw_cycle - writes[0].wr_cycle != 2)
      fail($sformatf("write latency %0d cycles, expected 2", writes[0].iw_cycle - writes[0].wr_cycle));
    $display("FIGURE write_latency_cycles %0d", writes[0].iw_cycle - writes[0].wr_cycle);
    if (writes[0].tag != {8'h25, 2'd0}) fail($sformatf("first write took tag %h", writes[0].tag));
    if (occupancy != 1) fail("occupancy after one write");
    push_write(a, 6, 2, 1'b1);
    idle(8);
    if (writes[1].tag != {8'h25, 2'd1}) fail($sformatf("second write to the line took tag %h", writes[1].tag));
    if (writes[1].iw_cycle - writes[1].wr_cycle != 2) fail("second write latency");
    if (occupancy != 2) fail("occupancy after two writes");
    push_go(writes[1].tag, 0);
    push_go(writes[0].tag, 0);
    drain("write_free");
  endtask

  // a full set sends writes to the conflict buffer; they leave in order as ways free
  task automatic test_conflict();
    logic [45:0] a [7];
    logic [45:0] other;
    reset_dut();
    for (int k = 0; k < 7; k++) a[k] = line(8'h9a, 36'(k + 100));
    other = line(8'h11, 36'h5);
    for (int k = 0; k < 4; k++) push_write(a[k], k, 0, 1'b0);
    push_write(a[4], 4, 1, 1'b0);
    push_write(a[4], 5, 1, 1'b1);
    push_write(a[5], 6, 2, 1'b0);
    push_write(other, 7, 3, 1'b0);
    idle(20);
    if (writes[7].iw_cycle < 0) fail("write to another set blocked behind the conflict buffer");
    for (int k = 4; k < 7; k++) if (writes[k].iw_cycle >= 0) fail("write to a full set issued");
    push_go(writes[2].tag, 0);
    idle(20);
    if (writes[4].iw_cycle < 0 || writes[4].tag != {8'h9a, 2'd2}) fail("conflict buffer head did not take the freed way");
    if (writes[5].iw_cycle >= 0 || writes[6].iw_cycle >= 0) fail("conflict entries left without a free way");
    push_write(line(8'h12, 36'h6), 8, 0, 1'b0);
    idle(6);
    if (writes[8].iw_cycle < 0) fail("a failed retry of the conflict buffer held the input");
    push_go(writes[0].tag, 0);
    push_go(writes[3].tag, 0);
    idle(20);
    if (writes[5].iw_cycle < 0 || writes[6].iw_cycle < 0) fail("conflict buffer did not drain");
    else if (!(writes[4].iw_cycle < writes[5].iw_cycle && writes[5].iw_cycle < writes[6].iw_cycle))
      fail("conflict buffer changed the order of writes to one set");
    for (int k = 0; k < 9; k++) begin
      if (k != 0 && k != 2 && k != 3) push_go(writes[k].tag, 0);
    end
    drain("conflict");
  endtask

  // conflict entries of a set whose ways free up leave past an older entry of a full set, in order
  task automatic test_conflict_pass();
    logic [7:0] s;
    logic [7:0] t;
    reset_dut();
    s = 8'h21;
    t = 8'ha1;
    for (int k = 0; k < 4; k++) push_write(line(s, 36'(k + 1)), k, 0, 1'b0);
    for (int k = 0; k < 4; k++) push_write(line(t, 36'(k + 1)), k + 4, 0, 1'b0);
    push_write(line(t, 36'h99), 8, 1, 1'b0);
    push_write(line(s, 36'h99), 9, 1, 1'b0);
    push_write(line(s, 36'h98), 10, 2, 1'b0);
    idle(20);
    if (writes[8].iw_cycle >= 0 || writes[9].iw_cycle >= 0 || writes[10].iw_cycle >= 0) fail("conflict entries left without a free way");
    push_go(writes[1].tag, 0);
    idle(12);
    if (writes[9].iw_cycle < 0) fail("conflict entry of a set with a freed way waited behind an entry of another set");
    if (writes[10].iw_cycle >= 0) fail("second conflict entry of a set left with no free way");
    if (writes[8].iw_cycle >= 0) fail("conflict entry of a full set left");
    push_go(writes[2].tag, 0);
    idle(12);
    if (writes[10].iw_cycle < 0) fail("second conflict entry of a set did not take the next freed way");
    else if (writes[10].iw_cycle < writes[9].iw_cycle) fail("conflict buffer changed the order of writes to one set");
    if (writes[8].iw_cycle >= 0) fail("conflict entry of a full set left");
    push_go(writes[4].tag, 0);
    idle(12);
    if (writes[8].iw_cycle < 0) fail("conflict entry did not take the freed way of its set");
    foreach (writes[k]) if (k != 1 && k != 2 && k != 4) push_go(writes[k].tag, 0);
    drain("conflict_pass");
  endtask

  // a write to a full set meets the GO that frees a way of it, d cycles apart
  task automatic test_conflict_race();
    reset_dut();
    for (int d = 0; d < 5; d++) begin
      int          base;
      int          go_time;
      logic [7:0]  s;
      s = 8'(8'h50 + d);
      base = writes.size();
      for (int k = 0; k < 4; k++) push_write(line(s, 36'(k + 1)), k, 0, 1'b0);
      idle(10);
      go_time = cycle + 5;
      push_go(writes[base + 1].tag, go_time);
      idle(5 + d);
      push_write(line(s, 36'h55), 5, 1, 1'b0);
      idle(12);
      if (writes[base + 4].iw_cycle < 0) fail($sformatf("write to a full set sent %0d cycles after a GO of the set stayed in the buffer", d));
      else if (writes[base + 4].iw_cycle - go_time > 9) fail($sformatf("write to a full set sent %0d cycles after the GO was late", d));
      for (int k = 0; k < 5; k++) if (k != 1) push_go(writes[base + k].tag, 0);
      idle(10);
    end
    drain("conflict_race");
  endtask

  // writes to one line past the set and the conflict buffer; only a write that needs the full buffer stops the input
  task automatic test_conflict_full();
    logic [45:0] a;
    reset_dut();
    a = line(8'h40, 36'h77);
    for (int k = 0; k < 6; k++) push_write(a, k, k % 4, 1'b0);
    push_write(line(8'h41, 36'h1), 9, 0, 1'b0);
    for (int k = 0; k < 3; k++) push_write(a, k + 6, k % 4, 1'b1);
    push_write(line(8'h42, 36'h1), 10, 0, 1'b0);
    idle(30);
    if (writes[6].iw_cycle < 0) fail("write to a free set held by the conflict buffer");
    if (writes[10].iw_cycle >= 0) fail("input did not stop behind a write that needs the full conflict buffer");
    auto_go = 1'b1;
    auto_go_delay = 3;
    for (int k = 0; k < 4; k++) push_go(writes[k].tag, 0);
    push_go(writes[6].tag, 0);
    drain("conflict_full");
  endtask

  // GO at the shortest round trip while snoops keep the bank from taking the entry write
  task automatic test_go_from_buffer(input logic [7:0] bank);
    logic [45:0] a;
    logic [45:0] b;
    int          go_time;
    int          waited;
    reset_dut();
    a = line(bank | 8'h05, 36'h1111);
    b = line(bank | 8'h05, 36'h2222);
    push_write(a, 10, 1, 1'b0);
    push_write(line(bank | 8'h06, 36'h3333), 11, 0, 1'b0);
    idle(10);
    push_go(writes[0].tag, 0);
    idle(10);
    flood_set = bank | 8'h06;
    flood = 1'b1;
    idle(3);
    for (int k = 2; k < 4; k++) begin
      push_write(k == 2 ? b : a, 77 + k, k, 1'b1);
      waited = 0;
      while ((writes.size() <= k || writes[k].iw_cycle < 0) && waited < 20) begin
        idle(1);
        waited++;
      end
      if (writes[k].tag != writes[0].tag)
        fail($sformatf("write did not reuse the retired way (tag %0h iw %0d wr %0d, credits %0d)", writes[k].tag, writes[k].iw_cycle, writes[k].wr_cycle, write_credits));
      go_time = cycle + 2;
      push_go(writes[k].tag, go_time);
      if (k == 2) push_snoop(b, go_time);
      idle(8);
      if (writes[k].rt_cycle < 0) fail("GO from the write buffer not retired while snoops held the bank");
    end
    foreach (snoops[k]) begin
      if (snoops[k].addr == b && (snoops[k].queued || snoops[k].answer_cycle - snoops[k].send_cycle != 4))
        fail("snoop meeting a GO from the write buffer was not answered at once");
    end
    flood = 1'b0;
    push_go(writes[1].tag, 0);
    for (int k = 0; k < 8; k++) push_write(line(bank | 8'(8'h30 + k), 36'(k + 1)), k, 0, 1'b0);
    idle(20);
    for (int k = 4; k < 12; k++) begin
      if (writes[k].iw_cycle < 0) fail("write buffer stuck after entries retired inside it");
      else push_go(writes[k].tag, 0);
    end
    drain(bank[7] ? "go_from_buffer_bank1" : "go_from_buffer_bank0");
  endtask

  task automatic test_go_not_pending();
    logic [45:0] a;
    reset_dut();
    a = line(8'h33, 36'h42);
    push_go({8'h33, 2'd1}, 0);
    idle(10);
    if (err_seen != 1) fail("GO to an empty entry did not raise err_go");
    else if (err_seen_cycles[0] - err_cycles[0] != 3)
      fail($sformatf("err_go %0d cycles after its GO, expected 3", err_seen_cycles[0] - err_cycles[0]));
    if (writes.size() != 0 || retire_expect.size() != 0) fail("bench error");
    push_write(a, 3, 2, 1'b0);
    idle(8);
    push_go(writes[0].tag, 0);
    push_go(writes[0].tag, 0);
    idle(12);
    if (err_seen != 2) fail("second GO to a retired entry did not raise err_go");
    drain("go_not_pending");
  endtask

  // snoop miss latency with and without a macro read
  task automatic test_snoop_miss();
    logic [45:0] a;
    reset_dut();
    a = line(8'h71, 36'h99);
    push_snoop(line(8'h70, 36'h1), 0);
    idle(8);
    if (snoops[0].answer_cycle - snoops[0].send_cycle != 4 || snoops[0].queued)
      fail($sformatf("miss to an empty set answered after %0d cycles", snoops[0].answer_cycle - snoops[0].send_cycle));
    $display("FIGURE snoop_latency_cycles %0d", snoops[0].answer_cycle - snoops[0].send_cycle);
    push_write(a, 1, 1, 1'b0);
    idle(6);
    push_snoop(line(8'h71, 36'h98), 0);
    idle(8);
    if (snoops[1].answer_cycle - snoops[1].send_cycle != 4 || snoops[1].queued)
      fail($sformatf("miss to a busy set answered after %0d cycles", snoops[1].answer_cycle - snoops[1].send_cycle));
    push_go(writes[0].tag, 0);
    drain("snoop_miss");
  endtask

  // a hit waits for its GO; two snoops to one line answer in order
  task automatic test_snoop_hit();
    logic [45:0] a;
    int          go_time;
    reset_dut();
    a = line(8'hc3, 36'habcde);
    push_write(a, 9, 2, 1'b0);
    idle(6);
    push_snoop(a, 0);
    push_snoop(a, 0);
    idle(30);
    if (snoops[0].answer_cycle >= 0 || snoops[1].answer_cycle >= 0) fail("hit answered without a GO");
    go_time = cycle;
    push_go(writes[0].tag, 0);
    idle(15);
    if (!(snoops[0].queued && snoops[0].hit && snoops[1].queued && snoops[1].hit))
      fail("snoops to a pending line not answered as queued hits");
    if (!(snoops[0].answer_cycle < snoops[1].answer_cycle)) fail("two snoops to one line answered out of order");
    $display("hit answered %0d cycles after its GO", snoops[0].answer_cycle - go_time);
    drain("snoop_hit");
  endtask

  // a miss behind a queued snoop to the same line is queued without a hit, whether the earlier
  // snoop is still in the queue or waits in the answer register
  task automatic test_snoop_order();
    logic [45:0] a [2];
    int          go_time;
    reset_dut();
    a[0] = line(8'h02, 36'h4321);
    a[1] = line(8'h82, 36'h4322);
    for (int trial = 0; trial < 2; trial++) begin
      push_write(a[trial], 9, 2, 1'b0);
      idle(6);
      push_snoop(a[trial], 0);
      idle(10);
      ready_percent_sq = 0;
      go_time = cycle + 1;
      push_go(writes[trial].tag, 0);
      push_snoop(a[trial], go_time + (trial == 0 ? 1 : 6));
      idle(20);
      ready_percent_sq = 100;
      idle(10);
      if (!(snoops[2 * trial + 1].queued && !snoops[2 * trial + 1].hit))
        fail($sformatf("trial %0d: snoop behind a queued answer to its line was not queued without hit", trial));
    end
    drain("snoop_order");
  endtask

  // a snoop and the GO of its line's write, d cycles apart. The snoop waits when it comes no later than
  // the GO, because in the same cycle its set read takes the bank ahead of the GO read.
  task automatic test_snoop_race();
    reset_dut();
    for (int d = -3; d <= 3; d++) begin
      logic [45:0] a;
      int          go_time;
      a = line(8'(8'h60 + d), 36'(d + 50));
      push_write(a, 1, 1, 1'b0);
      idle(8);
      go_time = cycle + 5;
      push_go(writes[d + 3].tag, go_time);
      push_snoop(a, go_time + d);
      idle(16);
      if (snoops[d + 3].send_cycle != go_time + d || writes[d + 3].go_cycle != go_time)
        fail($sformatf("race %0d: bench did not meet its timing", d));
      if (d <= 0 && !(snoops[d + 3].queued && snoops[d + 3].hit))
        fail($sformatf("snoop %0d cycles before the GO was not held", -d));
      if (d > 0 && (snoops[d + 3].queued || snoops[d + 3].answer_cycle - snoops[d + 3].send_cycle != 4))
        fail($sformatf("snoop %0d cycles after the GO was not answered at once (queued %0d hit %0d after %0d cycles)", d,
                       snoops[d + 3].queued, snoops[d + 3].hit, snoops[d + 3].answer_cycle - snoops[d + 3].send_cycle));
    end
    drain("snoop_race");
  endtask

  task automatic sq_ready_hold(input int cycles);
    ready_percent_sq = 0;
    idle(cycles);
    ready_percent_sq = 100;
  endtask

  // one write and one GO a cycle: to different banks both run at full rate, to one bank they take turns
  task automatic test_throughput();
    int first_write;
    int last_issue;
    int first_go;
    int last_retire;
    int retired_early;
    for (int phase = 0; phase < 2; phase++) begin
      reset_dut();
      for (int k = 0; k < 100; k++) push_write(line(8'(phase == 0 ? 8'h80 + k : k), 36'(k + 1)), k, 0, 1'b0);
      wait_until_issued(100);
      idle(10);
      for (int k = 0; k < 100; k++) push_write(line(8'(k), 36'(k + 1000)), k, 1, 1'b0);
      for (int k = 0; k < 100; k++) push_go(writes[k].tag, 0);
      wait_until_issued(200);
      for (int k = 0; k < 400 && writes[99].rt_cycle < 0; k++) idle(1);
      first_write = writes[100].wr_cycle;
      last_issue = writes[199].iw_cycle;
      first_go = writes[0].go_cycle;
      last_retire = writes[99].rt_cycle;
      retired_early = 0;
      for (int k = 0; k < 100; k++) if (writes[k].rt_cycle >= 0 && writes[k].rt_cycle < last_issue) retired_early++;
      $display("throughput %s banks: 100 writes in %0d cycles, 100 GOs in %0d cycles, %0d retired while writes ran",
               phase == 0 ? "different" : "one", last_issue - first_write, last_retire - first_go, retired_early);
      if (phase == 0) begin
        $display("FIGURE write_rate_pct %0d", 10000 / (last_issue - first_write));
        $display("FIGURE go_rate_pct %0d", 10000 / (last_retire - first_go));
        if (last_issue - first_write > 105 || last_retire - first_go > 105) fail("write or GO rate below one a cycle");
      end else begin
        if (last_issue - first_write > 230 || last_retire - first_go > 230) fail("writes and GOs to one bank did not share it");
        if (retired_early < 30) fail("GO reads starved behind entry writes to the same bank");
      end
      for (int k = 100; k < 200; k++) push_go(writes[k].tag, 0);
      drain(phase == 0 ? "throughput_two_banks" : "throughput_one_bank");
    end
  endtask

  // misses to an empty set skip the macro read, so entry writes and GO reads to that bank still run
  task automatic test_snoop_skip();
    reset_dut();
    flood_set = 8'h07;
    flood = 1'b1;
    idle(5);
    for (int k = 0; k < 40; k++) push_write(line(8'(8'h08 + k), 36'(k + 1)), k, 2, 1'b0);
    idle(60);
    begin
      int issued;
      issued = 0;
      foreach (writes[k]) if (writes[k].iw_cycle >= 0) issued++;
      if (issued != 40) fail($sformatf("only %0d of 40 writes issued while misses to an empty set of their bank ran", issued));
    end
    for (int k = 0; k < 40; k++) if (writes[k].iw_cycle >= 0) push_go(writes[k].tag, 0);
    idle(60);
    begin
      int retired;
      retired = 0;
      foreach (writes[k]) if (writes[k].rt_cycle >= 0) retired++;
      if (retired != 40) fail($sformatf("only %0d of 40 GOs retired while misses to an empty set of their bank ran", retired));
    end
    flood = 1'b0;
    drain("snoop_skip");
  endtask

  // a write buffer kept full by snoops to its bank stops allocation at its depth, and loses nothing
  task automatic test_buffer_full();
    int issued;
    reset_dut();
    push_write(line(8'h86, 36'h1), 1, 1, 1'b0);
    idle(6);
    flood_set = 8'h86;
    flood = 1'b1;
    idle(3);
    for (int k = 0; k < WRITE_BUFFER_DEPTH + 4; k++) push_write(line(8'(8'h90 + k), 36'(k + 2)), k + 2, k % 4, 1'b0);
    idle(30);
    issued = 0;
    foreach (writes[k]) if (writes[k].iw_cycle >= 0) issued++;
    if (issued != WRITE_BUFFER_DEPTH + 1)
      fail($sformatf("%0d writes issued while their bank was held, expected the buffer depth", issued - 1));
    flood = 1'b0;
    idle(20);
    foreach (writes[k]) push_go(writes[k].tag, 0);
    drain("buffer_full");
  endtask

  // GO reads and entry writes that share bank 1 take turns, and entry writes to bank 0 do not wait for them
  task automatic test_bank_share();
    int first_write;
    int last_issue;
    reset_dut();
    for (int k = 0; k < 100; k++) push_write(line(8'(8'h80 + k), 36'(k + 1)), k, 0, 1'b0);
    wait_until_issued(100);
    idle(10);
    for (int k = 0; k < 120; k++) push_write(line(8'(k % 4 == 3 ? 8'h80 + k : k), 36'(k + 1000)), k, 1, 1'b0);
    for (int k = 0; k < 100; k++) push_go(writes[k].tag, 0);
    wait_until_issued(220);
    first_write = writes[100].wr_cycle;
    last_issue = writes[219].iw_cycle;
    $display("bank share: 120 writes in %0d cycles", last_issue - first_write);
    if (last_issue - first_write > 125) fail("entry writes to one bank waited for GO reads on the other");
    for (int k = 100; k < 220; k++) push_go(writes[k].tag, 0);
    drain("bank_share");
  endtask

  // write latency under load: writes at a quarter of the cycles, GOs at the same rate, and bursts of
  // sixteen snoops to one bank every 32 cycles, as saved-up snoop credits allow, on each bank in turn
  task automatic test_load();
    int histogram [16];
    int worst;
    reset_dut();
    for (int k = 0; k < 16; k++) histogram[k] = 0;
    auto_go = 1'b1;
    auto_go_delay = 60;
    auto_go_jitter = 60;
    push_write(line(8'h03, 36'h1), 0, 0, 1'b0);
    push_write(line(8'h83, 36'h1), 0, 0, 1'b0);
    idle(4);
    for (int k = 0; k < 1200; k++) begin
      flood = k % 32 < 16;
      flood_set = k % 64 < 32 ? 8'h03 : 8'h83;
      if ($urandom_range(3) == 0) push_write(line(8'($urandom_range(255)), 36'($urandom_range(1 << 20))), k % 128, k % 4, 1'b0);
      idle(1);
    end
    flood = 1'b0;
    drain("load");
    worst = 0;
    foreach (writes[k]) begin
      int latency;
      latency = writes[k].iw_cycle - writes[k].wr_cycle;
      if (latency > worst) worst = latency;
      histogram[latency > 15 ? 15 : latency]++;
    end
    $display("load: write latency histogram %p, worst %0d", histogram, worst);
    if (worst > 4) fail($sformatf("write latency reached %0d cycles under snoop bursts", worst));
  endtask

  // misses to one bank at the credit limit, with writes and GOs to that bank running
  task automatic test_bank_burst();
    reset_dut();
    for (int k = 0; k < 4; k++) push_write(line(8'(k), 36'(k + 1)), k, 0, 1'b0);
    idle(10);
    auto_go = 1'b1;
    auto_go_delay = 20;
    auto_go_jitter = 10;
    snoop_gap = 2;
    for (int k = 0; k < 200; k++) push_snoop(line(8'(k % 4), 36'(k + 1000)), 0);
    for (int k = 0; k < 80; k++) push_write(line(8'(4 + k % 60), 36'(k + 5000)), k % 128, k % 4, k[0]);
    idle(400);
    begin
      int issued;
      int retired;
      int last_issue;
      int early;
      issued = 0;
      retired = 0;
      foreach (writes[k]) begin
        if (writes[k].iw_cycle >= 0) issued++;
        if (writes[k].rt_cycle >= 0) retired++;
      end
      last_issue = 0;
      early = 0;
      foreach (writes[k]) if (writes[k].iw_cycle > last_issue) last_issue = writes[k].iw_cycle;
      foreach (writes[k]) if (writes[k].rt_cycle >= 0 && writes[k].rt_cycle < last_issue) early++;
      $display("bank burst: last write issued after %0d cycles, %0d retired before it", last_issue - writes[4].wr_cycle, early);
      if (issued != 84) fail($sformatf("bank burst: %0d of 84 writes issued", issued));
      if (retired < 80) fail($sformatf("bank burst: only %0d retired", retired));
      if (early < 40) fail("bank burst: GO reads did not take turns with entry writes");
    end
    for (int k = 0; k < 4; k++) push_go(writes[k].tag, 0);
    auto_go = 1'b0;
    drain("bank_burst");
  endtask

  // retire backpressure holds GOs in their queue, and nothing is lost
  task automatic test_retire_backpressure();
    reset_dut();
    for (int k = 0; k < 12; k++) push_write(line(8'(k * 7), 36'(k + 1)), k + 20, k % 4, 1'b0);
    wait_until_issued(12);
    hold_rt = 1'b1;
    for (int k = 0; k < 12; k++) push_go(writes[k].tag, 0);
    idle(40);
    if (go_queue.size() == 0) fail("GO credits kept returning while retires were held");
    hold_rt = 1'b0;
    drain("retire_backpressure");
  endtask

  // every entry pending at once
  task automatic test_fill();
    reset_dut();
    for (int s = 0; s < 256; s++) for (int w = 0; w < 4; w++) push_write(line(8'(s), 36'(w * 256 + s + 1)), s % 128, w, 1'b0);
    wait_until_issued(1024);
    idle(5);
    if (occupancy != 1024) fail($sformatf("occupancy %0d with every entry pending", occupancy));
    push_write(line(8'h80, 36'hfffff), 1, 1, 1'b0);
    idle(10);
    if (writes[1024].iw_cycle >= 0) fail("write issued into a full slice");
    for (int k = 0; k < 1025; k++) begin
      if (k < 1024) push_go(writes[k].tag, 0);
    end
    wait_until_issued(1025);
    push_go(writes[1024].tag, 0);
    drain("fill");
    if (occupancy != 0) fail("occupancy after the slice emptied");
  endtask

  // random writes and snoops over a few sets, GOs a little after each issue
  task automatic random_traffic(input int seed_offset, input int ready_percent, input int count);
    ready_percent_iw = ready_percent;
    ready_percent_rt = ready_percent;
    ready_percent_sr = ready_percent;
    ready_percent_sq = ready_percent;
    auto_go = 1'b1;
    auto_go_delay = 2;
    auto_go_jitter = 40;
    for (int k = 0; k < count; k++) begin
      logic [7:0]  set;
      logic [35:0] tag;
      set = 8'($urandom_range(5) * 37 + seed_offset);
      tag = 36'($urandom_range(3));
      if ($urandom_range(2) == 0) push_write(line(set, tag), $urandom_range(127), $urandom_range(3), 1'($urandom_range(1)));
      if ($urandom_range(1) == 0) push_snoop(line(set, tag), cycle + k);
    end
  endtask

  // mixed traffic with random backpressure on every output
  task automatic test_random(input int seed_offset, input int ready_percent);
    reset_dut();
    random_traffic(seed_offset, ready_percent, 600);
    drain($sformatf("random_%0d", ready_percent));
  endtask

  // one miss to an empty set, sent as soon as the in-flight limit allows. With open set, the answer
  // FIFO pops in the cycle in which the miss's answer enters it.
  task automatic send_miss(input int id, input bit open);
    int sent;
    int waited;
    sent = snoops.size();
    push_snoop(line(8'h3c, 36'(id + 1)), 0, id);
    waited = 0;
    while (snoops.size() == sent && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (snoops.size() == sent) fail("bench error: miss not sent");
    else if (open) sr_open[snoops[sent].send_cycle + 3] = 1'b1;
  endtask

  // immediate answers held back by sr_ready: the answer FIFO fills to its depth, and new answers
  // enter it at six and seven entries with and without a pop. The ids of each round are xored with
  // a base, and the bases come in complementary pairs, so every entry carries both values of each bit.
  task automatic test_answer_fifo();
    logic [7:0] bases [4];
    reset_dut();
    bases = '{8'h00, 8'hff, 8'h5a, 8'ha5};
    track_answers = 1'b1;
    foreach (bases[r]) begin
      // full, then drained back to back
      ready_percent_sr = 0;
      for (int k = 0; k < SNOOP_QUEUE_DEPTH; k++) send_miss(int'(bases[r] ^ 8'(k)), 1'b0);
      idle(6);
      if (answers_held.size() != SNOOP_QUEUE_DEPTH || sr_valid !== 1'b1)
        fail($sformatf("round %0d: %0d answers held, expected %0d", r, answers_held.size(), SNOOP_QUEUE_DEPTH));
      ready_percent_sr = 100;
      idle(12);

      // six held, then pushes at six and seven entries
      ready_percent_sr = 0;
      for (int k = 0; k < 6; k++) send_miss(int'(bases[r] ^ 8'(k + 16)), 1'b0);
      send_miss(int'(bases[r] ^ 8'd22), 1'b1);
      send_miss(int'(bases[r] ^ 8'd23), 1'b0);
      send_miss(int'(bases[r] ^ 8'd24), 1'b1);
      send_miss(int'(bases[r] ^ 8'd25), 1'b0);
      idle(6);
      if (answers_held.size() != SNOOP_QUEUE_DEPTH)
        fail($sformatf("round %0d: %0d answers held after the pushes, expected %0d", r, answers_held.size(), SNOOP_QUEUE_DEPTH));
      ready_percent_sr = 100;
      idle(12);
    end

    // a stream of misses at the in-flight limit against random pops
    ready_percent_sr = 35;
    flood_set = 8'h3c;
    flood = 1'b1;
    idle(800);
    flood = 1'b0;
    ready_percent_sr = 100;
    drain("answer_fifo");
    $display("answer FIFO pushes at 6 and 7 entries without a pop %0d %0d, with a pop %0d %0d, pops at 8 entries %0d",
             level_push[6][0], level_push[7][0], level_push[6][1], level_push[7][1], level_pop[8]);
    if (level_push[6][0] == 0 || level_push[7][0] == 0 || level_push[6][1] == 0 || level_push[7][1] == 0 || level_pop[8] == 0)
      fail("answer FIFO levels not reached");
  endtask

  // a core reset of the given length on the slice's port. The slice's logic enters reset one edge
  // after the port, so outputs are judged from the second edge on, through the reset and for 40
  // cycles after it with every ready high and nothing sent.
  task automatic reset_quiet(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    for (int k = 1; k <= length + 40; k++) begin
      @(negedge clk);
      if (k == length) begin
        rst_n = 1'b1;
        clear_bench();
      end
      if (k >= 2 && (iw_valid !== 1'b0 || rt_valid !== 1'b0 || sr_valid !== 1'b0 || sq_valid !== 1'b0 || wr_credit !== 1'b0 ||
                     go_credit !== 1'b0 || err_go !== 1'b0 || occupancy !== '0))
        fail($sformatf("%0d cycles into a reset of %0d: iw %b rt %b sr %b sq %b wr_credit %b go_credit %b err_go %b occupancy %0d",
                       k, length, iw_valid, rt_valid, sr_valid, sq_valid, wr_credit, go_credit, err_go, occupancy));
    end
  endtask

  // a core reset while every queue of the slice holds something: retires, GOs, queued hits, immediate
  // misses, conflict entries, issued writes and a full input buffer. Nothing from before it may leave,
  // and the slice then starts empty.
  task automatic test_reset_held(input int length);
    logic [7:0] full_set;
    reset_dut();
    full_set = 8'h4d;

    // four ways of one set, and seven entries for GOs
    for (int w = 0; w < 4; w++) push_write(line(full_set, 36'(w + 1)), w, w, 1'b0);
    for (int k = 0; k < 7; k++) push_write(line(8'(8'h10 + 3 * k), 36'(k + 1)), 20 + k, k % 4, 1'b0);
    wait_until_issued(11);
    idle(4);

    // every output held
    ready_percent_iw = 0;
    ready_percent_rt = 0;
    ready_percent_sr = 0;
    ready_percent_sq = 0;
    idle(2);
    for (int k = 4; k < 11; k++) push_go(writes[k].tag, 0);
    push_snoop(line(full_set, 36'h1), 0);
    push_snoop(line(full_set, 36'h1), 0);
    for (int k = 0; k < 6; k++) push_snoop(line(8'h6e, 36'(k + 1)), 0);
    push_write(line(full_set, 36'h11), 30, 0, 1'b0);
    push_write(line(full_set, 36'h12), 31, 1, 1'b1);
    for (int k = 0; k < 6; k++) push_write(line(8'(8'h30 + k), 36'(k + 1)), 40 + k, k % 4, 1'b0);
    idle(30);

    // thirteen entries allocated, three of them retired into the held retire FIFO
    if (write_credits != 0 || go_credits != 0 || snoops_in_flight != SNOOP_QUEUE_DEPTH || iw_valid !== 1'b1 ||
        rt_valid !== 1'b1 || sr_valid !== 1'b1 || int'(occupancy) != 10)
      fail($sformatf("reset of %0d: slice not full before it (credits %0d and %0d, %0d snoops, occupancy %0d)",
                     length, write_credits, go_credits, snoops_in_flight, occupancy));

    reset_quiet(length);

    // the set that was full, and the line of a write that sat in the input buffer
    push_write(line(full_set, 36'h21), 50, 2, 1'b0);
    push_write(line(8'h32, 36'h3), 51, 3, 1'b1);
    push_snoop(line(full_set, 36'h1), 0);
    idle(10);
    if (writes[0].tag != {full_set, 2'd0}) fail($sformatf("reset of %0d: first write after it took tag %h", length, writes[0].tag));
    if (writes[1].iw_cycle - writes[1].wr_cycle != 2) fail($sformatf("reset of %0d: write latency after it", length));
    if (snoops[0].queued || snoops[0].answer_cycle - snoops[0].send_cycle != 4)
      fail($sformatf("reset of %0d: snoop to a line pending before it was not answered at once", length));
    if (occupancy != 2) fail($sformatf("reset of %0d: occupancy %0d after two writes", length, occupancy));
    foreach (writes[k]) push_go(writes[k].tag, 0);
    drain($sformatf("reset_held_%0d", length));
  endtask

  // a core reset in the middle of random traffic
  task automatic test_reset_random(input int length);
    reset_dut();
    random_traffic(2, 50, 300);
    idle(100 + 17 * length);
    reset_quiet(length);
    random_traffic(4, 80, 200);
    drain($sformatf("reset_random_%0d", length));
  endtask

  initial begin
    string test;
    rst_n = 1'b0;
    wr_valid = 1'b0;
    go_valid = 1'b0;
    sn_valid = 1'b0;
    iw_ready = 1'b1;
    rt_ready = 1'b1;
    sr_ready = 1'b1;
    sq_ready = 1'b1;
    if (!$value$plusargs("test=%s", test)) test = "all";
    if (test == "paths" || test == "all") begin
      test_write_free();
      test_conflict();
      test_conflict_pass();
      test_conflict_full();
      test_conflict_race();
      test_go_from_buffer(8'h00);
      test_go_from_buffer(8'h80);
      test_go_not_pending();
      test_snoop_miss();
      test_snoop_hit();
      test_snoop_order();
      test_snoop_race();
      test_bank_burst();
      test_load();
      test_buffer_full();
      test_bank_share();
      test_snoop_skip();
      test_throughput();
      test_retire_backpressure();
      test_fill();
    end
    if (test == "random" || test == "all") begin
      test_random(3, 100);
      test_random(1, 60);
    end
    if (test == "answers" || test == "all") test_answer_fifo();
    if (test == "resets" || test == "all") begin
      // the specification's shortest core reset, and shorter ones that the slice's port may see
      int lengths [4];
      lengths = '{8, 1, 2, 3};
      foreach (lengths[k]) test_reset_held(lengths[k]);
      foreach (lengths[k]) test_reset_random(lengths[k]);
    end
    if (!(test inside {"all", "paths", "random", "answers", "resets"})) fail({"unknown test ", test});
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

  initial begin
    #(PERIOD * 200000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
