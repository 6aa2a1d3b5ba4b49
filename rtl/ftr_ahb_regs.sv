module ftr_ahb_regs
  import ftr_pkg::*;
(
  input  logic                    hclk,
  input  logic                    rst_n,
  input  logic                    core_rst_n,
  input  logic                    scan_en,

  input  logic                    hsel,
  input  logic [11:0]             haddr,
  input  logic [1:0]              htrans,
  input  logic                    hwrite,
  input  logic [2:0]              hsize,
  input  logic                    hready,
  input  logic [31:0]             hwdata,
  output logic [31:0]             hrdata,
  output logic                    hreadyout,
  output logic                    hresp,

  input  logic [4:0]              error_status,
  output logic [4:0]              error_mask,
  output logic                    mask_start,
  input  logic                    mask_busy,

  output logic                    clear_start,
  output logic [4:0]              clear_request,
  input  logic                    clear_busy,

  output logic                    snapshot_start,
  input  logic                    snapshot_busy,
  input  logic                    snapshot_returned,
  input  logic [5:0][31:0]        snapshot_count,
  input  logic [3:0][10:0]        snapshot_occupancy,

  output logic                    query_start,
  output logic [DOMAIN_W-1:0]     query_request,
  input  logic                    query_busy,
  input  logic                    query_returned,
  input  logic [9:0]              query_state
);

  localparam logic [31:0] ID_VALUE = 32'h4654_5201;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_ERR_STAT = 12'h008;
  localparam logic [11:0] ADDR_ERR_MASK = 12'h00C;
  localparam logic [11:0] ADDR_QUERY = 12'h010;
  localparam logic [11:0] ADDR_QSTATE = 12'h014;
  localparam logic [11:0] ADDR_COUNT = 12'h020;
  localparam logic [11:0] ADDR_OCCUPANCY = 12'h040;

  localparam logic [2:0] SIZE_WORD = 3'b010;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_DECIDE,
    PHASE_ERROR
  } phase_t;

  phase_t      phase;
  logic        accept;
  logic [11:0] address;
  logic        write;
  logic [31:0] write_data;
  logic        commit;

  logic        is_id;
  logic        is_ctrl;
  logic        is_status;
  logic        is_mask;
  logic        is_query;
  logic        is_qstate;
  logic        is_count;
  logic        is_occupancy;
  logic        refuse_early;
  logic        refuse;
  logic        stall;
  logic [31:0] read_value;

  logic [5:0][31:0] count_copy;
  logic [3:0][10:0] occupancy_copy;
  logic [9:0]       query_copy;
  logic             query_done;
  logic             copy_load;
  logic             copy_gated_clk;
  logic             read_gated_clk;
  logic             mask_stale;
  logic             query_wanted;

  // registers that need the core answer with ERROR while it is in reset
  function automatic logic core_register(input logic [11:0] offset, input logic is_write);
    logic counter;
    counter = offset >= ADDR_COUNT && offset < ADDR_COUNT + 12'd24 && offset[1:0] == 2'b00;
    counter = counter || (offset >= ADDR_OCCUPANCY && offset < ADDR_OCCUPANCY + 12'd16 && offset[1:0] == 2'b00);
    core_register = (offset == ADDR_CTRL && is_write) || offset == ADDR_ERR_STAT || offset == ADDR_QUERY
                    || offset == ADDR_QSTATE || counter;
  endfunction

  // address phase: hsel, htrans and hready reach the response registers
  // directly; size and address decide an ERROR that needs no wait state
  assign accept = hsel && htrans[1] && hready;
  assign refuse_early = hsize != SIZE_WORD || (core_register(haddr, hwrite) && !core_rst_n);

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      commit <= 1'b0;
    end else begin
      commit <= 1'b0;
      case (phase)
        PHASE_DECIDE: begin
          if (refuse) begin
            phase <= PHASE_ERROR;
            hresp <= 1'b1;
          end else if (!stall) begin
            phase <= PHASE_IDLE;
            hreadyout <= 1'b1;
            commit <= write;
          end
        end
        PHASE_ERROR: begin
          phase <= PHASE_IDLE;
          hreadyout <= 1'b1;
        end
        default: begin
          hresp <= 1'b0;
          if (accept && refuse_early) begin
            phase <= PHASE_ERROR;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else if (accept) begin
            phase <= PHASE_DECIDE;
            hreadyout <= 1'b0;
          end else begin
            hreadyout <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (phase != PHASE_DECIDE && phase != PHASE_ERROR && accept) begin
      address <= haddr;
      write <= hwrite;
    end
    if (phase == PHASE_DECIDE) begin
      write_data <= hwdata;
    end
  end

  // decode
  assign is_id = address == ADDR_ID;
  assign is_ctrl = address == ADDR_CTRL;
  assign is_status = address == ADDR_ERR_STAT;
  assign is_mask = address == ADDR_ERR_MASK;
  assign is_query = address == ADDR_QUERY;
  assign is_qstate = address == ADDR_QSTATE;
  assign is_count = address >= ADDR_COUNT && address < ADDR_COUNT + 12'd24 && address[1:0] == 2'b00;
  assign is_occupancy = address >= ADDR_OCCUPANCY && address < ADDR_OCCUPANCY + 12'd16 && address[1:0] == 2'b00;

  // the core reset can also begin during the wait state
  assign refuse = core_register(address, write) && !core_rst_n;

  // an access waits while the handshake behind its register is busy
  // a mask write also waits for a crossing about to start, because the mask must hold still from the
  // request until the core has taken it. No crossing starts during a core reset, and a write then goes
  // ahead.
  assign stall = (is_status && clear_busy) || (is_ctrl && write && snapshot_busy) || (is_query && write && query_busy)
                 || (is_mask && write && (mask_busy || (mask_stale && core_rst_n)));

  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = ID_VALUE;
    end
    if (is_ctrl) begin
      read_value[0] = snapshot_busy;
    end
    if (is_status) begin
      read_value[4:0] = error_status;
    end
    if (is_mask) begin
      read_value[4:0] = error_mask;
    end
    if (is_query) begin
      read_value[DOMAIN_W-1:0] = query_request;
    end
    if (is_qstate) begin
      read_value[31] = query_done;
      read_value[9:0] = query_copy;
    end
    if (is_count) begin
      read_value = count_copy[address[4:2]];
    end
    if (is_occupancy) begin
      read_value[10:0] = occupancy_copy[address[3:2]];
    end
  end

  // read data, one wait state
  clock_gate u_read_gate (
    .clk         (hclk),
    .enable      (phase == PHASE_DECIDE && !write),
    .test_enable (scan_en),
    .gated_clk   (read_gated_clk)
  );

  always_ff @(posedge read_gated_clk) begin
    hrdata <= read_value;
  end

  // writes take effect in the cycle after the decision
  assign clear_start = commit && is_status && write_data[4:0] != '0;
  assign snapshot_start = commit && is_ctrl && write_data[0];
  // a query abandoned by a core reset is sent again once the reset is over, so that every QUERY
  // write answered OKAY gets its QSTATE
  assign query_start = (commit && is_query) || (query_wanted && core_rst_n && !query_busy);

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      query_wanted <= 1'b0;
    end else if (commit && is_query) begin
      query_wanted <= 1'b1;
    end else if (query_returned) begin
      query_wanted <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      error_mask <= '0;
      clear_request <= '0;
      query_request <= '0;
    end else if (commit) begin
      if (is_mask) begin
        error_mask <= write_data[4:0];
      end
      if (is_status) begin
        clear_request <= write_data[4:0];
      end
      if (is_query) begin
        query_request <= write_data[DOMAIN_W-1:0];
      end
    end
  end

  // mask crossing, again after every write and after a reset of either domain
  always_ff @(posedge hclk) begin
    if (!rst_n || !core_rst_n || (commit && is_mask)) begin
      mask_stale <= 1'b1;
    end else if (mask_start) begin
      mask_stale <= 1'b0;
    end
  end

  assign mask_start = mask_stale && !mask_busy;

  // copies of core data, taken when the handshake returns; a core reset
  // clears them because the counters restart from zero
  assign copy_load = snapshot_returned || !rst_n || !core_rst_n;

  clock_gate u_copy_gate (
    .clk         (hclk),
    .enable      (copy_load),
    .test_enable (scan_en),
    .gated_clk   (copy_gated_clk)
  );

  always_ff @(posedge copy_gated_clk) begin
    if (!rst_n || !core_rst_n) begin
      count_copy <= '0;
      occupancy_copy <= '0;
    end else begin
      count_copy <= snapshot_count;
      occupancy_copy <= snapshot_occupancy;
    end
  end

  always_ff @(posedge hclk) begin
    if (!rst_n || !core_rst_n) begin
      query_copy <= '0;
      query_done <= 1'b0;
    end else if (query_returned) begin
      query_copy <= query_state;
      query_done <= 1'b1;
    end else if (query_start) begin
      query_done <= 1'b0;
    end
  end

endmodule
