module symbol_timer (
  input  logic        clk,
  input  logic        reset,
  input  logic        frame_pulse,
  input  logic [14:0] close_lead,
  output logic        event_valid,
  output logic [1:0]  event_kind,
  output logic        event_carrier,
  output logic [8:0]  event_symbol,
  input  logic        event_ready,
  output logic        locked
);

  localparam logic [23:0] FRAME_CYCLES = 24'd9830400;
  localparam logic [1:0]  KIND_CLOSE = 2'd1;
  localparam logic [1:0]  KIND_FRAME_START = 2'd2;
  localparam logic [1:0]  KIND_FRAME_CUT = 2'd3;

  // per carrier, index 0 NR and 1 LTE
  localparam logic [8:0]  SYMBOLS_PER_FRAME [2] = '{9'd280, 9'd140};
  localparam logic [3:0]  SYMBOLS_PER_HALF  [2] = '{4'd14, 4'd7};
  localparam logic [23:0] FIRST_CYCLES      [2] = '{24'd35584, 24'd70656};
  localparam logic [23:0] SYMBOL_CYCLES     [2] = '{24'd35072, 24'd70144};

  logic        pulse;
  logic [23:0] count;
  logic [23:0] close_count;
  logic        wrap;
  logic        boundary;
  logic        restart;
  logic        cut_pending;
  logic        start_pending;
  logic [8:0]  symbol [2];
  logic [3:0]  index  [2];
  logic [23:0] start  [2];
  logic [1:0]  due;
  logic [1:0]  close_emit;
  logic        cut_emit;
  logic        start_emit;

  // frame pulse, registered at the pin
  always_ff @(posedge clk) begin
    if (reset)
      pulse <= 1'b0;
    else
      pulse <= frame_pulse;
  end

  // count is the cycle of the frame, and the pulse arrived in cycle 0
  assign boundary = pulse && locked && count == 24'd1;
  assign restart = pulse && !boundary;
  assign wrap = locked && !restart && count == FRAME_CYCLES - 24'd1;

  always_ff @(posedge clk) begin
    if (reset)
      locked <= 1'b0;
    else if (pulse)
      locked <= 1'b1;
  end

  // close_count runs CLOSE_LEAD ahead of count, and the close lead is taken at each pulse
  always_ff @(posedge clk) begin
    if (pulse) begin
      count       <= 24'd2;
      close_count <= 24'd2 + 24'(close_lead);
    end
    else if (wrap) begin
      count       <= 24'd0;
      close_count <= close_count + 24'd1 - FRAME_CYCLES;
    end
    else begin
      count       <= count + 24'd1;
      close_count <= close_count + 24'd1;
    end
  end

  // one event per cycle, in the order cut, NR close, LTE close, frame start
  assign cut_emit = event_ready && cut_pending;
  assign close_emit[0] = event_ready && !cut_pending && due[0];
  assign close_emit[1] = event_ready && !cut_pending && !due[0] && due[1];
  assign start_emit = event_ready && !cut_pending && due == 2'b00 && start_pending;

  assign event_valid = cut_pending || due != 2'b00 || start_pending;

  always_comb begin
    if (cut_pending) begin
      event_kind    = KIND_FRAME_CUT;
      event_carrier = 1'b0;
      event_symbol  = 9'd0;
    end
    else if (due[0]) begin
      event_kind    = KIND_CLOSE;
      event_carrier = 1'b0;
      event_symbol  = symbol[0];
    end
    else if (due[1]) begin
      event_kind    = KIND_CLOSE;
      event_carrier = 1'b1;
      event_symbol  = symbol[1];
    end
    else begin
      event_kind    = KIND_FRAME_START;
      event_carrier = 1'b0;
      event_symbol  = 9'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cut_pending   <= 1'b0;
      start_pending <= 1'b0;
    end
    else if (pulse) begin
      cut_pending   <= locked && !boundary;
      start_pending <= 1'b1;
    end
    else begin
      if (cut_emit)
        cut_pending <= 1'b0;
      if (start_emit)
        start_pending <= 1'b0;
    end
  end

  // close trackers, which start at symbol 1 after the first pulse or a cut
  for (genvar carrier = 0; carrier < 2; carrier++) begin : g_carrier
    logic [23:0] advance;
    logic [23:0] rewind;

    assign advance = close_emit[carrier] ? (index[carrier] == 4'd0 ? FIRST_CYCLES[carrier] : SYMBOL_CYCLES[carrier]) : 24'd0;
    assign rewind = wrap && start[carrier] >= FRAME_CYCLES ? FRAME_CYCLES : 24'd0;

    always_ff @(posedge clk) begin
      if (reset || restart) begin
        symbol[carrier] <= 9'd1;
        index[carrier]  <= 4'd1;
        start[carrier]  <= FIRST_CYCLES[carrier];
      end
      else begin
        start[carrier] <= start[carrier] + advance - rewind;
        if (close_emit[carrier]) begin
          symbol[carrier] <= symbol[carrier] == SYMBOLS_PER_FRAME[carrier] - 9'd1 ? 9'd0 : symbol[carrier] + 9'd1;
          index[carrier]  <= index[carrier] == SYMBOLS_PER_HALF[carrier] - 4'd1 ? 4'd0 : index[carrier] + 4'd1;
        end
      end
    end

    // a close just sent is not due again in the next cycle
    always_ff @(posedge clk) begin
      if (reset || restart || !locked)
        due[carrier] <= 1'b0;
      else
        due[carrier] <= close_count >= start[carrier] && !close_emit[carrier];
    end
  end

endmodule
