module event_counters #(
  parameter int COUNTERS = 7
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   initialize,
  input  logic [COUNTERS-1:0]    events,
  input  logic                   request,
  output logic                   acknowledge,
  output logic [32*COUNTERS-1:0] snapshot
);

  logic [31:0] count [COUNTERS];
  logic        request_synced;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (reset)
        count[i] <= 32'd0;
      else if (events[i])
        count[i] <= count[i] + 32'd1;
    end
  end

  // a snapshot is taken at every request toggle, also during a reset of the domain
  // the acknowledge starts from zero only at a chip reset
  sync_cell u_sync_request (
    .clk     (clk),
    .data_in (request),
    .data_out(request_synced)
  );

  always_ff @(posedge clk) begin
    if (initialize)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_synced;
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_snapshot
    always_ff @(posedge clk) begin
      if (request_synced != acknowledge)
        snapshot[32*i +: 32] <= count[i];
    end
  end

endmodule
