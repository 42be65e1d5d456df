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

  // held value checks
  // Each side checks once its reset has lasted three cycles, since the start state and the first outputs of
  // its reset synchroniser are arbitrary.
  logic [1:0] source_reset_cycles = 2'd0;
  logic       source_checking;

  always_ff @(posedge source_clk) begin
    if (!source_checking)
      source_reset_cycles <= source_reset ? source_reset_cycles + 2'd1 : 2'd0;
  end

  assign source_checking = source_reset_cycles == 2'd3;

  logic [1:0] destination_reset_cycles = 2'd0;
  logic       destination_checking;

  always_ff @(posedge destination_clk) begin
    if (!destination_checking)
      destination_reset_cycles <= destination_reset ? destination_reset_cycles + 2'd1 : 2'd0;
  end

  assign destination_checking = destination_reset_cycles == 2'd3;

  // The source keeps the value until the acknowledge is back. A destination capture must see the value
  // unchanged since its previous cycle, which a forced acknowledge can break.
  held_until_acknowledged: assert property (@(posedge source_clk) $past(source_checking) !== 1'b1
    || !$past(request != acknowledge_synced) || held_value === $past(held_value));
  held_at_capture: assert property (@(posedge destination_clk) $past(destination_checking) !== 1'b1 || source_checking !== 1'b1
    || destination_clear || request_synced == acknowledge || held_value === $past(held_value));

endmodule
