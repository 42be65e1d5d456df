module flush_handshake (
  input  logic clk,
  input  logic reset,
  input  logic remote_reset,
  input  logic remote_request,
  input  logic remote_acknowledge,
  output logic request,
  output logic acknowledge,
  output logic stopped,
  output logic clear
);

  // request is state bit 0, so it leaves a register
  typedef enum logic [1:0] {
    IDLE    = 2'b00,
    REQUEST = 2'b01,
    HOLD    = 2'b11,
    RELEASE = 2'b10
  } state_t;

  state_t     state;
  logic       pending;
  logic [1:0] hold_count;
  logic       remote_reset_synced;
  logic       remote_request_synced;
  logic       remote_acknowledge_synced;
  logic       joint_reset_seen;
  logic       joint_reset;

  sync_cell u_sync_reset (
    .clk     (clk),
    .data_in (remote_reset),
    .data_out(remote_reset_synced)
  );

  sync_cell u_sync_request (
    .clk     (clk),
    .data_in (remote_request),
    .data_out(remote_request_synced)
  );

  sync_cell u_sync_acknowledge (
    .clk     (clk),
    .data_in (remote_acknowledge),
    .data_out(remote_acknowledge_synced)
  );

  // Both sides in reset clear their own pointers at once and need no flush. Once seen, this lasts
  // until the own reset ends, so a remote reset that ends first does not restart a flush here.
  assign joint_reset = reset && (remote_reset_synced || joint_reset_seen);

  always_ff @(posedge clk) begin
    joint_reset_seen <= joint_reset;
  end

  // an own reset stops the other side before the own pointer is cleared
  always_ff @(posedge clk) begin
    if (joint_reset)
      pending <= 1'b0;
    else if (reset)
      pending <= 1'b1;
    else if (state == HOLD && hold_count == 2'd3)
      pending <= 1'b0;
  end

  // in RELEASE the port stays closed and a new request waits until the acknowledge has fallen
  // a reset alone in IDLE leads there too
  always_ff @(posedge clk) begin
    if (joint_reset) begin
      state <= IDLE;
    end
    else if (!reset || state != IDLE) begin
      case (state)
        IDLE: begin
          if (pending)
            state <= REQUEST;
        end
        REQUEST: begin
          if (remote_acknowledge_synced)
            state <= HOLD;
        end
        HOLD: begin
          if (!reset && hold_count == 2'd3)
            state <= RELEASE;
        end
        default: begin
          if (!remote_acknowledge_synced)
            state <= reset || pending ? REQUEST : IDLE;
        end
      endcase
    end
    else begin
      state <= RELEASE;
    end
  end

  // the other side sees the cleared pointer settle before the request falls
  always_ff @(posedge clk) begin
    if (reset || state != HOLD)
      hold_count <= 2'd0;
    else if (hold_count != 2'd3)
      hold_count <= hold_count + 2'd1;
  end

  // a remote reset clears the own pointer no later than the acknowledge rises
  always_ff @(posedge clk) begin
    acknowledge <= remote_request_synced;
  end

  assign request = state[0];
  // a remote reset closes the port and holds the pointer cleared like a flush request, so that a side whose
  // reset ends first stays stopped and no side samples a pointer that a stale joint reset clears
  assign clear = state == HOLD || remote_request_synced || remote_reset_synced || joint_reset;
  assign stopped = reset || pending || state != IDLE || remote_request_synced || remote_reset_synced || acknowledge;

endmodule
