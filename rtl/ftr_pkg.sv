package ftr_pkg;

  // sizes
  localparam int SNOOP_QUEUE_DEPTH = 8;
  localparam int ADDR_W = 46;
  localparam int DOMAIN_W = 7;
  localparam int EPOCH_W = 2;
  localparam int SNOOP_ID_W = 8;
  localparam int TAG_W = 12;
  localparam int SLICE_TAG_W = 10;

  // credits and limits
  localparam int WR_CREDITS = 4;
  localparam int GO_CREDITS = 4;
  localparam int IW_CREDIT_MAX = 32;
  localparam int FLAG_AGE_LIMIT = 32;

  // descriptor types
  localparam logic [1:0] TYPE_PLAIN = 2'd0;
  localparam logic [1:0] TYPE_FLAG = 2'd1;
  localparam logic [1:0] TYPE_FENCE = 2'd2;

  // address hash
  function automatic logic [9:0] fold(input logic [ADDR_W-1:0] addr);
    fold = addr[9:0] ^ addr[19:10] ^ addr[29:20] ^ addr[39:30] ^ {4'b0, addr[45:40]};
  endfunction

  // slice and bank come from the lowest fold bits, so that consecutive lines
  // rotate over all four slices and both banks of each slice
  function automatic logic [1:0] addr_slice(input logic [ADDR_W-1:0] addr);
    logic [9:0] folded;
    folded = fold(addr);
    addr_slice = folded[1:0];
  endfunction

  function automatic logic [7:0] addr_set(input logic [ADDR_W-1:0] addr);
    logic [9:0] folded;
    folded = fold(addr);
    addr_set = {folded[2], folded[9:3]};
  endfunction

endpackage
