module fence_tracker
  import ftr_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  hclk,
  input  logic                  hresetn,

  input  logic                  desc_valid,
  output logic                  desc_ready,
  input  logic [63:0]           desc_data,
  output logic                  fc_valid,
  input  logic                  fc_ready,
  output logic [DOMAIN_W-1:0]   fc_domain,
  output logic [EPOCH_W-1:0]    fc_epoch,

  output logic                  iw_valid,
  output logic [ADDR_W-1:0]     iw_addr,
  output logic [TAG_W-1:0]      iw_tag,
  output logic                  iw_flag,
  input  logic                  iw_credit,
  input  logic                  go_valid,
  output logic                  go_ready,
  input  logic [TAG_W-1:0]      go_tag,
  input  logic                  snp_valid,
  input  logic [ADDR_W-1:0]     snp_addr,
  input  logic [SNOOP_ID_W-1:0] snp_id,
  output logic                  snp_credit,
  output logic                  sr_valid,
  input  logic                  sr_ready,
  output logic [SNOOP_ID_W-1:0] sr_id,
  output logic                  sr_hit,

  input  logic                  hsel,
  input  logic [11:0]           haddr,
  input  logic [1:0]            htrans,
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic                  hready,
  input  logic [31:0]           hwdata,
  output logic [31:0]           hrdata,
  output logic                  hreadyout,
  output logic                  hresp,

  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [11:0]           scan_in,
  output logic [11:0]           scan_out,

  output logic                  err_link,
  output logic                  err_descriptor
);

  logic rst_n;
  logic hclk_rst_n;
  logic hclk_core_rst_n;
  logic core_hclk_rst_n;
  logic steer_rst_n;
  logic flag_rst_n;
  logic retire_rst_n;
  logic iw_rst_n;
  logic go_rst_n;
  logic snoop_rst_n;
  logic response_rst_n;
  logic regs_rst_n;
  logic seen_rst_n;

  // engine links
  logic                  is_valid;
  logic                  is_ready;
  logic [1:0]            is_slice;
  logic [ADDR_W-1:0]     is_addr;
  logic [DOMAIN_W-1:0]   is_domain;
  logic [EPOCH_W-1:0]    is_epoch;
  logic                  is_flag;
  logic                  fr_valid;
  logic [1:0]            fr_slice;
  logic [ADDR_W-1:0]     fr_addr;
  logic [DOMAIN_W-1:0]   fr_domain;
  logic [EPOCH_W-1:0]    fr_epoch;
  logic [3:0]            fr_done;
  logic                  rt_valid;
  logic [DOMAIN_W-1:0]   rt_domain;
  logic [EPOCH_W-1:0]    rt_epoch;
  logic                  err_desc_type;
  logic                  err_desc_bits;
  logic [DOMAIN_W-1:0]   query_domain;
  logic [9:0]            query_state;

  // slice links
  logic [3:0]                        slice_wr_valid;
  logic [3:0][ADDR_W-1:0]            slice_wr_addr;
  logic [3:0][DOMAIN_W-1:0]          slice_wr_domain;
  logic [3:0][EPOCH_W-1:0]           slice_wr_epoch;
  logic [3:0]                        slice_wr_flag;
  logic [3:0]                        slice_wr_credit;
  logic [3:0]                        slice_rt_valid;
  logic [3:0]                        slice_rt_ready;
  logic [3:0][DOMAIN_W-1:0]          slice_rt_domain;
  logic [3:0][EPOCH_W-1:0]           slice_rt_epoch;
  logic [3:0]                        slice_iw_valid;
  logic [3:0]                        slice_iw_ready;
  logic [3:0][ADDR_W-1:0]            slice_iw_addr;
  logic [3:0][SLICE_TAG_W-1:0]       slice_iw_tag;
  logic [3:0]                        slice_iw_flag;
  logic [3:0]                        slice_go_valid;
  logic [SLICE_TAG_W-1:0]            slice_go_tag;
  logic [3:0]                        slice_go_credit;
  logic [3:0]                        slice_sn_valid;
  logic [ADDR_W-1:0]                 slice_sn_addr;
  logic [SNOOP_ID_W-1:0]             slice_sn_id;
  logic [3:0]                        slice_sr_valid;
  logic [3:0]                        slice_sr_ready;
  logic [3:0][SNOOP_ID_W-1:0]        slice_sr_id;
  logic [3:0]                        slice_sq_valid;
  logic [3:0]                        slice_sq_ready;
  logic [3:0][SNOOP_ID_W-1:0]        slice_sq_id;
  logic [3:0]                        slice_sq_hit;
  logic [3:0]                        slice_err_go;
  logic [3:0][10:0]                  slice_occupancy;

  // flags in the slices
  logic [3:0]                flag_issued;
  logic [3:0]                flag_holding;
  logic [3:0][DOMAIN_W-1:0]  flag_domain;
  logic                      flag_inside;

  // events and errors
  logic       go_accepted;
  logic       snoop_accepted;
  logic       response_left;
  logic       hit_answered;
  logic       error_no_credit;
  logic       error_credit_overflow;
  logic       desc_valid_seen;
  logic       desc_ready_seen;
  logic [10:0] desc_upper_seen;
  logic       desc_kept;
  logic       fc_valid_seen;
  logic       fc_ready_seen;
  logic [5:0] count_event;
  logic [4:0] error_event;

  // resets
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  reset_sync u_hclk_reset (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (hclk_rst_n)
  );

  // the core reset as seen by the register file
  // its fall is sampled too, because the register file keeps running through a core reset
  sampled_reset_sync u_hclk_core_reset (
    .clk       (hclk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (hclk_core_rst_n)
  );

  // the hclk reset as seen by the core, for its copy of ERR_MASK
  sampled_reset_sync u_core_hclk_reset (
    .clk       (core_clk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (core_hclk_rst_n)
  );

  // core reset fan-out
  // every unit of the top takes the synchronized reset from a register of its own, placed among its
  // flops, because a single flop can't reach every reset and clock-gate enable across the die within
  // a cycle; the partitions register rst_n at their ports in the same way. keep stops synthesis from
  // merging the copies.
  (* keep *)
  always_ff @(posedge core_clk) begin
    steer_rst_n <= rst_n;
    flag_rst_n <= rst_n;
    retire_rst_n <= rst_n;
    iw_rst_n <= rst_n;
    go_rst_n <= rst_n;
    snoop_rst_n <= rst_n;
    response_rst_n <= rst_n;
    regs_rst_n <= rst_n;
    seen_rst_n <= rst_n;
  end

  // scan chains of the top itself are stitched in the flow
  assign scan_out[1:0] = 2'b00;

  // epoch engine
  epoch_engine u_epoch (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2]),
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

  // line slices
  line_slice u_slice0 (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4]),
    .wr_valid  (slice_wr_valid[0]),
    .wr_addr   (slice_wr_addr[0]),
    .wr_domain (slice_wr_domain[0]),
    .wr_epoch  (slice_wr_epoch[0]),
    .wr_flag   (slice_wr_flag[0]),
    .wr_credit (slice_wr_credit[0]),
    .rt_valid  (slice_rt_valid[0]),
    .rt_ready  (slice_rt_ready[0]),
    .rt_domain (slice_rt_domain[0]),
    .rt_epoch  (slice_rt_epoch[0]),
    .iw_valid  (slice_iw_valid[0]),
    .iw_ready  (slice_iw_ready[0]),
    .iw_addr   (slice_iw_addr[0]),
    .iw_tag    (slice_iw_tag[0]),
    .iw_flag   (slice_iw_flag[0]),
    .go_valid  (slice_go_valid[0]),
    .go_tag    (slice_go_tag),
    .go_credit (slice_go_credit[0]),
    .sn_valid  (slice_sn_valid[0]),
    .sn_addr   (slice_sn_addr),
    .sn_id     (slice_sn_id),
    .sr_valid  (slice_sr_valid[0]),
    .sr_ready  (slice_sr_ready[0]),
    .sr_id     (slice_sr_id[0]),
    .sq_valid  (slice_sq_valid[0]),
    .sq_ready  (slice_sq_ready[0]),
    .sq_id     (slice_sq_id[0]),
    .sq_hit    (slice_sq_hit[0]),
    .err_go    (slice_err_go[0]),
    .occupancy (slice_occupancy[0])
  );

  line_slice u_slice1 (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:6]),
    .scan_out  (scan_out[7:6]),
    .wr_valid  (slice_wr_valid[1]),
    .wr_addr   (slice_wr_addr[1]),
    .wr_domain (slice_wr_domain[1]),
    .wr_epoch  (slice_wr_epoch[1]),
    .wr_flag   (slice_wr_flag[1]),
    .wr_credit (slice_wr_credit[1]),
    .rt_valid  (slice_rt_valid[1]),
    .rt_ready  (slice_rt_ready[1]),
    .rt_domain (slice_rt_domain[1]),
    .rt_epoch  (slice_rt_epoch[1]),
    .iw_valid  (slice_iw_valid[1]),
    .iw_ready  (slice_iw_ready[1]),
    .iw_addr   (slice_iw_addr[1]),
    .iw_tag    (slice_iw_tag[1]),
    .iw_flag   (slice_iw_flag[1]),
    .go_valid  (slice_go_valid[1]),
    .go_tag    (slice_go_tag),
    .go_credit (slice_go_credit[1]),
    .sn_valid  (slice_sn_valid[1]),
    .sn_addr   (slice_sn_addr),
    .sn_id     (slice_sn_id),
    .sr_valid  (slice_sr_valid[1]),
    .sr_ready  (slice_sr_ready[1]),
    .sr_id     (slice_sr_id[1]),
    .sq_valid  (slice_sq_valid[1]),
    .sq_ready  (slice_sq_ready[1]),
    .sq_id     (slice_sq_id[1]),
    .sq_hit    (slice_sq_hit[1]),
    .err_go    (slice_err_go[1]),
    .occupancy (slice_occupancy[1])
  );

  line_slice u_slice2 (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[9:8]),
    .scan_out  (scan_out[9:8]),
    .wr_valid  (slice_wr_valid[2]),
    .wr_addr   (slice_wr_addr[2]),
    .wr_domain (slice_wr_domain[2]),
    .wr_epoch  (slice_wr_epoch[2]),
    .wr_flag   (slice_wr_flag[2]),
    .wr_credit (slice_wr_credit[2]),
    .rt_valid  (slice_rt_valid[2]),
    .rt_ready  (slice_rt_ready[2]),
    .rt_domain (slice_rt_domain[2]),
    .rt_epoch  (slice_rt_epoch[2]),
    .iw_valid  (slice_iw_valid[2]),
    .iw_ready  (slice_iw_ready[2]),
    .iw_addr   (slice_iw_addr[2]),
    .iw_tag    (slice_iw_tag[2]),
    .iw_flag   (slice_iw_flag[2]),
    .go_valid  (slice_go_valid[2]),
    .go_tag    (slice_go_tag),
    .go_credit (slice_go_credit[2]),
    .sn_valid  (slice_sn_valid[2]),
    .sn_addr   (slice_sn_addr),
    .sn_id     (slice_sn_id),
    .sr_valid  (slice_sr_valid[2]),
    .sr_ready  (slice_sr_ready[2]),
    .sr_id     (slice_sr_id[2]),
    .sq_valid  (slice_sq_valid[2]),
    .sq_ready  (slice_sq_ready[2]),
    .sq_id     (slice_sq_id[2]),
    .sq_hit    (slice_sq_hit[2]),
    .err_go    (slice_err_go[2]),
    .occupancy (slice_occupancy[2])
  );

  line_slice u_slice3 (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:10]),
    .scan_out  (scan_out[11:10]),
    .wr_valid  (slice_wr_valid[3]),
    .wr_addr   (slice_wr_addr[3]),
    .wr_domain (slice_wr_domain[3]),
    .wr_epoch  (slice_wr_epoch[3]),
    .wr_flag   (slice_wr_flag[3]),
    .wr_credit (slice_wr_credit[3]),
    .rt_valid  (slice_rt_valid[3]),
    .rt_ready  (slice_rt_ready[3]),
    .rt_domain (slice_rt_domain[3]),
    .rt_epoch  (slice_rt_epoch[3]),
    .iw_valid  (slice_iw_valid[3]),
    .iw_ready  (slice_iw_ready[3]),
    .iw_addr   (slice_iw_addr[3]),
    .iw_tag    (slice_iw_tag[3]),
    .iw_flag   (slice_iw_flag[3]),
    .go_valid  (slice_go_valid[3]),
    .go_tag    (slice_go_tag),
    .go_credit (slice_go_credit[3]),
    .sn_valid  (slice_sn_valid[3]),
    .sn_addr   (slice_sn_addr),
    .sn_id     (slice_sn_id),
    .sr_valid  (slice_sr_valid[3]),
    .sr_ready  (slice_sr_ready[3]),
    .sr_id     (slice_sr_id[3]),
    .sq_valid  (slice_sq_valid[3]),
    .sq_ready  (slice_sq_ready[3]),
    .sq_id     (slice_sq_id[3]),
    .sq_hit    (slice_sq_hit[3]),
    .err_go    (slice_err_go[3]),
    .occupancy (slice_occupancy[3])
  );

  // west side: steering into the slices
  ftr_steer u_steer (
    .core_clk     (core_clk),
    .rst_n        (steer_rst_n),
    .scan_en      (scan_en),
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
    .wr_valid     (slice_wr_valid),
    .wr_addr      (slice_wr_addr),
    .wr_domain    (slice_wr_domain),
    .wr_epoch     (slice_wr_epoch),
    .wr_flag      (slice_wr_flag),
    .wr_credit    (slice_wr_credit),
    .flag_holding (flag_holding),
    .flag_domain  (flag_domain)
  );

  ftr_flag_order u_flag_order (
    .core_clk       (core_clk),
    .rst_n          (flag_rst_n),
    .entered        (slice_wr_flag),
    .entered_domain (slice_wr_domain),
    .issued         (flag_issued),
    .holding        (flag_holding),
    .held_domain    (flag_domain),
    .holding_any    (flag_inside)
  );

  ftr_retire_merge u_retire_merge (
    .core_clk        (core_clk),
    .rst_n           (retire_rst_n),
    .slice_rt_valid  (slice_rt_valid),
    .slice_rt_ready  (slice_rt_ready),
    .slice_rt_domain (slice_rt_domain),
    .slice_rt_epoch  (slice_rt_epoch),
    .rt_valid        (rt_valid),
    .rt_domain       (rt_domain),
    .rt_epoch        (rt_epoch)
  );

  // east side
  ftr_iw_merge u_iw_merge (
    .core_clk              (core_clk),
    .rst_n                 (iw_rst_n),
    .slice_iw_valid        (slice_iw_valid),
    .slice_iw_ready        (slice_iw_ready),
    .slice_iw_addr         (slice_iw_addr),
    .slice_iw_tag          (slice_iw_tag),
    .slice_iw_flag         (slice_iw_flag),
    .flag_issued           (flag_issued),
    .iw_valid              (iw_valid),
    .iw_addr               (iw_addr),
    .iw_tag                (iw_tag),
    .iw_flag               (iw_flag),
    .iw_credit             (iw_credit),
    .error_credit_overflow (error_credit_overflow)
  );

  ftr_go_path u_go_path (
    .core_clk        (core_clk),
    .rst_n           (go_rst_n),
    .go_valid        (go_valid),
    .go_ready        (go_ready),
    .go_tag          (go_tag),
    .slice_go_valid  (slice_go_valid),
    .slice_go_tag    (slice_go_tag),
    .slice_go_credit (slice_go_credit),
    .go_accepted     (go_accepted)
  );

  ftr_snoop_path u_snoop_path (
    .core_clk        (core_clk),
    .rst_n           (snoop_rst_n),
    .snp_valid       (snp_valid),
    .snp_addr        (snp_addr),
    .snp_id          (snp_id),
    .snp_credit      (snp_credit),
    .slice_sn_valid  (slice_sn_valid),
    .slice_sn_addr   (slice_sn_addr),
    .slice_sn_id     (slice_sn_id),
    .response_left   (response_left),
    .snoop_accepted  (snoop_accepted),
    .error_no_credit (error_no_credit)
  );

  ftr_response_merge u_response_merge (
    .core_clk       (core_clk),
    .rst_n          (response_rst_n),
    .slice_sr_valid (slice_sr_valid),
    .slice_sr_ready (slice_sr_ready),
    .slice_sr_id    (slice_sr_id),
    .slice_sq_valid (slice_sq_valid),
    .slice_sq_ready (slice_sq_ready),
    .slice_sq_id    (slice_sq_id),
    .slice_sq_hit   (slice_sq_hit),
    .sr_valid       (sr_valid),
    .sr_ready       (sr_ready),
    .sr_id          (sr_id),
    .sr_hit         (sr_hit),
    .response_left  (response_left),
    .hit_answered   (hit_answered)
  );

  // west handshakes seen for the counters, each signal straight into a flop
  always_ff @(posedge core_clk) begin
    if (!seen_rst_n) begin
      desc_valid_seen <= 1'b0;
      desc_ready_seen <= 1'b0;
      fc_valid_seen <= 1'b0;
      fc_ready_seen <= 1'b0;
    end else begin
      desc_valid_seen <= desc_valid;
      desc_ready_seen <= desc_ready;
      fc_valid_seen <= fc_valid;
      fc_ready_seen <= fc_ready;
    end
    desc_upper_seen <= desc_data[63:53];
  end

  // a descriptor that the engine drops is not counted
  assign desc_kept = desc_valid_seen && desc_ready_seen && desc_upper_seen[10:2] == '0 && desc_upper_seen[1:0] != 2'd3;

  // counter events: descriptors, writes, GOs, snoops, hits, fences
  assign count_event = {
    fc_valid_seen && fc_ready_seen,
    hit_answered,
    snoop_accepted,
    go_accepted,
    iw_valid,
    desc_kept
  };

  assign error_event = {
    err_desc_bits,
    err_desc_type,
    error_no_credit,
    error_credit_overflow,
    |slice_err_go
  };

  // register file and error outputs
  ftr_register_file u_register_file (
    .core_clk        (core_clk),
    .core_rst_n      (regs_rst_n),
    .hclk            (hclk),
    .hclk_rst_n      (hclk_rst_n),
    .hclk_core_rst_n (hclk_core_rst_n),
    .core_hclk_rst_n (core_hclk_rst_n),
    .scan_en         (scan_en),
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
    .occupancy       (slice_occupancy),
    .query_domain    (query_domain),
    .query_state     (query_state),
    .error_event     (error_event),
    .err_link        (err_link),
    .err_descriptor  (err_descriptor)
  );

endmodule
