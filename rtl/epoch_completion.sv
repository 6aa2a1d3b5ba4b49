module epoch_completion
  import ftr_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 rst_n,
  input  logic                                 port_rst_n,
  input  logic [(1<<DOMAIN_W)-1:0][EPOCH_W-1:0] due,
  input  logic [(1<<DOMAIN_W)-1:0][EPOCH_W-1:0] head,
  output logic                                 report_valid,
  output logic [DOMAIN_W-1:0]                  report_domain,
  output logic                                 fc_valid,
  input  logic                                 fc_ready,
  output logic [DOMAIN_W-1:0]                  fc_domain,
  output logic [EPOCH_W-1:0]                   fc_epoch
);

  localparam int DOMAINS = 1 << DOMAIN_W;
  localparam int GROUPS = 8;
  localparam int GROUP_SIZE = DOMAINS / GROUPS;
  localparam int GROUP_W = 3;
  localparam int MEMBER_W = DOMAIN_W - GROUP_W;

  logic [GROUPS-1:0]                pick_valid;
  logic [GROUPS-1:0][MEMBER_W-1:0]  pick_member;
  logic [GROUPS-1:0][EPOCH_W-1:0]   pick_epoch;
  logic [GROUPS-1:0]                pick_taken;
  logic                             take_valid;
  logic [DOMAIN_W-1:0]              take_domain;
  logic                             final_valid;
  logic [GROUP_W-1:0]               final_group;
  logic                             fc_skid_valid;
  logic [DOMAIN_W-1:0]              fc_skid_domain;
  logic [EPOCH_W-1:0]               fc_skid_epoch;
  logic                             fc_take;

  // group stage, one pick a group
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [GROUP_SIZE-1:0] request;
    logic                  load;
    logic                  grant_valid;
    logic [MEMBER_W-1:0]   grant_index;
    logic [DOMAIN_W-1:0]   grant_domain;

    // the domain taken last cycle still shows its old count
    for (genvar i = 0; i < GROUP_SIZE; i++) begin : g_request
      assign request[i] = (due[g*GROUP_SIZE+i] != '0) &&
                          !(report_valid && report_domain == DOMAIN_W'(g*GROUP_SIZE+i));
    end

    // a group picks again only after its pick was taken, to keep the final choice off this path
    assign load = !pick_valid[g];
    assign grant_domain = {GROUP_W'(g), grant_index};

    epoch_arbiter #(
      .WIDTH   (GROUP_SIZE),
      .INDEX_W (MEMBER_W)
    ) u_arbiter (
      .core_clk      (core_clk),
      .rst_n         (rst_n),
      .request       (request),
      .advance       (load && grant_valid),
      .advance_index (grant_index),
      .grant_valid   (grant_valid),
      .grant_index   (grant_index)
    );

    // head less due stays fixed until the report
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        pick_valid[g] <= 1'b0;
      end else if (load) begin
        pick_valid[g] <= grant_valid;
      end else if (pick_taken[g]) begin
        pick_valid[g] <= 1'b0;
      end
    end

    always_ff @(posedge core_clk) begin
      if (load) begin
        pick_member[g] <= grant_index;
        pick_epoch[g] <= head[grant_domain] - due[grant_domain];
      end
    end
  end

  // final stage over the groups
  epoch_arbiter #(
    .WIDTH   (GROUPS),
    .INDEX_W (GROUP_W)
  ) u_final (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .request       (pick_valid),
    .advance       (take_valid),
    .advance_index (final_group),
    .grant_valid   (final_valid),
    .grant_index   (final_group)
  );

  assign take_valid = final_valid && !fc_skid_valid;
  assign take_domain = {final_group, pick_member[final_group]};

  always_comb begin
    pick_taken = '0;
    pick_taken[final_group] = take_valid;
  end

  // the count is lowered a cycle after the take
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= take_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    report_domain <= take_domain;
  end

  // fence completion output and skid
  assign fc_take = fc_valid && fc_ready;

  // the port register takes the partition's reset input directly, so that it drops in the first
  // cycle of a reset
  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      fc_valid <= 1'b0;
      fc_skid_valid <= 1'b0;
    end else if (!fc_valid || fc_take) begin
      fc_valid <= fc_skid_valid || take_valid;
      fc_skid_valid <= 1'b0;
    end else if (take_valid) begin
      fc_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!fc_valid || fc_take) begin
      fc_domain <= fc_skid_valid ? fc_skid_domain : take_domain;
      fc_epoch <= fc_skid_valid ? fc_skid_epoch : pick_epoch[final_group];
    end
    if (!fc_skid_valid) begin
      fc_skid_domain <= take_domain;
      fc_skid_epoch <= pick_epoch[final_group];
    end
  end

endmodule
