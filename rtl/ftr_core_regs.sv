module ftr_core_regs
  import ftr_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    hclk_rst_n,
  input  logic                    scan_en,

  input  logic [5:0]              count_event,
  input  logic [3:0][10:0]        occupancy,

  input  logic                    snapshot_fire,
  output logic                    snapshot_finish,
  output logic [5:0][31:0]        snapshot_count,
  output logic [3:0][10:0]        snapshot_occupancy,

  input  logic                    query_fire,
  output logic                    query_finish,
  input  logic [DOMAIN_W-1:0]     query_request,
  output logic [DOMAIN_W-1:0]     query_domain,
  input  logic [9:0]              query_state,
  output logic [9:0]              query_result,

  input  logic                    clear_fire,
  output logic                    clear_finish,
  input  logic [4:0]              clear_request,
  output logic [4:0]              clear_bits,

  input  logic                    mask_fire,
  output logic                    mask_finish,
  input  logic [4:0]              mask_request,
  output logic [4:0]              error_mask
);

  localparam int QUERY_WAIT = 8;

  logic [5:0][31:0] count;
  logic             snapshot_gated_clk;
  logic             query_active;
  logic [2:0]       query_wait;

  // event counters
  for (genvar c = 0; c < 6; c++) begin : g_count
    logic        count_gated_clk;
    logic [31:0] value;

    clock_gate u_count_gate (
      .clk         (core_clk),
      .enable      (count_event[c] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_gated_clk)
    );

    always_ff @(posedge count_gated_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= value + 1'b1;
      end
    end

    assign count[c] = value;
  end

  // snapshot, loaded when the request arrives and held until the next one
  // a request still seen during a core reset loads nothing, because the register file may take the
  // copy until it sees the reset
  clock_gate u_snapshot_gate (
    .clk         (core_clk),
    .enable      (snapshot_fire && rst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_gated_clk)
  );

  always_ff @(posedge snapshot_gated_clk) begin
    snapshot_count <= count;
    snapshot_occupancy <= occupancy;
  end

  assign snapshot_finish = snapshot_fire;

  // domain query: the engine's answer is taken QUERY_WAIT cycles after the
  // domain is loaded, because the engine reads its domain state through four
  // register stages
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      query_domain <= '0;
      query_active <= 1'b0;
      query_wait <= '0;
    end else if (query_fire) begin
      query_domain <= query_request;
      query_active <= 1'b1;
      query_wait <= '0;
    end else if (query_active) begin
      query_wait <= query_wait + 1'b1;
      if (query_finish) begin
        query_active <= 1'b0;
      end
    end
  end

  assign query_finish = query_active && query_wait == 3'(QUERY_WAIT - 1);

  always_ff @(posedge core_clk) begin
    if (query_finish) begin
      query_result <= query_state;
    end
  end

  // error clear, a one-cycle pulse
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      clear_bits <= '0;
    end else if (clear_fire) begin
      clear_bits <= clear_request;
    end else begin
      clear_bits <= '0;
    end
  end

  assign clear_finish = clear_fire;

  // error mask, taken as one word
  // it keeps its value through a core reset, as ERR_MASK does, and takes a request only outside the
  // reset, because ERR_MASK can change while the core is in reset. An hclk reset clears it with
  // ERR_MASK, so that it is known from power-up on
  always_ff @(posedge core_clk) begin
    if (!hclk_rst_n) begin
      error_mask <= '0;
    end else if (rst_n && mask_fire) begin
      error_mask <= mask_request;
    end
  end

  assign mask_finish = mask_fire;

endmodule
