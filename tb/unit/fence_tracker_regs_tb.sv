`timescale 1ns/1ps

module fence_tracker_regs_tb;

  import ftr_pkg::*;

  localparam real CORE_PERIOD = 1.25;
  localparam real HCLK_PERIOD = 2.53;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int HCLK_RESET_CYCLES = 4;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_ERR_STAT = 12'h008;
  localparam logic [11:0] ADDR_ERR_MASK = 12'h00C;
  localparam logic [11:0] ADDR_QUERY = 12'h010;
  localparam logic [11:0] ADDR_QSTATE = 12'h014;
  localparam logic [11:0] ADDR_COUNT = 12'h020;
  localparam logic [11:0] ADDR_OCCUPANCY = 12'h040;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_pin_n = 1'b0;
  logic hresetn = 1'b0;
  logic rst_n;
  logic regs_rst_n;
  logic engine_rst_n;
  logic hclk_rst_n;
  logic hclk_core_rst_n;
  logic core_hclk_rst_n;

  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic        hready;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  logic [5:0]          count_event = '0;
  logic [3:0][10:0]    occupancy;
  logic [DOMAIN_W-1:0] query_domain;
  logic [9:0]          query_state;
  logic [4:0]          error_event = '0;
  logic                err_link;
  logic                err_descriptor;

  int errors = 0;
  int checks = 0;
  longint expected_count [6];

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  initial begin
    #0.37;
    forever #(HCLK_PERIOD / 2) hclk = !hclk;
  end

  // single slave on the bus
  assign hready = hreadyout;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_pin_n),
    .test_mode (1'b0),
    .rst_out_n (rst_n)
  );

  // the top's register file and the engine each take the synchronized core reset from a register of
  // their own
  always_ff @(posedge core_clk) begin
    regs_rst_n <= rst_n;
    engine_rst_n <= rst_n;
  end

  reset_sync u_hclk_reset (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (1'b0),
    .rst_out_n (hclk_rst_n)
  );

  sampled_reset_sync u_hclk_core_reset (
    .clk       (hclk),
    .rst_in_n  (core_rst_pin_n),
    .test_mode (1'b0),
    .rst_out_n (hclk_core_rst_n)
  );

  sampled_reset_sync u_core_hclk_reset (
    .clk       (core_clk),
    .rst_in_n  (hresetn),
    .test_mode (1'b0),
    .rst_out_n (core_hclk_rst_n)
  );

  ftr_register_file dut (
    .core_clk        (core_clk),
    .core_rst_n      (regs_rst_n),
    .hclk            (hclk),
    .hclk_rst_n      (hclk_rst_n),
    .hclk_core_rst_n (hclk_core_rst_n),
    .core_hclk_rst_n (core_hclk_rst_n),
    .scan_en         (1'b0),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hready          (hready),
    .hwdata          (hwdata),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .count_event     (count_event),
    .occupancy       (occupancy),
    .query_domain    (query_domain),
    .query_state     (query_state),
    .error_event     (error_event),
    .err_link        (err_link),
    .err_descriptor  (err_descriptor)
  );

  // engine model: an answer that depends on the domain, four register stages
  // after it and cleared in reset, as in the engine
  logic [2:0][9:0] query_pipeline;

  always_ff @(posedge core_clk) begin
    if (!engine_rst_n) begin
      query_pipeline <= '0;
      query_state <= '0;
    end else begin
      query_pipeline[0] <= {query_domain[2:0] ^ 3'b101, query_domain};
      query_pipeline[1] <= query_pipeline[0];
      query_pipeline[2] <= query_pipeline[1];
      query_state <= query_pipeline[2];
    end
  end

  function automatic logic [9:0] query_answer(input logic [DOMAIN_W-1:0] domain);
    return {domain[2:0] ^ 3'b101, domain};
  endfunction

  assign occupancy[0] = 11'd17;
  assign occupancy[1] = 11'd1024;
  assign occupancy[2] = 11'd0;
  assign occupancy[3] = 11'd513;

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("BENCH FAIL at %0t: %s", $realtime, what);
    end
  endtask

  // response protocol, checked in every cycle
  logic last_hresp = 1'b0;
  logic last_hreadyout = 1'b1;

  always @(negedge hclk) begin
    if (last_hresp && !last_hreadyout) begin
      check(hresp && hreadyout, "second cycle of an ERROR response");
    end
    if (hresp && hreadyout) begin
      check(last_hresp && !last_hreadyout, "ERROR response without its first cycle");
    end
    if (!hclk_rst_n) begin
      check(hreadyout && !hresp, "hreadyout high and OKAY in reset");
    end
    last_hresp = hresp;
    last_hreadyout = hreadyout;
  end

  // bus master, driving and sampling at the falling edge
  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    logic [31:0] read_data;
    logic        error;
    int          wait_states;
  } transfer_t;

  transfer_t transfers [8];
  int transfer_count = 0;
  bit in_data_phase = 0;
  bit start_now = 0;
  realtime start_time = 0.0;

  task automatic queue_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                                input logic [2:0] size = 3'b010);
    transfers[transfer_count].write = write;
    transfers[transfer_count].address = address;
    transfers[transfer_count].data = data;
    transfers[transfer_count].size = size;
    transfers[transfer_count].read_data = 'x;
    transfers[transfer_count].error = 1'b0;
    transfers[transfer_count].wait_states = 0;
    transfer_count++;
  endtask

  task automatic run_transfers();
    int next = 0;
    int active = -1;
    int cycles = 0;
    while (next < transfer_count || active >= 0) begin
      if (start_now && $realtime == start_time) begin
        start_now = 0;
      end else begin
        start_now = 0;
        @(negedge hclk);
      end
      if (next < transfer_count) begin
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = transfers[next].address;
        hwrite = transfers[next].write;
        hsize = transfers[next].size;
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
      end
      in_data_phase = active >= 0;
      if (active >= 0) begin
        hwdata = transfers[active].data;
      end
      if (active < 0) begin
        check(hreadyout && !hresp, "hreadyout high and OKAY outside a data phase");
      end
      if (hreadyout) begin
        if (active >= 0) begin
          transfers[active].read_data = hrdata;
          transfers[active].error = hresp;
          active = -1;
        end
        if (next < transfer_count) begin
          active = next;
          next++;
        end
      end else if (active >= 0) begin
        transfers[active].wait_states++;
      end
      cycles++;
      if (cycles > 400) begin
        check(1'b0, "bus transfer hangs");
        break;
      end
    end
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    in_data_phase = 0;
  endtask

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error);
    transfer_count = 0;
    queue_transfer(write, address, data);
    run_transfers();
    read_data = transfers[0].read_data;
    error = transfers[0].error;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    access(1'b1, address, data, unused, error);
    check(!error, $sformatf("write of 0x%03h ends OKAY", address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic error;
    access(1'b0, address, 32'h0, data, error);
    check(!error, $sformatf("read of 0x%03h ends OKAY", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    check(data === expected, $sformatf("read of 0x%03h gives 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  task automatic expect_error(input logic write, input logic [11:0] address, input logic [2:0] size = 3'b010);
    transfer_count = 0;
    queue_transfer(write, address, 32'h0000_001f, size);
    run_transfers();
    check(transfers[0].error, $sformatf("%s of 0x%03h ends with ERROR", write ? "write" : "read", address));
    check(transfers[0].wait_states == 1, $sformatf("ERROR for 0x%03h starts in the first data cycle", address));
  endtask

  task automatic idle_cycles(input int cycles);
    repeat (cycles) begin
      @(negedge hclk);
      hsel = 1'b1;
      htrans = 2'b00;
      check(hreadyout && !hresp, "IDLE answered with zero wait states and OKAY");
    end
    @(negedge hclk);
    hsel = 1'b0;
  endtask

  // core side stimulus
  task automatic pulse_events(input logic [5:0] which, input int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      count_event = which;
      for (int c = 0; c < 6; c++) begin
        if (which[c] && regs_rst_n) begin
          expected_count[c]++;
        end
      end
    end
    @(negedge core_clk);
    count_event = '0;
  endtask

  task automatic pulse_error(input logic [4:0] which);
    @(negedge core_clk);
    error_event = which;
    @(negedge core_clk);
    error_event = '0;
  endtask

  task automatic wait_snapshot_done(input string what);
    logic [31:0] data;
    int polls = 0;
    do begin
      read_register(ADDR_CTRL, data);
      polls++;
    end while (data[0] && polls < 40);
    check(!data[0], $sformatf("snapshot ends (%s)", what));
  endtask

  task automatic snapshot_and_check(input string what);
    write_register(ADDR_CTRL, 32'h1);
    wait_snapshot_done(what);
    for (int c = 0; c < 6; c++) begin
      expect_register(ADDR_COUNT + 12'(4 * c), 32'(expected_count[c]));
    end
    for (int s = 0; s < 4; s++) begin
      expect_register(ADDR_OCCUPANCY + 12'(4 * s), {21'b0, occupancy[s]});
    end
  endtask

  task automatic query_and_check(input logic [DOMAIN_W-1:0] domain, input string what);
    logic [31:0] data;
    int polls = 0;
    write_register(ADDR_QUERY, {25'b0, domain});
    do begin
      read_register(ADDR_QSTATE, data);
      polls++;
    end while (!data[31] && polls < 40);
    check(data[31], $sformatf("query ends (%s)", what));
    check(data[9:0] == query_answer(domain), $sformatf("query answer for domain %0d (%s)", domain, what));
  endtask

  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_pin_n = 1'b0;
    for (int c = 0; c < 6; c++) begin
      expected_count[c] = 0;
    end
    repeat (cycles) @(negedge core_clk);
    core_rst_pin_n = 1'b1;
  endtask

  task automatic hclk_reset(input int cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (cycles) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // both end at the first falling edge after the release, where the next
  // access starts without waiting
  task automatic wait_core_out_of_reset();
    @(negedge hclk);
    while (!hclk_core_rst_n || !regs_rst_n) @(negedge hclk);
    start_now = 1;
    start_time = $realtime;
  endtask

  task automatic wait_hclk_out_of_reset();
    @(negedge hclk);
    while (!hclk_rst_n) @(negedge hclk);
    start_now = 1;
    start_time = $realtime;
  endtask

  // error outputs, counted low in every core cycle of a watched stretch
  bit watch_errors = 0;
  int link_low_cycles = 0;
  int descriptor_low_cycles = 0;

  always @(negedge core_clk) begin
    if (watch_errors) begin
      if (!err_link) begin
        link_low_cycles++;
      end
      if (!err_descriptor) begin
        descriptor_low_cycles++;
      end
    end
  end

  // ERR_MASK moves between two masks that each leave one link error and one descriptor error
  // unmasked, while all four of those errors stay set, so both outputs stay high throughout
  task automatic mask_rewrite();
    $display("test mask rewrite");
    pulse_error(5'b11011);
    write_register(ADDR_ERR_MASK, 32'h09);
    repeat (12) @(negedge core_clk);
    check(err_link && err_descriptor, "both outputs high with ERR_MASK 0x09");
    watch_errors = 1;
    for (int rewrite = 0; rewrite < 32; rewrite++) begin
      logic [31:0] mask;
      int link_before;
      int descriptor_before;
      mask = rewrite % 2 == 0 ? 32'h12 : 32'h09;
      link_before = link_low_cycles;
      descriptor_before = descriptor_low_cycles;
      repeat (rewrite % 5) @(negedge core_clk);
      write_register(ADDR_ERR_MASK, mask);
      repeat (12) @(negedge core_clk);
      check(link_low_cycles == link_before && descriptor_low_cycles == descriptor_before,
            $sformatf("ERR_MASK rewrite %0d to 0x%02h with ERR_STAT 0x1b: err_link low in %0d cycles, err_descriptor in %0d",
                      rewrite, mask, link_low_cycles - link_before, descriptor_low_cycles - descriptor_before));
    end
    watch_errors = 0;
    $display("FIGURE mask rewrites 32, err_link low in %0d cycles, err_descriptor in %0d",
             link_low_cycles, descriptor_low_cycles);
    expect_register(ADDR_ERR_STAT, 32'h1b);
    write_register(ADDR_ERR_STAT, 32'h1b);
    write_register(ADDR_ERR_MASK, 32'h00);
    expect_register(ADDR_ERR_STAT, 32'h00);
    repeat (8) @(negedge core_clk);
    check(!err_link && !err_descriptor, "both outputs low after the mask rewrites");
  endtask

  // watchdog
  initial begin
    #400000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    logic [31:0] data;
    logic        error;

    $timeformat(-9, 2, " ns", 10);
    for (int c = 0; c < 6; c++) begin
      expected_count[c] = 0;
    end
    repeat (6) @(negedge hclk);
    core_rst_pin_n = 1'b1;
    hresetn = 1'b1;
    wait_core_out_of_reset();
    wait_hclk_out_of_reset();

    // identification, idle and size
    $display("test idle and id");
    idle_cycles(3);
    expect_register(ADDR_ID, 32'h4654_5201);
    expect_register(12'h018, 32'h0);
    expect_error(1'b0, ADDR_ID, 3'b000);
    expect_error(1'b1, ADDR_ERR_MASK, 3'b001);
    check(transfers[0].wait_states == 1, "ERROR response starts in the first data cycle");
    transfer_count = 0;
    queue_transfer(1'b0, ADDR_ID, 32'h0);
    run_transfers();
    check(transfers[0].wait_states == 1, "read takes one wait state");

    // back-to-back writes and reads, read after write
    $display("test back to back");
    transfer_count = 0;
    queue_transfer(1'b1, ADDR_ERR_MASK, 32'h0000_0015);
    queue_transfer(1'b0, ADDR_ERR_MASK, 32'h0);
    queue_transfer(1'b1, ADDR_QUERY, 32'h0000_002a);
    queue_transfer(1'b0, ADDR_QUERY, 32'h0);
    queue_transfer(1'b1, ADDR_ERR_MASK, 32'hffff_ff0a);
    queue_transfer(1'b0, ADDR_ERR_MASK, 32'h0);
    queue_transfer(1'b0, ADDR_ID, 32'h0);
    run_transfers();
    for (int t = 0; t < 7; t++) begin
      check(!transfers[t].error, $sformatf("back-to-back transfer %0d ends OKAY", t));
    end
    check(transfers[1].read_data == 32'h15, "read after write of ERR_MASK");
    check(transfers[3].read_data == 32'h2a, "read after write of QUERY");
    check(transfers[5].read_data == 32'h0a, "second read after write of ERR_MASK");
    check(transfers[6].read_data == 32'h4654_5201, "ID after writes");
    write_register(ADDR_ERR_MASK, 32'h0);

    // counters and occupancy
    $display("test snapshot");
    pulse_events(6'b111111, 5);
    pulse_events(6'b000101, 3);
    pulse_events(6'b100000, 11);
    snapshot_and_check("after reset");
    check(expected_count[0] == 8 && expected_count[5] == 16, "bench counts its own events");

    // domain query
    $display("test query");
    query_and_check(7'd0, "domain 0");
    query_and_check(7'd93, "domain 93");
    query_and_check(7'd127, "domain 127");

    // errors: sticky, masked, cleared by writing one
    $display("test errors");
    check(!err_link && !err_descriptor, "no error outputs after reset");
    pulse_error(5'b00100);
    repeat (4) @(negedge core_clk);
    check(err_link && !err_descriptor, "snoop error raises err_link");
    repeat (8) @(negedge hclk);
    expect_register(ADDR_ERR_STAT, 32'h04);
    write_register(ADDR_ERR_MASK, 32'h04);
    repeat (8) @(negedge core_clk);
    check(!err_link, "masked error keeps err_link low");
    expect_register(ADDR_ERR_STAT, 32'h04);
    write_register(ADDR_ERR_MASK, 32'h00);
    repeat (8) @(negedge core_clk);
    check(err_link, "unmasked error raises err_link again");
    pulse_error(5'b11001);
    repeat (4) @(negedge core_clk);
    check(err_link && err_descriptor, "descriptor error raises err_descriptor");
    repeat (8) @(negedge hclk);
    expect_register(ADDR_ERR_STAT, 32'h1d);
    write_register(ADDR_ERR_STAT, 32'h05);
    expect_register(ADDR_ERR_STAT, 32'h18);
    repeat (4) @(negedge core_clk);
    check(!err_link && err_descriptor, "clear of the link errors drops err_link");
    write_register(ADDR_ERR_STAT, 32'hffff_ffff);
    expect_register(ADDR_ERR_STAT, 32'h00);
    repeat (4) @(negedge core_clk);
    check(!err_link && !err_descriptor, "full clear drops both outputs");

    mask_rewrite();

    // core reset alone: core registers answer ERROR, the rest go on
    $display("test core reset alone");
    write_register(ADDR_ERR_MASK, 32'h12);
    fork
      core_reset(400);
      begin
        while (hclk_core_rst_n) @(negedge hclk);
        expect_error(1'b0, ADDR_ERR_STAT);
        expect_error(1'b1, ADDR_ERR_STAT);
        expect_error(1'b1, ADDR_CTRL);
        expect_error(1'b0, ADDR_COUNT);
        expect_error(1'b0, ADDR_OCCUPANCY + 12'd12);
        expect_error(1'b1, ADDR_QUERY);
        expect_error(1'b0, ADDR_QUERY);
        expect_error(1'b0, ADDR_QSTATE);
        expect_register(ADDR_ID, 32'h4654_5201);
        expect_register(ADDR_CTRL, 32'h0);
        expect_register(ADDR_ERR_MASK, 32'h12);
        write_register(ADDR_ERR_MASK, 32'h03);
        expect_register(ADDR_ERR_MASK, 32'h03);
        check(!hclk_core_rst_n, "core still in reset after the accesses");
      end
    join
    wait_core_out_of_reset();
    for (int c = 0; c < 6; c++) begin
      expect_register(ADDR_COUNT + 12'(4 * c), 32'h0);
    end
    for (int s = 0; s < 4; s++) begin
      expect_register(ADDR_OCCUPANCY + 12'(4 * s), 32'h0);
    end
    expect_register(ADDR_QSTATE, 32'h0);
    snapshot_and_check("after core reset");
    expect_register(ADDR_ERR_MASK, 32'h03);
    write_register(ADDR_ERR_MASK, 32'h00);

    // core reset at its minimum length in each cycle of a snapshot handshake
    $display("test core reset during snapshot");
    for (int offset = 0; offset < 24; offset++) begin
      pulse_events(6'b010011, 3 + offset % 5);
      write_register(ADDR_CTRL, 32'h1);
      fork
        begin
          repeat (offset) @(negedge core_clk);
          core_reset(CORE_RESET_CYCLES);
        end
        begin
          int polls;
          polls = 0;
          do begin
            read_register(ADDR_CTRL, data);
            polls++;
          end while (data[0] && polls < 40);
          check(!data[0], $sformatf("snapshot handshake ends with core reset at offset %0d (CTRL 0x%08h, %0d polls)", offset, data, polls));
        end
      join
      wait_core_out_of_reset();
      pulse_events(6'b100100, 2 + offset % 3);
      snapshot_and_check($sformatf("after core reset at offset %0d", offset));
    end

    // core reset in each cycle of an error clear and of a query
    $display("test core reset during clear and query");
    for (int offset = 0; offset < 16; offset++) begin
      pulse_error(5'b10110);
      repeat (6) @(negedge hclk);
      write_register(ADDR_ERR_STAT, 32'h06);
      repeat (offset) @(negedge core_clk);
      core_reset(CORE_RESET_CYCLES);
      wait_core_out_of_reset();
      expect_register(ADDR_ERR_STAT, 32'h00);
      pulse_error(5'b01000);
      repeat (6) @(negedge hclk);
      expect_register(ADDR_ERR_STAT, 32'h08);
      write_register(ADDR_ERR_STAT, 32'h08);
      expect_register(ADDR_ERR_STAT, 32'h00);

      write_register(ADDR_QUERY, 32'(offset));
      repeat (offset) @(negedge core_clk);
      core_reset(CORE_RESET_CYCLES);
      wait_core_out_of_reset();
      expect_register(ADDR_QSTATE, 32'h0);
      query_and_check(7'(offset * 7 + 3), $sformatf("after core reset at offset %0d", offset));
    end

    // hclk reset alone at its minimum length in each cycle of a handshake
    $display("test hclk reset during snapshot, clear and query");
    for (int run = 0; run < 24; run++) begin
      int offset;
      int length;
      offset = run % 12;
      length = run < 12 ? HCLK_RESET_CYCLES : 4 * HCLK_RESET_CYCLES;
      pulse_events(6'b001010, 4 + offset % 4);
      write_register(ADDR_CTRL, 32'h1);
      repeat (offset) @(negedge hclk);
      fork
        hclk_reset(length);
        pulse_events(6'b110001, 1 + offset % 3);
      join
      wait_hclk_out_of_reset();
      if (run % 2 == 0) begin
        expect_register(ADDR_COUNT, 32'h0);
      end
      snapshot_and_check($sformatf("first access after hclk reset at offset %0d", offset));

      pulse_error(5'b00011);
      repeat (6) @(negedge hclk);
      write_register(ADDR_ERR_STAT, 32'h01);
      repeat (offset) @(negedge hclk);
      hclk_reset(length);
      wait_hclk_out_of_reset();
      read_register(ADDR_ERR_STAT, data);
      check(data[1] && data[4:2] == 3'b000, $sformatf("status after hclk reset at offset %0d", offset));
      write_register(ADDR_ERR_STAT, 32'h1f);
      expect_register(ADDR_ERR_STAT, 32'h00);

      write_register(ADDR_QUERY, 32'(100 - offset));
      repeat (offset) @(negedge hclk);
      hclk_reset(length);
      wait_hclk_out_of_reset();
      expect_register(ADDR_QUERY, 32'h0);
      query_and_check(7'(offset + 40), $sformatf("after hclk reset at offset %0d", offset));
    end

    // both resets together
    $display("test both resets");
    for (int offset = 0; offset < 8; offset++) begin
      pulse_events(6'b111000, 3);
      write_register(ADDR_CTRL, 32'h1);
      repeat (offset) @(negedge hclk);
      fork
        core_reset(CORE_RESET_CYCLES);
        hclk_reset(offset % 2 == 0 ? HCLK_RESET_CYCLES : 4 * HCLK_RESET_CYCLES);
      join
      wait_hclk_out_of_reset();
      wait_core_out_of_reset();
      snapshot_and_check($sformatf("after both resets at offset %0d", offset));
    end

    // an error in the cycle after a core reset is recorded
    pulse_error(5'b00001);
    repeat (8) @(negedge hclk);
    expect_register(ADDR_ERR_STAT, 32'h01);
    check(err_link, "err_link after reset and new error");

    idle_cycles(2);
    $display("FIGURE checks %0d", checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

endmodule
