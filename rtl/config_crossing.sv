module config_crossing #(
  parameter int               WIDTH = 16,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             source_clk,
  input  logic             source_reset,
  input  logic             source_clear,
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
  logic             busy;
  logic             load;
  logic [WIDTH-1:0] held_value;
  logic [3:0]       settle_count;
  logic             taking;

  // source side
  sync_cell u_sync_acknowledge (
    .clk     (source_clk),
    .data_in (acknowledge),
    .data_out(acknowledge_synced)
  );

  assign busy = request ^ acknowledge_synced;
  assign load = !source_reset && !busy;

  // A reset of the source holds the request and the held value, so that a transfer under way keeps its bits
  // until the destination has taken them. Only the chip reset clears the request, while the destination is in
  // reset and takes nothing.
  always_ff @(posedge source_clk) begin
    if (source_clear)
      request <= 1'b0;
    else if (load)
      request <= ~request;
  end

  always_ff @(posedge source_clk) begin
    if (load)
      held_value <= source_value;
  end

  // destination side
  sync_cell u_sync_request (
    .clk     (destination_clk),
    .data_in (request),
    .data_out(request_synced)
  );

  // The source sees this reset up to three of its cycles late and may take it for a chip reset then, which
  // drops a request that the destination has already answered. For 16 cycles after the release nothing is
  // taken, the acknowledge follows a falling request and holds against a rising one, so that a request cleared
  // that way is no transfer and one loaded in that time is taken after it.
  always_ff @(posedge destination_clk) begin
    if (destination_reset)
      settle_count <= 4'd15;
    else if (settle_count != 4'd0)
      settle_count <= settle_count - 4'd1;
  end

  assign taking = !destination_reset && settle_count == 4'd0;

  // during a reset the acknowledge follows the request, so transfers are dropped
  always_ff @(posedge destination_clk) begin
    if (destination_reset || taking)
      acknowledge <= request_synced;
    else
      acknowledge <= acknowledge & request_synced;
  end

  // a reset of the destination alone keeps the value and takes no transfer
  always_ff @(posedge destination_clk) begin
    if (destination_clear)
      destination_value <= RESET_VALUE;
    else if (taking && request_synced != acknowledge)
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
