module config_crossing #(
  parameter int               WIDTH = 16,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             source_clk,
  input  logic             source_reset,
  input  logic [WIDTH-1:0] source_value,
  input  logic             destination_clk,
  input  logic             destination_reset,
  input  logic             destination_clear,
  output logic [WIDTH-1:0] destination_value
);

  logic             request;
  logic             acknowledge;
  logic             request_synced;
  logic             acknowledge_synced;
  logic [WIDTH-1:0] held_value;

  // source side
  sync_cell u_sync_acknowledge (
    .clk     (source_clk),
    .data_in (acknowledge),
    .data_out(acknowledge_synced)
  );

  always_ff @(posedge source_clk) begin
    if (source_reset) begin
      request    <= 1'b0;
      held_value <= RESET_VALUE;
    end
    else if (acknowledge_synced == request) begin
      request    <= ~request;
      held_value <= source_value;
    end
  end

  // destination side
  sync_cell u_sync_request (
    .clk     (destination_clk),
    .data_in (request),
    .data_out(request_synced)
  );

  always_ff @(posedge destination_clk) begin
    if (destination_reset)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_synced;
  end

  // a reset of the destination alone keeps the value
  always_ff @(posedge destination_clk) begin
    if (destination_clear)
      destination_value <= RESET_VALUE;
    else if (request_synced != acknowledge)
      destination_value <= held_value;
  end

endmodule
