`timescale 1ns/1ps

module four_state_tb;
  import ftr_pkg::*;

  localparam real CORE_HALF = 0.625;
  localparam real HCLK_HALF = 1.25;
  localparam real DRIVE_DELAY = 0.1;
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 160;
  localparam int TRAFFIC_CYCLES = 320;
  localparam int DRAIN_CYCLES = 200;
  localparam int QUEUE_SIZE = 1024;

  logic                  core_clk = 1'b0;
  logic                  core_rst_n;
  logic                  hclk = 1'b0;
  logic                  hresetn;

  logic                  desc_valid;
  wire                   desc_ready;
  logic [63:0]           desc_data;
  wire                   fc_valid;
  logic                  fc_ready;
  wire [DOMAIN_W-1:0]    fc_domain;
  wire [EPOCH_W-1:0]     fc_epoch;

  wire                   iw_valid;
  wire [ADDR_W-1:0]      iw_addr;
  wire [TAG_W-1:0]       iw_tag;
  wire                   iw_flag;
  logic                  iw_credit;
  logic                  go_valid;
  wire                   go_ready;
  logic [TAG_W-1:0]      go_tag;
  logic                  snp_valid;
  logic [ADDR_W-1:0]     snp_addr;
  logic [SNOOP_ID_W-1:0] snp_id;
  wire                   snp_credit;
  wire                   sr_valid;
  logic                  sr_ready;
  wire [SNOOP_ID_W-1:0]  sr_id;
  wire                   sr_hit;

  logic                  hsel;
  logic [11:0]           haddr;
  logic [1:0]            htrans;
  logic                  hwrite;
  logic [2:0]            hsize;
  logic                  hready;
  logic [31:0]           hwdata;
  wire [31:0]            hrdata;
  wire                   hreadyout;
  wire                   hresp;

  logic                  scan_en;
  logic                  test_mode;
  logic [11:0]           scan_in;
  wire [11:0]            scan_out;

  wire                   err_link;
  wire                   err_descriptor;

  fence_tracker dut (.*);

  // clocks
  // hclk is offset from core_clk so that the two domains never share an edge
  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #0.9;
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  // the single AHB-Lite slave closes the bus ready loop itself
  always @* hready = hresetn === 1'b1 ? hreadyout : 1'bx;

  // checks
  // a control output must be 0 or 1 on every cycle after its reset has been released, and a
  // qualifier (iw_flag, sr_hit) whenever its valid is high
  int core_cycle = 0;
  int core_live = 0;
  int hclk_live = 0;
  int core_checks = 0;
  int hclk_checks = 0;
  int unknown_samples = 0;
  int failures = 0;
  int seed = 1;

  localparam int OUTPUTS = 12;
  string output_name [OUTPUTS];
  int    unknown_count [OUTPUTS];
  real   unknown_first [OUTPUTS];

  initial begin
    output_name = '{"desc_ready", "fc_valid", "iw_valid", "go_ready", "snp_credit", "sr_valid", "err_link", "err_descriptor", "iw_flag", "sr_hit", "hreadyout", "hresp"};
    foreach (unknown_count[i]) begin
      unknown_count[i] = 0;
    end
  end

  task automatic check_known(input int index, input logic value);
    if ($isunknown(value)) begin
      if (unknown_count[index] == 0) begin
        unknown_first[index] = $realtime;
      end
      unknown_count[index]++;
      unknown_samples++;
      if (unknown_samples <= 20) begin
        $display("FAIL: %s is %b at %0.3f ns", output_name[index], value, $realtime);
      end
    end
  endtask

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_rst_n === 1'b1) begin
      core_live++;
    end else begin
      core_live = 0;
    end
  end

  always @(posedge hclk) begin
    if (hresetn === 1'b1) begin
      hclk_live++;
    end else begin
      hclk_live = 0;
    end
  end

  // checked from the second rising edge after the reset input rises
  always @(negedge core_clk) begin
    if (core_live >= 2) begin
      check_known(0, desc_ready);
      check_known(1, fc_valid);
      check_known(2, iw_valid);
      check_known(3, go_ready);
      check_known(4, snp_credit);
      check_known(5, sr_valid);
      check_known(6, err_link);
      check_known(7, err_descriptor);
      if (iw_valid === 1'b1) begin
        check_known(8, iw_flag);
      end
      if (sr_valid === 1'b1) begin
        check_known(9, sr_hit);
      end
      core_checks++;
    end
  end

  always @(negedge hclk) begin
    if (hclk_live >= 2) begin
      check_known(10, hreadyout);
      check_known(11, hresp);
      hclk_checks++;
    end
  end

  // traffic counts
  int taken_desc = 0;
  int taken_flag = 0;
  int taken_fence = 0;
  int taken_bad = 0;
  int issued = 0;
  int taken_go = 0;
  int taken_snoop = 0;
  int answered = 0;
  int answered_hit = 0;
  int completions = 0;
  int ahb_done = 0;
  int ahb_errors = 0;

  // sampled before each edge, so that the drivers see what the edge takes
  logic sample_desc_ready;
  logic sample_fc_valid;
  logic sample_iw_valid;
  logic [TAG_W-1:0] sample_iw_tag;
  logic [ADDR_W-1:0] sample_iw_addr;
  logic sample_go_ready;
  logic sample_snp_credit;
  logic sample_sr_valid;
  logic sample_sr_hit;
  logic sample_hreadyout;
  logic sample_hresp;

  always @(negedge core_clk) begin
    sample_desc_ready = desc_ready;
    sample_fc_valid = fc_valid;
    sample_iw_valid = iw_valid;
    sample_iw_tag = iw_tag;
    sample_iw_addr = iw_addr;
    sample_go_ready = go_ready;
    sample_snp_credit = snp_credit;
    sample_sr_valid = sr_valid;
    sample_sr_hit = sr_hit;
  end

  always @(negedge hclk) begin
    sample_hreadyout = hreadyout;
    sample_hresp = hresp;
  end

  // link layer
  // issued tags wait for their GO in a ring, each with the core cycle at which it may return
  logic [TAG_W-1:0]  go_ring [QUEUE_SIZE];
  int                go_due [QUEUE_SIZE];
  int                go_head = 0;
  int                go_tail = 0;
  logic [ADDR_W-1:0] recent_addr [16];
  int                credits_held = 0;
  int                snoop_credits = 0;
  bit                traffic = 1'b0;
  bit                draining = 1'b0;

  // a data bus without its valid carries unknown bits with +idle_data=x, and random ones otherwise
  bit idle_unknown = 1'b0;

  function automatic logic [63:0] idle_data();
    if (idle_unknown) begin
      return 'x;
    end
    return {$random(seed), $random(seed)};
  endfunction

  function automatic logic [ADDR_W-1:0] random_addr();
    logic [ADDR_W-1:0] addr;
    addr = {$random(seed), $random(seed)};
    return addr;
  endfunction

  function automatic logic [63:0] random_descriptor();
    int pick;
    logic [1:0] kind;
    logic [DOMAIN_W-1:0] domain;
    logic [8:0] reserved;
    pick = $unsigned($random(seed)) % 100;
    domain = $unsigned($random(seed)) % 4;
    reserved = '0;
    if (pick < 70) begin
      kind = TYPE_PLAIN;
    end else if (pick < 82) begin
      kind = TYPE_FLAG;
    end else if (pick < 96) begin
      kind = TYPE_FENCE;
    end else if (pick < 98) begin
      kind = 2'd3;
    end else begin
      kind = TYPE_PLAIN;
      reserved = 9'h100;
    end
    return {reserved, kind, domain, random_addr()};
  endfunction

  task automatic core_drive();
    int roll;

    // transfers taken at this edge
    if (desc_valid === 1'b1 && sample_desc_ready === 1'b1) begin
      taken_desc++;
      if (desc_data[63:55] != '0 || desc_data[54:53] == 2'd3) begin
        taken_bad++;
      end else if (desc_data[54:53] == TYPE_FLAG) begin
        taken_flag++;
      end else if (desc_data[54:53] == TYPE_FENCE) begin
        taken_fence++;
      end
      desc_valid = 1'b0;
      desc_data = idle_data();
    end
    if (fc_ready === 1'b1 && sample_fc_valid === 1'b1) begin
      completions++;
    end
    if (sample_iw_valid === 1'b1) begin
      recent_addr[issued % 16] = sample_iw_addr;
      issued++;
      credits_held--;
      go_ring[go_tail % QUEUE_SIZE] = sample_iw_tag;
      go_due[go_tail % QUEUE_SIZE] = core_cycle + 4 + $unsigned($random(seed)) % 40;
      go_tail++;
    end
    if (go_valid === 1'b1 && sample_go_ready === 1'b1) begin
      taken_go++;
      go_head++;
      go_valid = 1'b0;
      go_tag = idle_data();
    end
    if (sample_snp_credit === 1'b1) begin
      snoop_credits++;
    end
    if (sr_ready === 1'b1 && sample_sr_valid === 1'b1) begin
      answered++;
      if (sample_sr_hit === 1'b1) begin
        answered_hit++;
      end
    end
    if (snp_valid === 1'b1) begin
      taken_snoop++;
    end

    // next cycle
    iw_credit = 1'b0;
    if (credits_held < IW_CREDIT_MAX && $unsigned($random(seed)) % 4 != 0) begin
      iw_credit = 1'b1;
      credits_held++;
    end

    fc_ready = $unsigned($random(seed)) % 4 != 0;
    sr_ready = $unsigned($random(seed)) % 3 != 0;

    if (!desc_valid && traffic) begin
      roll = $unsigned($random(seed)) % 16;
      if (roll < 11) begin
        desc_valid = 1'b1;
        desc_data = random_descriptor();
      end
    end

    if (!go_valid && go_head != go_tail && go_due[go_head % QUEUE_SIZE] <= core_cycle) begin
      go_valid = 1'b1;
      go_tag = go_ring[go_head % QUEUE_SIZE];
    end

    snp_valid = 1'b0;
    snp_addr = idle_data();
    snp_id = idle_data();
    if (!draining && snoop_credits > 0 && $unsigned($random(seed)) % 3 == 0) begin
      snp_valid = 1'b1;
      snp_id = $random(seed);
      if (issued > 0 && $unsigned($random(seed)) % 2 == 0) begin
        snp_addr = recent_addr[$unsigned($random(seed)) % (issued < 16 ? issued : 16)];
      end else begin
        snp_addr = random_addr();
      end
      snoop_credits--;
    end
  endtask

  // AHB-Lite master
  // transfers in turn from a fixed list that reaches the handshakes behind the registers and
  // also takes the ERROR path with a byte-sized access
  localparam int AHB_STEPS = 12;
  logic [11:0] ahb_addr [AHB_STEPS];
  logic        ahb_write [AHB_STEPS];
  logic [2:0]  ahb_size [AHB_STEPS];
  logic [31:0] ahb_data [AHB_STEPS];

  initial begin
    ahb_addr = '{12'h000, 12'h004, 12'h010, 12'h014, 12'h008, 12'h004,
                 12'h004, 12'h020, 12'h040, 12'h00C, 12'h008, 12'h100};
    ahb_write = '{1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0,
                  1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
    ahb_size = '{3'b010, 3'b010, 3'b010, 3'b010, 3'b010, 3'b010,
                 3'b010, 3'b010, 3'b000, 3'b010, 3'b010, 3'b010};
    ahb_data = '{32'h0, 32'h1, 32'h2, 32'h0, 32'h0, 32'h0,
                 32'h1, 32'h0, 32'h5, 32'h3, 32'h1f, 32'h0};
  end

  int  ahb_next = 0;
  bit  data_phase = 1'b0;
  bit  data_write = 1'b0;
  logic [31:0] data_value;

  task automatic ahb_drive();
    bit address_taken;

    if (sample_hreadyout !== 1'b1) begin
      return;
    end

    // the edge ended the data phase in flight and took the address phase on the bus
    if (data_phase) begin
      ahb_done++;
      if (sample_hresp === 1'b1) begin
        ahb_errors++;
      end
    end
    address_taken = hsel === 1'b1 && htrans === 2'b10;
    data_phase = address_taken;
    data_write = address_taken && hwrite === 1'b1;
    data_value = ahb_data[(ahb_next + AHB_STEPS - 1) % AHB_STEPS];
    hwdata = data_write ? data_value : idle_data();

    if ($unsigned($random(seed)) % 4 == 0) begin
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = ahb_addr[ahb_next % AHB_STEPS];
      hwrite = ahb_write[ahb_next % AHB_STEPS];
      hsize = ahb_size[ahb_next % AHB_STEPS];
      ahb_next++;
    end else begin
      hsel = 1'b0;
      htrans = 2'b00;
      haddr = idle_data();
      hwrite = idle_data();
      hsize = idle_data();
    end
  endtask

  always @(posedge core_clk) begin
    if (core_live >= 1) begin
      #(DRIVE_DELAY);
      core_drive();
    end
  end

  always @(posedge hclk) begin
    if (hclk_live >= 2) begin
      #(DRIVE_DELAY);
      ahb_drive();
    end
  end

  // sequence
  // every input without a fixed level in function mode starts unknown and stays so through the
  // resets, except htrans, which the master must hold IDLE while hresetn is low
  string wave_file;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if ($test$plusargs("idle_data=x")) begin
      idle_unknown = 1'b1;
    end
    if ($value$plusargs("wave=%s", wave_file)) begin
      $dumpfile(wave_file);
      $dumpvars(0, four_state_tb);
    end
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 'x;
    desc_valid = 1'bx;
    desc_data = 'x;
    fc_ready = 1'bx;
    iw_credit = 1'bx;
    go_valid = 1'bx;
    go_tag = 'x;
    snp_valid = 1'bx;
    snp_addr = 'x;
    snp_id = 'x;
    sr_ready = 1'bx;
    hsel = 1'bx;
    haddr = 'x;
    htrans = 2'b00;
    hwrite = 1'bx;
    hsize = 'x;
    hwdata = 'x;

    repeat (RESET_CYCLES) @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    desc_valid = 1'b0;
    desc_data = idle_data();
    go_tag = idle_data();
    snp_addr = idle_data();
    snp_id = idle_data();
    fc_ready = 1'b0;
    iw_credit = 1'b0;
    go_valid = 1'b0;
    snp_valid = 1'b0;
    sr_ready = 1'b0;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1'b0;
    haddr = idle_data();
    hwrite = idle_data();
    hsize = idle_data();
    hwdata = idle_data();

    repeat (IDLE_CYCLES) @(posedge core_clk);
    traffic = 1'b1;
    repeat (TRAFFIC_CYCLES) @(posedge core_clk);
    traffic = 1'b0;
    draining = 1'b1;
    repeat (DRAIN_CYCLES) @(posedge core_clk);

    $display("core cycles checked %0d, hclk cycles checked %0d", core_checks, hclk_checks);
    $display("descriptors %0d (flags %0d, fences %0d, dropped %0d), issued %0d, GOs %0d",
             taken_desc, taken_flag, taken_fence, taken_bad, issued, taken_go);
    $display("snoops %0d, responses %0d (hits %0d), completions %0d, AHB transfers %0d (errors %0d)",
             taken_snoop, answered, answered_hit, completions, ahb_done, ahb_errors);

    // a run that moved no traffic has not checked what it claims to
    if (core_checks < IDLE_CYCLES + TRAFFIC_CYCLES || hclk_checks < (IDLE_CYCLES + TRAFFIC_CYCLES) / 2) begin
      $display("FAIL: only %0d core and %0d hclk cycles were checked", core_checks, hclk_checks);
      failures++;
    end
    if (taken_desc == 0 || issued == 0 || taken_go == 0 || answered_hit == 0 || completions == 0 ||
        ahb_done == 0) begin
      $display("FAIL: the traffic did not reach every port");
      failures++;
    end

    // after the drain every transfer must have come out, because an unknown state bit inside can
    // stall the block with every output still known
    if (desc_valid === 1'b1) begin
      $display("FAIL: a descriptor offered before the drain was never taken");
      failures++;
    end
    if (issued != taken_desc - taken_fence - taken_bad || taken_go != issued) begin
      $display("FAIL: %0d writes and flags taken, %0d issued, %0d GOs taken",
               taken_desc - taken_fence - taken_bad, issued, taken_go);
      failures++;
    end
    if (answered != taken_snoop) begin
      $display("FAIL: %0d snoops taken, %0d answered", taken_snoop, answered);
      failures++;
    end
    if (completions != taken_fence) begin
      $display("FAIL: %0d fences taken, %0d completions", taken_fence, completions);
      failures++;
    end

    foreach (unknown_count[i]) begin
      if (unknown_count[i] > 0) begin
        $display("FAIL: %s was X or Z in %0d samples, the first at %0.3f ns", output_name[i],
                 unknown_count[i], unknown_first[i]);
      end
    end

    if (unknown_samples == 0 && failures == 0) begin
      $display("PASS: no control output of fence_tracker was X or Z after reset, and every transfer came out");
      $finish;
    end
    $display("FAIL: %0d unknown control output samples, %0d other errors", unknown_samples, failures);
    $fatal(1, "four-state check failed");
  end

  initial begin
    #(100_000);
    $display("FAIL: time-out");
    $fatal(1, "time-out");
  end

endmodule
