module event_counters #(
  parameter int COUNTERS = 7
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   reset,
  input  logic                   initialize,
  input  logic [COUNTERS-1:0]    events,
  input  logic                   request,
  output logic                   acknowledge,
  output logic [32*COUNTERS-1:0] snapshot
);

  logic [31:0] count [COUNTERS];
  logic        request_synced;
  logic        snapshot_clk;
  logic [3:0]  settle_count;
  logic        settling;

  // the gate opens for the reset too, since the count is cleared synchronously
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        count_clk;
    logic [31:0] value;

    clock_gate u_count_gate (
      .clk        (clk),
      .enable     (reset | events[i]),
      .test_enable(scan_en),
      .gated_clk  (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (reset)
        value <= 32'd0;
      else
        value <= value + 32'd1;
    end

    assign count[i] = value;
  end

  // a snapshot is taken at every request toggle, also during a reset of the domain
  // the acknowledge starts from zero only at a chip reset
  sync_cell u_sync_request (
    .clk     (clk),
    .data_in (request),
    .data_out(request_synced)
  );

  // The fabric side may still be copying the snapshot that an earlier acknowledge offered when the chip reset
  // pulls the acknowledge low, so the acknowledge holds and no snapshot is taken until 16 cycles after the chip
  // reset.
  always_ff @(posedge clk) begin
    if (initialize)
      settle_count <= 4'd15;
    else if (settle_count != 4'd0)
      settle_count <= settle_count - 4'd1;
  end

  assign settling = initialize || settle_count != 4'd0;

  always_ff @(posedge clk) begin
    if (initialize)
      acknowledge <= 1'b0;
    else if (!settling)
      acknowledge <= request_synced;
  end

  clock_gate u_snapshot_gate (
    .clk        (clk),
    .enable     (request_synced != acknowledge && !settling),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clk)
  );

  for (genvar i = 0; i < COUNTERS; i++) begin : g_snapshot
    always_ff @(posedge snapshot_clk) begin
      snapshot[32*i +: 32] <= count[i];
    end
  end

  // snapshot checks
  // The checks start once the reset has lasted three cycles. The fabric toggles its request only as it copies
  // the snapshot, so a new snapshot may be taken only in the cycle after request_synced has toggled, or in the
  // first cycle after the chip reset's settling time, which leaves a request standing against the cleared
  // acknowledge.
  logic [1:0] counter_reset_cycles = 2'd0;
  logic       counter_checking;

  always_ff @(posedge clk) begin
    if (!counter_checking)
      counter_reset_cycles <= reset ? counter_reset_cycles + 2'd1 : 2'd0;
  end

  assign counter_checking = counter_reset_cycles == 2'd3;

  snapshot_until_copied: assert property (@(posedge clk) $past(counter_checking) !== 1'b1
    || !$past(request_synced != acknowledge) || $past(request_synced) != $past(request_synced, 2)
    || ($past(settling, 2) && !$past(settling)) || snapshot === $past(snapshot));

endmodule
