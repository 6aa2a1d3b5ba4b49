`timescale 1ns/1ps

module fence_tracker_tb;

  // sizes of the design, kept equal to ftr_pkg by hand because the netlist runs have no package
  localparam int SNOOP_QUEUE_DEPTH = 8;
  localparam int IW_CREDIT_MAX = 32;
  localparam int FLAG_AGE_LIMIT = 32;

  // bounds and windows
  localparam int WRITE_BOUND = 7;
  localparam int SNOOP_BOUND = 6;
  localparam int SNOOP_CYCLES = 5;
  localparam int DOMAIN_FLAG_CYCLES = 4;
  localparam int FLAG_QUEUE_DEPTH = 64;
  localparam int CORE_RESET_MIN = 8;
  localparam int HRESET_MIN = 4;
  localparam int ZERO_CYCLES = 128;
  localparam int ERR_RISE = 9;
  localparam int MASK_SETTLE = 12;
  localparam int CLEAR_SETTLE = 48;
  localparam int GO_CLEAR_SLACK = 64;
  localparam int SNOOP_COMPARE_SLACK = 2;
  localparam int SWEEP_ANSWER_BOUND = 16;
  // no write uses this set of any slice, so a GO to it is surely not pending
  localparam int RESERVED_SET = 255;
  localparam int NW = 32768;
  localparam int NS = 4096;

  // register map
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_ERR_STAT = 12'h008;
  localparam logic [11:0] A_ERR_MASK = 12'h00C;
  localparam logic [11:0] A_QUERY = 12'h010;
  localparam logic [11:0] A_QSTATE = 12'h014;
  localparam logic [11:0] A_COUNT = 12'h020;
  localparam logic [11:0] A_OCC = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h4654_5201;

  // ports
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic hresetn = 1'b1;

  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [63:0] desc_data = '0;
  logic fc_valid;
  logic fc_ready = 1'b0;
  logic [6:0] fc_domain;
  logic [1:0] fc_epoch;

  logic iw_valid;
  logic [45:0] iw_addr;
  logic [11:0] iw_tag;
  logic iw_flag;
  logic iw_credit = 1'b0;
  logic go_valid = 1'b0;
  logic go_ready;
  logic [11:0] go_tag = '0;
  logic snp_valid = 1'b0;
  logic [45:0] snp_addr = '0;
  logic [7:0] snp_id = '0;
  logic snp_credit;
  logic sr_valid;
  logic sr_ready = 1'b0;
  logic [7:0] sr_id;
  logic sr_hit;

  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'd0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic hready;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;
  logic err_link;
  logic err_descriptor;

  // single slave, so the bus ready is the slave's own
  assign hready = hreadyout;

  fence_tracker dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .fc_valid       (fc_valid),
    .fc_ready       (fc_ready),
    .fc_domain      (fc_domain),
    .fc_epoch       (fc_epoch),
    .iw_valid       (iw_valid),
    .iw_addr        (iw_addr),
    .iw_tag         (iw_tag),
    .iw_flag        (iw_flag),
    .iw_credit      (iw_credit),
    .go_valid       (go_valid),
    .go_ready       (go_ready),
    .go_tag         (go_tag),
    .snp_valid      (snp_valid),
    .snp_addr       (snp_addr),
    .snp_id         (snp_id),
    .snp_credit     (snp_credit),
    .sr_valid       (sr_valid),
    .sr_ready       (sr_ready),
    .sr_id          (sr_id),
    .sr_hit         (sr_hit),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hready         (hready),
    .hwdata         (hwdata),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .err_link       (err_link),
    .err_descriptor (err_descriptor)
  );

  // run options
  string test_name;
  int seed;
  real core_period;
  real hclk_period;
  real hclk_phase;
  int max_cycles;

  // random numbers
  longint unsigned prng;

  function automatic longint unsigned rnd64();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 7);
    prng = prng ^ (prng << 17);
    return prng;
  endfunction

  // idle bus values come from a stream of their own, so that the traffic does not change with them
  longint unsigned idle_prng = 64'h2545_F491_4F6C_DD1D;

  function automatic longint unsigned idle_rnd64();
    idle_prng = idle_prng ^ (idle_prng << 13);
    idle_prng = idle_prng ^ (idle_prng >> 7);
    idle_prng = idle_prng ^ (idle_prng << 17);
    return idle_prng;
  endfunction

  function automatic int rnd(int n);
    if (n <= 1)
      return 0;
    return int'(rnd64() % longint'(n));
  endfunction

  function automatic bit chance(int pct);
    return rnd(100) < pct;
  endfunction

  function automatic logic [45:0] rnd46();
    logic [63:0] r;
    r = rnd64();
    return r[45:0];
  endfunction

  function automatic logic [35:0] rnd36();
    logic [63:0] r;
    r = rnd64();
    return r[35:0];
  endfunction

  function automatic logic [11:0] rnd12();
    logic [63:0] r;
    r = rnd64();
    return r[11:0];
  endfunction

  // failures
  int fail_count = 0;
  int cyc = 0;

  // the run goes on after a failure so that its figures are still seen
  function automatic void fail(string msg);
    fail_count++;
    if (fail_count <= 20)
      $display("BENCH FAIL: cycle %0d: %s", cyc, msg);
    if (fail_count >= 2000) begin
      $display("BENCH FAIL: too many failures");
      $finish;
    end
  endfunction

  // address hash
  function automatic logic [9:0] fold_of(logic [45:0] a);
    return a[9:0] ^ a[19:10] ^ a[29:20] ^ a[39:30] ^ {4'b0, a[45:40]};
  endfunction

  function automatic int slice_of(logic [45:0] a);
    logic [9:0] f;
    f = fold_of(a);
    return int'(f[1:0]);
  endfunction

  function automatic int set_of(logic [45:0] a);
    logic [9:0] f;
    f = fold_of(a);
    return int'({f[2], f[9:3]});
  endfunction

  function automatic int place_of(logic [45:0] a);
    return slice_of(a) * 256 + set_of(a);
  endfunction

  // line with a chosen slice and set, upper bits random
  function automatic logic [45:0] line_at(int slice, int set, logic [35:0] upper);
    logic [45:0] a;
    logic [9:0] want;
    logic [7:0] s8;
    logic [1:0] sl;
    s8 = set[7:0];
    sl = slice[1:0];
    a = {upper, 10'b0};
    want = {s8[6:0], s8[7], sl};
    a[9:0] = want ^ a[19:10] ^ a[29:20] ^ a[39:30] ^ {4'b0, a[45:40]};
    return a;
  endfunction

  function automatic logic [45:0] random_line();
    logic [45:0] a;
    a = rnd46();
    while (set_of(a) == RESERVED_SET)
      a = rnd46();
    return a;
  endfunction

  function automatic logic [63:0] make_desc(int kind, int domain, logic [45:0] line);
    logic [63:0] d;
    logic [1:0] k;
    logic [6:0] dm;
    k = kind[1:0];
    dm = domain[6:0];
    d = '0;
    d[45:0] = line;
    d[52:46] = dm;
    d[54:53] = k;
    return d;
  endfunction

  // write records
  logic [45:0] w_line [NW];
  int w_domain [NW];
  int w_epoch [NW];
  int w_ta [NW];
  int w_ti [NW];
  int w_tg [NW];
  int w_tag [NW];
  bit w_flag [NW];
  bit w_elig [NW];
  bit w_setfull [NW];
  bit w_live [NW];
  int w_next = 0;

  int line_plain [logic [45:0]][$];
  int flag_of_line [logic [45:0]];
  int line_hist [logic [45:0]][$];
  int tag_owner [4096];
  int retired_q [$];
  int drain_t = -1000;
  int conflict_t = -1000;
  int flag_way_waits = 0;
  int iw_idle_t = -1000;
  int w_idle [NW];
  int slice_conflicts [4];
  int recent_flag_t [16];
  int recent_flag_ptr = 0;
  int flag_order [128][$];
  int set_busy [1024];
  int set_blocked [1024];
  int recent_go_place [32];
  int recent_go_time [32];
  int recent_go_ptr = 0;
  logic [45:0] recent_lines [64];
  int recent_count = 0;
  logic [45:0] accepted_lines [16];
  int accepted_count = 0;

  // epochs
  int dom_tail [128];
  int dom_report [128];
  int ep_out [128][16];
  int ep_lastgo [128][16];
  int ep_fence_t [128][16];

  // snoops
  logic [45:0] s_line [NS];
  int s_ts [NS];
  int s_id [NS];
  int s_pred [NS];
  int s_seq [NS];
  bit s_open [NS];
  int s_answer_t [NS];
  bit s_answer_hit [NS];
  int s_next = 0;
  int seq_of_id [256];
  int last_snoop_on_line [logic [45:0]];
  int free_ids [$];
  int snoops_open = 0;
  int snp_credits = 0;
  int snp_credit_last = -10;
  int snp_sum_low_since = 0;

  // east link state
  int iw_credits = 0;
  int iw_credit_mode = 0;
  int iw_credit_pct = 100;
  int iw_start_delay = 1;
  bit iw_extra_credit = 1'b0;
  bit iw_extra_request = 1'b0;
  int go_cal [int][$];
  int go_fifo [$];
  int go_held [$];
  bit hold_line [logic [45:0]];
  int rtt_min = 512;
  int rtt_max = 512;
  int go_gap_pct = 0;
  int bad_go_pending = 0;
  int sr_ready_pct = 100;
  int sr_low_last = -1000;

  // west state
  logic [63:0] west_q [$];
  bit west_on = 1'b0;
  int west_gap_pct = 0;
  int p_fence = 0;
  int p_flag = 0;
  int addr_mode = 0;
  logic [45:0] seq_line = 46'h0;
  int dom_count = 128;
  int dom_base = 0;
  int fc_ready_pct = 100;

  // snoop source
  logic [45:0] snoop_q [$];
  bit snoop_on = 1'b0;
  int snoop_pct = 100;
  int snoop_hit_pct = 40;
  int snoop_acc_pct = 10;
  int snoop_bank = -1;
  bit snoop_nocredit = 1'b0;
  int snoop_nocredit_id = -1;
  int early_snoop_t = -1;
  bit early_snoop_paid = 1'b0;
  int snoop_busy_pct = 0;

  // slice stress
  int place_go_t [1024];
  bit hold_all_gos = 1'b0;
  bit answer_order_check = 1'b0;
  bit answer_order_record = 1'b0;
  int answer_order_mask = 15;
  int answer_order [4][$];
  int id_of_line [logic [45:0]];
  int answers_seen = 0;
  int clear_at_decision = 0;
  int sweep_wait_max = 0;
  bit quiet_check = 1'b0;
  bit miss_exact = 1'b0;
  int fc_log [$];
  int flag_log [$];

  // checks and figures
  bit latency_check = 1'b0;
  bit junk_in_reset = 1'b0;
  bit flag_bound_check = 1'b0;
  int max_write_latency = 0;
  int max_snoop_latency = 0;
  int write_latency_n = 0;
  int snoop_latency_n = 0;
  int flag_wait_max = 0;
  int flag_wait_n = 0;
  int in_reset = 1;
  int core_reset_seen = 0;
  int since_reset = 0;
  int rst_cycles = 0;
  int fc_hold = 0;
  int fc_hold_domain = 0;
  int fc_hold_epoch = 0;
  int sr_hold = 0;
  int sr_hold_id = 0;
  int sr_hold_hit = 0;
  int last_progress = 0;
  int go_wait_cycles = 0;
  int desc_stalls = 0;
  int go_stalls = 0;
  int desc_wait_cycles = 0;

  // transfers offered at the first two edges of a core reset
  bit edge_offer = 1'b0;
  logic [63:0] edge_desc [2];
  logic [11:0] edge_go_tag;
  int edge_desc_taken = 0;
  int edge_go_taken = 0;

  // event counts since the last core reset
  int cnt_desc_ok = 0;
  int cnt_desc_all = 0;
  int cnt_write = 0;
  int cnt_iw = 0;
  int cnt_go_ok = 0;
  int cnt_go_all = 0;
  int cnt_snoop_ok = 0;
  int cnt_snoop_all = 0;
  int cnt_hit = 0;
  int cnt_fc = 0;
  int cnt_flag_accept = 0;
  int cnt_flag_issue = 0;
  int slice_accept [4];
  int slice_issue [4];
  int slice_go [4];

  // error model, bits in ERR_STAT order
  int err_events = 0;
  bit err_known [5];
  int err_unsure [5];
  bit err_lost [5];
  bit mask_known [5];
  int mask_unsure = 0;

  // core reset times for the register side
  realtime core_fall_t = 0.0;
  realtime core_rise_t = 0.0;
  realtime h_rise_t = 0.0;

  // clocks
  initial begin
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(hclk_phase);
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
    end
  end

  always @(core_rst_n) begin
    if (!core_rst_n)
      core_fall_t = $realtime;
    else
      core_rise_t = $realtime;
  end

  always @(posedge hresetn)
    h_rise_t = $realtime;

  // model reset, together with the link layer and the transmit engine's in-flight state
  task automatic clear_models();
    w_next = 0;
    for (int i = 0; i < NW; i++)
      w_live[i] = 1'b0;
    line_plain.delete();
    flag_of_line.delete();
    line_hist.delete();
    retired_q.delete();
    for (int i = 0; i < 4096; i++)
      tag_owner[i] = -1;
    for (int i = 0; i < 1024; i++) begin
      set_busy[i] = 0;
      set_blocked[i] = 0;
    end
    for (int i = 0; i < 32; i++) begin
      recent_go_place[i] = -1;
      recent_go_time[i] = -1000;
    end
    for (int i = 0; i < 1024; i++)
      place_go_t[i] = -1000;
    for (int i = 0; i < 4; i++)
      answer_order[i].delete();
    recent_count = 0;
    accepted_count = 0;
    drain_t = -1000;
    iw_idle_t = -1000;
    for (int i = 0; i < 4; i++)
      slice_conflicts[i] = 0;
    for (int i = 0; i < 16; i++)
      recent_flag_t[i] = -1000;
    for (int d = 0; d < 128; d++)
      flag_order[d].delete();
    for (int d = 0; d < 128; d++) begin
      dom_tail[d] = 0;
      dom_report[d] = 0;
      for (int e = 0; e < 16; e++) begin
        ep_out[d][e] = 0;
        ep_lastgo[d][e] = -1;
        ep_fence_t[d][e] = -1;
      end
    end
    for (int i = 0; i < NS; i++)
      s_open[i] = 1'b0;
    s_next = 0;
    for (int i = 0; i < 256; i++)
      seq_of_id[i] = -1;
    last_snoop_on_line.delete();
    free_ids.delete();
    for (int i = 0; i < 256; i++)
      free_ids.push_back(i);
    snoops_open = 0;
    snp_credits = 0;
    snp_credit_last = -10;
    iw_credits = 0;
    go_cal.delete();
    go_fifo.delete();
    go_held.delete();
    bad_go_pending = 0;
    fc_hold = 0;
    sr_hold = 0;
    cnt_desc_ok = 0;
    cnt_desc_all = 0;
    cnt_write = 0;
    cnt_iw = 0;
    cnt_go_ok = 0;
    cnt_go_all = 0;
    cnt_snoop_ok = 0;
    cnt_snoop_all = 0;
    cnt_hit = 0;
    cnt_fc = 0;
    cnt_flag_accept = 0;
    cnt_flag_issue = 0;
    for (int i = 0; i < 4; i++) begin
      slice_accept[i] = 0;
      slice_issue[i] = 0;
      slice_go[i] = 0;
    end
    for (int i = 0; i < 5; i++) begin
      err_known[i] = 1'b0;
      err_lost[i] = 1'b0;
    end
  endtask

  // descriptor accepted
  function automatic void on_desc(logic [63:0] d, int t);
    int kind;
    int dom;
    logic [45:0] line;
    int w;
    int x;
    int busy;
    kind = int'(d[54:53]);
    dom = int'(d[52:46]);
    line = d[45:0];
    cnt_desc_all++;
    last_progress = t;
    if (d[63:55] != 0 || kind == 3) begin
      if (d[63:55] != 0)
        note_error(4, t);
      if (kind == 3)
        note_error(3, t);
      return;
    end
    cnt_desc_ok++;

    // fence closes the open epoch
    if (kind == 2) begin
      ep_fence_t[dom][dom_tail[dom] % 16] = t;
      dom_tail[dom]++;
      if (dom_tail[dom] - dom_report[dom] >= 16)
        fail($sformatf("domain %0d has %0d epochs unreported", dom, dom_tail[dom] - dom_report[dom]));
      ep_out[dom][dom_tail[dom] % 16] = 0;
      ep_lastgo[dom][dom_tail[dom] % 16] = -1;
      ep_fence_t[dom][dom_tail[dom] % 16] = -1;
      return;
    end

    // line write
    w = w_next;
    w_next++;
    x = w % NW;
    if (w_live[x])
      fail("bench write ring overrun");
    w_live[x] = 1'b1;
    w_line[x] = line;
    w_domain[x] = dom;
    w_epoch[x] = dom_tail[dom];
    w_ta[x] = t;
    w_ti[x] = -1;
    w_tg[x] = -1;
    w_tag[x] = -1;
    w_flag[x] = (kind == 1);
    ep_out[dom][dom_tail[dom] % 16]++;
    line_hist[line].push_back(w);
    cnt_write++;
    slice_accept[slice_of(line)]++;
    accepted_lines[accepted_count % 16] = line;
    accepted_count++;

    // a write is held to the latency bound only while its set surely has a free way
    busy = set_busy[place_of(line)] + 1;
    for (int i = 0; i < 32; i++)
      if (recent_go_place[i] == place_of(line) && recent_go_time[i] > t - 32)
        busy++;
    w_setfull[x] = (busy > 4) || (set_blocked[place_of(line)] != 0);
    w_idle[x] = iw_idle_t;
    w_elig[x] = !w_setfull[x] && (kind == 0) && !fence_waits() && !flag_queue_full() && slice_conflicts[slice_of(line)] == 0;
    set_busy[place_of(line)]++;
    if (w_setfull[x]) begin
      set_blocked[place_of(line)]++;
      slice_conflicts[slice_of(line)]++;
      conflict_t = t;
    end

    if (kind == 1) begin
      if (flag_of_line.exists(line))
        fail("bench reused a flag line");
      flag_of_line[line] = w;
      flag_order[dom].push_back(w);
      cnt_flag_accept++;
    end else begin
      line_plain[line].push_back(w);
    end
  endfunction

  // issued write seen east
  function automatic void on_issue(logic [45:0] a, logic [11:0] tag, bit f, int t);
    int w;
    int x;
    int d;
    int e;
    int rtt;
    int lat;
    int ready;
    bit way_wait;
    last_progress = t;
    cnt_iw++;
    if (iw_credits < 1)
      fail($sformatf("iw_valid without an iw credit (addr %h)", a));
    else
      iw_credits--;

    if (!f) begin
      if (!line_plain.exists(a) || line_plain[a].size() == 0) begin
        fail($sformatf("plain write to %h issued that was not accepted or is issued twice", a));
        return;
      end
      w = line_plain[a].pop_front();
      if (line_plain[a].size() == 0)
        line_plain.delete(a);
    end else begin
      if (!flag_of_line.exists(a)) begin
        fail($sformatf("flag write to %h issued that was not accepted as a flag", a));
        return;
      end
      w = flag_of_line[a];
      flag_of_line.delete(a);
    end
    x = w % NW;
    d = w_domain[x];
    e = w_epoch[x];

    // flags leave in intake order within a domain, and never ahead of an earlier plain write to their line
    if (f) begin
      if (flag_order[d].size() == 0 || flag_order[d][0] != w)
        fail($sformatf("flag %h of domain %0d left out of intake order", a, d));
      else
        void'(flag_order[d].pop_front());
      if (line_plain.exists(a) && line_plain[a].size() > 0 && line_plain[a][0] < w)
        fail($sformatf("flag %h left ahead of an earlier plain write to its line", a));
    end

    // flags wait for every older epoch of their domain
    if (f) begin
      ready = w_ta[x];
      for (int k = e - 8; k < e; k++) begin
        if (k < 0)
          continue;
        if (ep_out[d][k % 16] != 0)
          fail($sformatf("flag %h of domain %0d epoch %0d issued while epoch %0d has %0d writes without GO", a, d, e, k, ep_out[d][k % 16]));
        else if (ep_lastgo[d][k % 16] >= t)
          fail($sformatf("flag %h issued in the cycle of the last GO of an older epoch", a));
        if (ep_lastgo[d][k % 16] > ready)
          ready = ep_lastgo[d][k % 16];
      end
      cnt_flag_issue++;
      flag_log.push_back(d);
      if (t - ready > flag_wait_max)
        flag_wait_max = t - ready;
      flag_wait_n++;
      // like the write bound, the flag bound holds only while no write waits for a free way,
      // because a flag behind a full set, or behind an earlier flag there, waits for a GO
      way_wait = w_setfull[x] || conflict_t >= ready || drain_t >= ready
                 || slice_conflicts[0] + slice_conflicts[1] + slice_conflicts[2] + slice_conflicts[3] != 0;
      if (way_wait)
        flag_way_waits++;
      if (flag_bound_check && !way_wait && t - ready > FLAG_AGE_LIMIT + 24)
        fail($sformatf("flag %h of domain %0d epoch %0d left %0d cycles after it was free to go (taken at %0d), bound %0d",
                       a, d, e, t - ready, w_ta[x], FLAG_AGE_LIMIT + 24));
    end

    // the tag is the entry's location
    if (int'(tag[11:10]) != slice_of(a) || int'(tag[9:2]) != set_of(a))
      fail($sformatf("tag %h does not locate line %h (slice %0d set %0d)", tag, a, slice_of(a), set_of(a)));
    if (tag_owner[tag] >= 0)
      fail($sformatf("tag %h issued for %h while still pending for %h", tag, a, w_line[tag_owner[tag] % NW]));

    // allocation takes the first free way, which the bench knows while no GO to the set is near
    if (place_go_t[place_of(a)] < w_ta[x] - 48)
      for (int v = 0; v < int'(tag[1:0]); v++)
        if (tag_owner[{tag[11:2], 2'(v)}] < 0)
          fail($sformatf("write %h took way %0d of slice %0d set %0d while way %0d was free",
                         a, tag[1:0], slice_of(a), set_of(a), v));
    tag_owner[tag] = w;
    w_ti[x] = t;
    w_tag[x] = int'(tag);
    slice_issue[slice_of(a)]++;
    if (w_setfull[x]) begin
      set_blocked[place_of(a)]--;
      slice_conflicts[slice_of(a)]--;
    end

    // latency of plain writes, counted from the capture edge to the edge that loads iw
    // a conflict drain or a flag that enters a slice can leave a queue at the merge that
    // lasts until the merge is next idle, so such writes only get one cycle a flag
    if (!f && w_elig[x] && latency_check && drain_t < w_idle[x] - 2) begin
      int flags_near;
      lat = t - w_ta[x] - 1;
      flags_near = 0;
      for (int i = 0; i < 16; i++)
        if (recent_flag_t[i] >= w_idle[x] - 2)
          flags_near++;
      if (flags_near == 0) begin
        write_latency_n++;
        if (lat > max_write_latency)
          max_write_latency = lat;
      end
      if (lat > WRITE_BOUND + flags_near)
        fail($sformatf("plain write %h (slice %0d set %0d, taken at %0d) took %0d cycles from west to east, bound %0d with %0d flags issued meanwhile",
                       a, slice_of(a), set_of(a), w_ta[x], lat, WRITE_BOUND, flags_near));
    end
    if (w_setfull[x])
      drain_t = t;
    if (f) begin
      recent_flag_t[recent_flag_ptr] = t;
      recent_flag_ptr = (recent_flag_ptr + 1) % 16;
    end

    recent_lines[recent_count % 64] = a;
    recent_count++;

    // round trip
    rtt = rtt_min + rnd(rtt_max - rtt_min + 1);
    if (rtt < 1)
      rtt = 1;
    go_cal[t + rtt - 1].push_back(int'(tag));
  endfunction

  // GO accepted
  function automatic void on_go(logic [11:0] tag, int t);
    int w;
    int x;
    int d;
    int e;
    last_progress = t;
    cnt_go_all++;
    w = tag_owner[tag];
    if (w < 0) begin
      if (bad_go_pending > 0) begin
        bad_go_pending--;
        note_error(0, t);
      end else begin
        fail($sformatf("bench sent GO for tag %h that it did not issue", tag));
      end
      return;
    end
    cnt_go_ok++;
    x = w % NW;
    d = w_domain[x];
    e = w_epoch[x];
    tag_owner[tag] = -1;
    w_tg[x] = t;
    w_live[x] = 1'b0;
    ep_out[d][e % 16]--;
    ep_lastgo[d][e % 16] = t;
    set_busy[place_of(w_line[x])]--;
    slice_go[int'(tag[11:10])]++;
    recent_go_place[recent_go_ptr] = place_of(w_line[x]);
    recent_go_time[recent_go_ptr] = t;
    recent_go_ptr = (recent_go_ptr + 1) % 32;
    place_go_t[place_of(w_line[x])] = t;
    retired_q.push_back(w);
  endfunction

  // lines whose writes all retired long ago leave the history
  function automatic void prune_history(int t);
    for (int n = 0; n < 4 && retired_q.size() > 0; n++) begin
      int w;
      logic [45:0] a;
      w = retired_q[0];
      if (w_tg[w % NW] >= t - 1000)
        break;
      void'(retired_q.pop_front());
      a = w_line[w % NW];
      if (!line_hist.exists(a))
        continue;
      while (line_hist[a].size() > 0 && w_tg[line_hist[a][0] % NW] >= 0 && w_tg[line_hist[a][0] % NW] < t - 1000)
        void'(line_hist[a].pop_front());
      if (line_hist[a].size() == 0)
        line_hist.delete(a);
    end
  endfunction

  // snoop seen by the design
  function automatic void on_snoop(logic [45:0] a, int id, int t);
    int s;
    int x;
    last_progress = t;
    cnt_snoop_all++;
    cnt_snoop_ok++;
    s = s_next;
    s_next++;
    x = s % NS;
    if (s_open[x])
      fail("bench snoop ring overrun");
    s_open[x] = 1'b1;
    s_seq[x] = s;
    s_line[x] = a;
    s_ts[x] = t;
    s_id[x] = id;
    s_pred[x] = -1;
    if (last_snoop_on_line.exists(a)) begin
      int p;
      p = last_snoop_on_line[a];
      if (s_open[p % NS] && s_seq[p % NS] == p)
        s_pred[x] = p;
    end
    last_snoop_on_line[a] = s;
    seq_of_id[id] = s;
    id_of_line[a] = id;
    if (answer_order_record)
      answer_order[slice_of(a)].push_back(id);
  endfunction

  // snoop response taken
  function automatic void on_response(int id, bit hit, int t);
    int s;
    int x;
    int p;
    bit cand;
    bit seen;
    bit strict;
    logic [45:0] a;
    int ts;
    last_progress = t;
    s = seq_of_id[id];
    if (s < 0) begin
      fail($sformatf("snoop response for id %0d that is not in flight", id));
      return;
    end
    x = s % NS;
    a = s_line[x];
    ts = s_ts[x];
    answers_seen++;

    // immediate answers of one slice leave through its FIFO in arrival order
    if (answer_order_check && answer_order_mask[slice_of(a)]) begin
      if (answer_order[slice_of(a)].size() == 0 || answer_order[slice_of(a)][0] != id)
        fail($sformatf("immediate answer id %0d of slice %0d out of arrival order (expected id %0d)", id, slice_of(a),
                       answer_order[slice_of(a)].size() > 0 ? answer_order[slice_of(a)][0] : -1));
      else
        void'(answer_order[slice_of(a)].pop_front());
    end

    // per-line answer order
    p = s_pred[x];
    if (p >= 0 && s_open[p % NS] && s_seq[p % NS] == p)
      fail($sformatf("snoop id %0d to %h answered before the earlier snoop id %0d to that line", id, a, s_id[p % NS]));

    // against the line's writes
    cand = 1'b0;
    seen = 1'b0;
    if (line_hist.exists(a)) begin
      while (line_hist[a].size() > 0) begin
        int ox;
        ox = line_hist[a][0] % NW;
        if (w_tg[ox] >= 0 && w_tg[ox] < t - 1000)
          void'(line_hist[a].pop_front());
        else
          break;
      end
      for (int k = 0; k < line_hist[a].size(); k++) begin
        int wx;
        wx = line_hist[a][k] % NW;
        if (w_ti[wx] >= 0 && w_ti[wx] < ts) begin
          if (w_tg[wx] < 0 || w_tg[wx] >= t)
            fail($sformatf("snoop id %0d to %h answered at %0d before the GO of the write issued at %0d", id, a, t, w_ti[wx]));
          else if (!hit && w_tg[wx] > ts)
            fail($sformatf("snoop id %0d to %h answered as a miss while a write issued at %0d waited for its GO until %0d", id, a, w_ti[wx], w_tg[wx]));
        end
        if (w_ta[wx] < t && (w_tg[wx] < 0 || w_tg[wx] >= ts - GO_CLEAR_SLACK))
          cand = 1'b1;
        if (w_ta[wx] <= ts + SNOOP_COMPARE_SLACK && (w_tg[wx] < 0 || w_tg[wx] >= ts - GO_CLEAR_SLACK))
          seen = 1'b1;
      end
    end
    if (hit && !cand)
      fail($sformatf("snoop id %0d to %h answered as a hit with no write to that line in flight", id, a));

    // miss latency, with sr_ready high since before the snoop
    // counted from the capture edge to the edge that loads the response register
    strict = !seen && (s_pred[x] < 0);
    if (strict && sr_low_last < ts - 32) begin
      snoop_latency_n++;
      if (t - ts - 1 > max_snoop_latency)
        max_snoop_latency = t - ts - 1;
      if (t - ts - 1 > SNOOP_BOUND)
        fail($sformatf("miss snoop id %0d to %h answered after %0d cycles, bound %0d", id, a, t - ts - 1, SNOOP_BOUND));
      else if (miss_exact && t - ts - 1 != SNOOP_CYCLES)
        fail($sformatf("miss snoop id %0d to %h answered after %0d cycles on an idle port, designed %0d", id, a, t - ts - 1, SNOOP_CYCLES));
    end

    // the GO of a write issued before the snoop, taken at the snoop's own edge, can clear the way no
    // earlier than the cycle in which the snoop is decided, so a miss here was decided in that cycle
    if (!hit && s_pred[x] < 0 && line_hist.exists(a)) begin
      bit met;
      met = 1'b0;
      for (int k = 0; k < line_hist[a].size(); k++)
        if (w_ti[line_hist[a][k] % NW] >= 0 && w_ti[line_hist[a][k] % NW] < ts && w_tg[line_hist[a][k] % NW] == ts)
          met = 1'b1;
      if (met)
        clear_at_decision++;
    end

    if (hit)
      cnt_hit++;
    s_answer_t[x] = t;
    s_answer_hit[x] = hit;
    s_open[x] = 1'b0;
    seq_of_id[id] = -1;
    free_ids.push_back(id);
    snoops_open--;
  endfunction

  // fence completion presented
  function automatic void on_fc(int d, int e, bit taken, int t);
    int want;
    last_progress = t;
    if (fc_hold) begin
      if (d != fc_hold_domain || e != fc_hold_epoch)
        fail($sformatf("fence completion changed from %0d/%0d to %0d/%0d while fc_ready was low", fc_hold_domain, fc_hold_epoch, d, e));
    end else begin
      want = dom_report[d];
      if (want >= dom_tail[d]) begin
        fail($sformatf("fence completion for domain %0d epoch %0d with no closed epoch unreported", d, e));
      end else begin
        if (e != want % 4)
          fail($sformatf("fence completion of domain %0d reports epoch %0d, expected %0d", d, e, want % 4));
        if (ep_fence_t[d][want % 16] < 0 || ep_fence_t[d][want % 16] >= t)
          fail($sformatf("fence completion of domain %0d epoch %0d before its fence", d, want % 4));
        for (int k = want - 8; k <= want; k++) begin
          if (k < 0)
            continue;
          if (ep_out[d][k % 16] != 0)
            fail($sformatf("fence completion of domain %0d epoch %0d while epoch %0d has %0d writes without GO", d, want % 4, k % 4, ep_out[d][k % 16]));
          else if (ep_lastgo[d][k % 16] >= t)
            fail($sformatf("fence completion of domain %0d in the cycle of its last GO", d));
        end
      end
    end
    if (taken) begin
      fc_log.push_back(d);
      dom_report[d]++;
      cnt_fc++;
      fc_hold = 0;
    end else begin
      fc_hold = 1;
      fc_hold_domain = d;
      fc_hold_epoch = e;
    end
  endfunction

  // error bookkeeping
  function automatic void note_error(int bit_index, int t);
    err_events++;
    err_known[bit_index] = 1'b1;
    err_lost[bit_index] = 1'b0;
    if (err_unsure[bit_index] < t + ERR_RISE)
      err_unsure[bit_index] = t + ERR_RISE;
  endfunction

  function automatic logic [4:0] err_bits();
    logic [4:0] b;
    for (int i = 0; i < 5; i++)
      b[i] = err_known[i];
    return b;
  endfunction

  function automatic logic [4:0] mask_bits();
    logic [4:0] b;
    for (int i = 0; i < 5; i++)
      b[i] = mask_known[i];
    return b;
  endfunction

  function automatic void check_err_outputs();
    bit sure;
    bit want;
    bit any;
    // err_link from bits 0 to 2, err_descriptor from bits 3 and 4
    for (int o = 0; o < 2; o++) begin
      sure = 1'b1;
      want = 1'b0;
      any = 1'b0;
      for (int i = (o == 0 ? 0 : 3); i < (o == 0 ? 3 : 5); i++) begin
        if (err_unsure[i] >= cyc || err_lost[i])
          sure = 1'b0;
        if (err_known[i])
          any = 1'b1;
        if (err_known[i] && !mask_known[i])
          want = 1'b1;
      end
      if (any && mask_unsure >= cyc)
        sure = 1'b0;
      if (sure) begin
        if (o == 0 && err_link !== want)
          fail($sformatf("err_link is %b, expected %b (status %b, mask %b)", err_link, want, err_bits(), mask_bits()));
        if (o == 1 && err_descriptor !== want)
          fail($sformatf("err_descriptor is %b, expected %b (status %b, mask %b)", err_descriptor, want, err_bits(), mask_bits()));
      end
    end
  endfunction

  // outputs while the core is in reset
  function automatic void check_reset_outputs();
    if (desc_ready !== 1'b0 || go_ready !== 1'b0 || fc_valid !== 1'b0 || iw_valid !== 1'b0 || sr_valid !== 1'b0 || snp_credit !== 1'b0)
      fail($sformatf("port active in core reset: desc_ready %b go_ready %b fc_valid %b iw_valid %b sr_valid %b snp_credit %b",
                     desc_ready, go_ready, fc_valid, iw_valid, sr_valid, snp_credit));
    if (err_link !== 1'b0 || err_descriptor !== 1'b0)
      fail($sformatf("error output high in core reset: err_link %b err_descriptor %b", err_link, err_descriptor));
  endfunction

  // closed and unreported epochs of a domain
  // a flag ahead of a write can wait at the epoch stage for room in the flag queue, and the write's
  // latency bound does not hold while the queue can be full
  function automatic bit flag_queue_full();
    return cnt_flag_accept - cnt_flag_issue >= FLAG_QUEUE_DEPTH;
  endfunction

  function automatic bit fence_waits();
    for (int d = 0; d < 128; d++)
      if (dom_tail[d] - dom_report[d] > 3)
        return 1'b1;
    return 1'b0;
  endfunction

  // next descriptor of the transmit engine
  function automatic logic [63:0] next_desc();
    int kind;
    int dom;
    logic [45:0] line;
    dom = dom_base + rnd(dom_count);
    kind = 0;
    if (rnd(1024) < p_fence)
      kind = 2;
    else if (rnd(1024) < p_flag)
      kind = 1;
    if (kind == 2)
      return make_desc(2, dom, rnd46());
    if (addr_mode == 1 && kind == 0) begin
      line = seq_line;
      seq_line = seq_line + 1;
      while (set_of(seq_line) == RESERVED_SET)
        seq_line = seq_line + 1;
    end else if (addr_mode == 3 && snoop_bank >= 0) begin
      line = line_at(snoop_bank / 2, (snoop_bank % 2) * 128 + rnd(127), rnd36());
    end else if (addr_mode == 2 && snoop_bank >= 0 && chance(10)) begin
      line = line_at(snoop_bank / 2, (snoop_bank % 2) * 128 + rnd(127), rnd36());
    end else begin
      line = random_line();
    end
    return make_desc(kind, dom, line);
  endfunction

  // snoop address choice
  function automatic logic [45:0] next_snoop_line();
    int r;
    logic [45:0] a;
    if (snoop_q.size() > 0)
      return snoop_q.pop_front();
    r = rnd(100);
    if (r < snoop_hit_pct && recent_count > 0)
      a = recent_lines[rnd(recent_count < 64 ? recent_count : 64)];
    else if (r < snoop_hit_pct + snoop_acc_pct && accepted_count > 0)
      a = accepted_lines[rnd(accepted_count < 16 ? accepted_count : 16)];
    else
      a = random_line();
    if (recent_count > 0 && chance(snoop_busy_pct)) begin
      a = recent_lines[rnd(recent_count < 64 ? recent_count : 64)];
      a = line_at(slice_of(a), set_of(a), rnd36());
    end
    if (snoop_bank >= 0) begin
      for (int i = 0; i < 8 && r < snoop_hit_pct && recent_count > 0; i++) begin
        if (slice_of(a) == snoop_bank / 2 && set_of(a) / 128 == snoop_bank % 2)
          break;
        a = recent_lines[rnd(recent_count < 64 ? recent_count : 64)];
      end
      if (slice_of(a) != snoop_bank / 2 || set_of(a) / 128 != snoop_bank % 2)
        a = line_at(snoop_bank / 2, (snoop_bank % 2) * 128 + rnd(127), rnd36());
    end
    return a;
  endfunction

  // core clock: sample, check, drive
  always @(posedge core_clk) begin
    cyc++;
    if (!core_rst_n) begin
      if (rst_cycles == 0)
        clear_models();
      rst_cycles++;
      in_reset = 1;
      since_reset = 0;
      if (rst_cycles >= 4)
        core_reset_seen = 1;
      // at power-up the reset synchronizer only acts at the first clock edge, so judge later
      if (rst_cycles >= (core_reset_seen ? 3 : 4))
        check_reset_outputs();
      mask_unsure = cyc + MASK_SETTLE;
      for (int i = 0; i < 5; i++)
        clear_pending[i] = 1'b0;
      // inputs without a handshake of their own are ignored in reset
      iw_credit <= junk_in_reset ? chance(50) : 1'b0;
      go_valid <= junk_in_reset ? chance(50) : 1'b0;
      go_tag <= rnd12();
      snp_valid <= junk_in_reset ? chance(50) : 1'b0;
      snp_id <= 8'(rnd12());
      snp_addr <= rnd46();
      sr_ready <= 1'b0;
      fc_ready <= chance(50);
      go_wait_cycles = 0;
      desc_wait_cycles = 0;
      if (edge_offer && rst_cycles <= 2)
        reset_edge_step();
    end else if (core_reset_seen) begin
      rst_cycles = 0;
      in_reset = 0;
      // test_mode bypasses the reset synchronizer, so the logic leaves reset two edges earlier
      since_reset = (since_reset == 0 && test_mode) ? 3 : since_reset + 1;
      core_step();
    end
  end

  // desc_ready falls at the first edge of a core reset and go_ready at the second, so a descriptor
  // is taken at the first edge and a GO at both, and all of them must be dropped
  function automatic void reset_edge_step();
    if (desc_ready !== (rst_cycles == 1))
      fail($sformatf("desc_ready is %b at edge %0d of a core reset, expected %b", desc_ready, rst_cycles, rst_cycles == 1));
    if (go_ready !== 1'b1)
      fail($sformatf("go_ready is %b at edge %0d of a core reset, expected 1", go_ready, rst_cycles));
    if (desc_valid && desc_ready) begin
      edge_desc_taken++;
      desc_data <= edge_desc[1];
    end
    if (go_valid && go_ready)
      edge_go_taken++;
    desc_valid <= (rst_cycles == 1);
    go_valid <= (rst_cycles == 1);
    go_tag <= edge_go_tag;
  endfunction

  task automatic core_step();
    int t;
    bit desc_taken;
    bit go_taken;
    bit ok;
    t = cyc;

    // GO first, so that writes and completions in this cycle see it
    // inputs at the first three edges after the reset input rises still meet logic in reset
    go_taken = go_valid && go_ready && since_reset > 3;
    if (go_taken)
      on_go(go_tag, t);

    if (iw_valid)
      on_issue(iw_addr, iw_tag, iw_flag, t);
    else
      iw_idle_t = t;

    desc_taken = desc_valid && desc_ready;
    if (desc_taken)
      on_desc(desc_data, t);
    if (since_reset <= ZERO_CYCLES + 3 && desc_ready)
      fail($sformatf("desc_ready high %0d cycles after core reset, before the counts can be zeroed", since_reset));
    if (since_reset <= 4 && (go_ready || snp_credit || iw_valid || sr_valid || fc_valid))
      fail($sformatf("port active in the first cycle after core reset: go_ready %b snp_credit %b iw_valid %b sr_valid %b fc_valid %b",
                     go_ready, snp_credit, iw_valid, sr_valid, fc_valid));
    if (since_reset > 8 && since_reset < ZERO_CYCLES && !go_ready && !go_valid)
      fail("go_ready low after the core reset with no GO offered");

    if (snp_valid && since_reset > 3) begin
      if (snoop_nocredit) begin
        snoop_nocredit = 1'b0;
        early_snoop_t = t;
        if (snp_credit || snp_credits > 0) begin
          // a credit held, or shown in the snoop's own cycle, pays for it
          early_snoop_paid = 1'b1;
          snp_credits--;
          snoops_open++;
          on_snoop(snp_addr, int'(snp_id), t);
        end else begin
          cnt_snoop_all++;
          note_error(2, t);
        end
      end else begin
        on_snoop(snp_addr, int'(snp_id), t);
      end
    end

    if (sr_hold) begin
      if (!sr_valid || int'(sr_id) != sr_hold_id || sr_hit != sr_hold_hit[0])
        fail($sformatf("snoop response changed while sr_ready was low (id %0d)", sr_hold_id));
    end
    sr_hold = 0;
    if (sr_valid) begin
      if (sr_ready) begin
        on_response(int'(sr_id), sr_hit, t);
      end else begin
        sr_hold = 1;
        sr_hold_id = int'(sr_id);
        sr_hold_hit = int'(sr_hit);
      end
    end
    if (!sr_ready)
      sr_low_last = t;
    if (quiet_check && (iw_valid || sr_valid || fc_valid || err_link || err_descriptor))
      fail($sformatf("output moved with nothing to send: iw_valid %b sr_valid %b fc_valid %b err_link %b err_descriptor %b",
                     iw_valid, sr_valid, fc_valid, err_link, err_descriptor));

    if (fc_valid)
      on_fc(int'(fc_domain), int'(fc_epoch), fc_ready, t);
    else if (fc_hold)
      fail("fc_valid dropped before fc_ready");

    // snoop credits
    if (snp_credit) begin
      if (snp_credit_last == t - 1)
        fail("snp_credit high in two consecutive cycles");
      snp_credit_last = t;
      snp_credits++;
    end
    if (snp_credits + snoops_open > SNOOP_QUEUE_DEPTH)
      fail($sformatf("%0d snoop credits held and %0d snoops in the block, limit %0d", snp_credits, snoops_open, SNOOP_QUEUE_DEPTH));
    if (snp_credits + snoops_open < SNOOP_QUEUE_DEPTH && since_reset > ZERO_CYCLES + 16) begin
      if (t - snp_sum_low_since > 8 && t - snp_credit_last > 8)
        fail($sformatf("no snoop credit for 8 cycles with %0d of %0d in use", snp_credits + snoops_open, SNOOP_QUEUE_DEPTH));
    end else begin
      snp_sum_low_since = t;
    end

    // issued-write credits given in this cycle
    if (iw_credit && since_reset > 3) begin
      if (iw_extra_credit) begin
        iw_extra_credit = 1'b0;
        note_error(1, t);
      end else begin
        iw_credits++;
      end
    end

    if (desc_valid && !desc_ready)
      desc_stalls++;
    if (go_valid && !go_ready)
      go_stalls++;

    // GO and descriptor input liveness
    if (go_valid && !go_ready)
      go_wait_cycles++;
    else
      go_wait_cycles = 0;
    if (go_wait_cycles > 64)
      fail("go_ready low for 64 cycles with a GO waiting");
    if (!desc_valid && !desc_ready && since_reset > ZERO_CYCLES + 32 && iw_credit_mode == 0 && !fence_waits() && cnt_flag_accept - cnt_flag_issue < 48)
      desc_wait_cycles++;
    else
      desc_wait_cycles = 0;
    if (desc_wait_cycles > 64)
      fail("desc_ready low for 64 idle cycles with no fence or flag holding the input");

    if (since_reset > 4)
      check_err_outputs();
    prune_history(t);

    drive_core(desc_taken, go_taken);
  endtask

  task automatic drive_core(bit desc_taken, bit go_taken);
    int t;
    t = cyc;

    // west
    if (!desc_valid || desc_taken) begin
      if (west_q.size() > 0) begin
        desc_valid <= 1'b1;
        desc_data <= west_q.pop_front();
      end else if (west_on && !chance(west_gap_pct)) begin
        desc_valid <= 1'b1;
        desc_data <= next_desc();
      end else begin
        desc_valid <= 1'b0;
      end
    end
    fc_ready <= chance(fc_ready_pct);

    // issued-write credits
    if (iw_extra_request) begin
      iw_credit <= 1'b1;
      iw_extra_request = 1'b0;
      iw_extra_credit = 1'b1;
    end else if (iw_credit_mode == 0 && since_reset > iw_start_delay && iw_credits + (iw_credit ? 1 : 0) < IW_CREDIT_MAX)
      iw_credit <= 1'b1;
    else if (iw_credit_mode == 1 && since_reset > iw_start_delay && iw_credits + (iw_credit ? 1 : 0) < IW_CREDIT_MAX)
      iw_credit <= chance(iw_credit_pct);
    else
      iw_credit <= 1'b0;

    // GOs due now
    if (go_cal.exists(t)) begin
      int due [$];
      due = go_cal[t];
      foreach (due[k]) begin
        int tg;
        int w;
        tg = due[k];
        w = tag_owner[tg];
        if (w >= 0 && (hold_all_gos || hold_line.exists(w_line[w % NW])))
          go_held.push_back(tg);
        else
          go_fifo.push_back(tg);
      end
      go_cal.delete(t);
    end
    if (go_taken)
      void'(go_fifo.pop_front());
    if (go_valid && !go_taken && since_reset > 1) begin
      go_valid <= 1'b1;
    end else if (go_fifo.size() > 0 && !chance(go_gap_pct)) begin
      go_valid <= 1'b1;
      go_tag <= go_fifo[0][11:0];
    end else begin
      go_valid <= 1'b0;
    end

    // snoops, with junk on the idle bus, which a credited link leaves undefined
    snp_valid <= 1'b0;
    begin
      longint unsigned junk;
      junk = idle_rnd64();
      snp_addr <= junk[45:0];
      snp_id <= junk[63:56];
    end
    if (snoop_nocredit_id >= 0) begin
      snp_valid <= 1'b1;
      snp_addr <= random_line();
      snp_id <= snoop_nocredit_id[7:0];
      snoop_nocredit = 1'b1;
      snoop_nocredit_id = -1;
    end else if (snp_credits > 0 && free_ids.size() > 0 && (snoop_q.size() > 0 || (snoop_on && chance(snoop_pct)))) begin
      int id;
      id = free_ids.pop_front();
      snp_valid <= 1'b1;
      snp_addr <= next_snoop_line();
      snp_id <= id[7:0];
      snp_credits--;
      snoops_open++;
      seq_of_id[id] = -2;
    end
    sr_ready <= chance(sr_ready_pct);
  endtask

  // general watchdog
  always @(posedge core_clk) begin
    if (cyc > max_cycles) begin
      $display("BENCH FAIL: watchdog, run longer than %0d core cycles", max_cycles);
      $finish;
    end
  end

  // AHB-Lite master
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0] size;
    int tag;
  } ahb_req_t;

  ahb_req_t ahb_q [$];
  int ahb_tag_next = 0;
  bit ahb_done [int];
  int ahb_resp [int];
  logic [31:0] ahb_rdata [int];
  int ahb_waits [int];

  bit ap_valid = 1'b0;
  ahb_req_t ap_req;
  bit dp_valid = 1'b0;
  ahb_req_t dp_req;
  int dp_class = 0;
  int dp_cycles = 0;
  bit dp_err = 1'b0;
  realtime dp_start_t = 0.0;
  int h_rst_cycles = 0;
  bit h_reset_seen = 1'b0;
  int h_since_reset = 0;
  int h_since_core_rise = 0;
  int h_since_core_fall = 0;
  bit clear_pending [5];

  // expected answers
  localparam int R_OK = 0;
  localparam int R_ERR = 1;
  localparam int R_EITHER = 2;

  function automatic bit mapped(logic [11:0] addr);
    if (addr <= A_QSTATE && addr[1:0] == 2'b00)
      return 1'b1;
    if (addr >= A_COUNT && addr <= A_COUNT + 12'h014 && addr[1:0] == 2'b00)
      return 1'b1;
    if (addr >= A_OCC && addr <= A_OCC + 12'h00C && addr[1:0] == 2'b00)
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit core_dependent(bit write, logic [11:0] addr);
    if (!mapped(addr))
      return 1'b0;
    if (addr == A_ID || addr == A_ERR_MASK)
      return 1'b0;
    if (addr == A_CTRL && !write)
      return 1'b0;
    return 1'b1;
  endfunction

  // accesses that may wait for a crossing handshake
  function automatic bit may_wait(ahb_req_t r);
    return (r.addr == A_ERR_STAT) || (r.write && (r.addr == A_CTRL || r.addr == A_QUERY || r.addr == A_ERR_MASK));
  endfunction

  function automatic int response_class(ahb_req_t r);
    if (r.size != 3'd2)
      return R_ERR;
    if (!core_dependent(r.write, r.addr))
      return R_OK;
    // the register file takes the core reset's fall through two flops, and test_mode bypasses them
    if (!core_rst_n && test_mode)
      return ($realtime > core_fall_t + 0.01) ? R_ERR : R_EITHER;
    if (!core_rst_n)
      return (h_since_core_fall >= 4) ? R_ERR : R_EITHER;
    if (test_mode)
      return R_OK;
    // the core reset is released in hclk within a few edges after core_rst_n rises
    if (h_since_core_rise <= 1)
      return R_ERR;
    if (h_since_core_rise <= 4)
      return R_EITHER;
    return R_OK;
  endfunction

  function automatic void ahb_finish(int resp, logic [31:0] data);
    int tg;
    int klass;
    tg = dp_req.tag;
    klass = dp_class;
    // a handshake abandoned by a core reset ends with ERROR
    if (core_fall_t > dp_start_t && klass == R_OK && core_dependent(dp_req.write, dp_req.addr))
      klass = R_EITHER;
    if (klass == R_OK && resp != 0)
      fail($sformatf("AHB %s of %h answered ERROR, expected OKAY", dp_req.write ? "write" : "read", dp_req.addr));
    if (klass == R_ERR && resp != 1)
      fail($sformatf("AHB %s of %h answered OKAY, expected ERROR", dp_req.write ? "write" : "read", dp_req.addr));
    ahb_resp[tg] = resp;
    ahb_rdata[tg] = data;
    ahb_waits[tg] = dp_cycles - 1;
    ahb_done[tg] = 1'b1;
    if (resp == 0) begin
      if (dp_req.write)
        ahb_write_effect(dp_req.addr, dp_req.wdata);
      else
        ahb_read_effect(dp_req.addr, data);
    end
    dp_valid = 1'b0;
  endfunction

  always @(posedge hclk) begin
    if (!core_rst_n) begin
      h_since_core_rise = 0;
      h_since_core_fall++;
    end else begin
      h_since_core_rise++;
      h_since_core_fall = 0;
    end
    if (!hresetn) begin
      h_rst_cycles++;
      h_since_reset = 0;
      if (h_rst_cycles >= (h_reset_seen ? 2 : 4) && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail($sformatf("hreadyout %b hresp %b during hresetn, expected 1 and 0", hreadyout, hresp));
      if (dp_valid) begin
        ahb_resp[dp_req.tag] = 2;
        ahb_done[dp_req.tag] = 1'b1;
        dp_valid = 1'b0;
      end
      if (ap_valid) begin
        ahb_resp[ap_req.tag] = 2;
        ahb_done[ap_req.tag] = 1'b1;
        ap_valid = 1'b0;
      end
      hsel <= 1'b0;
      htrans <= 2'd0;
      hwrite <= 1'b0;
    end else begin
      if (h_rst_cycles >= 4)
        h_reset_seen = 1;
      h_rst_cycles = 0;
      h_since_reset++;
      if (h_reset_seen)
        ahb_step();
    end
  end

  task automatic ahb_step();
    // data phase: wait states, then OKAY, or ERROR over two cycles
    if (dp_valid) begin
      dp_cycles++;
      if (dp_err) begin
        if (!hresp || !hreadyout)
          fail($sformatf("ERROR response to %h not completed in its second cycle (hresp %b hreadyout %b)", dp_req.addr, hresp, hreadyout));
        ahb_finish(1, '0);
      end else if (hresp) begin
        if (hreadyout)
          fail($sformatf("one-cycle ERROR response to %h", dp_req.addr));
        if (dp_cycles > 1 && !may_wait(dp_req) && !(core_fall_t > dp_start_t))
          fail($sformatf("ERROR response to %h after %0d wait states", dp_req.addr, dp_cycles - 1));
        dp_err = 1'b1;
      end else if (!hreadyout) begin
        if (dp_cycles > 1 && !may_wait(dp_req) && !(core_fall_t > dp_start_t))
          fail($sformatf("%s of %h took more than one wait state", dp_req.write ? "write" : "read", dp_req.addr));
        if (dp_cycles > 200) begin
          fail($sformatf("AHB transfer to %h still waiting after %0d cycles", dp_req.addr, dp_cycles));
          ahb_finish(2, '0);
        end
      end else begin
        if (dp_cycles == 1)
          fail($sformatf("%s of %h answered without its wait state", dp_req.write ? "write" : "read", dp_req.addr));
        ahb_finish(0, hrdata);
      end
    end else if (h_since_reset > 1) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("hreadyout %b hresp %b with no transfer in its data phase", hreadyout, hresp));
    end

    // address phase accepted when the bus is ready
    if (hreadyout) begin
      if (ap_valid) begin
        dp_valid = 1'b1;
        dp_req = ap_req;
        dp_cycles = 0;
        dp_err = 1'b0;
        dp_start_t = $realtime;
        dp_class = response_class(ap_req);
        // a clear or mask may act anywhere in the data phase
        if (ap_req.write && ap_req.addr == A_ERR_MASK)
          mask_unsure = cyc + 400;
        if (ap_req.write && ap_req.addr == A_ERR_STAT)
          for (int i = 0; i < 5; i++)
            if (ap_req.wdata[i] && err_unsure[i] < cyc + 400)
              err_unsure[i] = cyc + 400;
        if (ap_req.write)
          hwdata <= ap_req.wdata;
        else
          hwdata <= 32'(rnd64());
        ap_valid = 1'b0;
      end else begin
        hwdata <= 32'(rnd64());
      end

      // the master leaves reset through its own two-flop synchronizer
      if (ahb_q.size() > 0 && h_since_reset >= 2) begin
        ap_req = ahb_q.pop_front();
        ap_valid = 1'b1;
        hsel <= 1'b1;
        htrans <= 2'd2;
        haddr <= ap_req.addr;
        hwrite <= ap_req.write;
        hsize <= ap_req.size;
      end else begin
        hsel <= chance(50);
        htrans <= chance(25) ? 2'd1 : 2'd0;
        haddr <= rnd12();
        hwrite <= chance(50);
        hsize <= 3'd2;
      end
    end
  endtask

  function automatic int ahb_push_sized(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size);
    ahb_req_t r;
    r.write = write;
    r.addr = addr;
    r.wdata = wdata;
    r.size = size;
    r.tag = ahb_tag_next;
    ahb_tag_next++;
    ahb_done[r.tag] = 1'b0;
    ahb_q.push_back(r);
    return r.tag;
  endfunction

  function automatic int ahb_push(bit write, logic [11:0] addr, logic [31:0] wdata);
    return ahb_push_sized(write, addr, wdata, 3'd2);
  endfunction

  task automatic ahb_wait(int tag);
    int n;
    n = 0;
    while (!ahb_done[tag]) begin
      @(posedge hclk);
      n++;
      if (n > 1000) begin
        fail("AHB transfer never completed");
        return;
      end
    end
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, output int resp);
    int tg;
    tg = ahb_push(1'b1, addr, data);
    ahb_wait(tg);
    resp = ahb_resp[tg];
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data, output int resp);
    int tg;
    tg = ahb_push(1'b0, addr, '0);
    ahb_wait(tg);
    resp = ahb_resp[tg];
    data = ahb_rdata[tg];
  endtask

  // register side effects that the error model follows
  function automatic void ahb_write_effect(logic [11:0] addr, logic [31:0] data);
    if (addr == A_ERR_MASK) begin
      for (int i = 0; i < 5; i++)
        mask_known[i] = data[i];
      mask_unsure = cyc + MASK_SETTLE;
    end
    if (addr == A_ERR_STAT) begin
      for (int i = 0; i < 5; i++) begin
        if (data[i]) begin
          err_known[i] = 1'b0;
          err_lost[i] = 1'b0;
          clear_pending[i] = 1'b1;
          err_unsure[i] = cyc + CLEAR_SETTLE;
        end
      end
    end
  endfunction

  // a read of ERR_STAT waits for a clear in flight, so the cleared bits must read zero
  function automatic void ahb_read_effect(logic [11:0] addr, logic [31:0] data);
    if (addr != A_ERR_STAT)
      return;
    for (int i = 0; i < 5; i++) begin
      if (clear_pending[i] && !err_known[i] && !err_lost[i]) begin
        if (data[i])
          fail($sformatf("ERR_STAT bit %0d reads 1 after its clear", i));
        err_unsure[i] = cyc + 3;
      end
      clear_pending[i] = 1'b0;
    end
  endfunction

  // expected ERR_STAT bits that have settled, and which of them are known
  function automatic void err_stat_expect(output logic [4:0] value, output logic [4:0] known);
    for (int i = 0; i < 5; i++) begin
      value[i] = err_known[i];
      known[i] = !err_lost[i] && (err_unsure[i] + 16 < cyc);
    end
  endfunction

  task automatic read_expect(logic [11:0] addr, logic [31:0] want, logic [31:0] care, string what);
    logic [31:0] data;
    int resp;
    ahb_read(addr, data, resp);
    if (resp != 0)
      fail($sformatf("%s: read of %h answered ERROR", what, addr));
    else if ((data & care) !== (want & care))
      fail($sformatf("%s: read %h from %h, expected %h (mask %h)", what, data, addr, want, care));
  endtask

  task automatic check_err_stat(string what);
    logic [4:0] value;
    logic [4:0] known;
    logic [31:0] data;
    int resp;
    ahb_read(A_ERR_STAT, data, resp);
    err_stat_expect(value, known);
    if (resp != 0)
      fail($sformatf("%s: ERR_STAT read answered ERROR", what));
    else if (((data[4:0] ^ value) & known) != 0)
      fail($sformatf("%s: ERR_STAT reads %b, expected %b (known %b)", what, data[4:0], value, known));
  endtask

  // sequence helpers
  task automatic wait_core(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_h(int n);
    repeat (n) @(posedge hclk);
  endtask

  task automatic core_reset(int length);
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    repeat (length) @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
  endtask

  task automatic h_reset(int length);
    @(posedge hclk);
    #(hclk_period * 0.3);
    hresetn = 1'b0;
    h_reset_effect(length);
    repeat (length) @(posedge hclk);
    #(hclk_period * 0.3);
    hresetn = 1'b1;
    mask_unsure = cyc + MASK_SETTLE;
  endtask

  // the mask clears and crosses again, a clear in flight may or may not land
  function automatic void h_reset_effect(int length);
    for (int i = 0; i < 5; i++) begin
      mask_known[i] = 1'b0;
      if (clear_pending[i])
        err_lost[i] = 1'b1;
      clear_pending[i] = 1'b0;
    end
    mask_unsure = cyc + 4 * length + MASK_SETTLE;
  endfunction

  task automatic wait_desc_ready();
    int n;
    n = 0;
    while (!(core_rst_n && desc_ready && since_reset > 3)) begin
      @(posedge core_clk);
      n++;
      if (n > 2000) begin
        fail("desc_ready never rose after reset");
        return;
      end
    end
  endtask

  // every write issued and retired, every snoop answered and every completion taken
  task automatic drain(int limit);
    int n;
    bit busy;
    west_on = 1'b0;
    snoop_on = 1'b0;
    if (fc_ready_pct < 50)
      fc_ready_pct = 100;
    hold_line.delete();
    hold_all_gos = 1'b0;
    while (go_held.size() > 0)
      go_fifo.push_back(go_held.pop_front());
    n = 0;
    busy = 1'b1;
    while (busy) begin
      @(posedge core_clk);
      n++;
      busy = west_q.size() > 0 || desc_valid || snoop_q.size() > 0 || snoops_open > 0
             || cnt_write != cnt_go_ok || go_fifo.size() > 0 || go_cal.size() > 0 || pending_completions() || fc_valid;
      if (n > limit) begin
        fail($sformatf("drain not done after %0d cycles: %0d writes without GO, %0d snoops open, %0d completions due",
                       limit, cnt_write - cnt_go_ok, snoops_open, count_completions()));
        for (int d = 0; d < 128; d++)
          if (dom_tail[d] != dom_report[d])
            $display("  domain %0d tail %0d reported %0d", d, dom_tail[d], dom_report[d]);
        return;
      end
    end
    wait_core(8);
  endtask

  function automatic bit pending_completions();
    for (int d = 0; d < 128; d++)
      if (dom_tail[d] != dom_report[d])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int count_completions();
    int n;
    n = 0;
    for (int d = 0; d < 128; d++)
      n += dom_tail[d] - dom_report[d];
    return n;
  endfunction

  function automatic void push_write(int kind, int domain, logic [45:0] line);
    west_q.push_back(make_desc(kind, domain, line));
  endfunction

  function automatic void push_fence(int domain);
    west_q.push_back(make_desc(2, domain, rnd46()));
  endfunction

  task automatic wait_west_empty();
    int n;
    n = 0;
    while (west_q.size() > 0 || desc_valid) begin
      @(posedge core_clk);
      n++;
      if (n > 20000) begin
        fail("transmit queue never drained");
        return;
      end
    end
  endtask

  function automatic void release_line(logic [45:0] line);
    int keep [$];
    hold_line.delete(line);
    while (go_held.size() > 0) begin
      int tg;
      int w;
      tg = go_held.pop_front();
      w = tag_owner[tg];
      if (w >= 0 && w_line[w % NW] == line)
        go_fifo.push_back(tg);
      else
        keep.push_back(tg);
    end
    go_held = keep;
  endfunction

  function automatic int issued_writes_of_line(logic [45:0] line);
    int n;
    n = 0;
    if (line_hist.exists(line))
      for (int k = 0; k < line_hist[line].size(); k++)
        if (w_ti[line_hist[line][k] % NW] >= 0)
          n++;
    return n;
  endfunction

  task automatic wait_issued(logic [45:0] line, int count, int limit);
    int n;
    n = 0;
    while (issued_writes_of_line(line) < count) begin
      @(posedge core_clk);
      n++;
      if (n > limit) begin
        fail($sformatf("line %h: %0d of %0d writes issued after %0d cycles", line, issued_writes_of_line(line), count, limit));
        return;
      end
    end
  endtask

  task automatic wait_snoops_answered(int limit);
    int n;
    n = 0;
    while (snoops_open > 0 || snoop_q.size() > 0) begin
      @(posedge core_clk);
      n++;
      if (n > limit) begin
        fail($sformatf("%0d snoops not answered after %0d cycles", snoops_open, limit));
        return;
      end
    end
  endtask

  // rate over a window
  task automatic measure_rates(int window, output real write_pct, output real go_pct, output real desc_pct);
    int w0;
    int g0;
    int d0;
    int ds;
    int gs;
    w0 = cnt_write;
    g0 = cnt_go_ok;
    d0 = cnt_desc_ok;
    ds = desc_stalls;
    gs = go_stalls;
    wait_core(window);
    $display("window of %0d cycles: %0d writes, %0d GOs, %0d descriptors, desc_ready low %0d cycles with a descriptor offered, go_ready low %0d cycles with a GO offered",
             window, cnt_write - w0, cnt_go_ok - g0, cnt_desc_ok - d0, desc_stalls - ds, go_stalls - gs);
    write_pct = 100.0 * real'(cnt_write - w0) / real'(window);
    go_pct = 100.0 * real'(cnt_go_ok - g0) / real'(window);
    desc_pct = 100.0 * real'(cnt_desc_ok - d0) / real'(window);
  endtask

  // snapshot and counter checks
  task automatic snapshot_check(bit exact, string what);
    int resp;
    int n;
    int slack;
    logic [31:0] data;
    int lo [10];
    int hi [10];
    int issued [4];
    int retired [4];
    slack = exact ? 0 : 4;
    lo[0] = cnt_desc_ok - slack;
    lo[1] = cnt_iw - slack;
    lo[2] = cnt_go_all - slack;
    lo[3] = cnt_snoop_ok - slack;
    lo[4] = cnt_hit - slack;
    lo[5] = cnt_fc - slack;
    for (int s = 0; s < 4; s++) begin
      issued[s] = slice_issue[s];
      retired[s] = slice_go[s];
    end
    ahb_write(A_CTRL, 32'h1, resp);
    if (resp != 0) begin
      fail($sformatf("%s: snapshot request answered ERROR", what));
      return;
    end
    n = 0;
    data = 32'h1;
    while (data[0]) begin
      ahb_read(A_CTRL, data, resp);
      n++;
      if (n > 200) begin
        fail($sformatf("%s: snapshot never completed", what));
        return;
      end
    end
    hi[0] = cnt_desc_ok + slack;
    hi[1] = cnt_iw + slack;
    hi[2] = cnt_go_all + slack;
    hi[3] = cnt_snoop_ok + slack;
    hi[4] = cnt_hit + slack;
    hi[5] = cnt_fc + slack;

    // a pending entry is allocated before it leaves east and cleared after its GO
    for (int s = 0; s < 4; s++) begin
      lo[6 + s] = issued[s] - slice_go[s];
      hi[6 + s] = slice_accept[s] - retired[s] + (exact ? 0 : GO_CLEAR_SLACK);
    end
    for (int i = 0; i < 10; i++) begin
      logic [11:0] a;
      a = (i < 6) ? A_COUNT + 12'(4 * i) : A_OCC + 12'(4 * (i - 6));
      ahb_read(a, data, resp);
      if (resp != 0) begin
        fail($sformatf("%s: read of %h answered ERROR", what, a));
        continue;
      end
      if (i >= 6)
        data = data & 32'h7FF;
      if (int'(data) < lo[i] || int'(data) > hi[i])
        fail($sformatf("%s: snapshot register %h reads %0d, expected %0d to %0d", what, a, data, lo[i], hi[i]));
    end
  endtask

  // domain query against the model, when quiet
  task automatic query_check(int d, string what);
    int resp;
    ahb_write(A_QUERY, 32'(d), resp);
    if (resp != 0) begin
      fail($sformatf("%s: QUERY write answered ERROR", what));
      return;
    end
    read_expect(A_QUERY, 32'(d), 32'h7F, what);
    wait_h(12);
    qstate_check(d, what);
  endtask

  // QSTATE polled until its answer is valid, against the model
  task automatic qstate_check(int d, string what);
    int resp;
    logic [31:0] data;
    logic [9:0] want;
    logic [3:0] balanced;
    int n;
    int head;
    int unreported;
    n = 0;
    data = '0;
    while (!data[31]) begin
      ahb_read(A_QSTATE, data, resp);
      n++;
      if (n > 100) begin
        fail($sformatf("%s: query of domain %0d never completed", what, d));
        return;
      end
    end
    // the head is the oldest epoch not drained
    head = dom_report[d];
    while (head < dom_tail[d] && ep_out[d][head % 16] == 0)
      head++;
    unreported = head - dom_report[d];
    balanced = 4'b1111;
    for (int e = dom_report[d]; e <= dom_tail[d]; e++)
      if (ep_out[d][e % 16] != 0)
        balanced[e % 4] = 1'b0;
    want = {balanced, 2'(unreported), 2'(dom_tail[d]), 2'(head)};
    if (data[9:0] !== want)
      fail($sformatf("%s: QSTATE of domain %0d is %b, expected %b (balanced, unreported, tail, head)", what, d, data[9:0], want));
  endtask

  // error checks through the registers
  task automatic expect_err_pins(bit link, bit descr, string what);
    if (err_link !== link || err_descriptor !== descr)
      fail($sformatf("%s: err_link %b err_descriptor %b, expected %b %b", what, err_link, err_descriptor, link, descr));
  endtask

  task automatic settle_errors();
    int settle_at;
    settle_at = mask_unsure;
    for (int i = 0; i < 5; i++)
      if (err_unsure[i] > settle_at)
        settle_at = err_unsure[i];
    while (cyc <= settle_at + 2)
      @(posedge core_clk);
  endtask

  task automatic set_mask(logic [4:0] m);
    int resp;
    ahb_write(A_ERR_MASK, {27'b0, m}, resp);
    if (resp != 0)
      fail("ERR_MASK write answered ERROR");
    read_expect(A_ERR_MASK, {27'b0, m}, 32'h1F, "ERR_MASK read after write");
    settle_errors();
  endtask

  task automatic clear_errors(logic [4:0] bits);
    int resp;
    ahb_write(A_ERR_STAT, {27'b0, bits}, resp);
    if (resp != 0)
      fail("ERR_STAT write answered ERROR");
    settle_errors();
  endtask

  // one bad GO for a tag in the reserved set, which no write uses
  task automatic inject_bad_go();
    int tg;
    int seen;
    seen = err_events;
    tg = rnd(4) * 1024 + RESERVED_SET * 4 + rnd(4);
    bad_go_pending++;
    go_fifo.push_back(tg);
    wait_error_event(seen);
  endtask

  // which: 3 reserved type, 4 reserved bits, 5 both
  task automatic inject_bad_desc(int which);
    logic [63:0] d;
    int seen;
    seen = err_events;
    d = make_desc(rnd(2), rnd(128), random_line());
    if (which != 4)
      d[54:53] = 2'd3;
    if (which != 3)
      d[63:55] = 9'(1 << rnd(9));
    west_q.push_back(d);
    wait_error_event(seen);
  endtask

  task automatic wait_error_event(int seen);
    int n;
    n = 0;
    while (err_events == seen) begin
      @(posedge core_clk);
      n++;
      if (n > 3000) begin
        fail("injected error never reached the block");
        return;
      end
    end
  endtask

  // extra credit when the design surely holds the maximum
  task automatic inject_extra_credit();
    int n;
    n = 0;
    while (iw_credits != IW_CREDIT_MAX || iw_credit) begin
      @(posedge core_clk);
      n++;
      if (n > 2000) begin
        fail("iw credits never reached the maximum");
        return;
      end
    end
    iw_credit_mode = 2;
    wait_core(4);
    if (iw_credits != IW_CREDIT_MAX) begin
      fail("iw credits moved while the block was idle");
      return;
    end
    iw_extra_request = 1'b1;
    wait_core(6);
    if (iw_credits != IW_CREDIT_MAX)
      fail("extra iw credit was counted by the bench");
  endtask

  // runs
  task automatic start_traffic();
    west_on = 1'b1;
    snoop_on = 1'b1;
  endtask

  task automatic run_workload();
    real wr;
    real gr;
    real dr;
    rtt_min = 512;
    rtt_max = 515;
    p_fence = 4;
    p_flag = 16;
    sr_ready_pct = 92;
    fc_ready_pct = 90;
    snoop_hit_pct = 3;
    snoop_acc_pct = 3;
    latency_check = 1'b1;
    start_traffic();
    wait_core(1400);
    measure_rates(10000, wr, gr, dr);
    $display("FIGURE write_rate_pct %0.2f", wr);
    $display("FIGURE go_rate_pct %0.2f", gr);
    $display("FIGURE desc_rate_pct %0.2f", dr);
    $display("workload: %0d writes, %0d GOs, %0d snoops (%0d hits), %0d fences completed, %0d flags, %0d writes held to the latency bound",
             cnt_write, cnt_go_ok, cnt_snoop_ok, cnt_hit, cnt_fc, cnt_flag_issue, write_latency_n);
    if (wr < 99.0)
      fail($sformatf("write rate %0.2f%% below 99%%", wr));
    if (gr < 99.0)
      fail($sformatf("GO rate %0.2f%% below 99%%", gr));
    snapshot_check(1'b0, "workload snapshot");
    drain(6000);
    snapshot_check(1'b1, "workload snapshot after drain");
  endtask

  task automatic hold_snoops(logic [45:0] line, int domain, int count);
    hold_line[line] = 1'b1;
    push_write(0, domain, line);
    wait_issued(line, issued_writes_of_line(line) + 1, 400);
    for (int i = 0; i < count; i++)
      snoop_q.push_back(line);
  endtask

  task automatic run_latency();
    logic [45:0] held [4];
    rtt_min = 48;
    rtt_max = 96;
    p_fence = 0;
    p_flag = 0;
    sr_ready_pct = 100;
    fc_ready_pct = 100;
    latency_check = 1'b1;
    snoop_hit_pct = 0;
    snoop_acc_pct = 0;
    west_gap_pct = 0;
    start_traffic();
    wait_core(300);
    for (int round = 0; round < 6; round++) begin
      // a held epoch per domain with flags queued behind it
      for (int d = 0; d < 8; d++) begin
        logic [45:0] l;
        l = random_line();
        hold_line[l] = 1'b1;
        push_write(0, 100 + d, l);
        push_fence(100 + d);
        for (int k = 0; k < 6; k++)
          push_write(1, 100 + d, random_line());
      end

      // queued snoops in every slice, one held line each, and a full queue in a slice that
      // changes with the round, so that every slice's deep queue slots are used
      for (int s = 0; s < 4; s++) begin
        held[s] = line_at(s, rnd(255), rnd36());
        hold_snoops(held[s], 20 + s, s == round % 4 ? 12 : 1);
      end
      wait_core(200);

      // wake-up burst from all slices and flags released together, misses still flowing
      for (int s = 0; s < 4; s++)
        release_line(held[s]);
      begin
        logic [45:0] keys [$];
        foreach (hold_line[l])
          keys.push_back(l);
        foreach (keys[i])
          release_line(keys[i]);
      end
      wait_core(400);
    end
    drain(4000);
    $display("FIGURE write_latency_cycles %0d", max_write_latency);
    $display("FIGURE snoop_latency_cycles %0d", max_snoop_latency);
    $display("latency: %0d plain writes and %0d miss snoops measured, %0d flags (longest wait %0d)",
             write_latency_n, snoop_latency_n, flag_wait_n, flag_wait_max);
    if (write_latency_n < 1000 || snoop_latency_n < 200)
      fail("latency run measured too few writes or snoops");
  endtask

  task automatic run_link();
    real wr;
    real gr;
    real dr;
    logic [45:0] line;
    latency_check = 1'b1;
    sr_ready_pct = 100;
    fc_ready_pct = 100;

    // shortest round trip, snoops at the credit limit into slice 0 bank 0
    rtt_min = 1;
    rtt_max = 1;
    p_fence = 64;
    p_flag = 64;
    dom_count = 4;
    dom_base = 0;
    snoop_bank = 0;
    snoop_hit_pct = 50;
    snoop_acc_pct = 20;
    addr_mode = 2;
    start_traffic();
    wait_core(3000);
    drain(3000);
    addr_mode = 0;
    $display("shortest round trip: %0d writes, %0d fences completed, %0d snoops (%0d hits)", cnt_write, cnt_fc, cnt_snoop_ok, cnt_hit);

    // misses to one bank at the credit limit, rates kept
    rtt_min = 128;
    rtt_max = 128;
    p_fence = 0;
    p_flag = 0;
    dom_count = 128;
    snoop_hit_pct = 0;
    snoop_acc_pct = 0;
    snoop_bank = 0;
    start_traffic();
    wait_core(400);
    measure_rates(2000, wr, gr, dr);
    $display("FIGURE bank_snoop_write_rate_pct %0.2f", wr);
    $display("FIGURE bank_snoop_go_rate_pct %0.2f", gr);
    if (wr < 99.0 || gr < 99.0)
      fail($sformatf("misses to one bank: write rate %0.2f%%, GO rate %0.2f%%, goal 99%%", wr, gr));
    snoop_bank = -1;

    // one line five times in a round trip, others go on
    rtt_min = 512;
    rtt_max = 512;
    line = line_at(2, 77, rnd36());
    for (int i = 0; i < 5; i++) begin
      push_write(0, 40 + i, line);
      push_fence(40 + i);
    end
    push_write(0, 50, line_at(2, 77, rnd36()));
    push_write(0, 51, line);
    wait_core(200);
    if (issued_writes_of_line(line) != 4)
      fail($sformatf("line written five times: %0d writes issued before the first GO, expected 4", issued_writes_of_line(line)));
    measure_rates(300, wr, gr, dr);
    if (dr < 99.0)
      fail($sformatf("descriptor rate %0.2f%% while one set is full", dr));
    wait_issued(line, 6, 2000);
    drain(3000);

    // sixteen hits to one line, then misses to each slice
    rtt_min = 64;
    rtt_max = 64;
    west_on = 1'b1;
    snoop_on = 1'b0;
    line = line_at(1, 9, rnd36());
    hold_snoops(line, 60, SNOOP_QUEUE_DEPTH);
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 4; k++)
        snoop_q.push_back(line_at(s, rnd(255), rnd36()));
    wait_core(300);
    if (snoops_open != SNOOP_QUEUE_DEPTH || snp_credits != 0)
      fail($sformatf("with %0d held snoops: %0d in the block and %0d credits held", SNOOP_QUEUE_DEPTH, snoops_open, snp_credits));
    release_line(line);
    wait_snoops_answered(800);

    // misses back to back while queued answers leave
    for (int round = 0; round < 8; round++) begin
      line = line_at(round % 4, rnd(255), rnd36());
      hold_snoops(line, 61, 10);
      wait_core(60);
      snoop_on = 1'b1;
      snoop_hit_pct = 0;
      snoop_acc_pct = 0;
      wait_core(30);
      release_line(line);
      wait_core(60);
      snoop_on = 1'b0;
    end
    drain(3000);
  endtask

  task automatic run_order();
    real wr;
    real gr;
    real dr;
    logic [45:0] line;
    logic [45:0] plain_line;
    int pending;
    int flags_left;
    int resp;
    sr_ready_pct = 100;
    latency_check = 1'b1;
    rtt_min = 40;
    rtt_max = 200;

    // three epochs in every domain with fc_ready low, writes running
    fc_ready_pct = 0;
    for (int k = 0; k < 3; k++)
      for (int d = 0; d < 128; d++) begin
        push_write(0, d, random_line());
        push_fence(d);
      end
    wait_west_empty();
    wait_core(400);
    for (int d = 0; d < 128; d += 37)
      query_check(d, "three epochs unreported");
    if (cnt_fc != 0)
      fail("fence completion taken with fc_ready low");
    west_on = 1'b1;
    wait_core(300);
    if (cnt_iw < 600)
      fail("issued writes stopped while fc_ready was low");

    // a fourth fence must wait, and so must every later descriptor
    west_on = 1'b0;
    wait_west_empty();
    wait_core(300);
    pending = cnt_iw;
    // the domain whose completion sits in the output register is the sharper case
    push_fence(fc_valid ? int'(fc_domain) : 5);
    for (int i = 0; i < 10; i++)
      push_write(0, 9, random_line());
    wait_core(300);
    if (cnt_iw != pending)
      fail($sformatf("%0d writes issued behind a fence that must wait", cnt_iw - pending));
    if (west_q.size() < 4)
      fail($sformatf("descriptor input kept taking descriptors behind a waiting fence (%0d left)", west_q.size()));
    fc_ready_pct = 100;
    drain(4000);
    for (int d = 0; d < 128; d += 41)
      query_check(d, "all epochs reported");

    // a fence every eight writes over all domains
    rtt_min = 64;
    rtt_max = 64;
    p_fence = 114;
    p_flag = 0;
    west_on = 1'b1;
    wait_core(300);
    measure_rates(2000, wr, gr, dr);
    $display("FIGURE fence8_desc_rate_pct %0.2f", dr);
    if (dr < 99.0)
      fail($sformatf("descriptor rate %0.2f%% with a fence every eight writes", dr));
    drain(3000);

    // one domain's flag waits while another streams flags
    p_fence = 0;
    pending = cnt_flag_issue;
    line = random_line();
    hold_line[line] = 1'b1;
    push_write(0, 3, line);
    push_fence(3);
    push_write(1, 3, random_line());
    for (int i = 0; i < 150; i++) begin
      push_write(1, 7, random_line());
      push_write(0, 8, random_line());
    end
    wait_west_empty();
    // one flag of a domain is in the slices at a time, so the flags still to go are given the
    // stated pass time each
    flags_left = 150 - (cnt_flag_issue - pending);
    wait_core(DOMAIN_FLAG_CYCLES * flags_left + 20);
    if (cnt_flag_issue - pending != 150)
      fail($sformatf("%0d of 150 free flags issued while domain 3 waits (%0d left when the input emptied)",
                     cnt_flag_issue - pending, flags_left));
    release_line(line);
    drain(3000);

    // a later plain write may overtake a held flag to its line
    line = random_line();
    plain_line = random_line();
    hold_line[plain_line] = 1'b1;
    push_write(0, 11, plain_line);
    push_fence(11);
    push_write(1, 11, line);
    push_write(0, 12, line);
    wait_issued(line, 1, 200);
    release_line(plain_line);
    drain(3000);

    // a released flag behind a continuous plain stream to its slice
    flag_wait_max = 0;
    flag_bound_check = 1'b1;
    rtt_min = 300;
    rtt_max = 300;
    for (int round = 0; round < 4; round++) begin
      west_q.delete();
      for (int i = 0; i < 400; i++) begin
        if (i % 50 == 10)
          push_write(1, 20 + round, line_at(round, rnd(255), rnd36()));
        push_write(0, rnd(128), line_at(round, rnd(255), rnd36()));
      end
      wait_west_empty();
    end
    drain(3000);
    $display("FIGURE flag_issue_cycles %0d", flag_wait_max);
    $display("flags issued while a write waited for a free way: %0d", flag_way_waits);
    flag_bound_check = 1'b0;

    // a write in every domain with its GO held, then a fence: no epoch may complete before the GO,
    // four times so that every slot of every domain is used
    rtt_min = 24;
    rtt_max = 24;
    for (int round = 0; round < 4; round++) begin
      int completed;
      completed = cnt_fc;
      hold_all_gos = 1'b1;
      for (int d = 0; d < 128; d++) begin
        push_write(0, d, random_line());
        push_fence(d);
      end
      wait_west_empty();
      wait_core(60);
      if (cnt_fc != completed)
        fail($sformatf("%0d epochs completed with the GOs of their writes held", cnt_fc - completed));
      drain(3000);
    end

    // sequential addresses keep the rate
    rtt_min = 512;
    rtt_max = 512;
    addr_mode = 1;
    seq_line = rnd46();
    west_on = 1'b1;
    snoop_on = 1'b1;
    wait_core(700);
    measure_rates(2000, wr, gr, dr);
    $display("FIGURE sequential_write_rate_pct %0.2f", wr);
    if (wr < 99.0 || gr < 99.0)
      fail($sformatf("sequential addresses: write rate %0.2f%%, GO rate %0.2f%%", wr, gr));
    addr_mode = 0;
    drain(4000);

    // flags of other domains pass a flag that can't enter, once more flags are released for its
    // slice than that slice's release buffer holds
    flags_past_full_release(2);
  endtask

  // line in a chosen slice, away from one place
  function automatic logic [45:0] line_in_slice(int slice, int avoid_place);
    logic [45:0] a;
    a = line_at(slice, rnd(255), rnd36());
    while (place_of(a) == avoid_place)
      a = line_at(slice, rnd(255), rnd36());
    return a;
  endfunction

  function automatic logic [45:0] line_away_from(int avoid_place);
    logic [45:0] a;
    a = random_line();
    while (place_of(a) == avoid_place)
      a = random_line();
    return a;
  endfunction

  // latest write of a line, plain or flag
  function automatic int write_of_line(logic [45:0] line, bit f);
    if (line_hist.exists(line))
      for (int k = line_hist[line].size() - 1; k >= 0; k--)
        if (w_flag[line_hist[line][k] % NW] == f)
          return line_hist[line][k];
    return -1;
  endfunction

  function automatic int issue_time(int w);
    if (w < 0)
      return -1;
    return w_ti[w % NW];
  endfunction

  // thirteen writes to one line fill its set, the slice's set-conflict buffer and its input
  // buffer, so the last one waits on is_* for a credit until the line's GOs are let go
  task automatic stall_slice(logic [45:0] line, int domain);
    hold_line[line] = 1'b1;
    for (int i = 0; i < 13; i++)
      push_write(0, domain, line);
  endtask

  // four held writes fill a set, and a flag to that set then waits in its slice for a way
  task automatic flag_on_full_set(logic [45:0] line, int domain, logic [45:0] flag_line, int flag_domain);
    hold_line[line] = 1'b1;
    for (int i = 0; i < 4; i++)
      push_write(0, domain, line);
    push_write(1, flag_domain, flag_line);
    wait_west_empty();
    wait_core(30);
    if (issued_writes_of_line(line) != 4 || issue_time(write_of_line(flag_line, 1)) >= 0)
      fail($sformatf("set of %h not full with the flag waiting: %0d writes issued, flag issued %b",
                     line, issued_writes_of_line(line), issue_time(write_of_line(flag_line, 1)) >= 0));
  endtask

  // plain writes at the full rate, with a flag every so often
  function automatic void push_stream(int count, int avoid_place, int flag_every, int flag_domain_a, int flag_domain_b,
                                      int flag_slice_mask, ref logic [45:0] flag_lines [$]);
    for (int i = 0; i < count; i++) begin
      if (flag_every > 0 && i % flag_every == flag_every - 1) begin
        logic [45:0] l;
        int s;
        s = rnd(4);
        while (!flag_slice_mask[s])
          s = rnd(4);
        l = line_in_slice(s, avoid_place);
        flag_lines.push_back(l);
        push_write(1, (i / flag_every) % 2 == 0 ? flag_domain_a : flag_domain_b, l);
      end else begin
        push_write(0, rnd(90), line_away_from(avoid_place));
      end
    end
  endfunction

  // a flag taken at each cycle from the GO that drains a domain's older epoch until after the
  // queued flag of that epoch is released, first with that flag last in its domain's list and
  // then with a flag of a later epoch still queued behind it
  task automatic flag_at_release(int domain, int offsets);
    int rtt_was [2];
    int issued_was;
    int taken;
    rtt_was = '{rtt_min, rtt_max};
    issued_was = cnt_flag_issue;
    taken = 0;
    rtt_min = 24;
    rtt_max = 24;
    for (int k = 0; k < 2 * offsets; k++) begin
      logic [45:0] first;
      logic [45:0] second;
      bit behind;
      behind = k >= offsets;
      first = random_line();
      hold_line[first] = 1'b1;
      push_write(0, domain, first);
      push_fence(domain);
      push_write(1, domain, random_line());
      if (behind) begin
        second = random_line();
        hold_line[second] = 1'b1;
        push_write(0, domain, second);
        push_fence(domain);
        push_write(1, domain, random_line());
      end
      wait_west_empty();
      wait_issued(first, 1, 200);
      if (behind)
        wait_issued(second, 1, 200);
      wait_core(40);
      release_line(first);
      wait_core(k % offsets);
      push_write(1, domain, random_line());
      if (behind) begin
        wait_west_empty();
        wait_core(40);
        release_line(second);
      end
      drain(2000);
      taken += behind ? 3 : 2;
    end
    if (cnt_flag_issue - issued_was != taken)
      fail($sformatf("flags at release of domain %0d: %0d of %0d flags issued", domain, cnt_flag_issue - issued_was, taken));
    rtt_min = rtt_was[0];
    rtt_max = rtt_was[1];
  endtask

  // a domain's flag waits for a way in one slice while its next flag is released toward another
  task automatic held_flag_behind(int slice, int domain);
    logic [45:0] held;
    logic [45:0] first;
    logic [45:0] second;
    int f1;
    int f2;
    held = line_in_slice(slice, -1);
    first = line_at(slice, set_of(held), rnd36());
    flag_on_full_set(held, 90, first, domain);
    second = line_in_slice((slice + 1) % 4, -1);
    push_write(1, domain, second);
    wait_west_empty();
    wait_core(40);
    f1 = write_of_line(first, 1);
    f2 = write_of_line(second, 1);
    if (f1 < 0 || f2 < 0 || issue_time(f1) >= 0)
      fail($sformatf("held flag of domain %0d in slice %0d not reached: flags %0d %0d, first issued at %0d",
                     domain, slice, f1, f2, issue_time(f1)));
    else if (issue_time(f2) >= 0)
      fail($sformatf("domain %0d flag issued at %0d while the domain's earlier flag waited in slice %0d",
                     domain, issue_time(f2), slice));
    release_line(held);
    wait_issued(first, 1, 400);
    wait_issued(second, 1, 400);
    $display("held flag of domain %0d: slice %0d issued at %0d, then slice %0d at %0d",
             domain, slice, issue_time(f1), (slice + 1) % 4, issue_time(f2));
    drain(2000);
  endtask

  // domain 0 shows a held domain bit stuck at one, and domain 127 one stuck at zero
  task automatic held_flag_domain_bits();
    int c0;
    c0 = cyc;
    for (int s = 0; s < 4; s++) begin
      held_flag_behind(s, 0);
      held_flag_behind(s, 127);
    end
    $display("held flags: domains 0 and 127 in each slice, %0d cycles", cyc - c0);
  endtask

  task automatic run_flags();
    int window;
    int c0;
    int w0;
    int i0;
    int slice_taken [4];
    int slice_left [4];
    real wr;
    real ir;
    sr_ready_pct = 100;
    fc_ready_pct = 100;
    latency_check = 1'b0;
    snoop_on = 1'b0;
    rtt_min = 24;
    rtt_max = 24;

    // released flag behind an older plain write to its line in the engine's skid
    for (int round = 0; round < 4; round++) begin
      logic [45:0] stalled;
      logic [45:0] held;
      logic [45:0] line;
      logic [45:0] other_flag;
      int s_stall;
      int s_line;
      int s_other;
      int p;
      int f;
      s_stall = round;
      s_line = (round + 1) % 4;
      s_other = (round + 2) % 4;

      // a flag of another domain waits in a third slice, so that the flag to the line takes the queue
      held = line_in_slice(s_other, -1);
      other_flag = line_at(s_other, set_of(held), rnd36());
      flag_on_full_set(held, 34, other_flag, 33);

      stalled = line_in_slice(s_stall, -1);
      line = line_in_slice(s_line, -1);
      stall_slice(stalled, 30);
      push_write(0, 31, line);
      push_write(1, 32, line);
      wait_west_empty();
      wait_core(FLAG_AGE_LIMIT + 30);
      p = write_of_line(line, 0);
      f = write_of_line(line, 1);
      if (p < 0 || f < 0 || issue_time(p) >= 0 || issued_writes_of_line(stalled) != 4) begin
        fail($sformatf("flags skid round %0d not reached: plain %0d flag %0d, plain issued at %0d, %0d writes of the stalled line issued",
                       round, p, f, issue_time(p), issued_writes_of_line(stalled)));
      end else begin
        $display("flags skid round %0d: slice %0d stalled at cycle %0d, plain write to %h taken at %0d and flag at %0d, flag issued %s",
                 round, s_stall, w_ta[(p - 1) % NW], line, w_ta[p % NW], w_ta[f % NW],
                 issue_time(f) >= 0 ? $sformatf("at %0d", issue_time(f)) : "not yet");
      end
      release_line(stalled);
      wait_issued(line, 2, 2000);
      if (p >= 0 && f >= 0) begin
        $display("flags skid round %0d: plain write to %h issued at %0d, flag at %0d", round, line, issue_time(p), issue_time(f));
        if (issue_time(f) < 0 || issue_time(p) < 0 || issue_time(f) <= issue_time(p))
          fail($sformatf("flag to %h issued at %0d, not after the older plain write to its line (issued at %0d)",
                         line, issue_time(f), issue_time(p)));
      end
      release_line(held);
      drain(3000);
    end

    // released flag behind an older flag of its domain that skipped the queue into the skid
    for (int round = 0; round < 4; round++) begin
      logic [45:0] stalled;
      logic [45:0] first;
      logic [45:0] second;
      int s_stall;
      int d;
      int f1;
      int f2;
      s_stall = (round + 3) % 4;
      d = 40 + round;
      stalled = line_in_slice(s_stall, -1);
      first = line_in_slice(round % 2 == 0 ? round : (round + 1) % 4, -1);
      second = line_in_slice((round + 1) % 4, -1);
      stall_slice(stalled, 30);
      push_write(1, d, first);
      push_write(1, d, second);
      wait_west_empty();
      wait_core(FLAG_AGE_LIMIT + 30);
      f1 = write_of_line(first, 1);
      f2 = write_of_line(second, 1);
      if (f1 < 0 || f2 < 0 || issue_time(f1) >= 0 || issued_writes_of_line(stalled) != 4) begin
        fail($sformatf("flags bypass round %0d not reached: flags %0d %0d, first issued at %0d, %0d writes of the stalled line issued",
                       round, f1, f2, issue_time(f1), issued_writes_of_line(stalled)));
      end else begin
        $display("flags bypass round %0d: slice %0d stalled, domain %0d flags to slices %0d and %0d taken at %0d and %0d, second issued %s",
                 round, s_stall, d, slice_of(first), slice_of(second), w_ta[f1 % NW], w_ta[f2 % NW],
                 issue_time(f2) >= 0 ? $sformatf("at %0d", issue_time(f2)) : "not yet");
      end
      release_line(stalled);
      wait_issued(second, 1, 2000);
      wait_issued(first, 1, 2000);
      if (f1 >= 0 && f2 >= 0) begin
        $display("flags bypass round %0d: first flag issued at %0d, second at %0d", round, issue_time(f1), issue_time(f2));
        if (issue_time(f1) < 0 || issue_time(f2) <= issue_time(f1))
          fail($sformatf("domain %0d flags left east out of intake order: first at %0d, second at %0d", d, issue_time(f1), issue_time(f2)));
      end
      drain(3000);
    end

    // one domain's flag waits for a way while other flags and plain writes stream
    // each of the other flags is released and, once aged, takes a steering slot from the plain
    // writes, so the input may lose one cycle for each of them; a flag in 128 keeps 99%
    rtt_min = 64;
    rtt_max = 64;
    begin
      logic [45:0] held;
      logic [45:0] waiting;
      logic [45:0] others [$];
      int place;
      int f0;
      int flags_then;
      int pending;
      int lost;
      held = line_in_slice(0, -1);
      place = place_of(held);
      waiting = line_at(0, set_of(held), rnd36());
      flag_on_full_set(held, 90, waiting, 91);
      window = 2000;
      for (int phase = 0; phase < 3; phase++) begin
        int every;
        every = phase == 0 ? 128 : (phase == 1 ? 48 : 32);
        push_stream(window + 300, place, every, 94, 95, 4'b1110, others);
        wait_core(300);
        c0 = cyc;
        w0 = cnt_write;
        i0 = cnt_iw;
        f0 = cnt_flag_issue;
        flag_wait_max = 0;
        for (int s = 0; s < 4; s++) begin
          slice_taken[s] = slice_accept[s];
          slice_left[s] = slice_issue[s];
        end
        wait_core(window);
        wr = 100.0 * real'(cnt_write - w0) / real'(window);
        ir = 100.0 * real'(cnt_iw - i0) / real'(window);
        flags_then = cnt_flag_issue - f0;
        pending = cnt_flag_accept - cnt_flag_issue - 1;
        lost = window - (cnt_write - w0);
        $display("flags way wait, a flag in %0d: flag of domain 91 to %h %s, %0d writes taken and %0d issued in %0d cycles, %0d flags of domains 94 and 95 issued (longest %0d cycles), %0d held at the end",
                 every, waiting, issue_time(write_of_line(waiting, 1)) >= 0 ? "issued" : "still waiting",
                 cnt_write - w0, cnt_iw - i0, window, flags_then, flag_wait_max, pending);
        for (int s = 0; s < 4; s++)
          $display("flags way wait, a flag in %0d: slice %0d took %0d writes and issued %0d", every, s,
                   slice_accept[s] - slice_taken[s], slice_issue[s] - slice_left[s]);
        $display("FIGURE flag_way_wait_%0d_write_rate_pct %0.2f", every, wr);
        $display("FIGURE flag_way_wait_%0d_issue_rate_pct %0.2f", every, ir);
        $display("FIGURE flag_way_wait_%0d_other_flags %0d", every, flags_then);
        $display("FIGURE flag_way_wait_%0d_other_flag_cycles %0d", every, flag_wait_max);
        if (issue_time(write_of_line(waiting, 1)) >= 0)
          fail("flags way wait not reached: the flag to the full set issued while its set was held");
        if (phase == 0 && (wr < 99.0 || ir < 99.0))
          fail($sformatf("a flag waiting for a way, a flag in %0d: write rate %0.2f%%, issue rate %0.2f%%, goal 99%%", every, wr, ir));
        if (lost > flags_then + 8)
          fail($sformatf("a flag waiting for a way, a flag in %0d: input lost %0d cycles with %0d other flags issued", every, lost, flags_then));
        // the stream spreads its lines evenly, so each slice should issue about a quarter of the cycles
        for (int s = 0; s < 4; s++)
          if (slice_issue[s] - slice_left[s] < window / 5)
            fail($sformatf("a flag waiting for a way, a flag in %0d: slice %0d issued %0d writes in %0d cycles", every, s,
                           slice_issue[s] - slice_left[s], window));
        if (flags_then < (window / every) * 8 / 10 || pending > 4)
          fail($sformatf("a flag waiting for a way, a flag in %0d: %0d flags of other domains issued, %0d held at the end",
                         every, flags_then, pending));
        if (flag_wait_max > FLAG_AGE_LIMIT + 24)
          fail($sformatf("a flag waiting for a way: a flag of another domain waited %0d cycles, bound %0d",
                         flag_wait_max, FLAG_AGE_LIMIT + 24));
      end
      release_line(held);
      wait_issued(waiting, 1, 400);
      drain(4000);
    end

    // a released flag whose domain has a flag waiting for a way, and a later released flag of another domain
    begin
      logic [45:0] held;
      logic [45:0] first;
      logic [45:0] second;
      logic [45:0] behind;
      logic [45:0] none [$];
      int place;
      int fa1;
      int fa2;
      int fb;
      int freed;
      held = line_in_slice(0, -1);
      place = place_of(held);
      first = line_at(0, set_of(held), rnd36());
      flag_on_full_set(held, 90, first, 92);
      second = line_in_slice(1, place);
      behind = line_in_slice(2, place);
      push_write(1, 92, second);
      push_write(1, 93, behind);
      window = 1200;
      push_stream(window + 400, place, 0, 0, 0, 4'b1111, none);
      wait_core(200);
      fa1 = write_of_line(first, 1);
      fa2 = write_of_line(second, 1);
      fb = write_of_line(behind, 1);
      if (fa1 < 0 || fa2 < 0 || fb < 0)
        fail("flags release order not reached: a flag was not taken");
      c0 = cyc;
      w0 = cnt_write;
      i0 = cnt_iw;
      wait_core(window);
      wr = 100.0 * real'(cnt_write - w0) / real'(window);
      ir = 100.0 * real'(cnt_iw - i0) / real'(window);
      $display("flags release order: domain 92 flags to slices 0 and 1 and domain 93 flag to slice 2, issued at %0d %0d %0d by cycle %0d",
               issue_time(fa1), issue_time(fa2), issue_time(fb), cyc);
      $display("FIGURE flag_blocked_write_rate_pct %0.2f", wr);
      $display("FIGURE flag_blocked_issue_rate_pct %0.2f", ir);
      if (wr < 99.0 || ir < 99.0)
        fail($sformatf("released flags held in release order: write rate %0.2f%%, issue rate %0.2f%%, goal 99%%", wr, ir));
      if (issue_time(fa1) >= 0)
        fail("flags release order not reached: the flag to the full set issued while its set was held");

      // the domain 93 flag must go once the way frees, however long it waited before
      freed = cyc;
      release_line(held);
      for (int n = 0; n < 400 && (issue_time(fa1) < 0 || issue_time(fa2) < 0 || issue_time(fb) < 0); n++)
        @(posedge core_clk);
      if (issue_time(fa1) < 0 || issue_time(fa2) < 0 || issue_time(fb) < 0) begin
        fail($sformatf("flags still held 400 cycles after the way freed: domain 92 flags %0d and %0d, domain 93 flag %0d",
                       issue_time(fa1), issue_time(fa2), issue_time(fb)));
      end else begin
        $display("FIGURE flag_release_order_wait_cycles %0d", issue_time(fb) - w_ta[fb % NW]);
        $display("flags release order: domain 93 flag taken at %0d, way freed at %0d, issued at %0d (%0d cycles after the way)",
                 w_ta[fb % NW], freed, issue_time(fb), issue_time(fb) - freed);
      end
      if (issue_time(fa2) >= 0 && issue_time(fa2) <= issue_time(fa1))
        fail($sformatf("domain 92 flags left east out of intake order: first at %0d, second at %0d", issue_time(fa1), issue_time(fa2)));
      drain(4000);
    end

    // a domain's earlier flag held in each slice in turn
    held_flag_domain_bits();

    // a flag pushed as its domain's queued flag is released
    c0 = cyc;
    i0 = cnt_flag_issue;
    flag_at_release(7, 24);
    flag_at_release(121, 24);
    $display("flags at release: domains 7 and 121, %0d flags issued in %0d cycles", cnt_flag_issue - i0, cyc - c0);

    // released flags of other domains pass a flag that can't enter
    flags_past_waiting(0);
    flags_past_waiting(3);

    // time from the draining GO to a flag's iw_valid under a plain stream
    flag_release_time(40);
  endtask

  // a flag of domain 127 waits for a way in one slice. A flag of domain 1 is released behind it
  // for that slice, and a second flag of domain 127 for the next slice. Plain writes to the other
  // three slices then come at one a cycle, with a flag of a new domain in every 48 descriptors
  // to one of those slices, and each of these flags must leave within the ageing bound
  task automatic flags_past_waiting(int slice);
    logic [45:0] held;
    logic [45:0] waiting;
    logic [45:0] behind;
    logic [45:0] second;
    logic [45:0] stream_flags [$];
    int stream_writes [$];
    int place;
    int window;
    int w0;
    int f0;
    int fw;
    int fb;
    int fs;
    int issued;
    int late;
    int wait_max;
    int taken;
    int lost;
    int flags_then;
    real wr;
    rtt_min = 64;
    rtt_max = 64;
    held = line_in_slice(slice, -1);
    place = place_of(held);
    waiting = line_at(slice, set_of(held), rnd36());
    flag_on_full_set(held, 127, waiting, 127);
    behind = line_in_slice(slice, place);
    second = line_in_slice((slice + 1) % 4, place);
    push_write(1, 1, behind);
    push_write(1, 127, second);

    window = 1500;
    for (int i = 0; i < window + 300; i++) begin
      int s;
      s = (slice + 1 + rnd(3)) % 4;
      if (i % 48 == 47) begin
        logic [45:0] l;
        l = line_in_slice(s, place);
        stream_flags.push_back(l);
        stream_writes.push_back(-1);
        push_write(1, 2 + stream_flags.size() % 120, l);
      end else begin
        push_write(0, rnd(90), line_in_slice(s, place));
      end
    end
    wait_core(150);
    w0 = cnt_write;
    f0 = cnt_flag_issue;
    // a write's history is pruned a while after its GO, so each flag is looked up while it is young
    for (int n = 0; n < window / 100; n++) begin
      wait_core(100);
      foreach (stream_flags[k])
        if (stream_writes[k] < 0)
          stream_writes[k] = write_of_line(stream_flags[k], 1);
    end
    taken = cnt_write - w0;
    wr = 100.0 * real'(taken) / real'(window);
    lost = window - taken;
    flags_then = cnt_flag_issue - f0;
    wait_west_empty();
    wait_core(FLAG_AGE_LIMIT + 24);
    foreach (stream_flags[k])
      if (stream_writes[k] < 0)
        stream_writes[k] = write_of_line(stream_flags[k], 1);

    fw = write_of_line(waiting, 1);
    fb = write_of_line(behind, 1);
    fs = write_of_line(second, 1);
    if (fw < 0 || fb < 0 || fs < 0 || issue_time(fw) >= 0 || issue_time(fb) >= 0 || issue_time(fs) >= 0)
      fail($sformatf("flags past waiting, slice %0d, not reached: domain 127 flags issued at %0d and %0d, domain 1 flag at %0d",
                     slice, issue_time(fw), issue_time(fs), issue_time(fb)));

    // every flag of the stream is free when taken
    issued = 0;
    late = 0;
    wait_max = 0;
    foreach (stream_writes[k]) begin
      int f;
      f = stream_writes[k];
      if (f >= 0 && issue_time(f) >= 0) begin
        issued++;
        if (issue_time(f) - w_ta[f % NW] > wait_max)
          wait_max = issue_time(f) - w_ta[f % NW];
        if (issue_time(f) - w_ta[f % NW] > FLAG_AGE_LIMIT + 24)
          late++;
      end
    end
    $display("flags past waiting, slice %0d: %0d of %0d flags of new domains issued, %0d of them in the window, longest %0d cycles, %0d writes taken in %0d cycles",
             slice, issued, stream_flags.size(), flags_then, wait_max, taken, window);
    $display("FIGURE flag_past_waiting_slice%0d_write_rate_pct %0.2f", slice, wr);
    $display("FIGURE flag_past_waiting_slice%0d_flag_cycles %0d", slice, wait_max);
    if (issued != stream_flags.size() || late != 0)
      fail($sformatf("flags past waiting, slice %0d: %0d of %0d flags of new domains issued, %0d after more than %0d cycles",
                     slice, issued, stream_flags.size(), late, FLAG_AGE_LIMIT + 24));
    if (lost > flags_then + 8)
      fail($sformatf("flags past waiting, slice %0d: input lost %0d of %0d cycles with %0d flags issued", slice, lost, window, flags_then));

    // the way frees, and the held flags leave with domain 127 in intake order
    release_line(held);
    wait_issued(waiting, 1, 400);
    wait_issued(second, 1, 400);
    wait_issued(behind, 1, 400);
    $display("flags past waiting, slice %0d: domain 127 flags issued at %0d and %0d, domain 1 flag at %0d",
             slice, issue_time(fw), issue_time(fs), issue_time(fb));
    drain(4000);
  endtask

  // a flag of domain 127 waits for a way in one slice behind four held writes of domain 126. Plain
  // writes then come at one a cycle to lines of every slice, and every 48th descriptor is a flag of
  // a new domain, with no older epoch open, for each slice in turn, so that the waiting flag's slice
  // is released far more flags than its release buffer holds. Only that slice's flags may wait: each
  // flag for another slice must leave within the ageing bound, and the input must lose no more
  // cycles than the flags that took a steering slot. Once the way frees, every held flag leaves.
  task automatic flags_past_full_release(int slice);
    logic [45:0] held;
    logic [45:0] waiting;
    logic [45:0] stream_flags [$];
    int stream_slices [$];
    int stream_writes [$];
    int place;
    int window;
    int first;
    int w0;
    int f0;
    int fw;
    int issued;
    int late;
    int early;
    int held_back;
    int wait_max;
    int taken;
    int lost;
    int flags_then;
    real wr;
    sr_ready_pct = 100;
    fc_ready_pct = 100;
    latency_check = 1'b0;
    snoop_on = 1'b0;
    rtt_min = 100;
    rtt_max = 150;
    held = line_in_slice(slice, -1);
    place = place_of(held);
    waiting = line_at(slice, set_of(held), rnd36());
    flag_on_full_set(held, 126, waiting, 127);

    window = 2400;
    first = rnd(4);
    for (int i = 0; i < window + 300; i++) begin
      if (i % 48 == 47) begin
        logic [45:0] l;
        int s;
        s = (first + stream_flags.size()) % 4;
        l = line_in_slice(s, place);
        stream_flags.push_back(l);
        stream_slices.push_back(s);
        stream_writes.push_back(-1);
        push_write(1, 2 + stream_flags.size() % 120, l);
      end else begin
        push_write(0, rnd(90), line_in_slice(rnd(4), place));
      end
    end
    wait_core(150);
    w0 = cnt_write;
    f0 = cnt_flag_issue;
    // a write's history is pruned a while after its GO, so each flag is looked up while it is young
    for (int n = 0; n < window / 100; n++) begin
      wait_core(100);
      foreach (stream_flags[k])
        if (stream_writes[k] < 0)
          stream_writes[k] = write_of_line(stream_flags[k], 1);
    end
    taken = cnt_write - w0;
    wr = 100.0 * real'(taken) / real'(window);
    lost = window - taken;
    flags_then = cnt_flag_issue - f0;
    wait_west_empty();
    wait_core(FLAG_AGE_LIMIT + 24);
    foreach (stream_flags[k])
      if (stream_writes[k] < 0)
        stream_writes[k] = write_of_line(stream_flags[k], 1);

    fw = write_of_line(waiting, 1);
    if (fw < 0 || issue_time(fw) >= 0)
      fail($sformatf("flags past a full release buffer, slice %0d: domain 127 flag not waiting (issued at %0d)",
                     slice, issue_time(fw)));

    // every flag for another slice leaves within the ageing bound, and those for the waiting
    // flag's slice stay in the block
    issued = 0;
    late = 0;
    early = 0;
    held_back = 0;
    wait_max = 0;
    foreach (stream_writes[k]) begin
      int f;
      f = stream_writes[k];
      if (stream_slices[k] == slice) begin
        held_back++;
        if (f >= 0 && issue_time(f) >= 0)
          early++;
      end else if (f >= 0 && issue_time(f) >= 0) begin
        issued++;
        if (issue_time(f) - w_ta[f % NW] > wait_max)
          wait_max = issue_time(f) - w_ta[f % NW];
        if (issue_time(f) - w_ta[f % NW] > FLAG_AGE_LIMIT + 24)
          late++;
      end
    end
    $display("flags past a full release buffer, slice %0d: %0d of %0d flags for other slices issued, %0d of them in the window, longest %0d cycles; %0d flags for slice %0d held; %0d writes taken in %0d cycles",
             slice, issued, stream_flags.size() - held_back, flags_then, wait_max, held_back, slice, taken, window);
    $display("FIGURE flag_past_full_release_write_rate_pct %0.2f", wr);
    $display("FIGURE flag_past_full_release_flag_cycles %0d", wait_max);
    if (issued != stream_flags.size() - held_back || late != 0)
      fail($sformatf("flags past a full release buffer, slice %0d: %0d of %0d flags for other slices issued, %0d after more than %0d cycles",
                     slice, issued, stream_flags.size() - held_back, late, FLAG_AGE_LIMIT + 24));
    if (early != 0)
      fail($sformatf("flags past a full release buffer, slice %0d: %0d flags issued from the slice while it held a waiting flag",
                     slice, early));
    if (lost > flags_then + 8)
      fail($sformatf("flags past a full release buffer, slice %0d: input lost %0d of %0d cycles with %0d flags issued",
                     slice, lost, window, flags_then));

    // the way frees, and every held flag leaves
    release_line(held);
    wait_issued(waiting, 1, 400);
    foreach (stream_flags[k])
      if (stream_slices[k] == slice)
        wait_issued(stream_flags[k], 1, 2000);
    drain(4000);
  endtask

  // under plain writes at one a cycle a released flag enters only once aged, so from the GO that
  // drains its older epoch to its iw_valid it takes 13 cycles to fr_*, one into its release buffer,
  // 32 of ageing and 3 through its slice, counted like the write latency
  task automatic flag_release_time(int rounds);
    int shortest;
    int longest;
    rtt_min = 64;
    rtt_max = 64;
    p_fence = 0;
    p_flag = 0;
    dom_count = 90;
    dom_base = 0;
    addr_mode = 0;
    west_gap_pct = 0;
    west_on = 1'b1;
    shortest = 1000;
    longest = 0;
    wait_core(200);
    for (int k = 0; k < rounds; k++) begin
      logic [45:0] held;
      logic [45:0] line;
      int d;
      int w;
      int f;
      int cycles;
      d = 100 + k % 20;
      held = random_line();
      line = random_line();
      hold_line[held] = 1'b1;
      push_write(0, d, held);
      push_fence(d);
      push_write(1, d, line);
      wait_issued(held, 1, 200);
      wait_core(60);
      release_line(held);
      wait_issued(line, 1, 400);
      w = write_of_line(held, 0);
      f = write_of_line(line, 1);
      if (w < 0 || f < 0 || w_tg[w % NW] < 0 || issue_time(f) < 0) begin
        fail($sformatf("flag release time, round %0d: GO or flag not seen", k));
        continue;
      end
      cycles = issue_time(f) - w_tg[w % NW] - 1;
      if (cycles < shortest)
        shortest = cycles;
      if (cycles > longest)
        longest = cycles;
      if (cycles < FLAG_AGE_LIMIT + 17)
        fail($sformatf("flag of domain %0d left %0d cycles after the GO of its older epoch, under plain writes at one a cycle, fewer than the %0d of its stages",
                       d, cycles, FLAG_AGE_LIMIT + 17));
      if (cycles > FLAG_AGE_LIMIT + 23)
        fail($sformatf("flag of domain %0d left %0d cycles after the GO of its older epoch, bound %0d", d, cycles, FLAG_AGE_LIMIT + 23));
    end
    $display("flag release time: %0d flags, %0d to %0d cycles from the GO of the older epoch to iw_valid", rounds, shortest, longest);
    $display("FIGURE flag_release_cycles_min %0d", shortest);
    $display("FIGURE flag_release_cycles_max %0d", longest);
    drain(4000);
  endtask

  task automatic run_ahb();
    int resp;
    int tg;
    logic [31:0] data;
    int tags [$];
    logic [45:0] lines [$];

    // IDLE cycles answer OKAY with no wait, checked by the master every cycle
    wait_h(20);
    read_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");

    // back to back reads and writes, read after write to one register
    tags.push_back(ahb_push(1'b1, A_ERR_MASK, 32'h15));
    tags.push_back(ahb_push(1'b0, A_ERR_MASK, 0));
    tags.push_back(ahb_push(1'b1, A_ERR_MASK, 32'h0A));
    tags.push_back(ahb_push(1'b0, A_ERR_MASK, 0));
    tags.push_back(ahb_push(1'b0, A_ID, 0));
    tags.push_back(ahb_push(1'b1, A_QUERY, 32'h33));
    tags.push_back(ahb_push(1'b0, A_QUERY, 0));
    tags.push_back(ahb_push(1'b1, A_ERR_MASK, 32'h00));
    tags.push_back(ahb_push(1'b1, A_ERR_MASK, 32'h1F));
    tags.push_back(ahb_push(1'b0, A_ERR_MASK, 0));
    tags.push_back(ahb_push(1'b0, A_ERR_STAT, 0));
    tags.push_back(ahb_push(1'b1, A_ERR_MASK, 32'h00));
    tags.push_back(ahb_push(1'b0, A_ERR_MASK, 0));
    foreach (tags[i])
      ahb_wait(tags[i]);
    begin
      logic [31:0] want [13];
      bit check [13];
      want = '{0, 32'h15, 0, 32'h0A, ID_VALUE, 0, 32'h33, 0, 0, 32'h1F, 0, 0, 0};
      check = '{0, 1, 0, 1, 1, 0, 1, 0, 0, 1, 1, 0, 1};
      foreach (tags[i]) begin
        logic [31:0] care;
        care = (i == 4) ? 32'hFFFF_FFFF : (i == 6 ? 32'h7F : 32'h1F);
        if (ahb_resp[tags[i]] != 0)
          fail($sformatf("back-to-back transfer %0d answered ERROR", i));
        else if (check[i] && ((ahb_rdata[tags[i]] ^ want[i]) & care) != 0)
          fail($sformatf("back-to-back read %0d returned %h, expected %h", i, ahb_rdata[tags[i]], want[i]));
      end
    end
    settle_errors();

    // unmapped addresses and transfers that are not words
    query_check(5, "query after reset");
    read_expect(A_QSTATE, 32'h8000_03C0, 32'hFFFF_FFFF, "QSTATE after reset");
    read_expect(12'h018, 0, 32'hFFFF_FFFF, "unmapped 0x018");
    read_expect(12'h800, 0, 32'hFFFF_FFFF, "unmapped 0x800");
    ahb_write(12'h050, 32'hFFFF_FFFF, resp);
    if (resp != 0)
      fail("write to an unmapped address answered ERROR");
    read_expect(12'h050, 0, 32'hFFFF_FFFF, "unmapped 0x050 after write");
    read_expect(12'h002, 0, 32'hFFFF_FFFF, "unaligned 0x002");
    ahb_write(A_ID, 32'h0, resp);
    read_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after write");
    for (int size = 0; size < 8; size++) begin
      int tg;
      if (size == 2)
        continue;
      tg = ahb_push_sized(1'b1, A_ERR_MASK, 32'h1F, 3'(size));
      ahb_wait(tg);
      tg = ahb_push_sized(1'b0, A_ID, 0, 3'(size));
      ahb_wait(tg);
    end
    read_expect(A_ERR_MASK, 0, 32'hFFFF_FFFF, "ERR_MASK after writes that are not words");
    read_expect(A_CTRL, 0, 32'hFFFF_FFFF, "CTRL idle");
    read_expect(A_QUERY, 5, 32'hFFFF_FFFF, "QUERY read back");

    // every core-dependent register answers ERROR in a core reset, the others OKAY
    fork
      core_reset(80);
      begin
        logic [11:0] regs [$];
        wait_h(6);
        regs = '{A_ID, A_CTRL, A_ERR_STAT, A_ERR_MASK, A_QUERY, A_QSTATE, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034,
                 12'h040, 12'h044, 12'h048, 12'h04C, 12'h060};
        foreach (regs[i]) begin
          ahb_read(regs[i], data, resp);
          ahb_write(regs[i], (regs[i] == A_ERR_MASK) ? 32'h03 : 32'h0, resp);
        end
      end
    join
    wait_desc_ready();
    read_expect(A_ERR_MASK, 32'h03, 32'hFFFF_FFFF, "ERR_MASK kept over a core reset");
    set_mask(5'h00);

    // a core reset ends a transfer that waits on a handshake with ERROR
    for (int kind = 0; kind < 3; kind++) begin
      int first;
      int waiting;
      case (kind)
        0: begin
          first = ahb_push(1'b1, A_CTRL, 32'h1);
          waiting = ahb_push(1'b1, A_CTRL, 32'h1);
        end
        1: begin
          first = ahb_push(1'b1, A_QUERY, 32'd9);
          waiting = ahb_push(1'b1, A_QUERY, 32'd10);
        end
        default: begin
          first = ahb_push(1'b1, A_ERR_STAT, 32'h1F);
          waiting = ahb_push(1'b0, A_ERR_STAT, 0);
        end
      endcase
      ahb_wait(first);
      while (!ahb_done[waiting] && !(dp_valid && dp_req.tag == waiting && dp_cycles >= 2))
        @(posedge hclk);
      if (ahb_done[waiting]) begin
        fail($sformatf("transfer %0d behind a busy handshake ended after %0d wait states", kind, ahb_waits[waiting]));
        continue;
      end
      core_reset(CORE_RESET_MIN);
      ahb_wait(waiting);
      if (ahb_resp[waiting] != 1)
        fail($sformatf("transfer %0d waiting on its handshake answered OKAY across a core reset", kind));
      wait_desc_ready();
      if (kind == 0)
        read_expect(A_CTRL, 0, 32'hFFFF_FFFF, "CTRL idle after a snapshot cut by a core reset");
      if (kind == 1)
        read_expect(A_QUERY, 9, 32'hFFFF_FFFF, "QUERY after a refused write");
    end

    // counters and occupancy against a quiet design
    snapshot_check(1'b1, "snapshot after reset");
    rtt_min = 64;
    rtt_max = 64;
    for (int s = 0; s < 4; s++)
      for (int k = 0; k <= s * 3; k++) begin
        logic [45:0] l;
        l = line_at(s, rnd(255), rnd36());
        hold_line[l] = 1'b1;
        lines.push_back(l);
        push_write(0, 7, l);
      end
    push_fence(7);
    wait_west_empty();
    wait_core(100);
    snapshot_check(1'b1, "snapshot with held writes");
    query_check(7, "domain with held writes");
    query_check(8, "idle domain");

    // writes behind a crossing handshake wait for it, and the later one takes effect
    void'(ahb_push(1'b1, A_QUERY, 32'd8));
    tg = ahb_tag_next;
    query_check(7, "query behind a query");
    if (ahb_waits[tg] < 2)
      fail($sformatf("QUERY write behind a query took %0d wait states", ahb_waits[tg]));
    void'(ahb_push(1'b1, A_CTRL, 32'h1));
    tg = ahb_tag_next;
    snapshot_check(1'b1, "snapshot behind a snapshot");
    if (ahb_waits[tg] < 2)
      fail($sformatf("CTRL write behind a snapshot took %0d wait states", ahb_waits[tg]));

    // a read of ERR_STAT right behind a clear waits for it and no longer shows the bit
    inject_bad_desc(3);
    settle_errors();
    expect_err_pins(0, 1, "reserved type before the clear");
    void'(ahb_push(1'b1, A_ERR_STAT, 32'h08));
    tg = ahb_push(1'b0, A_ERR_STAT, 0);
    ahb_wait(tg);
    if (ahb_resp[tg] != 0)
      fail("ERR_STAT read behind a clear answered ERROR");
    else if (ahb_rdata[tg][3])
      fail("ERR_STAT read behind a clear still shows bit 3");
    if (ahb_waits[tg] < 2)
      fail($sformatf("ERR_STAT read behind a clear took %0d wait states", ahb_waits[tg]));
    settle_errors();
    expect_err_pins(0, 0, "reserved type cleared");
    foreach (lines[i])
      release_line(lines[i]);
    drain(2000);
    snapshot_check(1'b1, "snapshot after release");
    query_check(7, "drained domain");

    // traffic with reads and snapshots running
    rtt_min = 200;
    rtt_max = 260;
    p_fence = 20;
    p_flag = 20;
    start_traffic();
    for (int i = 0; i < 6; i++) begin
      snapshot_check(1'b0, "snapshot under traffic");
      read_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID under traffic");
      query_check_loose(i * 19);
    end
    drain(4000);
    snapshot_check(1'b1, "snapshot after traffic");
  endtask

  task automatic query_check_loose(int d);
    int resp;
    logic [31:0] data;
    int n;
    ahb_write(A_QUERY, 32'(d), resp);
    wait_h(12);
    n = 0;
    data = '0;
    while (!data[31] && n < 100) begin
      ahb_read(A_QSTATE, data, resp);
      n++;
    end
    if (!data[31])
      fail($sformatf("query of domain %0d under traffic never completed", d));
  endtask

  // each error alone, then together, then under traffic
  task automatic run_errors();
    int resp;
    logic [31:0] data;
    logic [45:0] lines [$];
    int issued_before;
    sr_ready_pct = 100;
    fc_ready_pct = 100;
    rtt_min = 32;
    rtt_max = 32;
    wait_core(50);
    settle_errors();
    expect_err_pins(0, 0, "after reset");
    check_err_stat("after reset");

    for (int b = 0; b < 5; b++) begin
      case (b)
        0: inject_bad_go();
        1: inject_extra_credit();
        2: inject_nocredit_snoop();
        default: inject_bad_desc(b);
      endcase
      wait_core(8);
      iw_credit_mode = 0;
      settle_errors();
      expect_err_pins(b < 3, b >= 3, $sformatf("error bit %0d set", b));
      check_err_stat($sformatf("error bit %0d set", b));
      set_mask(5'(1 << b));
      expect_err_pins(0, 0, $sformatf("error bit %0d masked", b));
      check_err_stat($sformatf("error bit %0d masked", b));
      set_mask(5'h1F ^ 5'(1 << b));
      expect_err_pins(b < 3, b >= 3, $sformatf("other bits masked, bit %0d set", b));
      set_mask(5'h00);
      clear_errors(5'h1F ^ 5'(1 << b));
      expect_err_pins(b < 3, b >= 3, $sformatf("other bits cleared, bit %0d set", b));
      check_err_stat($sformatf("other bits cleared, bit %0d set", b));
      clear_errors(5'(1 << b));
      expect_err_pins(0, 0, $sformatf("error bit %0d cleared", b));
      check_err_stat($sformatf("error bit %0d cleared", b));
      snapshot_check(1'b0, "snapshot after an error");
    end

    // the dropped credit is not counted: exactly the maximum of writes leave
    iw_credit_mode = 2;
    wait_core(20);
    issued_before = cnt_iw;
    for (int i = 0; i < IW_CREDIT_MAX + 8; i++)
      push_write(0, 3, random_line());
    wait_core(400);
    if (cnt_iw - issued_before != IW_CREDIT_MAX)
      fail($sformatf("%0d writes issued on %0d credits", cnt_iw - issued_before, IW_CREDIT_MAX));
    iw_credit_mode = 0;
    drain(2000);

    // all together
    inject_bad_go();
    inject_bad_desc(3);
    inject_bad_desc(4);
    inject_extra_credit();
    iw_credit_mode = 0;
    inject_nocredit_snoop();
    settle_errors();
    expect_err_pins(1, 1, "all errors");
    check_err_stat("all errors");
    clear_errors(5'h18);
    expect_err_pins(1, 0, "link errors left");
    clear_errors(5'h00);
    check_err_stat("write of zero to ERR_STAT");
    clear_errors(5'h07);
    expect_err_pins(0, 0, "all cleared");
    check_err_stat("all cleared");
    inject_bad_desc(5);
    settle_errors();
    expect_err_pins(0, 1, "reserved type and bits in one descriptor");
    check_err_stat("reserved type and bits in one descriptor");
    clear_errors(5'h18);
    expect_err_pins(0, 0, "cleared again");

    // under traffic
    rtt_min = 100;
    rtt_max = 300;
    p_fence = 16;
    p_flag = 16;
    sr_ready_pct = 80;
    fc_ready_pct = 80;
    start_traffic();
    for (int i = 0; i < 12; i++) begin
      wait_core(100 + rnd(200));
      case (i % 3)
        0: inject_bad_go();
        1: inject_bad_desc(3);
        default: inject_bad_desc(4);
      endcase
      settle_errors();
      check_err_stat("error under traffic");
      if (i % 4 == 3) begin
        clear_errors(5'h1F);
        check_err_stat("cleared under traffic");
      end
    end
    drain(4000);
    settle_errors();
    clear_errors(5'h1F);
    expect_err_pins(0, 0, "end of error run");

    snoop_before_grant();
    expect_err_pins(0, 0, "after the early snoops");

    west_on = 1'b0;
    snoop_on = 1'b0;
    sr_ready_pct = 100;
    fc_ready_pct = 100;
    rtt_min = 32;
    rtt_max = 32;
    wait_core(200);
    mask_rewrite_keeps_errors();
    error_in_hclk_reset();
  endtask

  // An hclk reset clears ERR_MASK, and an error taken while it lasts must reach its output within
  // eight core cycles, although the mask can't cross until the reset is over.
  task automatic error_in_hclk_reset();
    bit seen;
    set_mask(5'h01);
    expect_err_pins(0, 0, "bit 0 masked before the hclk reset");
    @(posedge hclk);
    #(hclk_period * 0.3);
    hresetn = 1'b0;
    h_reset_effect(120);
    wait_h(20);
    inject_bad_go();
    seen = 1'b0;
    for (int n = 0; n < 12 && !seen; n++) begin
      if (err_link === 1'b1)
        seen = 1'b1;
      else
        wait_core(1);
    end
    if (!seen)
      fail($sformatf("err_link %b 12 cycles after a GO error taken during an hclk reset, with ERR_MASK cleared by it", err_link));
    wait_h(100);
    #(hclk_period * 0.3);
    hresetn = 1'b1;
    mask_unsure = cyc + MASK_SETTLE;
    wait_h(20);
    settle_errors();
    clear_errors(5'h01);
    expect_err_pins(0, 0, "error cleared after the hclk reset");
  endtask

  // A snoop sent one to six cycles after a response, with every credit held until then. One of them
  // is on the pins in the cycle before snp_credit rises for the credit that the response freed, and
  // is dropped as a snoop without a credit. The snoop sent next on that credit must be answered.
  task automatic snoop_before_grant();
    logic [45:0] lines [$];
    logic [45:0] line;
    int before_grant;
    bit was_on;
    was_on = snoop_on;
    snoop_on = 1'b0;
    sr_ready_pct = 100;
    before_grant = 0;
    for (int i = 0; i < SNOOP_QUEUE_DEPTH; i++) begin
      line = line_at(i % 4, 60 + i, rnd36());
      hold_snoops(line, 70 + i, 1);
      lines.push_back(line);
    end
    wait_core(200);
    if (snp_credits != 0 || snoops_open != SNOOP_QUEUE_DEPTH)
      fail("snoop queue did not fill before the early snoops");
    for (int d = 0; d < 6; d++) begin
      int seen;
      int id;
      int n;
      line = line_at(d % 4, 80 + d, rnd36());
      hold_line[line] = 1'b1;
      push_write(0, 90 + d, line);
      wait_issued(line, issued_writes_of_line(line) + 1, 400);
      seen = answers_seen;
      release_line(lines.pop_front());
      n = 0;
      while (answers_seen == seen && n < 400) begin
        wait_core(1);
        n++;
      end
      wait_core(d);
      id = free_ids.pop_front();
      snoop_nocredit_id = id;
      early_snoop_t = -1;
      early_snoop_paid = 1'b0;
      wait_core(4);
      if (early_snoop_t < 0)
        fail("early snoop never reached the pins");
      if (!early_snoop_paid)
        free_ids.push_back(id);
      if (!early_snoop_paid && snp_credit_last == early_snoop_t + 1)
        before_grant++;
      snoop_q.push_back(line);
      lines.push_back(line);
      wait_core(40);
    end
    if (before_grant == 0)
      fail("no early snoop was on the pins in the cycle before a credit grant");
    $display("early snoops in the cycle before a credit grant: %0d", before_grant);
    settle_errors();
    check_err_stat("early snoops");
    clear_errors(5'h04);
    while (lines.size() > 0)
      release_line(lines.pop_front());
    wait_snoops_answered(2000);
    drain(2000);
    snoop_on = was_on;
  endtask

  // a snoop sent with no credit while every credit is held by queued snoops
  task automatic inject_nocredit_snoop();
    logic [45:0] line;
    bit was_on;
    int id;
    was_on = snoop_on;
    snoop_on = 1'b0;
    line = line_at(3, 40, rnd36());
    hold_snoops(line, 90, SNOOP_QUEUE_DEPTH);
    wait_core(200);
    if (snp_credits != 0 || snoops_open != SNOOP_QUEUE_DEPTH)
      fail("snoop queue did not fill for the no-credit snoop");
    id = free_ids.pop_front();
    snoop_nocredit_id = id;
    wait_core(100);
    free_ids.push_back(id);
    release_line(line);
    wait_snoops_answered(1000);
    snoop_on = was_on;
  endtask

  // a descriptor of the given kind and the GO of a pending write offered at the first edge of a core
  // reset, and again at the second. Nothing of them may be issued, retired, completed, counted or
  // flagged as an error after the reset.
  task automatic transfers_at_reset_edges(int kind);
    logic [45:0] line;
    line = random_line();
    hold_snoops(line, 70, 0);
    wait_core(8);
    edge_go_tag = 12'(w_tag[line_hist[line][line_hist[line].size() - 1] % NW]);
    edge_desc[0] = make_desc(kind, 71, random_line());
    edge_desc[1] = make_desc(0, 72, random_line());
    edge_desc_taken = 0;
    edge_go_taken = 0;

    @(posedge core_clk);
    #(core_period * 0.3);
    if (desc_ready !== 1'b1 || go_ready !== 1'b1 || desc_valid || go_valid)
      fail($sformatf("ports not idle before the reset: desc_ready %b go_ready %b desc_valid %b go_valid %b",
                     desc_ready, go_ready, desc_valid, go_valid));
    desc_valid = 1'b1;
    desc_data = edge_desc[0];
    go_valid = 1'b1;
    go_tag = edge_go_tag;
    edge_offer = 1'b1;
    core_rst_n = 1'b0;
    repeat (CORE_RESET_MIN) @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    edge_offer = 1'b0;
    hold_line.delete(line);
    if (edge_desc_taken != 1 || edge_go_taken != 2)
      fail($sformatf("%0d descriptors and %0d GOs taken at the first two edges of a core reset, expected 1 and 2",
                     edge_desc_taken, edge_go_taken));

    quiet_check = 1'b1;
    wait_desc_ready();
    wait_core(32);
    quiet_check = 1'b0;
    snapshot_check(1'b1, $sformatf("snapshot after transfers at the first edges of a core reset (type %0d)", kind));
    check_err_stat("after transfers at the first edges of a core reset");
  endtask

  // each reset alone in traffic, an access in the first cycle after, both together
  task automatic run_resets();
    int resp;
    logic [31:0] data;
    int tg;
    rtt_min = 60;
    rtt_max = 200;
    p_fence = 30;
    p_flag = 30;
    sr_ready_pct = 85;
    fc_ready_pct = 85;
    for (int round = 0; round < 6; round++) begin
      start_traffic();
      wait_core(400 + rnd(300));

      // core reset alone, minimum length, then an access on each side in the first cycle after
      junk_in_reset = (round % 2 == 1);
      core_reset(CORE_RESET_MIN);
      tg = ahb_push(1'b0, A_ERR_STAT, 0);
      wait_desc_ready();
      ahb_wait(tg);
      wait_core(400);

      // hclk reset alone, minimum length, traffic running
      fork
        h_reset(HRESET_MIN);
      join
      tg = ahb_push(1'b0, A_ID, 0);
      ahb_wait(tg);
      if (ahb_resp[tg] == 0 && ahb_rdata[tg] != ID_VALUE && h_since_reset > 4)
        fail("ID read after hresetn returned wrong data");
      wait_h(8);
      read_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after hresetn");
      read_expect(A_ERR_MASK, 0, 32'h1F, "ERR_MASK after hresetn");
      snapshot_check(1'b0, "snapshot after hresetn");
      wait_core(200);

      // both together, from wherever the traffic is
      fork
        core_reset(CORE_RESET_MIN + rnd(8));
        h_reset(HRESET_MIN + rnd(4));
      join
      wait_desc_ready();
      wait_h(10);
      read_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after both resets");
      wait_core(300);
      west_on = 1'b0;
      drain(4000);
      snapshot_check(1'b1, "snapshot after both resets");
      set_mask(5'h00);
      settle_errors();
      expect_err_pins(0, 0, "after resets");
    end

    // transfers at the first two edges of a core reset, one descriptor type at a time
    junk_in_reset = 1'b0;
    for (int kind = 0; kind < 3; kind++)
      transfers_at_reset_edges(kind);

    // core reset during a long register access window, which must answer ERROR
    fork
      core_reset(60);
      begin
        wait_core(20);
        for (int i = 0; i < 4; i++) begin
          int r2;
          logic [31:0] d2;
          ahb_read(A_ERR_STAT, d2, r2);
          ahb_read(A_ID, d2, r2);
          if (d2 != ID_VALUE)
            fail("ID read during core reset returned wrong data");
        end
      end
    join
    wait_desc_ready();
    start_traffic();
    wait_core(500);
    drain(4000);

    // test_mode passes the reset pins straight through, two edges ahead of the synchronizers
    begin
      int release_cycles [2];
      // the logic is live at the first edge after the release, so nothing may be offered in reset
      junk_in_reset = 1'b0;
      for (int mode = 0; mode < 2; mode++) begin
        test_mode = (mode == 1);
        core_reset(CORE_RESET_MIN);
        // accepted at the second hclk edge after the release, which only the bypass lets through
        tg = ahb_push(1'b0, A_ERR_STAT, 0);
        release_cycles[mode] = 0;
        while (!desc_ready && release_cycles[mode] < 1000) begin
          @(posedge core_clk);
          release_cycles[mode]++;
        end
        ahb_wait(tg);
        if (ahb_resp[tg] != (mode == 1 ? 0 : 1))
          fail($sformatf("ERR_STAT read at the second hclk edge after a core reset answered %s with test_mode %0d",
                         ahb_resp[tg] == 0 ? "OKAY" : "ERROR", mode));
        wait_h(4);
        test_mode = 1'b0;
        wait_desc_ready();
      end
      if (release_cycles[1] != release_cycles[0] - 2)
        fail($sformatf("desc_ready rose %0d cycles after the core reset with test_mode high, %0d without",
                       release_cycles[1], release_cycles[0]));
    end
  endtask

  // resets of one domain in each cycle of a crossing handshake
  task automatic run_handshake_resets();
    int resp;
    logic [31:0] data;
    int tg;
    rtt_min = 16;
    rtt_max = 16;
    sr_ready_pct = 100;
    fc_ready_pct = 100;
    for (int kind = 0; kind < 4; kind++) begin
      for (int k = 0; k < 30; k++) begin
        bit core_side;
        int offset;
        core_side = (k < 20);
        offset = core_side ? k : k - 20;
        // a little traffic, then the handshake
        for (int i = 0; i < 8; i++)
          push_write(i == 4 ? 2 : 0, rnd(4), random_line());
        if (kind == 2)
          inject_bad_desc(3);
        wait_core(60);
        case (kind)
          0: tg = ahb_push(1'b1, A_CTRL, 1);
          1: tg = ahb_push(1'b1, A_ERR_MASK, 32'h08);
          2: tg = ahb_push(1'b1, A_ERR_STAT, 32'h08);
          default: tg = ahb_push(1'b1, A_QUERY, 32'(k));
        endcase
        ahb_wait(tg);
        if (core_side) begin
          wait_core(offset);
          core_reset(CORE_RESET_MIN);
          tg = ahb_push(1'b1, A_CTRL, 1);
          ahb_wait(tg);
          wait_desc_ready();
        end else begin
          wait_h(offset);
          h_reset(HRESET_MIN);
          tg = ahb_push(1'b0, A_CTRL, 0);
          ahb_wait(tg);
        end
        wait_h(60);

        // the register file must work again
        snapshot_check(1'b0, $sformatf("snapshot after reset in handshake %0d cycle %0d", kind, k));
        drain(2000);
        query_check(rnd(4), $sformatf("query after reset in handshake %0d cycle %0d", kind, k));
        set_mask(5'h00);
        inject_bad_desc(4);
        wait_core(8);
        settle_errors();
        expect_err_pins(0, 1, $sformatf("error after reset in handshake %0d cycle %0d", kind, k));
        clear_errors(5'h1F);
        expect_err_pins(0, 0, $sformatf("clear after reset in handshake %0d cycle %0d", kind, k));
        check_err_stat("after reset in a handshake");
      end
    end

    access_at_core_reset_fall();
  endtask

  // a core reset that falls in the address phase or the wait state of an access to a core-dependent
  // register, at four points of the hclk period. The register file samples the fall with two flops, so
  // the first edge after the fall still decides as usual and the access completes with OKAY.
  task automatic access_at_core_reset_fall();
    int resp;
    int tg;
    logic [31:0] data;
    logic [31:0] count_copy;
    logic [6:0] domain_before;
    logic [6:0] domain_new;
    string access;
    string phase;
    string what;
    int answered_okay;
    answered_okay = 0;
    for (int place = 0; place < 2; place++) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int step = 0; step < 4; step++) begin
          real offset;

          // counts and the queried domain known before the reset
          for (int i = 0; i < 4; i++)
            push_write(0, rnd(4), random_line());
          drain(2000);
          snapshot_check(1'b1, "snapshot before a core reset in an access");
          ahb_read(A_COUNT, count_copy, resp);
          if (resp != 0)
            fail("CNT_DESC read before a core reset in an access answered ERROR");
          ahb_read(A_QUERY, data, resp);
          if (resp != 0)
            fail("QUERY read before a core reset in an access answered ERROR");
          domain_before = data[6:0];
          domain_new = domain_before ^ 7'(1 + rnd(127));

          // the master drives the address phase after the next edge, which the block samples one edge later
          while (ahb_q.size() > 0 || ap_valid || dp_valid)
            @(posedge hclk);
          @(negedge hclk);
          if (kind == 0)
            tg = ahb_push(1'b1, A_QUERY, 32'(domain_new));
          else
            tg = ahb_push(1'b0, A_COUNT, 0);
          @(posedge hclk);
          offset = hclk_period * (real'(place) + (real'(step) + 0.5) / 4.0);
          #(offset);
          core_rst_n = 1'b0;
          #(CORE_RESET_MIN * core_period);
          @(posedge core_clk);
          #(core_period * 0.3);
          core_rst_n = 1'b1;
          ahb_wait(tg);

          access = (kind == 0) ? "QUERY write" : "CNT_DESC read";
          phase = (place == 0) ? "address phase" : "wait state";
          what = $sformatf("%s with core_rst_n falling %0.2f ns into its %s", access, offset - hclk_period * real'(place), phase);
          if (ahb_resp[tg] != 0)
            fail($sformatf("%s answered ERROR, decided at the first hclk edge after the fall", what));
          else if (kind == 1 && ahb_rdata[tg] != count_copy)
            fail($sformatf("%s read %0d, expected the snapshot's %0d", what, ahb_rdata[tg], count_copy));

          // an OKAY write took effect and an ERROR did not
          wait_desc_ready();
          wait_h(8);
          if (kind == 0)
            read_expect(A_QUERY, 32'(ahb_resp[tg] == 0 ? domain_new : domain_before), 32'h7F, what);
          // a QUERY write answered OKAY gets its QSTATE, also when the reset abandoned its first request
          if (kind == 0 && ahb_resp[tg] == 0)
            qstate_check(int'(domain_new), $sformatf("QSTATE after %s", what));
          query_check(rnd(4), $sformatf("query after %s", what));
          answered_okay += (ahb_resp[tg] == 0);
        end
      end
    end
    $display("access at a core reset's fall: %0d of 16 answered OKAY", answered_okay);
  endtask

  // ERR_MASK moves from one set error to another of the same output, which stays high throughout
  // because the core takes the mask as one word
  task automatic mask_rewrite_keeps_errors();
    int resp;
    int drops [2];
    int low_cycles;
    logic [4:0] mask;
    inject_bad_go();
    inject_extra_credit();
    iw_credit_mode = 0;
    inject_bad_desc(5);
    set_mask(5'b01001);
    expect_err_pins(1, 1, "bits 1 and 4 unmasked");
    low_cycles = 0;
    for (int i = 0; i < 24; i++) begin
      bit done;
      logic [4:0] previous;
      previous = mask_bits();
      mask = (i % 2 == 0) ? 5'b10010 : 5'b01001;
      drops = '{0, 0};
      done = 1'b0;
      wait_h(rnd(3));
      #(hclk_period * real'(rnd(8)) / 8.0);
      fork
        begin
          ahb_write(A_ERR_MASK, {27'b0, mask}, resp);
          done = 1'b1;
        end
        begin
          int after;
          after = 0;
          while (after < 40) begin
            @(posedge core_clk);
            if (done)
              after++;
            if (!err_link)
              drops[0]++;
            if (!err_descriptor)
              drops[1]++;
          end
        end
      join
      if (resp != 0)
        fail("ERR_MASK write answered ERROR");
      low_cycles += drops[0] + drops[1];
      if (drops[0] != 0 || drops[1] != 0)
        fail($sformatf("ERR_MASK %b to %b with ERR_STAT %b: err_link low for %0d cycles, err_descriptor for %0d",
                       previous, mask, err_bits(), drops[0], drops[1]));
    end
    $display("mask rewrites: 24, error outputs low in %0d cycles", low_cycles);
    set_mask(5'b11011);
    expect_err_pins(0, 0, "every set error masked");
    set_mask(5'h00);
    clear_errors(5'h1F);
    expect_err_pins(0, 0, "errors of the mask rewrite cleared");
    check_err_stat("errors of the mask rewrite cleared");
  endtask

  // every place of every slice filled to its four ways, some with a fifth write behind
  task automatic sweep_places(int fifth_every);
    for (int k = 0; k < 256; k++) begin
      if (k == RESERVED_SET)
        continue;
      for (int sl = 0; sl < 4; sl++) begin
        int n;
        n = (fifth_every > 0 && (k + sl) % fifth_every == 0) ? 5 : 4;
        for (int i = 0; i < n; i++)
          push_write(0, (k + i) % 128, line_at(sl, k, rnd36()));
      end
      if (k % 16 == 15)
        wait_west_empty();
    end
    wait_west_empty();
  endtask

  // miss snoops with sr_ready low fill the answer path, then leave in arrival order
  task automatic fill_answers(int slice_mask, int ready_pct);
    answer_order_check = 1'b1;
    answer_order_record = 1'b1;
    sr_ready_pct = 0;
    wait_core(4);
    for (int i = 0; i < SNOOP_QUEUE_DEPTH; i++) begin
      int sl;
      do
        sl = rnd(4);
      while (!slice_mask[sl]);
      snoop_q.push_back(line_at(sl, rnd(255), rnd36()));
    end
    wait_core(60);
    if (snoops_open != SNOOP_QUEUE_DEPTH || snp_credits != 0 || snoop_q.size() != 0)
      fail($sformatf("answer path full: %0d snoops in the block, %0d credits held, %0d not sent, expected %0d, 0, 0",
                     snoops_open, snp_credits, snoop_q.size(), SNOOP_QUEUE_DEPTH));
    if (!sr_valid)
      fail("sr_valid low with the answer path full");
    sr_ready_pct = ready_pct;
    wait_snoops_answered(400);
    for (int i = 0; i < 4; i++)
      if (answer_order[i].size() != 0)
        fail($sformatf("%0d immediate answers of slice %0d missing", answer_order[i].size(), i));
    answer_order_check = 1'b0;
    answer_order_record = 1'b0;
    sr_ready_pct = 100;
  endtask

  task automatic wait_line_retired(logic [45:0] line, int limit);
    int n;
    n = 0;
    while (line_plain.exists(line) || issued_writes_of_line(line) > 0 && go_pending_of_line(line)) begin
      @(posedge core_clk);
      n++;
      if (n > limit) begin
        fail($sformatf("line %h not retired after %0d cycles", line, limit));
        return;
      end
    end
  endtask

  function automatic bit go_pending_of_line(logic [45:0] line);
    if (line_hist.exists(line))
      for (int k = 0; k < line_hist[line].size(); k++)
        if (w_tg[line_hist[line][k] % NW] < 0)
          return 1'b1;
    return 1'b0;
  endfunction

  // queued snoops of one slice, freed while the output is blocked, leave oldest first;
  // a snoop to a line whose earlier snoop still waits in a slot follows it
  task automatic queued_answer_order(int sl, bit reverse);
    logic [45:0] ahead [2];
    logic [45:0] waiting [4];
    int expect_ids [$];
    for (int i = 0; i < 2; i++)
      ahead[i] = line_at(sl, rnd(255), rnd36());
    for (int i = 0; i < 4; i++)
      waiting[i] = line_at(sl, rnd(255), rnd36());
    sr_ready_pct = 100;
    for (int i = 0; i < 2; i++)
      hold_snoops(ahead[i], 70 + i, 1);
    for (int i = 0; i < 4; i++)
      hold_snoops(waiting[i], 72 + i, 1);
    wait_core(40);

    // the top's response register and skid entry taken by misses of another slice
    sr_ready_pct = 0;
    for (int i = 0; i < 2; i++)
      snoop_q.push_back(line_at((sl + 1) % 4, rnd(255), rnd36()));
    wait_core(30);

    // two answers fill the slice's queued-answer registers, the other four stay in slots
    for (int i = 0; i < 2; i++) begin
      release_line(ahead[i]);
      wait_line_retired(ahead[i], 400);
      wait_core(10);
      expect_ids.push_back(id_of_line[ahead[i]]);
    end
    for (int i = 0; i < 4; i++) begin
      int k;
      k = reverse ? 3 - i : i;
      release_line(waiting[k]);
      wait_line_retired(waiting[k], 400);
      wait_core(6);
    end
    for (int i = 0; i < 4; i++)
      expect_ids.push_back(id_of_line[waiting[i]]);
    wait_core(20);
    if (snoops_open != SNOOP_QUEUE_DEPTH)
      fail($sformatf("%0d snoops in the block with the output blocked, expected %0d", snoops_open, SNOOP_QUEUE_DEPTH));

    answer_order[sl] = expect_ids;
    answer_order_mask = 1 << sl;
    answer_order_check = 1'b1;
    sr_ready_pct = 100;
    wait_snoops_answered(400);
    if (answer_order[sl].size() != 0)
      fail($sformatf("%0d queued answers of slice %0d missing", answer_order[sl].size(), sl));
    answer_order_check = 1'b0;
    answer_order_mask = 15;
    answer_order[sl].delete();
  endtask

  // a snoop that finds its line free while an earlier snoop to it still waits in a slot
  task automatic snoop_behind_queued(int sl);
    logic [45:0] ahead [2];
    logic [45:0] line;
    logic [45:0] other;
    for (int i = 0; i < 2; i++)
      ahead[i] = line_at(sl, rnd(255), rnd36());
    line = line_at(sl, rnd(255), rnd36());
    other = line_at(sl, set_of(line), rnd36());
    sr_ready_pct = 100;
    for (int i = 0; i < 2; i++)
      hold_snoops(ahead[i], 70 + i, 1);
    hold_snoops(line, 72, 1);
    wait_core(40);
    sr_ready_pct = 0;
    for (int i = 0; i < 2; i++)
      snoop_q.push_back(line_at((sl + 1) % 4, rnd(255), rnd36()));
    wait_core(30);
    for (int i = 0; i < 2; i++) begin
      release_line(ahead[i]);
      wait_line_retired(ahead[i], 400);
    end
    release_line(line);
    wait_line_retired(line, 400);
    wait_core(10);
    // three credits are free: the line, a line of its set, the line again
    snoop_q.push_back(line);
    snoop_q.push_back(other);
    snoop_q.push_back(line);
    wait_core(30);
    sr_ready_pct = 100;
    wait_snoops_answered(400);
  endtask

  // snoops to lines whose queued answers wait in the slice's two answer registers, the output
  // blocked; set bit 1 is set in both lines so that a lost set bit in the line check shows
  task automatic snoop_behind_answers(int sl);
    logic [45:0] ahead [2];
    for (int i = 0; i < 2; i++)
      ahead[i] = line_at(sl, 4 * rnd(63) + 2 + rnd(2), rnd36());
    sr_ready_pct = 100;
    for (int i = 0; i < 2; i++)
      hold_snoops(ahead[i], 70 + i, 1);
    wait_core(40);

    // the top's response register and skid entry taken by misses of another slice
    sr_ready_pct = 0;
    for (int i = 0; i < 2; i++)
      snoop_q.push_back(line_at((sl + 1) % 4, rnd(255), rnd36()));
    wait_core(30);

    // the first answer reaches the output register of the two, the second the one behind it
    for (int i = 0; i < 2; i++) begin
      release_line(ahead[i]);
      wait_line_retired(ahead[i], 400);
      wait_core(10);
    end

    // each line is free now, but its new snoop must wait behind the answer
    snoop_q.push_back(ahead[1]);
    snoop_q.push_back(ahead[0]);
    wait_core(30);
    if (snoops_open != 6)
      fail($sformatf("%0d snoops in the block behind queued answers, expected 6", snoops_open));
    sr_ready_pct = 100;
    wait_snoops_answered(400);
  endtask

  // four snoops held in the first four slots, and the one in the given slot freed first with the
  // output blocked. Its set is the complement of the other three, so a set bit taken from another
  // slot or lost from its own breaks the line check of the next snoop to its line
  task automatic snoop_queue_take_slot(int sl, int slot, logic [7:0] set);
    logic [45:0] lines [4];
    for (int i = 0; i < 4; i++)
      lines[i] = line_at(sl, i == slot ? int'(set) : int'(~set), rnd36());
    sr_ready_pct = 100;
    for (int i = 0; i < 4; i++)
      hold_snoops(lines[i], 76 + i, 1);
    wait_core(40);

    // the top's response register and skid entry taken by misses of another slice
    sr_ready_pct = 0;
    for (int i = 0; i < 2; i++)
      snoop_q.push_back(line_at((sl + 1) % 4, rnd(255), rnd36()));
    wait_core(30);

    // the answer waits in the slice, so the new snoop to its free line must queue behind it
    release_line(lines[slot]);
    wait_line_retired(lines[slot], 400);
    wait_core(10);
    snoop_q.push_back(lines[slot]);
    wait_core(30);
    if (snoops_open != 7)
      fail($sformatf("%0d snoops in the block behind the answer of slot %0d, expected 7", snoops_open, slot));
    sr_ready_pct = 100;
    for (int i = 0; i < 4; i++)
      release_line(lines[i]);
    wait_snoops_answered(400);
  endtask

  // one snoop waits on a line and five on a line of the other bank. A snoop to the first line sent
  // just after its GO goes in with hit low above the five and leaves at once, and the GO of the five
  // at one of the offsets meets the cycle in which it leaves. All five must be answered as hits
  task automatic snoop_queue_slot_hits(int sl, int snoop_offset, int go_offset);
    logic [45:0] line;
    logic [45:0] held;
    int n;
    line = line_at(sl, rnd(127), rnd36());
    held = line_at(sl, 128 + rnd(127), rnd36());
    sr_ready_pct = 100;
    hold_snoops(line, 88, 1);
    hold_snoops(held, 89, 5);
    n = 0;
    while ((go_held.size() < 2 || snoops_open < 6) && n < 400) begin
      @(posedge core_clk);
      n++;
    end
    wait_core(10);
    if (go_held.size() != 2 || snoops_open != 6)
      fail($sformatf("%0d GOs held and %0d snoops in the block, expected 2 and 6", go_held.size(), snoops_open));

    // both GOs and the new snoop at their offsets
    for (int t = 0; t < 12; t++) begin
      if (t == 0)
        release_line(line);
      if (t == snoop_offset)
        snoop_q.push_back(line);
      if (t == go_offset)
        release_line(held);
      @(posedge core_clk);
    end
    wait_snoops_answered(400);
  endtask

  // a snoop to a line with one to three pending ways, taken offset cycles after the GO of its last way,
  // and a second snoop a cycle later. A snoop taken at the edge of that GO is decided in the cycle in
  // which the GO clears the way, but only if the GO reads the write buffer, because a GO that reads a
  // macro waits for the snoop's own set read. Misses to another set of the bank read the macros in every
  // cycle from the first allocation to the last GO, so the entries stay in the write buffer.
  task automatic snoop_at_last_go(int sl, int ways, int offset);
    logic [45:0] held;
    logic [45:0] line;
    int bank;
    int first;
    int snoop_step;
    int last_go;
    int seqs [$];
    int n;
    bank = rnd(2);
    held = line_at(sl, 128 * bank + rnd(127), rnd36());
    do
      line = line_at(sl, 128 * bank + rnd(127), rnd36());
    while (set_of(line) == set_of(held));
    hold_snoops(held, 64, 0);
    n = 0;
    while (snp_credits < SNOOP_QUEUE_DEPTH && n < 200) begin
      @(posedge core_clk);
      n++;
    end
    if (snp_credits < SNOOP_QUEUE_DEPTH)
      fail($sformatf("GO sweep: %0d snoop credits held, expected %0d", snp_credits, SNOOP_QUEUE_DEPTH));

    // writes taken from edge first + 2, snoops at edge first + 2 + step, the last GO at first + ways + 7
    @(posedge core_clk);
    #(core_period * 0.2);
    first = cyc;
    for (int i = 0; i < ways; i++)
      push_write(0, 64 + i, line);
    snoop_step = ways + 5 + offset;
    for (int step = 0; step < ways + 12; step++) begin
      if (step == snoop_step || step == snoop_step + 1)
        snoop_q.push_back(line);
      else if (step >= 2 && step <= ways + 4)
        snoop_q.push_back(line_at(sl, set_of(held), rnd36()));
      @(posedge core_clk);
      #(core_period * 0.2);
    end
    wait_snoops_answered(400);

    // both snoops against the GO of the last write
    last_go = -1;
    foreach (line_hist[line][k])
      if (w_ta[line_hist[line][k] % NW] > first && w_tg[line_hist[line][k] % NW] > last_go)
        last_go = w_tg[line_hist[line][k] % NW];
    for (int s = s_next - 16; s < s_next; s++)
      if (s >= 0 && s_line[s % NS] == line && s_ts[s % NS] > first)
        seqs.push_back(s);
    if (seqs.size() != 2 || last_go < 0) begin
      fail($sformatf("GO sweep: %0d snoops to %h, last GO at %0d", seqs.size(), line, last_go));
    end else begin
      for (int j = 0; j < 2; j++) begin
        int x;
        int wait_cycles;
        x = seqs[j] % NS;
        wait_cycles = s_answer_t[x] - (s_ts[x] > last_go ? s_ts[x] : last_go) - 1;
        if (s_open[x])
          fail($sformatf("GO sweep: snoop %0d to %h with %0d ways, taken %0d cycles after the last GO, never answered",
                         j, line, ways, s_ts[x] - last_go));
        else if (s_ts[x] - last_go != offset + j)
          fail($sformatf("GO sweep: snoop %0d to %h taken %0d cycles after the last GO, planned %0d", j, line, s_ts[x] - last_go, offset + j));
        else if (s_answer_hit[x] != (offset + j < 0))
          fail($sformatf("GO sweep: snoop %0d to %h with %0d ways, taken %0d cycles after the last GO, answered with hit %b",
                         j, line, ways, offset + j, s_answer_hit[x]));
        else if (wait_cycles > SWEEP_ANSWER_BOUND)
          fail($sformatf("GO sweep: snoop %0d to %h answered %0d cycles after the later of the snoop and the last GO, bound %0d",
                         j, line, wait_cycles, SWEEP_ANSWER_BOUND));
        if (!s_open[x] && wait_cycles > sweep_wait_max)
          sweep_wait_max = wait_cycles;
      end
    end
    release_line(held);
    wait_line_retired(held, 400);
    wait_line_retired(line, 400);
  endtask

  // every offset from four cycles before the last GO to four after, in every slice
  task automatic go_sweep();
    int rtt_was [2];
    int reached;
    rtt_was[0] = rtt_min;
    rtt_was[1] = rtt_max;
    rtt_min = 1;
    rtt_max = 1;
    sr_ready_pct = 100;
    reached = clear_at_decision;
    for (int sl = 0; sl < 4; sl++)
      for (int ways = 1; ways <= 3; ways++) begin
        int count_was;
        count_was = clear_at_decision;
        for (int offset = -4; offset <= 4; offset++)
          snoop_at_last_go(sl, ways, offset);
        if (clear_at_decision == count_was)
          fail($sformatf("GO sweep: no snoop of slice %0d with %0d ways was decided in the cycle of its last GO clear", sl, ways));
      end
    $display("GO sweep: %0d snoops decided in the cycle of their last GO clear, longest wait for an answer %0d cycles",
             clear_at_decision - reached, sweep_wait_max);
    rtt_min = rtt_was[0];
    rtt_max = rtt_was[1];
  endtask

  // the flag queue filled with one flag a domain, then with lists of several, in every group
  task automatic flag_queue_rounds();
    for (int round = 0; round < 4; round++) begin
      logic [45:0] held [$];
      int doms [$];
      int pending;
      int per_domain;
      per_domain = (round < 2) ? 1 : 4;
      for (int i = 0; i < 64 / per_domain; i++)
        doms.push_back(round < 2 ? 2 * i + round : 8 * i + 2 * round - 3);
      foreach (doms[i]) begin
        logic [45:0] l;
        l = random_line();
        held.push_back(l);
        hold_line[l] = 1'b1;
        push_write(0, doms[i], l);
        push_fence(doms[i]);
      end
      // lists interleave in the queue's entries, with a fence inside some of them
      for (int k = 0; k < per_domain; k++)
        foreach (doms[i]) begin
          push_write(1, doms[i], random_line());
          if (k == 1 && i % 2 == 0)
            push_fence(doms[i]);
        end
      wait_west_empty();
      wait_core(100);

      // a full queue holds the input
      pending = cnt_iw;
      push_write(1, doms[0], random_line());
      for (int i = 0; i < 8; i++)
        push_write(0, 127 - i, random_line());
      wait_core(200);
      if (cnt_iw != pending)
        fail($sformatf("%0d writes issued behind a full flag queue", cnt_iw - pending));
      if (west_q.size() < 4)
        fail($sformatf("descriptor input kept taking descriptors with the flag queue full (%0d left)", west_q.size()));

      // domains drain in a random order, a few at a time
      held.shuffle();
      foreach (held[i]) begin
        release_line(held[i]);
        if (i % 4 == 3)
          wait_core(rnd(12));
      end
      drain(4000);
    end

    // two flags a domain in consecutive entries, so that each even entry links to the next, with
    // domains spread over every group; the flags are in epoch 0 in the first pass and in epoch 3
    // in the second, so that each link carries both values of each epoch bit
    for (int pass = 0; pass < 2; pass++) begin
      logic [45:0] held [$];
      for (int i = 0; i < 32; i++) begin
        logic [45:0] l;
        // empty epochs first, which drain at once, so that the held write's fence opens the epoch wanted
        for (int k = 0; k < ((3 * pass - 1 - dom_tail[4 * i]) & 3); k++)
          push_fence(4 * i);
        l = random_line();
        held.push_back(l);
        hold_line[l] = 1'b1;
        push_write(0, 4 * i, l);
        push_fence(4 * i);
      end
      for (int i = 0; i < 32; i++) begin
        push_write(1, 4 * i, random_line());
        push_write(1, 4 * i, random_line());
      end
      wait_west_empty();
      wait_core(100);
      held.shuffle();
      foreach (held[i]) begin
        release_line(held[i]);
        if (i % 4 == 3)
          wait_core(rnd(12));
      end
      drain(4000);
    end

    // flags arriving while others leave, few domains
    rtt_min = 20;
    rtt_max = 300;
    p_fence = 150;
    p_flag = 400;
    dom_count = 6;
    dom_base = 60;
    fc_ready_pct = 50;
    west_on = 1'b1;
    wait_core(3000);
    drain(6000);
    p_fence = 0;
    p_flag = 0;
    dom_count = 128;
    dom_base = 0;
    fc_ready_pct = 100;
  endtask

  // misses that share their upper line bits with snoops waiting in every slot but one
  task automatic same_tag_misses(int sl);
    logic [35:0] upper;
    logic [45:0] held [7];
    upper = rnd36();
    sr_ready_pct = 100;
    for (int i = 0; i < 7; i++) begin
      held[i] = line_at(sl, 16 * i + rnd(16), upper);
      hold_snoops(held[i], 80 + i, 1);
    end
    wait_core(30);
    // a miss with no earlier snoop to its line takes the immediate path, whose latency is fixed
    miss_exact = 1'b1;
    for (int i = 0; i < 4; i++) begin
      snoop_q.push_back(line_at(sl, 128 + 16 * i + rnd(16), upper));
      wait_core(20);
    end
    miss_exact = 1'b0;
    foreach (held[i])
      release_line(held[i]);
    wait_snoops_answered(400);
  endtask

  // of the first 2k entries of a log, each of k requesters must own one
  function automatic void check_turns(int log [$], int who [$], string what);
    foreach (who[i]) begin
      bit seen;
      seen = 1'b0;
      for (int k = 0; k < 2 * who.size() && k < log.size(); k++)
        if (log[k] == who[i])
          seen = 1'b1;
      if (!seen)
        fail($sformatf("%s: domain %0d had no turn in the first %0d of %0d", what, who[i], 2 * who.size(), log.size()));
    end
  endfunction

  // with every requester waiting from the start, the first k grants go to k different ones
  function automatic void check_first_round(int log [$], int who [$], string what);
    for (int k = 0; k < who.size(); k++) begin
      if (k >= log.size()) begin
        fail($sformatf("%s: %0d grants, expected at least %0d", what, log.size(), who.size()));
        return;
      end
      for (int j = 0; j < k; j++)
        if (log[j] == log[k])
          fail($sformatf("%s: domain %0d granted twice in the first round of %0d", what, log[k], who.size()));
    end
  endfunction

  // while a requester still has grants to come, no other one may get two more than it
  function automatic void check_round_robin(int log [$], int who [$], string what);
    int total [int];
    int seen [int];
    foreach (who[i]) begin
      total[who[i]] = 0;
      seen[who[i]] = 0;
    end
    foreach (log[k])
      if (total.exists(log[k]))
        total[log[k]]++;
    foreach (log[k]) begin
      if (!seen.exists(log[k]))
        continue;
      seen[log[k]]++;
      foreach (who[i])
        if (seen[who[i]] < total[who[i]] && seen[log[k]] > seen[who[i]] + 1) begin
          fail($sformatf("%s: domain %0d had its grant %0d of the log before domain %0d had its grant %0d",
                         what, log[k], seen[log[k]], who[i], seen[who[i]] + 1));
          return;
        end
    end
  endfunction

  // round robin among domains, within one group of 16 and over the groups
  task automatic arbitration_rounds();
    for (int g = 0; g < 9; g++) begin
      int doms [$];
      logic [45:0] held [$];
      if (g < 8) begin
        doms = '{g * 16 + 1, g * 16 + 4, g * 16 + 9, g * 16 + 14};
      end else begin
        doms.delete();
        for (int k = 0; k < 8; k++)
          doms.push_back(k * 16 + 3 + k);
      end

      // completions: three unreported in each domain, then fc_ready opens
      fc_ready_pct = 0;
      for (int r = 0; r < 3; r++)
        foreach (doms[i])
          push_fence(doms[i]);
      wait_west_empty();
      wait_core(60);
      fc_log.delete();
      fc_ready_pct = 100;
      drain(2000);
      check_turns(fc_log, doms, $sformatf("completions of group %0d", g));
      check_first_round(fc_log, doms, $sformatf("completions of group %0d", g));
      check_round_robin(fc_log, doms, $sformatf("completions of group %0d", g));

      // flags: six queued in each domain, all to one slice, freed together
      foreach (doms[i]) begin
        logic [45:0] l;
        l = random_line();
        held.push_back(l);
        hold_line[l] = 1'b1;
        push_write(0, doms[i], l);
        push_fence(doms[i]);
      end
      for (int k = 0; k < 6; k++)
        foreach (doms[i])
          push_write(1, doms[i], line_at(g % 4, rnd(255), rnd36()));
      wait_west_empty();
      for (int n = 0; n < 2000 && go_held.size() < held.size(); n++)
        @(posedge core_clk);
      if (go_held.size() != held.size())
        fail($sformatf("%0d of %0d held GOs due", go_held.size(), held.size()));
      wait_core(20);
      flag_log.delete();
      foreach (held[i])
        release_line(held[i]);
      drain(3000);
      check_turns(flag_log, doms, $sformatf("flag releases of group %0d", g));
      check_first_round(flag_log, doms, $sformatf("flag releases of group %0d", g));
      check_round_robin(flag_log, doms, $sformatf("flag releases of group %0d", g));
    end
  endtask

  // a fourth unreported epoch holds the input, in every domain
  task automatic fence_limit_rounds();
    for (int d = 0; d < 128; d++) begin
      int pending;
      fc_ready_pct = 0;
      for (int r = 0; r < 3; r++)
        push_fence(d);
      wait_west_empty();
      wait_core(12);
      pending = cnt_iw;
      push_fence(d);
      for (int i = 0; i < 4; i++)
        push_write(0, (d + 1 + i) % 128, random_line());
      wait_core(30);
      if (cnt_iw != pending)
        fail($sformatf("domain %0d: %0d writes issued behind a fourth unreported epoch", d, cnt_iw - pending));
      if (west_q.size() < 2)
        fail($sformatf("domain %0d: descriptor input kept taking descriptors behind a fourth unreported epoch", d));
      fc_ready_pct = 100;
      drain(500);
    end
  endtask

  // a flag right behind a queued flag of its domain, while the domain drains
  task automatic flag_behind_staged();
    for (int k = 0; k < 24; k++) begin
      logic [45:0] l;
      int d;
      d = 20 + k % 8;
      l = random_line();
      hold_line[l] = 1'b1;
      push_write(0, d, l);
      push_fence(d);
      wait_west_empty();
      wait_issued(l, 1, 200);
      wait_core(40);
      if (k % 2 == 0)
        release_line(l);
      wait_core(k / 2);
      push_write(1, d, line_at(k % 4, rnd(255), rnd36()));
      push_write(1, d, line_at((k + 1) % 4, rnd(255), rnd36()));
      push_write(1, d, line_at((k + 2) % 4, rnd(255), rnd36()));
      if (k % 2 == 1) begin
        wait_core(k / 2);
        release_line(l);
      end
      drain(2000);
    end
  endtask

  // two flags of a domain back to back, the first arriving at each cycle from the GO of the
  // domain's held write until after its epoch has drained
  task automatic flags_at_drain(int domain, int offsets);
    int rtt_was [2];
    rtt_was = '{rtt_min, rtt_max};
    rtt_min = 24;
    rtt_max = 24;
    for (int k = 0; k < offsets; k++) begin
      logic [45:0] l;
      l = random_line();
      hold_line[l] = 1'b1;
      push_write(0, domain, l);
      push_fence(domain);
      wait_west_empty();
      wait_issued(l, 1, 200);
      wait_core(40);
      release_line(l);
      wait_core(k);
      push_write(1, domain, random_line());
      push_write(1, domain, random_line());
      drain(2000);
    end
    rtt_min = rtt_was[0];
    rtt_max = rtt_was[1];
  endtask

  task automatic run_slices();
    int resp;
    rtt_min = 24;
    rtt_max = 24;
    p_fence = 0;
    p_flag = 0;
    sr_ready_pct = 100;
    fc_ready_pct = 100;
    latency_check = 1'b0;

    // four ways of every set, then a fifth write for a quarter of them
    sweep_places(0);
    drain(4000);
    rtt_min = 20;
    rtt_max = 60;
    sweep_places(4);
    drain(4000);

    // occupancy and counters exactly, with every GO held
    hold_all_gos = 1'b1;
    for (int i = 0; i < 300; i++)
      push_write(0, rnd(128), random_line());
    wait_west_empty();
    wait_core(60);
    if (cnt_iw != cnt_write)
      fail($sformatf("%0d of %0d writes issued with GOs held", cnt_iw, cnt_write));
    snapshot_check(1'b1, "snapshot with GOs held");
    drain(4000);
    snapshot_check(1'b1, "snapshot after held GOs");

    // answer FIFOs filled, in one slice and over several
    for (int sl = 0; sl < 4; sl++)
      fill_answers(1 << sl, 100);
    for (int round = 0; round < 6; round++)
      fill_answers(round < 3 ? 4'b0011 << round : 4'b1111, 20 + 30 * (round % 3));

    // immediate answers pushed and popped together at every fill level
    answer_order_check = 1'b1;
    answer_order_record = 1'b1;
    snoop_on = 1'b1;
    snoop_hit_pct = 0;
    snoop_acc_pct = 0;
    for (int sl = 0; sl < 4; sl++) begin
      snoop_bank = 2 * sl + rnd(2);
      sr_ready_pct = 30 + 20 * (sl % 3);
      wait_core(300);
    end
    snoop_on = 1'b0;
    snoop_bank = -1;
    sr_ready_pct = 100;
    wait_snoops_answered(400);
    answer_order_check = 1'b0;
    answer_order_record = 1'b0;

    // per-line answer order while the output is blocked
    for (int sl = 0; sl < 4; sl++) begin
      snoop_behind_queued(sl);
      same_tag_misses(sl);
      queued_answer_order(sl, sl % 2 == 0);
      snoop_behind_answers(sl);
    end
    drain(2000);

    // set-conflict chains over several sets, retries meeting a full issue path
    rtt_min = 8;
    rtt_max = 80;
    for (int round = 0; round < 8; round++) begin
      int sets [6];
      int sl;
      sl = round % 4;
      for (int i = 0; i < 6; i++)
        sets[i] = (round * 37 + i * 41) % 255;
      iw_credit_mode = 1;
      iw_credit_pct = (round < 4) ? 15 : 40;
      for (int i = 0; i < 48; i++) begin
        push_write(0, rnd(8), line_at(sl, sets[rnd(round < 4 ? 3 : 6)], rnd36()));
        if (i % 4 == 3)
          push_write(0, rnd(8), random_line());
        if (i % 12 == 11)
          push_fence(rnd(8));
      end
      wait_west_empty();
      wait_core(200);
      iw_credit_mode = 0;
      drain(4000);
    end

    // every way of a set freed while the issue path is stopped, with writes waiting for the set
    for (int sl = 0; sl < 4; sl++) begin
      int set;
      set = rnd(255);
      rtt_min = 120;
      rtt_max = 140;
      for (int i = 0; i < 6; i++)
        push_write(0, 96 + sl, line_at(sl, set, rnd36()));
      wait_west_empty();
      iw_credit_mode = 1;
      iw_credit_pct = 0;
      for (int i = 0; i < 60; i++)
        push_write(0, 100 + sl, line_at(sl, (set + 1 + rnd(200)) % 255, rnd36()));
      wait_core(500);
      iw_credit_mode = 0;
      drain(3000);
    end

    // a retry that fails again must leave the allocation to writes of other sets
    for (int sl = 0; sl < 4; sl++) begin
      logic [45:0] lines [7];
      int set;
      set = rnd(255);
      for (int i = 0; i < 7; i++) begin
        lines[i] = line_at(sl, set, rnd36());
        hold_line[lines[i]] = 1'b1;
        push_write(0, 90 + sl, lines[i]);
      end
      wait_west_empty();
      wait_issued(lines[3], 1, 200);
      wait_core(40);
      release_line(lines[0]);
      wait_issued(lines[4], 1, 400);
      wait_core(20);
      for (int i = 0; i < 24; i++) begin
        logic [45:0] l;
        l = line_at(sl, (set + 1 + rnd(200)) % 255, rnd36());
        push_write(0, 94 + sl, l);
        if (i == 23) begin
          wait_west_empty();
          wait_issued(l, 1, 200);
        end
      end
      drain(2000);
    end

    // a freed way of one set while an earlier conflict entry of another set still waits
    rtt_min = 24;
    rtt_max = 24;
    for (int sl = 0; sl < 4; sl++) begin
      conflict_other_set(sl, sl % 2 == 1);
      conflict_four_sets(sl);
      snoops_every_way(sl);
      snoop_queue_one_slice(sl);
    end

    // one bank takes every write while snoops read it and GOs return to it
    for (int round = 0; round < 4; round++) begin
      snoop_bank = 2 * round + round % 2;
      addr_mode = 3;
      rtt_min = 1;
      rtt_max = 24 + 16 * round;
      p_fence = 40;
      p_flag = 20;
      dom_count = 8;
      dom_base = 8 * round;
      snoop_hit_pct = 20;
      snoop_acc_pct = 0;
      snoop_busy_pct = 60;
      snoop_pct = 100;
      fc_ready_pct = 80;
      start_traffic();
      wait_core(2500);
      // GOs held, then let go together so that the slice's GO queue fills behind the snoops
      hold_all_gos = 1'b1;
      wait_core(400);
      hold_all_gos = 1'b0;
      while (go_held.size() > 0)
        go_fifo.push_back(go_held.pop_front());
      wait_core(600);
      if (round % 2 == 1) begin
        // a core reset with the slice's buffers full, then nothing may come out until a descriptor is taken
        int stalled;
        iw_credit_mode = 1;
        iw_credit_pct = 0;
        stalled = 0;
        for (int n = 0; n < 3000 && stalled < 40; n++) begin
          @(posedge core_clk);
          stalled = (desc_valid && !desc_ready) ? stalled + 1 : 0;
        end
        if (stalled < 40)
          fail("descriptor input never backed up with the issue path stopped");
        iw_credit_mode = 0;
        west_on = 1'b0;
        snoop_on = 1'b0;
        core_reset(CORE_RESET_MIN);
        quiet_check = 1'b1;
        wait_desc_ready();
        quiet_check = 1'b0;
        start_traffic();
        wait_core(1000);
      end
      drain(8000);
    end
    addr_mode = 0;
    snoop_bank = -1;
    snoop_busy_pct = 0;
    dom_count = 128;
    dom_base = 0;
    snapshot_check(1'b1, "snapshot after one-bank traffic");

    rtt_min = 24;
    rtt_max = 24;
    flag_queue_rounds();
    flag_behind_staged();
    flags_at_drain(6, 24);
    arbitration_rounds();
    fence_limit_rounds();
    snapshot_check(1'b1, "snapshot after flag queue rounds");

    // snoop queue slots last, with the random stream wound back afterwards so that the random
    // test that may follow sees the same traffic
    begin
      longint unsigned traffic_prng;
      traffic_prng = prng;
      rtt_min = 24;
      rtt_max = 24;
      for (int sl = 0; sl < 4; sl++) begin
        logic [7:0] set;
        set = 8'(1 + rnd(254));
        for (int slot = 0; slot < 4; slot++)
          snoop_queue_take_slot(sl, slot, set);
        for (int snoop_offset = 1; snoop_offset < 3; snoop_offset++)
          for (int go_offset = 0; go_offset < 7; go_offset++)
            snoop_queue_slot_hits(sl, snoop_offset, go_offset);
      end
      go_sweep();
      drain(2000);
      prng = traffic_prng;
    end
  endtask

  // A fifth write of set A waits in the set-conflict buffer, then a fifth write of set B of the
  // same slice behind it. A GO of set B frees a way while set A stays full, and B's write must take
  // it without waiting for A's entry.
  task automatic conflict_other_set(int sl, bit flag_first);
    logic [45:0] full_a [4];
    logic [45:0] full_b [4];
    logic [45:0] fifth_a;
    logic [45:0] fifth_b;
    int set_a;
    int set_b;
    set_a = rnd(255);
    set_b = (set_a + 1 + rnd(250)) % 255;
    for (int i = 0; i < 4; i++) begin
      full_a[i] = line_at(sl, set_a, rnd36());
      full_b[i] = line_at(sl, set_b, rnd36());
      hold_line[full_a[i]] = 1'b1;
      hold_line[full_b[i]] = 1'b1;
      push_write(0, 110 + sl, full_a[i]);
      push_write(0, 110 + sl, full_b[i]);
    end
    fifth_a = line_at(sl, set_a, rnd36());
    fifth_b = line_at(sl, set_b, rnd36());
    hold_line[fifth_a] = 1'b1;
    push_write(flag_first ? 1 : 0, 114 + sl, fifth_a);
    push_write(0, 110 + sl, fifth_b);
    wait_west_empty();
    wait_issued(full_b[3], 1, 200);
    wait_core(30);
    if (issued_writes_of_line(fifth_b) != 0)
      fail($sformatf("slice %0d: a write to the full set %0d issued before a way was freed", sl, set_b));
    release_line(full_b[rnd(4)]);
    wait_issued(fifth_b, 1, 40);
    if (issued_writes_of_line(fifth_a) != 0)
      fail($sformatf("slice %0d: a write to the full set %0d issued while its ways were held", sl, set_a));
    for (int i = 0; i < 4; i++) begin
      release_line(full_a[i]);
      release_line(full_b[i]);
    end
    release_line(fifth_a);
    drain(2000);
  endtask

  // The conflict buffer full with the fifth writes of four full sets. Ways are freed from the
  // youngest entry's set to the oldest's, and each entry must leave past the older ones.
  task automatic conflict_four_sets(int sl);
    logic [45:0] full [4][4];
    logic [45:0] fifth [4];
    int sets [4];
    sets[0] = rnd(255);
    for (int k = 1; k < 4; k++)
      sets[k] = (sets[k-1] + 1 + rnd(60)) % 255;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 4; i++) begin
        full[k][i] = line_at(sl, sets[k], rnd36());
        hold_line[full[k][i]] = 1'b1;
        push_write(0, 120 + sl, full[k][i]);
      end
    end
    for (int k = 0; k < 4; k++) begin
      fifth[k] = line_at(sl, sets[k], rnd36());
      push_write(0, 124 + sl, fifth[k]);
    end
    wait_west_empty();
    wait_issued(full[3][3], 1, 300);
    wait_core(30);
    for (int k = 3; k >= 0; k--) begin
      release_line(full[k][rnd(4)]);
      wait_issued(fifth[k], 1, 40);
      for (int j = 0; j < k; j++)
        if (issued_writes_of_line(fifth[j]) != 0)
          fail($sformatf("slice %0d: a write to the full set %0d issued while its ways were held", sl, sets[j]));
    end
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 4; i++)
        release_line(full[k][i]);
    drain(2000);
  endtask

  // A snoop to each way of a full set of either bank, taken after the entries have reached the
  // macros, must wait for its line's GO.
  task automatic snoops_every_way(int sl);
    logic [45:0] lines [4];
    bit was_on;
    was_on = snoop_on;
    snoop_on = 1'b0;
    for (int bank = 0; bank < 2; bank++) begin
      int set;
      set = 128 * bank + rnd(127);
      for (int i = 0; i < 4; i++) begin
        lines[i] = line_at(sl, set, rnd36());
        hold_line[lines[i]] = 1'b1;
        push_write(0, 100 + i, lines[i]);
      end
      wait_west_empty();
      wait_issued(lines[3], 1, 200);
      wait_core(30);
      for (int i = 0; i < 4; i++)
        snoop_q.push_back(lines[i]);
      wait_core(60);
      for (int i = 0; i < 4; i++) begin
        release_line(lines[i]);
        wait_core(12);
      end
      wait_snoops_answered(1000);
    end
    snoop_on = was_on;
    drain(2000);
  endtask

  // Every snoop credit spent on held lines of one slice, which fills its snoop queue. The lines are
  // let go in a random order, so that entries leave from every place of the queue.
  task automatic snoop_queue_one_slice(int sl);
    logic [45:0] lines [$];
    bit was_on;
    was_on = snoop_on;
    snoop_on = 1'b0;
    for (int i = 0; i < SNOOP_QUEUE_DEPTH; i++) begin
      logic [45:0] line;
      line = line_at(sl, 30 * i + rnd(30), rnd36());
      hold_snoops(line, 40 + i, 1);
      lines.push_back(line);
    end
    wait_core(100);
    if (snoops_open != SNOOP_QUEUE_DEPTH)
      fail($sformatf("slice %0d: %0d of %0d snoops queued", sl, snoops_open, SNOOP_QUEUE_DEPTH));
    lines.shuffle();
    while (lines.size() > 0) begin
      release_line(lines.pop_front());
      wait_core(6 + rnd(10));
    end
    wait_snoops_answered(1000);
    snoop_on = was_on;
    drain(2000);
  endtask

  task automatic run_random();
    rtt_min = 1 + rnd(40);
    rtt_max = rtt_min + rnd(400);
    p_fence = 20 + rnd(100);
    p_flag = 20 + rnd(100);
    west_gap_pct = rnd(30);
    go_gap_pct = rnd(30);
    sr_ready_pct = 50 + rnd(50);
    fc_ready_pct = 30 + rnd(70);
    iw_credit_mode = 1;
    iw_credit_pct = 20 + rnd(80);
    dom_count = 1 + rnd(16);
    dom_base = rnd(100);
    snoop_pct = 30 + rnd(70);
    snoop_hit_pct = 30 + rnd(40);
    snoop_acc_pct = rnd(30);
    latency_check = 1'b0;
    $display("random: rtt %0d..%0d fence %0d flag %0d gaps %0d/%0d sr_ready %0d fc_ready %0d iw credit %0d domains %0d",
             rtt_min, rtt_max, p_fence, p_flag, west_gap_pct, go_gap_pct, sr_ready_pct, fc_ready_pct, iw_credit_pct, dom_count);
    start_traffic();
    for (int phase = 0; phase < 4; phase++) begin
      wait_core(3000);
      fc_ready_pct = rnd(100);
      iw_credit_pct = 10 + rnd(90);
      addr_mode = rnd(2);
      if (rnd(2) == 1) begin
        logic [45:0] l;
        l = recent_lines[rnd(64)];
        for (int i = 0; i < 6; i++)
          push_write(rnd(2) == 0 ? 0 : 2, dom_base + rnd(dom_count), l);
      end
    end
    fc_ready_pct = 100;
    iw_credit_mode = 0;
    drain(8000);
    snapshot_check(1'b1, "snapshot after random traffic");
  endtask

  // main
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.25;
    if (!$value$plusargs("hclk_ns=%f", hclk_period))
      hclk_period = 2.513;
    if (!$value$plusargs("hclk_phase_ns=%f", hclk_phase))
      hclk_phase = 0.37;
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 200000;
    prng = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
    void'(rnd64());
    idle_prng = idle_prng ^ (longint'(seed) << 32);
    for (int i = 0; i < 5; i++) begin
      err_known[i] = 1'b0;
      err_unsure[i] = 0;
      err_lost[i] = 1'b0;
      mask_known[i] = 1'b0;
    end
    $display("fence_tracker_tb: test %s seed %0d core %0.3f ns hclk %0.3f ns", test_name, seed, core_period, hclk_period);

    // both resets from power-up, with an edge so that the asynchronous assertion acts at once
    #(0.1);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #(20.0 * core_period);
    hresetn = 1'b1;
    #(3.3 * core_period);
    core_rst_n = 1'b1;
    wait_desc_ready();
    wait_h(4);

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "link": run_link();
      "order": run_order();
      "flags": run_flags();
      "ahb": run_ahb();
      "errors": run_errors();
      "resets": run_resets();
      "handshake_resets": run_handshake_resets();
      "random": run_random();
      "slices": run_slices();
      // two tests one after the other, which keeps the run list at 12
      "order_flags": begin
        run_order();
        run_flags();
      end
      "resets_handshakes": begin
        run_resets();
        run_handshake_resets();
      end
      // the slices' run checks round robin from a fresh start, so it goes first
      "slices_random": begin
        run_slices();
        run_random();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // end of run
    wait_core(20);
    if (snoops_open != 0)
      fail($sformatf("%0d snoops never answered", snoops_open));
    if (cnt_write != cnt_go_ok)
      fail($sformatf("%0d writes never issued or retired", cnt_write - cnt_go_ok));
    $display("snoops decided in the cycle of their last GO clear: %0d", clear_at_decision);
    $display("FIGURE cycles %0d", cyc);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", fail_count);
    $finish;
  end

endmodule
