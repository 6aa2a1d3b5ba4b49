module epoch_flag_queue
  import ftr_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 rst_n,
  input  logic                                 push_valid,
  input  logic [DOMAIN_W-1:0]                  push_domain,
  input  logic [EPOCH_W-1:0]                   push_epoch,
  input  logic [ADDR_W-1:0]                    push_addr,
  input  logic [1:0]                           push_slice,
  output logic                                 full,
  output logic [(1<<DOMAIN_W)-1:0]             held,
  output logic                                 releasing,
  input  logic [3:0]                           done,
  input  logic [(1<<DOMAIN_W)-1:0][EPOCH_W-1:0] head,
  output logic                                 fr_valid,
  output logic [1:0]                           fr_slice,
  output logic [ADDR_W-1:0]                    fr_addr,
  output logic [DOMAIN_W-1:0]                  fr_domain,
  output logic [EPOCH_W-1:0]                   fr_epoch
);

  localparam int DOMAINS = 1 << DOMAIN_W;
  localparam int ENTRIES = 64;
  localparam int ENTRY_W = 6;
  localparam int GROUPS = 8;
  localparam int GROUP_SIZE = DOMAINS / GROUPS;
  localparam int GROUP_W = 3;
  localparam int MEMBER_W = DOMAIN_W - GROUP_W;
  localparam int WORD_W = 2 + EPOCH_W + DOMAIN_W + ADDR_W;
  // each slice's release buffer in the top holds two flags
  localparam int RELEASE_CREDITS = 2;
  localparam int RELEASE_CREDIT_W = 2;

  // per-domain lists
  logic [DOMAINS-1:0]               list_valid;
  logic [DOMAINS-1:0][ENTRY_W-1:0]  list_head;
  logic [DOMAINS-1:0][ENTRY_W-1:0]  list_tail;
  logic [DOMAINS-1:0][EPOCH_W-1:0]  list_epoch;
  logic [DOMAINS-1:0][1:0]          list_slice;

  // per-entry links, each with the epoch of the entry it points to
  logic [ENTRIES-1:0]               link_valid;
  logic [ENTRIES-1:0][ENTRY_W-1:0]  link;
  logic [ENTRIES-1:0][EPOCH_W-1:0]  link_epoch;
  logic [ENTRIES-1:0][1:0]          link_slice;
  logic [ENTRIES-1:0]               free;

  logic                             stage_valid;
  logic [DOMAIN_W-1:0]              stage_domain;
  logic [EPOCH_W-1:0]               stage_epoch;
  logic [ADDR_W-1:0]                stage_addr;
  logic [1:0]                       stage_slice;
  logic [ENTRY_W:0]                 occupied;
  logic [ENTRY_W:0]                 occupied_next;
  logic [ENTRY_W-1:0]               alloc_entry;
  logic [ENTRY_W-1:0]               alloc_next;
  logic                             push_append;
  logic [ENTRY_W-1:0]               push_tail;

  logic [GROUPS-1:0]                pick_valid;
  logic [GROUPS-1:0][MEMBER_W-1:0]  pick_member;
  logic [GROUPS-1:0][ENTRY_W-1:0]   pick_entry;
  logic [GROUPS-1:0][1:0]           pick_slice;
  logic [GROUPS-1:0]                pick_ready;
  logic [GROUPS-1:0]                pick_taken;
  logic                             final_valid;
  logic [GROUP_W-1:0]               final_group;
  logic                             consume;

  logic                             grant_valid;
  logic [DOMAIN_W-1:0]              grant_domain;
  logic [ENTRY_W-1:0]               grant_entry;
  logic [ENTRIES-1:0]               grant_select;
  logic                             pop;
  logic                             pop_next_valid;
  logic [ENTRY_W-1:0]               pop_next_entry;
  logic [EPOCH_W-1:0]               pop_next_epoch;
  logic [1:0]                       pop_next_slice;

  logic [3:0][RELEASE_CREDIT_W-1:0] credit;
  logic [3:0][RELEASE_CREDIT_W-1:0] credit_next;
  logic [3:0]                       credit_ok;

  logic                             read_valid;
  logic [63:0]                      read_data;
  logic [3:0]                       released;
  logic [3:0]                       released_next;

  // push stage
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= push_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    stage_domain <= push_domain;
    stage_epoch <= push_epoch;
    stage_addr <= push_addr;
    stage_slice <= push_slice;
  end

  // entries in lists plus the staged push
  assign occupied_next = occupied + (ENTRY_W+1)'(push_valid) - (ENTRY_W+1)'(pop);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      occupied <= '0;
      full <= 1'b0;
    end else begin
      occupied <= occupied_next;
      full <= !pop && (occupied == (ENTRY_W+1)'(ENTRIES) || (occupied == (ENTRY_W+1)'(ENTRIES - 1) && push_valid));
    end
  end

  // next free entry, registered ahead of its use, found in groups of eight
  logic [ENTRIES-1:0]     alloc_free;
  logic [7:0]             alloc_group_any;
  logic [7:0][2:0]        alloc_group_first;
  logic [2:0]             alloc_group;

  always_comb begin
    alloc_free = free;
    if (stage_valid) begin
      alloc_free[alloc_entry] = 1'b0;
    end
    alloc_group = '0;
    for (int g = 7; g >= 0; g--) begin
      alloc_group_any[g] = |alloc_free[g*8 +: 8];
      alloc_group_first[g] = '0;
      for (int i = 7; i >= 0; i--) begin
        if (alloc_free[g*8+i]) begin
          alloc_group_first[g] = 3'(i);
        end
      end
      if (alloc_group_any[g]) begin
        alloc_group = 3'(g);
      end
    end
    alloc_next = {alloc_group, alloc_group_first[alloc_group]};
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      alloc_entry <= '0;
    end else begin
      alloc_entry <= alloc_next;
    end
  end

  assign push_append = stage_valid && list_valid[stage_domain];

  // domains with a flag in a list or in the push stage
  always_comb begin
    for (int d = 0; d < DOMAINS; d++) begin
      held[d] = list_valid[d] || (stage_valid && stage_domain == DOMAIN_W'(d));
    end
  end

  // flags popped and not yet in a slice: read stage, release output and the top's buffers
  assign released_next = released + 4'(pop) - 4'(|done);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      released <= '0;
      releasing <= 1'b0;
    end else begin
      released <= released_next;
      releasing <= released_next != '0;
    end
  end
  assign push_tail = list_tail[stage_domain];

  // entry store
  regfile_64x64 u_flags (
    .clk   (core_clk),
    .ren   (pop),
    .raddr (grant_entry),
    .rdata (read_data),
    .wen   (stage_valid),
    .waddr (alloc_entry),
    .wdata (64'({stage_slice, stage_epoch, stage_domain, stage_addr})),
    .wmask ({64{1'b1}})
  );

  // release credits, one for each entry of a slice's release buffer in the top. A flag takes its
  // slice's credit when the final pick takes it and gives it back with the top's done for that slice,
  // so every popped flag finds room in the top and a domain whose first flag is for a slice with no
  // credit is passed over, while the flags of other slices go on
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      credit_next[s] = credit[s] + RELEASE_CREDIT_W'(done[s]) -
                       RELEASE_CREDIT_W'(consume && pick_slice[final_group] == 2'(s));
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n) begin
        credit[s] <= RELEASE_CREDIT_W'(RELEASE_CREDITS);
        credit_ok[s] <= 1'b1;
      end else begin
        credit[s] <= credit_next[s];
        credit_ok[s] <= credit_next[s] != '0;
      end
    end
  end

  // release pick in groups of domains
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [GROUP_SIZE-1:0] request;
    logic                  load;
    logic                  group_valid;
    logic [MEMBER_W-1:0]   group_index;
    logic [DOMAIN_W-1:0]   group_domain;

    // a domain stays out while its pop is pending, because its list is stale until then, and while
    // its first flag's slice has no release credit
    for (genvar i = 0; i < GROUP_SIZE; i++) begin : g_request
      assign request[i] = list_valid[g*GROUP_SIZE+i] &&
                          list_epoch[g*GROUP_SIZE+i] == head[g*GROUP_SIZE+i] &&
                          credit_ok[list_slice[g*GROUP_SIZE+i]] &&
                          !(grant_valid && grant_domain == DOMAIN_W'(g*GROUP_SIZE+i));
    end

    // a group picks again only after its pick was taken, or once its pick's slice has no credit,
    // to keep the final choice off this path. The turn passes only with a taken pick, so a domain
    // whose pick is dropped keeps its place in the rotation
    assign pick_ready[g] = pick_valid[g] && credit_ok[pick_slice[g]];
    assign load = !pick_ready[g];
    assign group_domain = {GROUP_W'(g), group_index};

    epoch_arbiter #(
      .WIDTH   (GROUP_SIZE),
      .INDEX_W (MEMBER_W)
    ) u_arbiter (
      .core_clk      (core_clk),
      .rst_n         (rst_n),
      .request       (request),
      .advance       (pick_taken[g]),
      .advance_index (pick_member[g]),
      .grant_valid   (group_valid),
      .grant_index   (group_index)
    );

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        pick_valid[g] <= 1'b0;
      end else if (load) begin
        pick_valid[g] <= group_valid;
      end else if (pick_taken[g]) begin
        pick_valid[g] <= 1'b0;
      end
    end

    always_ff @(posedge core_clk) begin
      if (load) begin
        pick_member[g] <= group_index;
        pick_entry[g] <= list_head[group_domain];
        pick_slice[g] <= list_slice[group_domain];
      end
    end
  end

  epoch_arbiter #(
    .WIDTH   (GROUPS),
    .INDEX_W (GROUP_W)
  ) u_final (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .request       (pick_ready),
    .advance       (consume),
    .advance_index (final_group),
    .grant_valid   (final_valid),
    .grant_index   (final_group)
  );

  // the release output never waits, since every popped flag has a credit, so a grant pops at once
  assign consume = final_valid;

  always_comb begin
    pick_taken = '0;
    pick_taken[final_group] = consume;
  end

  // grant register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= final_valid;
    end
  end

  // the one-hot copy selects the link of the popped entry
  always_ff @(posedge core_clk) begin
    if (final_valid) begin
      grant_domain <= {final_group, pick_member[final_group]};
      grant_entry <= pick_entry[final_group];
      for (int e = 0; e < ENTRIES; e++) begin
        grant_select[e] <= pick_entry[final_group] == ENTRY_W'(e);
      end
    end
  end

  // pop reads the entry and unlinks it
  assign pop = grant_valid;
  always_comb begin
    pop_next_valid = 1'b0;
    pop_next_entry = '0;
    pop_next_epoch = '0;
    pop_next_slice = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      pop_next_valid = pop_next_valid | (grant_select[e] & link_valid[e]);
      pop_next_entry = pop_next_entry | ({ENTRY_W{grant_select[e]}} & link[e]);
      pop_next_epoch = pop_next_epoch | ({EPOCH_W{grant_select[e]}} & link_epoch[e]);
      pop_next_slice = pop_next_slice | ({2{grant_select[e]}} & link_slice[e]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      list_valid <= '0;
      free <= '1;
    end else begin
      for (int d = 0; d < DOMAINS; d++) begin
        if (stage_valid && stage_domain == DOMAIN_W'(d)) begin
          list_valid[d] <= 1'b1;
        end else if (pop && grant_domain == DOMAIN_W'(d) && !pop_next_valid) begin
          list_valid[d] <= 1'b0;
        end
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (pop && grant_select[e]) begin
          free[e] <= 1'b1;
        end else if (stage_valid && alloc_entry == ENTRY_W'(e)) begin
          free[e] <= 1'b0;
        end
      end
    end
  end

  // a push and the pop of the last entry of one domain meet here
  always_ff @(posedge core_clk) begin
    for (int d = 0; d < DOMAINS; d++) begin
      if (pop && grant_domain == DOMAIN_W'(d) && pop_next_valid) begin
        list_head[d] <= pop_next_entry;
        list_epoch[d] <= pop_next_epoch;
        list_slice[d] <= pop_next_slice;
      end else if (stage_valid && stage_domain == DOMAIN_W'(d) &&
                   (!list_valid[d] || (pop && grant_domain == DOMAIN_W'(d)))) begin
        list_head[d] <= alloc_entry;
        list_epoch[d] <= stage_epoch;
        list_slice[d] <= stage_slice;
      end
      if (stage_valid && stage_domain == DOMAIN_W'(d)) begin
        list_tail[d] <= alloc_entry;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (stage_valid && alloc_entry == ENTRY_W'(e)) begin
        link_valid[e] <= 1'b0;
      end else if (push_append && push_tail == ENTRY_W'(e)) begin
        link_valid[e] <= 1'b1;
        link[e] <= alloc_entry;
        link_epoch[e] <= stage_epoch;
        link_slice[e] <= stage_slice;
      end
    end
  end

  // read stage and release output
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      fr_valid <= 1'b0;
    end else begin
      read_valid <= pop;
      fr_valid <= read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_valid) begin
      {fr_slice, fr_epoch, fr_domain, fr_addr} <= read_data[WORD_W-1:0];
    end
  end

endmodule
