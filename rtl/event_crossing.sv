module event_crossing (
  input  logic       source_clk,
  input  logic       source_reset,
  input  logic       source_valid,
  input  logic [1:0] source_kind,
  input  logic       source_carrier,
  input  logic [8:0] source_symbol,
  output logic       source_ready,
  input  logic       destination_clk,
  output logic       ev_close,
  output logic       ev_carrier,
  output logic [8:0] ev_symbol,
  output logic       ev_frame_start,
  output logic       ev_frame_cut,
  output logic       ev_dfe_reset
);

  localparam logic [2:0] KIND_NONE = 3'd0;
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
  logic       capture;

  // one event in flight, and the first one after a reset reports the reset
  sync_cell u_sync_acknowledge (
    .clk     (source_clk),
    .data_in (acknowledge),
    .data_out(acknowledge_synced)
  );

  assign busy = request ^ acknowledge_synced;
  assign source_ready = ~busy & ~reset_pending & ~source_reset;

  // a reset may toggle the request, which then carries KIND_NONE
  always_ff @(posedge source_clk) begin
    if (source_reset) begin
      request       <= 1'b0;
      reset_pending <= 1'b1;
      held_kind     <= KIND_NONE;
    end
    else if (!busy && reset_pending) begin
      request       <= ~request;
      reset_pending <= 1'b0;
      held_kind     <= KIND_DFE_RESET;
    end
    else if (source_ready && source_valid) begin
      request   <= ~request;
      held_kind <= {1'b0, source_kind};
    end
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

  assign capture = request_synced ^ acknowledge;

  always_ff @(posedge destination_clk) begin
    acknowledge <= request_synced;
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
