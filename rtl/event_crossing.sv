module event_crossing (
  input  logic       source_clk,
  input  logic       source_reset,
  input  logic       source_clear,
  input  logic       source_valid,
  input  logic [1:0] source_kind,
  input  logic       source_carrier,
  input  logic [8:0] source_symbol,
  output logic       source_ready,
  input  logic       destination_clk,
  input  logic       destination_reset,
  output logic       ev_close,
  output logic       ev_carrier,
  output logic [8:0] ev_symbol,
  output logic       ev_frame_start,
  output logic       ev_frame_cut,
  output logic       ev_dfe_reset
);

  localparam logic [2:0] KIND_DFE_RESET = 3'd4;

  logic       request;
  logic       acknowledge;
  logic       request_synced;
  logic       acknowledge_synced;
  logic       reset_pending;
  logic [2:0] held_kind;
  logic       held_carrier;
  logic [8:0] held_symbol;
  logic       busy;
  logic       load;
  logic [3:0] settle_count;
  logic       capture;

  // one event in flight, and the first one after a reset reports the reset
  sync_cell u_sync_acknowledge (
    .clk     (source_clk),
    .data_in (acknowledge),
    .data_out(acknowledge_synced)
  );

  assign busy = request ^ acknowledge_synced;
  assign source_ready = ~busy & ~reset_pending & ~source_reset;

  // A reset of the source holds the request and the held event, so that an event under way is taken as it was
  // sent. Only a joint reset with the core clears the request, while the core is in reset and takes nothing.
  assign load = !source_reset && !busy && (reset_pending || source_valid);

  always_ff @(posedge source_clk) begin
    if (source_clear)
      request <= 1'b0;
    else if (load)
      request <= ~request;
  end

  always_ff @(posedge source_clk) begin
    if (source_reset)
      reset_pending <= 1'b1;
    else if (load)
      reset_pending <= 1'b0;
  end

  always_ff @(posedge source_clk) begin
    if (load)
      held_kind <= reset_pending ? KIND_DFE_RESET : {1'b0, source_kind};
  end

  always_ff @(posedge source_clk) begin
    if (source_ready && source_valid) begin
      held_carrier <= source_carrier;
      held_symbol  <= source_symbol;
    end
  end

  // destination side
  sync_cell u_sync_request (
    .clk     (destination_clk),
    .data_in (request),
    .data_out(request_synced)
  );

  // The DFE side sees a core reset up to three of its cycles late and may take it for a joint reset then, which
  // drops a request that the core has already answered. For 16 cycles after the release no event is taken, the
  // acknowledge follows a falling request and holds against a rising one, so that a request cleared that way
  // repeats no event and the DFE reset's own event, which follows a joint reset, is taken after them.
  always_ff @(posedge destination_clk) begin
    if (destination_reset)
      settle_count <= 4'd15;
    else if (settle_count != 4'd0)
      settle_count <= settle_count - 4'd1;
  end

  assign capture = (request_synced ^ acknowledge) & ~destination_reset & (settle_count == 4'd0);

  // during a core reset the acknowledge follows the request, so events are dropped
  always_ff @(posedge destination_clk) begin
    if (destination_reset || settle_count == 4'd0)
      acknowledge <= request_synced;
    else
      acknowledge <= acknowledge & request_synced;
  end

  always_ff @(posedge destination_clk) begin
    ev_close       <= capture && held_kind == {1'b0, 2'd1};
    ev_frame_start <= capture && held_kind == {1'b0, 2'd2};
    ev_frame_cut   <= capture && held_kind == {1'b0, 2'd3};
    ev_dfe_reset   <= capture && held_kind == KIND_DFE_RESET;
  end

  always_ff @(posedge destination_clk) begin
    if (capture) begin
      ev_carrier <= held_carrier;
      ev_symbol  <= held_symbol;
    end
  end

  // held event checks
  // both checks start once the source reset has lasted three cycles
  logic [1:0] source_reset_cycles = 2'd0;
  logic       source_checking;

  always_ff @(posedge source_clk) begin
    if (!source_checking)
      source_reset_cycles <= source_reset ? source_reset_cycles + 2'd1 : 2'd0;
  end

  assign source_checking = source_reset_cycles == 2'd3;

  held_until_acknowledged: assert property (@(posedge source_clk) $past(source_checking) !== 1'b1 || !$past(busy)
    || {held_kind, held_carrier, held_symbol} === $past({held_kind, held_carrier, held_symbol}));
  held_at_capture: assert property (@(posedge destination_clk) $past(source_checking) !== 1'b1 || !capture
    || {held_kind, held_carrier, held_symbol} === $past({held_kind, held_carrier, held_symbol}));

endmodule
