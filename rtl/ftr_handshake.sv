module ftr_handshake (
  input  logic request_clk,
  input  logic request_rst_n,
  input  logic abort,
  input  logic start,
  output logic busy,
  output logic returned,
  input  logic respond_clk,
  input  logic respond_rst_n,
  output logic fire,
  input  logic finish
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  state_t state;
  logic   request;
  logic   acknowledge;
  logic   acknowledge_seen;
  logic   request_seen;
  logic   request_seen_last;

  // the synchronizers have no reset, so that after a reset of either side
  // they show the level that the other side really drives

  // request side
  sync_2ff u_acknowledge_sync (
    .clk   (request_clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // an abort drops the request at once, and a new one waits until the
  // acknowledge of the old one has fallen
  always_ff @(posedge request_clk) begin
    if (!request_rst_n || abort) begin
      state <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start && !acknowledge_seen) begin
            state <= REQUEST;
            request <= 1'b1;
          end
        end
        REQUEST: begin
          if (acknowledge_seen) begin
            state <= RELEASE;
            request <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign busy = (state != IDLE) || acknowledge_seen;
  assign returned = (state == REQUEST) && acknowledge_seen && !abort;

  // respond side
  sync_2ff u_request_sync (
    .clk   (respond_clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge respond_clk) begin
    if (!respond_rst_n) begin
      request_seen_last <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_seen_last <= request_seen;
      acknowledge <= request_seen && (acknowledge || finish);
    end
  end

  assign fire = request_seen && !request_seen_last;

endmodule
