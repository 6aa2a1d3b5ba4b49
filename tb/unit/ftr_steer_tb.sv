`timescale 1ns/1ps

module ftr_steer_tb;

  import ftr_pkg::*;

  localparam real PERIOD = 1.25;
  localparam int CREDIT_GAP = 6;
  localparam int CREDIT_ROUNDS = 16;
  localparam int AGED_BOUND = FLAG_AGE_LIMIT + CREDIT_GAP + 2;
  localparam int MAX_FLAGS = 4096;
  localparam int RELEASE_CREDITS = 2;
  localparam int ISSUE_DELAY = 4;
  localparam int HOLD_CYCLES = 400;
  localparam int SLICE_PERIOD = ISSUE_DELAY + 3;
  localparam int ENTRY_BOUND = 2 * SLICE_PERIOD + 4;

  typedef struct {
    logic [ADDR_W-1:0]   addr;
    logic [1:0]          slice;
    logic [DOMAIN_W-1:0] domain;
    logic [EPOCH_W-1:0]  epoch;
    logic                flag;
  } write_t;

  // clock and reset
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2) core_clk = !core_clk;

  // ports
  logic                     is_valid = 1'b0;
  logic                     is_ready;
  logic [1:0]               is_slice = '0;
  logic [ADDR_W-1:0]        is_addr = '0;
  logic [DOMAIN_W-1:0]      is_domain = '0;
  logic [EPOCH_W-1:0]       is_epoch = '0;
  logic                     is_flag = 1'b0;
  logic                     fr_valid = 1'b0;
  logic [1:0]               fr_slice = '0;
  logic [ADDR_W-1:0]        fr_addr = '0;
  logic [DOMAIN_W-1:0]      fr_domain = '0;
  logic [EPOCH_W-1:0]       fr_epoch = '0;
  logic [3:0]               fr_done;
  logic [3:0]               wr_valid;
  logic [3:0][ADDR_W-1:0]   wr_addr;
  logic [3:0][DOMAIN_W-1:0] wr_domain;
  logic [3:0][EPOCH_W-1:0]  wr_epoch;
  logic [3:0]               wr_flag;
  logic [3:0]               wr_credit = '0;
  logic [3:0]               flag_holding;
  logic [3:0][DOMAIN_W-1:0] flag_domain;
  logic [3:0]               flag_issued = '0;
  logic                     flag_inside;

  ftr_steer dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .is_valid     (is_valid),
    .is_ready     (is_ready),
    .is_slice     (is_slice),
    .is_addr      (is_addr),
    .is_domain    (is_domain),
    .is_epoch     (is_epoch),
    .is_flag      (is_flag),
    .fr_valid     (fr_valid),
    .fr_slice     (fr_slice),
    .fr_addr      (fr_addr),
    .fr_domain    (fr_domain),
    .fr_epoch     (fr_epoch),
    .fr_done      (fr_done),
    .wr_valid     (wr_valid),
    .wr_addr      (wr_addr),
    .wr_domain    (wr_domain),
    .wr_epoch     (wr_epoch),
    .wr_flag      (wr_flag),
    .wr_credit    (wr_credit),
    .flag_holding (flag_holding),
    .flag_domain  (flag_domain)
  );

  // the slices' flag bits, as the top keeps them
  ftr_flag_order u_flag_order (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .entered        (wr_flag),
    .entered_domain (wr_domain),
    .issued         (flag_issued),
    .holding        (flag_holding),
    .held_domain    (flag_domain),
    .holding_any    (flag_inside)
  );

  int cycle = 0;
  int errors = 0;
  int checks = 0;
  int seed;

  function automatic void check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 40) begin
        $display("BENCH FAIL cycle %0d: %s", cycle, what);
      end
    end
  endfunction

  // a line of a given slice, numbered so that no two calls give the same line
  int line_count = 0;

  function automatic logic [ADDR_W-1:0] new_line(input int slice);
    logic [ADDR_W-1:0] addr;
    logic [9:0] folded;
    line_count++;
    addr = ADDR_W'(line_count) << 2;
    folded = fold(addr);
    addr[1:0] = 2'(slice) ^ folded[1:0];
    return addr;
  endfunction

  function automatic write_t plain_write(input int slice, input logic [ADDR_W-1:0] addr);
    write_t write;
    write.addr = addr;
    write.slice = 2'(slice);
    write.domain = DOMAIN_W'(100 + slice);
    write.epoch = EPOCH_W'(slice);
    write.flag = 1'b0;
    return write;
  endfunction

  // released flags, by index in release order
  write_t flags [MAX_FLAGS];
  int     flag_buffered [MAX_FLAGS];
  int     flag_entered [MAX_FLAGS];
  int     flag_count = 0;
  int     domain_waiting [int][$];
  int     slice_buffered [4][$];
  int     release_queue [$];
  int     longest_wait = 0;

  // engine side: is_* takes writes from its queue, or from the background stream when that is on
  write_t is_queue [$];
  write_t is_write;
  bit     is_taken = 1'b0;
  int     fr_index = -1;
  logic [3:0] background = '0;
  int     background_next = 0;
  int     background_percent = 100;
  int     plain_entered = 0;
  int     line_entered [logic [ADDR_W-1:0]];

  // slices: each write returns its credit after a delay, unless the slice's credits are held,
  // and each flag is issued after a delay, unless the slice's flags are held
  int  credit_available [4];
  int  credit_due [4][$];
  int  credit_delay [4];
  int  credit_delay_spread = 0;
  bit  credit_hold [4];
  bit  credit_pulse [4];
  bit  holding [4];
  int  holding_domain [4];
  int  holding_since [4];
  int  issue_delay [4];
  bit  issue_hold [4];
  bit  issue_pulse [4];
  bit  last_stalled = 1'b0;

  // release credits of the engine, one per entry of a slice's release buffer
  int         release_credit [4];
  logic [3:0] released_entered = '0;
  int         done_count = 0;
  int         passed_over = 0;

  function automatic int release_flag(input int slice, input int domain, input logic [ADDR_W-1:0] addr);
    int index;
    check(flag_count < MAX_FLAGS, "room for another released flag");
    index = flag_count % MAX_FLAGS;
    flag_count++;
    flags[index].addr = addr;
    flags[index].slice = 2'(slice);
    flags[index].domain = DOMAIN_W'(domain);
    flags[index].epoch = EPOCH_W'(index);
    flags[index].flag = 1'b1;
    flag_buffered[index] = -1;
    flag_entered[index] = -1;
    release_queue.push_back(index);
    return index;
  endfunction

  // the engine's release pick: the first queued flag whose slice has a credit, passing over a
  // domain whose first queued flag has none, so that each domain's flags leave in intake order
  function automatic int release_pick();
    bit blocked [int];
    foreach (release_queue[i]) begin
      int domain;
      domain = int'(flags[release_queue[i]].domain);
      if (!blocked.exists(domain) && release_credit[flags[release_queue[i]].slice] > 0) begin
        return i;
      end
      blocked[domain] = 1'b1;
    end
    return -1;
  endfunction

  function automatic int random_below(input int limit);
    return limit <= 1 ? 0 : int'($urandom_range(limit - 1, 0));
  endfunction

  // inputs of the next cycle, driven at the falling edge
  always @(negedge core_clk) begin
    if (rst_n) begin
      for (int s = 0; s < 4; s++) begin
        int first;
        first = -1;
        if (!credit_hold[s] || credit_pulse[s]) begin
          foreach (credit_due[s][i]) begin
            if (credit_due[s][i] <= cycle + 1 && (first < 0 || credit_due[s][i] < credit_due[s][first])) begin
              first = i;
            end
          end
        end
        if (credit_pulse[s]) begin
          check(first >= 0, $sformatf("a credit of slice %0d to return", s));
          credit_pulse[s] = 1'b0;
        end
        wr_credit[s] = first >= 0;
        if (first >= 0) begin
          credit_due[s].delete(first);
        end

        flag_issued[s] = holding[s] && ((!issue_hold[s] && cycle + 1 - holding_since[s] >= issue_delay[s]) || issue_pulse[s]);
        issue_pulse[s] = 1'b0;
      end

      if (!is_valid || is_taken) begin
        is_valid = 1'b0;
        if (is_queue.size() > 0) begin
          is_write = is_queue.pop_front();
          is_valid = 1'b1;
        end else if (background != '0 && random_below(100) < background_percent) begin
          while (!background[background_next]) begin
            background_next = (background_next + 1) % 4;
          end
          is_write = plain_write(background_next, new_line(background_next));
          background_next = (background_next + 1) % 4;
          is_valid = 1'b1;
        end
        is_slice = is_write.slice;
        is_addr = is_write.addr;
        is_domain = is_write.domain;
        is_epoch = is_write.epoch;
        is_flag = is_write.flag && is_valid;
      end

      fr_valid = 1'b0;
      begin
        int pick;
        pick = release_pick();
        if (pick >= 0) begin
          int index;
          index = release_queue[pick];
          release_queue.delete(pick);
          release_credit[flags[index].slice]--;
          passed_over += int'(pick > 0);
          fr_index = index;
          fr_valid = 1'b1;
          fr_slice = flags[index].slice;
          fr_addr = flags[index].addr;
          fr_domain = flags[index].domain;
          fr_epoch = flags[index].epoch;
        end
      end
    end
  end

  function automatic int buffered_index(input int slice, input logic [ADDR_W-1:0] addr);
    foreach (slice_buffered[slice][i]) begin
      if (flags[slice_buffered[slice][i]].addr == addr) begin
        return i;
      end
    end
    return -1;
  endfunction

  // every cycle, a quarter period after the inputs change
  always @(negedge core_clk) begin
    #(PERIOD / 4);
    if (rst_n) begin
      bit released_may_enter;
      logic [3:0] entered_flag;
      logic [3:0] entered_released;
      logic [3:0][DOMAIN_W-1:0] entered_domain;
      int buffered_before [4];
      cycle++;
      entered_flag = '0;
      entered_released = '0;
      entered_domain = '0;

      check($countones(wr_valid) <= 1, $sformatf("one write a cycle into the slices (wr_valid %b)", wr_valid));
      for (int s = 0; s < 4; s++) begin
        check(flag_holding[s] == holding[s] && (!holding[s] || flag_domain[s] == DOMAIN_W'(holding_domain[s])),
              $sformatf("flag bit of slice %0d", s));
      end

      // release credits come back the cycle after a released flag enters its slice
      check($onehot0(fr_done), $sformatf("at most one fr_done bit a cycle (fr_done %b)", fr_done));
      check(fr_done == released_entered,
            $sformatf("fr_done %b follows the released flags that entered slices %b a cycle before", fr_done, released_entered));
      for (int s = 0; s < 4; s++) begin
        if (fr_done[s]) begin
          release_credit[s]++;
          done_count++;
          check(release_credit[s] <= RELEASE_CREDITS, $sformatf("release credits of slice %0d at most %0d", s, RELEASE_CREDITS));
        end
        buffered_before[s] = slice_buffered[s].size();
      end

      // a released flag stays out in the cycle after is_* waited or held a flag, and while a flag is on is_*
      released_may_enter = !last_stalled && !(is_valid && is_flag);
      is_taken = is_valid && is_ready;
      if (is_taken) begin
        check(wr_valid[is_slice], $sformatf("write on is_* taken without wr_valid of slice %0d", is_slice));
      end

      for (int s = 0; s < 4; s++) begin
        if (wr_valid[s]) begin
          check(credit_available[s] > 0, $sformatf("slice %0d takes a write without a credit", s));
          if (is_taken && is_slice == 2'(s)) begin
            check(wr_addr[s] == is_addr && wr_domain[s] == is_domain && wr_epoch[s] == is_epoch && wr_flag[s] == is_flag,
                  $sformatf("write on is_* reaches slice %0d unchanged", s));
            line_entered[is_addr] = cycle;
            if (is_flag) begin
              check(!holding[s], $sformatf("flag on is_* enters slice %0d, which holds a flag", s));
              entered_flag[s] = 1'b1;
              entered_domain[s] = is_domain;
            end else begin
              plain_entered++;
            end
          end else begin
            int slot;
            int index;
            int domain;
            int place;
            slot = buffered_index(s, wr_addr[s]);
            check(wr_flag[s], $sformatf("write to slice %0d without is_* is a released flag", s));
            entered_released[s] = wr_flag[s];
            check(slot >= 0, $sformatf("released flag 0x%0h for slice %0d was buffered", wr_addr[s], s));
            if (slot >= 0) begin
              index = slice_buffered[s][slot];
              domain = int'(flags[index].domain);
              slice_buffered[s].delete(slot);
              flag_entered[index] = cycle;
              if (cycle - flag_buffered[index] > longest_wait) begin
                longest_wait = cycle - flag_buffered[index];
              end
              check(wr_domain[s] == flags[index].domain && wr_epoch[s] == flags[index].epoch,
                    $sformatf("released flag %0d keeps its domain and epoch", index));
              check(released_may_enter, $sformatf("released flag %0d enters after is_* waited or with a flag on it", index));
              check(!holding[s], $sformatf("released flag %0d enters slice %0d, which holds a flag", index, s));
              for (int t = 0; t < 4; t++) begin
                check(!(holding[t] && holding_domain[t] == domain),
                      $sformatf("released flag %0d of domain %0d enters while slice %0d holds one", index, domain, t));
              end
              place = -1;
              for (int i = 0; i < domain_waiting[domain].size(); i++) begin
                if (domain_waiting[domain][i] == index && place < 0) begin
                  place = i;
                end
              end
              check(place == 0, $sformatf("released flag %0d of domain %0d enters in release order", index, domain));
              if (place >= 0) begin
                domain_waiting[domain].delete(place);
              end
              entered_flag[s] = 1'b1;
              entered_domain[s] = wr_domain[s];
            end
          end
          credit_due[s].push_back(cycle + credit_delay[s] + random_below(credit_delay_spread + 1));
        end
      end
      if (is_valid && !is_taken) begin
        check(!(wr_valid[is_slice] && !wr_flag[is_slice] && wr_addr[is_slice] == is_addr), "write on is_* enters without is_ready");
      end

      // every release is taken. Flags that enter in this cycle still count, because a full buffer
      // drops a push even when one of its flags leaves in the same cycle
      if (fr_valid) begin
        check(buffered_before[fr_slice] < RELEASE_CREDITS,
              $sformatf("flag %0d released for slice %0d with %0d flags already buffered there",
                        fr_index, fr_slice, buffered_before[fr_slice]));
        flag_buffered[fr_index] = cycle;
        slice_buffered[fr_slice].push_back(fr_index);
        domain_waiting[int'(flags[fr_index].domain)].push_back(fr_index);
      end

      // slice state for the next cycle
      for (int s = 0; s < 4; s++) begin
        credit_available[s] = credit_available[s] - int'(wr_valid[s]) + int'(wr_credit[s]);
        if (flag_issued[s]) begin
          holding[s] = 1'b0;
        end
        if (entered_flag[s]) begin
          holding[s] = 1'b1;
          holding_domain[s] = int'(entered_domain[s]);
          holding_since[s] = cycle + 1;
        end
      end
      last_stalled = is_valid && (!is_ready || is_flag);
      released_entered = entered_released;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_until_buffered(input int index);
    int limit;
    limit = 0;
    while (flag_buffered[index] < 0 && limit < 200) begin
      @(posedge core_clk);
      limit++;
    end
    check(flag_buffered[index] >= 0, $sformatf("released flag %0d buffered", index));
  endtask

  task automatic wait_until_entered(input int index, input int limit);
    int waited;
    waited = 0;
    while (flag_entered[index] < 0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  task automatic wait_is_empty();
    int limit;
    limit = 0;
    while ((is_queue.size() > 0 || (is_valid && !is_taken)) && limit < 400) begin
      @(posedge core_clk);
      limit++;
    end
    check(limit < 400, "is_* drains");
  endtask

  int drained_count = 0;

  task automatic drain(input string what);
    int limit;
    limit = 0;
    background = '0;
    for (int s = 0; s < 4; s++) begin
      credit_hold[s] = 1'b0;
      issue_hold[s] = 1'b0;
    end
    while ((is_queue.size() > 0 || is_valid || fr_valid || release_queue.size() > 0 ||
            slice_buffered[0].size() + slice_buffered[1].size() + slice_buffered[2].size() + slice_buffered[3].size() > 0 ||
            holding[0] || holding[1] || holding[2] || holding[3]) && limit < 20000) begin
      @(posedge core_clk);
      limit++;
    end
    check(limit < 20000, $sformatf("every write and flag enters and every flag is issued (%s)", what));
    wait_cycles(40);
    for (int s = 0; s < 4; s++) begin
      check(credit_available[s] == WR_CREDITS, $sformatf("slice %0d has its %0d credits back (%s)", s, WR_CREDITS, what));
      check(release_credit[s] == RELEASE_CREDITS,
            $sformatf("engine has the %0d release credits of slice %0d back (%s, %0d)", RELEASE_CREDITS, s, what, release_credit[s]));
    end
    for (int i = drained_count; i < flag_count; i++) begin
      check(flag_entered[i] >= 0, $sformatf("released flag %0d entered slice %0d (%s)", i, flags[i].slice, what));
    end
    drained_count = flag_count;
  endtask

  function automatic void slices_default();
    for (int s = 0; s < 4; s++) begin
      credit_delay[s] = 3;
      credit_hold[s] = 1'b0;
      issue_delay[s] = ISSUE_DELAY;
      issue_hold[s] = 1'b0;
    end
    credit_delay_spread = 0;
    background_percent = 100;
  endfunction

  // Slice 1's credits come back one at a time, CREDIT_GAP cycles apart, and a plain write to another
  // line of slice 1 reaches is_* in each cycle in which a credit shows. Plain writes to the other
  // slices fill is_* in between, so is_* never waits for slice 1 before a credit shows. The aged
  // flag must take the first credit after it ages.
  task automatic aged_flag_on_returning_credit();
    int flag;
    int taken_before_aged;
    int taken_after_aged;
    $display("test aged flag on returning credit");
    slices_default();
    credit_hold[1] = 1'b1;
    for (int i = 0; i < WR_CREDITS; i++) begin
      is_queue.push_back(plain_write(1, new_line(1)));
    end
    wait_is_empty();
    wait_cycles(2);
    check(credit_available[1] == 0, "slice 1 out of credits");

    flag = release_flag(1, 5, new_line(1));
    wait_until_buffered(flag);
    background = 4'b1101;
    taken_before_aged = 0;
    taken_after_aged = 0;
    for (int round = 0; round < CREDIT_ROUNDS && flag_entered[flag] < 0; round++) begin
      write_t write;
      wait_cycles(CREDIT_GAP - 2);
      credit_pulse[1] = 1'b1;
      @(posedge core_clk);
      write = plain_write(1, new_line(1));
      is_queue.push_front(write);
      @(posedge core_clk);
      @(posedge core_clk);
      if (line_entered.exists(write.addr) && line_entered[write.addr] - flag_buffered[flag] <= FLAG_AGE_LIMIT) begin
        taken_before_aged++;
      end else if (line_entered.exists(write.addr)) begin
        taken_after_aged++;
      end
    end
    check(taken_before_aged > 0, "plain writes of slice 1 took returned credits before the flag aged");
    check(flag_entered[flag] >= 0 && flag_entered[flag] - flag_buffered[flag] <= AGED_BOUND,
          $sformatf("aged flag of slice 1 enters within %0d cycles of being buffered (buffered at cycle %0d, %s)",
                    AGED_BOUND, flag_buffered[flag],
                    flag_entered[flag] >= 0 ? $sformatf("entered at cycle %0d", flag_entered[flag])
                                            : $sformatf("not entered after %0d credits", CREDIT_ROUNDS)));
    $display("FIGURE aged flag of slice 1: %0d credits to plain writes before it aged and %0d after, %s",
             taken_before_aged, taken_after_aged,
             flag_entered[flag] >= 0 ? $sformatf("entered %0d cycles after being buffered", flag_entered[flag] - flag_buffered[flag])
                                     : "not entered");
    drain("aged flag on returning credit");
  endtask

  // Two flags of domain 9 for slices 2 and 3, the first behind a held flag of domain 4 in slice 2,
  // and a flag of domain 11 for slice 0. The domain 11 flag passes both, the second flag of domain 9
  // waits for the first even after both have aged, and never shares the slices with it.
  task automatic domain_order_across_slices();
    int held;
    int first;
    int second;
    int other;
    $display("test domain order across slices");
    slices_default();
    issue_hold[2] = 1'b1;
    held = release_flag(2, 4, new_line(2));
    wait_until_entered(held, 20);
    check(flag_entered[held] >= 0, "flag of domain 4 enters slice 2");

    first = release_flag(2, 9, new_line(2));
    second = release_flag(3, 9, new_line(3));
    other = release_flag(0, 11, new_line(0));
    wait_until_entered(other, 20);
    check(flag_entered[other] >= 0, "flag of domain 11 passes the waiting flags of domain 9");
    wait_cycles(FLAG_AGE_LIMIT + 8);
    check(flag_entered[first] < 0 && flag_entered[second] < 0, "both flags of domain 9 wait while slice 2 holds domain 4");

    issue_pulse[2] = 1'b1;
    wait_until_entered(first, 20);
    check(flag_entered[first] >= 0, "first flag of domain 9 enters once slice 2 is free");
    wait_cycles(FLAG_AGE_LIMIT);
    check(flag_entered[second] < 0, "second flag of domain 9 waits while slice 2 holds the first");

    issue_pulse[2] = 1'b1;
    issue_hold[2] = 1'b0;
    wait_until_entered(second, 20);
    check(flag_entered[second] >= 0, "second flag of domain 9 enters once the first is issued");
    drain("domain order across slices");
  endtask

  // An aged flag that is picked while slice 0 has credits takes the steering slot from a plain write
  // to another line that reaches is_* in that cycle, and yields to one to its own line.
  task automatic aged_flag_and_own_line(input bit own_line);
    int held;
    int flag;
    logic [ADDR_W-1:0] flag_line;
    write_t write;
    $display("test aged flag and a write to %s line", own_line ? "its own" : "another");
    slices_default();
    issue_hold[0] = 1'b1;
    held = release_flag(0, 2, new_line(0));
    wait_until_entered(held, 20);
    flag_line = new_line(0);
    flag = release_flag(0, 3, flag_line);
    wait_until_buffered(flag);
    wait_cycles(FLAG_AGE_LIMIT + 4);
    check(flag_entered[flag] < 0, "flag waits while slice 0 holds a flag");

    // the held flag is issued in cycle c, the flag bit falls for c + 1 and the pick is made for c + 2
    issue_pulse[0] = 1'b1;
    @(posedge core_clk);
    @(posedge core_clk);
    write = plain_write(0, own_line ? flag_line : new_line(0));
    is_queue.push_back(write);
    wait_until_entered(flag, 20);
    wait_is_empty();
    check(flag_entered[flag] >= 0 && line_entered.exists(write.addr), "flag and write both enter");
    if (own_line) begin
      check(line_entered[write.addr] < flag_entered[flag],
            $sformatf("write to the aged flag's line enters first (write at cycle %0d, flag at %0d)",
                      line_entered[write.addr], flag_entered[flag]));
    end else begin
      check(flag_entered[flag] < line_entered[write.addr],
            $sformatf("aged flag enters ahead of a write to another line (flag at cycle %0d, write at %0d)",
                      flag_entered[flag], line_entered[write.addr]));
    end
    drain("aged flag and own line");
  endtask

  // A flag reaches is_* for slice 3 in the cycle in which a flag of another domain, released for
  // slice 1 a cycle before, would enter. The flag on is_* waits while slice 3 holds a flag, and a plain
  // write waits behind it. The released flag stays out all that time, even once it has aged.
  task automatic flag_on_is();
    int held;
    int released;
    write_t flag_write;
    write_t behind;
    $display("test flag on is_*");
    slices_default();
    issue_hold[3] = 1'b1;
    held = release_flag(3, 6, new_line(3));
    wait_until_entered(held, 20);
    flag_write = plain_write(3, new_line(3));
    flag_write.domain = 7;
    flag_write.flag = 1'b1;
    behind = plain_write(0, new_line(0));
    wait_cycles(4);
    released = release_flag(1, 8, new_line(1));
    @(posedge core_clk);
    is_queue.push_back(flag_write);
    is_queue.push_back(behind);
    wait_cycles(FLAG_AGE_LIMIT + 8);
    check(!line_entered.exists(flag_write.addr), "flag on is_* waits while slice 3 holds a flag");
    check(!line_entered.exists(behind.addr), "plain write waits behind the flag on is_*");
    check(flag_entered[released] < 0, "released flag for slice 1 stays out while a flag waits on is_*");

    issue_pulse[3] = 1'b1;
    issue_hold[3] = 1'b0;
    wait_until_entered(released, 20);
    wait_is_empty();
    check(line_entered.exists(flag_write.addr) && flag_entered[released] > line_entered[flag_write.addr],
          "flag on is_* enters once slice 3 is free, and the released flag after it");
    drain("flag on is_*");
  endtask

  // Slice 2 holds a flag of domain 30 for HOLD_CYCLES cycles, well past the age limit, while the
  // engine keeps a flag queued for every slice. Slice 2's buffer fills with two flags of domain 31
  // and its third waits at the engine without a credit, and the flags of slices 0, 1 and 3 (one
  // domain each) must go on entering.
  //
  // A slice that takes a flag in cycle t issues it in t + ISSUE_DELAY + 1, its flag bit falls in the
  // next cycle and its next flag is picked for the one after, so it takes a flag every SLICE_PERIOD
  // cycles at best. A flag buffered in cycle b has at most one flag ahead of it in its slice, and
  // then its slice took its last flag no later than b - 1. The two other free slices can each take
  // the single pick ahead of a flag once per entry, which adds two cycles to each. So every flag of
  // a free slice enters within 2 * (SLICE_PERIOD + 2) - 1 cycles of being buffered, and ENTRY_BOUND
  // allows one more. Each free slice then takes a flag at least every SLICE_PERIOD + 2 cycles.
  task automatic held_slice_and_full_buffer();
    int held;
    int start;
    int window_start;
    int window_end;
    int entered_count [4];
    int longest;
    int over_bound;
    $display("test held slice with a full release buffer");
    slices_default();
    issue_hold[2] = 1'b1;
    held = release_flag(2, 30, new_line(2));
    wait_until_entered(held, 20);
    check(flag_entered[held] >= 0, "flag of domain 30 enters slice 2");

    start = flag_count;
    window_start = cycle;
    for (int c = 0; c < HOLD_CYCLES; c++) begin
      @(posedge core_clk);
      for (int s = 0; s < 4; s++) begin
        int queued;
        queued = 0;
        foreach (release_queue[i]) begin
          queued += int'(flags[release_queue[i]].slice == 2'(s));
        end
        if (queued == 0) begin
          void'(release_flag(s, s == 2 ? 31 : 40 + s, new_line(s)));
        end
      end
    end
    window_end = cycle;

    // held slice
    check(holding[2] && holding_domain[2] == 30, "slice 2 still holds the flag of domain 30");
    check(slice_buffered[2].size() == RELEASE_CREDITS && release_credit[2] == 0,
          $sformatf("slice 2 has %0d flags buffered and no release credit (%0d buffered, %0d credits)",
                    RELEASE_CREDITS, slice_buffered[2].size(), release_credit[2]));
    foreach (slice_buffered[2][i]) begin
      check(window_end - flag_buffered[slice_buffered[2][i]] > FLAG_AGE_LIMIT,
            $sformatf("buffered flag %0d of slice 2 has aged", slice_buffered[2][i]));
    end
    check(release_queue.size() > 0 && flags[release_queue[0]].slice == 2'd2,
          "third flag of slice 2 waits at the engine");

    // free slices
    longest = 0;
    over_bound = 0;
    entered_count = '{default: 0};
    for (int i = start; i < flag_count; i++) begin
      if (flags[i].slice != 2'd2 && flag_buffered[i] >= 0 && flag_buffered[i] + ENTRY_BOUND <= window_end) begin
        int waited;
        waited = flag_entered[i] >= 0 ? flag_entered[i] - flag_buffered[i] : window_end - flag_buffered[i];
        if (waited > longest) begin
          longest = waited;
        end
        over_bound += int'(flag_entered[i] < 0 || waited > ENTRY_BOUND);
        check(flag_entered[i] >= 0 && waited <= ENTRY_BOUND,
              $sformatf("flag %0d of slice %0d enters within %0d cycles of being buffered at cycle %0d (%s)",
                        i, flags[i].slice, ENTRY_BOUND, flag_buffered[i],
                        flag_entered[i] >= 0 ? $sformatf("entered at cycle %0d", flag_entered[i]) : "not entered"));
      end
      if (flag_entered[i] > window_start && flag_entered[i] <= window_end) begin
        entered_count[flags[i].slice]++;
      end
    end
    foreach (entered_count[s]) begin
      if (s != 2) begin
        check(entered_count[s] >= HOLD_CYCLES / (SLICE_PERIOD + 2) - 1,
              $sformatf("slice %0d takes at least %0d flags in %0d cycles (%0d)",
                        s, HOLD_CYCLES / (SLICE_PERIOD + 2) - 1, HOLD_CYCLES, entered_count[s]));
      end
    end
    check(entered_count[2] == 0, "no flag enters the held slice");
    $display("FIGURE held slice 2 for %0d cycles: flags entered in slices 0/1/3 %0d/%0d/%0d, longest buffered wait %0d cycles (bound %0d, %0d over)",
             HOLD_CYCLES, entered_count[0], entered_count[1], entered_count[3], longest, ENTRY_BOUND, over_bound);

    issue_pulse[2] = 1'b1;
    issue_hold[2] = 1'b0;
    drain("held slice and full buffer");
  endtask

  // plain writes and released flags of six domains at random, with random credit and issue delays
  task automatic random_traffic(input int cycles);
    int released;
    int start;
    int passed;
    $display("test random traffic");
    slices_default();
    for (int s = 0; s < 4; s++) begin
      credit_delay[s] = 1;
      issue_delay[s] = 1;
    end
    credit_delay_spread = 12;
    background = 4'b1111;
    background_percent = 70;
    released = 0;
    start = flag_count;
    longest_wait = 0;
    passed = passed_over;
    for (int c = 0; c < cycles; c++) begin
      @(posedge core_clk);
      for (int s = 0; s < 4; s++) begin
        issue_delay[s] = 1 + random_below(random_below(10) == 0 ? 80 : 12);
      end
      if (release_queue.size() < 6 && random_below(100) < 12) begin
        int slice;
        slice = random_below(4);
        void'(release_flag(slice, 20 + random_below(6), new_line(slice)));
        released++;
      end
    end
    drain("random traffic");
    for (int i = start; i < flag_count; i++) begin
      check(flag_entered[i] >= 0, $sformatf("released flag %0d entered", i));
    end
    $display("FIGURE random traffic: %0d cycles, %0d flags released, %0d of them past a queued flag, longest buffered wait %0d cycles",
             cycles, released, passed_over - passed, longest_wait);
  endtask

  // watchdog
  initial begin
    #(PERIOD * 400000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int s = 0; s < 4; s++) begin
      credit_available[s] = WR_CREDITS;
      release_credit[s] = RELEASE_CREDITS;
      credit_pulse[s] = 1'b0;
      holding[s] = 1'b0;
      holding_domain[s] = -1;
      holding_since[s] = 0;
      issue_pulse[s] = 1'b0;
    end
    slices_default();
    repeat (8) @(posedge core_clk);
    #(PERIOD / 4);
    rst_n = 1'b1;
    wait_cycles(4);

    aged_flag_on_returning_credit();
    domain_order_across_slices();
    aged_flag_and_own_line(1'b0);
    aged_flag_and_own_line(1'b1);
    flag_on_is();
    held_slice_and_full_buffer();
    random_traffic(20000);

    check(done_count == flag_count, $sformatf("one fr_done pulse for each released flag (%0d for %0d)", done_count, flag_count));
    $display("FIGURE checks %0d, plain writes %0d, released flags %0d, fr_done pulses %0d",
             checks, plain_entered, flag_count, done_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

endmodule
