module ftr_register_file
  import ftr_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    hclk,
  input  logic                    hclk_rst_n,
  input  logic                    hclk_core_rst_n,
  input  logic                    core_hclk_rst_n,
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

  input  logic [5:0]              count_event,
  input  logic [3:0][10:0]        occupancy,
  output logic [DOMAIN_W-1:0]     query_domain,
  input  logic [9:0]              query_state,

  input  logic [4:0]              error_event,
  output logic                    err_link,
  output logic                    err_descriptor
);

  logic             clear_start;
  logic             clear_busy;
  logic             clear_fire;
  logic             clear_finish;
  logic [4:0]       clear_request;
  logic [4:0]       clear_bits;

  logic             snapshot_start;
  logic             snapshot_busy;
  logic             snapshot_returned;
  logic             snapshot_fire;
  logic             snapshot_finish;
  logic [5:0][31:0] snapshot_count;
  logic [3:0][10:0] snapshot_occupancy;

  logic             query_start;
  logic             query_busy;
  logic             query_returned;
  logic             query_fire;
  logic             query_finish;
  logic [DOMAIN_W-1:0] query_request;
  logic [9:0]       query_result;

  logic             mask_start;
  logic             mask_busy;
  logic             mask_fire;
  logic             mask_finish;

  logic [4:0]       error_status;
  logic [4:0]       error_status_seen;
  logic [4:0]       error_mask;
  logic [4:0]       error_mask_core;

  ftr_ahb_regs u_ahb_regs (
    .hclk               (hclk),
    .rst_n              (hclk_rst_n),
    .core_rst_n         (hclk_core_rst_n),
    .scan_en            (scan_en),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hready             (hready),
    .hwdata             (hwdata),
    .hrdata             (hrdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .error_status       (error_status_seen),
    .error_mask         (error_mask),
    .mask_start         (mask_start),
    .mask_busy          (mask_busy),
    .clear_start        (clear_start),
    .clear_request      (clear_request),
    .clear_busy         (clear_busy),
    .snapshot_start     (snapshot_start),
    .snapshot_busy      (snapshot_busy),
    .snapshot_returned  (snapshot_returned),
    .snapshot_count     (snapshot_count),
    .snapshot_occupancy (snapshot_occupancy),
    .query_start        (query_start),
    .query_request      (query_request),
    .query_busy         (query_busy),
    .query_returned     (query_returned),
    .query_state        (query_result)
  );

  // handshakes from hclk into core_clk
  ftr_handshake u_clear_handshake (
    .request_clk   (hclk),
    .request_rst_n (hclk_rst_n),
    .abort         (!hclk_core_rst_n),
    .start         (clear_start),
    .busy          (clear_busy),
    .returned      (),
    .respond_clk   (core_clk),
    .respond_rst_n (core_rst_n),
    .fire          (clear_fire),
    .finish        (clear_finish)
  );

  ftr_handshake u_snapshot_handshake (
    .request_clk   (hclk),
    .request_rst_n (hclk_rst_n),
    .abort         (!hclk_core_rst_n),
    .start         (snapshot_start),
    .busy          (snapshot_busy),
    .returned      (snapshot_returned),
    .respond_clk   (core_clk),
    .respond_rst_n (core_rst_n),
    .fire          (snapshot_fire),
    .finish        (snapshot_finish)
  );

  ftr_handshake u_query_handshake (
    .request_clk   (hclk),
    .request_rst_n (hclk_rst_n),
    .abort         (!hclk_core_rst_n),
    .start         (query_start),
    .busy          (query_busy),
    .returned      (query_returned),
    .respond_clk   (core_clk),
    .respond_rst_n (core_rst_n),
    .fire          (query_fire),
    .finish        (query_finish)
  );

  ftr_handshake u_mask_handshake (
    .request_clk   (hclk),
    .request_rst_n (hclk_rst_n),
    .abort         (!hclk_core_rst_n),
    .start         (mask_start),
    .busy          (mask_busy),
    .returned      (),
    .respond_clk   (core_clk),
    .respond_rst_n (core_rst_n),
    .fire          (mask_fire),
    .finish        (mask_finish)
  );

  // core side
  ftr_core_regs u_core_regs (
    .core_clk           (core_clk),
    .rst_n              (core_rst_n),
    .hclk_rst_n         (core_hclk_rst_n),
    .scan_en            (scan_en),
    .count_event        (count_event),
    .occupancy          (occupancy),
    .snapshot_fire      (snapshot_fire),
    .snapshot_finish    (snapshot_finish),
    .snapshot_count     (snapshot_count),
    .snapshot_occupancy (snapshot_occupancy),
    .query_fire         (query_fire),
    .query_finish       (query_finish),
    .query_request      (query_request),
    .query_domain       (query_domain),
    .query_state        (query_state),
    .query_result       (query_result),
    .clear_fire         (clear_fire),
    .clear_finish       (clear_finish),
    .clear_request      (clear_request),
    .clear_bits         (clear_bits),
    .mask_fire          (mask_fire),
    .mask_finish        (mask_finish),
    .mask_request       (error_mask),
    .error_mask         (error_mask_core)
  );

  ftr_errors u_errors (
    .core_clk       (core_clk),
    .rst_n          (core_rst_n),
    .error_event    (error_event),
    .clear_bits     (clear_bits),
    .error_mask     (error_mask_core),
    .error_status   (error_status),
    .err_link       (err_link),
    .err_descriptor (err_descriptor)
  );

  // status crosses as levels, one synchronizer a bit, without reset so that
  // the first read after an hclk reset sees the true status
  for (genvar b = 0; b < 5; b++) begin : g_level
    sync_2ff u_status_sync (
      .clk   (hclk),
      .rst_n (1'b1),
      .d     (error_status[b]),
      .q     (error_status_seen[b])
    );
  end

endmodule
