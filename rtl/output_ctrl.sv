module output_ctrl (
  input  logic         clk,
  input  logic         reset,
  input  logic         head_valid,
  input  logic [127:0] head_data,
  input  logic         head_first,
  input  logic         head_last,
  input  logic         head_carrier,
  input  logic         head_mode,
  input  logic [8:0]   head_symbol,
  output logic         head_pop,
  input  logic         flushed,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [7:0]   m_axis_tuser,
  output logic         dfe_sym_req,
  output logic         dfe_sym_carrier,
  input  logic         dfe_sym_grant,
  output logic         event_zero_filled
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    REQUEST = 2'd1,
    SEND    = 2'd2,
    DRAIN   = 2'd3
  } state_t;

  state_t      state;
  logic        symbol_mode;
  logic [3:0]  symbol_id;
  logic        lost;
  logic        lost_now;
  logic        second_half;
  logic [10:0] beat_count;
  logic        load;
  logic        data_beat;
  logic        zero_beat;
  logic        last_beat;
  logic [3:0]  head_symbol_id;

  assign head_symbol_id = head_carrier ? 4'(head_symbol % 9'd7) : 4'(head_symbol % 9'd14);

  // the output register takes a beat whenever it is empty or being transferred
  assign load = !m_axis_tvalid || m_axis_tready;

  // a flush that the core side asked for removes the rest of the symbol
  assign lost_now = lost || flushed;
  assign zero_beat = state == SEND && load && lost_now;
  assign data_beat = state == SEND && load && !lost_now && head_valid;
  assign last_beat = zero_beat ? beat_count == (dfe_sym_carrier ? 11'd1023 : 11'd2047)
                               : second_half && head_last;

  // entries ahead of a first beat belong to a symbol that was cut short
  assign head_pop = (state == IDLE && head_valid && !head_first) || (data_beat && second_half);

  always_ff @(posedge clk) begin
    if (reset) begin
      state       <= IDLE;
      dfe_sym_req <= 1'b0;
      lost        <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          lost <= 1'b0;
          if (head_valid && head_first) begin
            state       <= REQUEST;
            dfe_sym_req <= 1'b1;
          end
        end
        REQUEST: begin
          lost <= lost_now;
          if (dfe_sym_grant) begin
            state       <= SEND;
            dfe_sym_req <= 1'b0;
          end
        end
        SEND: begin
          lost <= lost_now;
          if ((zero_beat || data_beat) && last_beat)
            state <= DRAIN;
        end
        default: begin
          if (m_axis_tready)
            state <= IDLE;
        end
      endcase
    end
  end

  // symbol tags, held from the request to the last beat
  always_ff @(posedge clk) begin
    if (reset) begin
      dfe_sym_carrier <= 1'b0;
      symbol_mode     <= 1'b0;
      symbol_id       <= 4'd0;
    end
    else if (state == IDLE && head_valid && head_first) begin
      dfe_sym_carrier <= head_carrier;
      symbol_mode     <= head_mode;
      symbol_id       <= head_symbol_id;
    end
  end

  always_ff @(posedge clk) begin
    if (state != SEND) begin
      beat_count  <= 11'd0;
      second_half <= 1'b0;
    end
    else if (zero_beat || data_beat) begin
      beat_count  <= beat_count + 11'd1;
      second_half <= !second_half;
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (reset)
      m_axis_tvalid <= 1'b0;
    else if (zero_beat || data_beat)
      m_axis_tvalid <= 1'b1;
    else if (m_axis_tready)
      m_axis_tvalid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (zero_beat || data_beat)
      m_axis_tdata <= zero_beat ? 64'd0 : (second_half ? head_data[127:64] : head_data[63:0]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 8'd0;
    end
    else if (zero_beat || data_beat) begin
      m_axis_tlast <= last_beat;
      m_axis_tuser <= {symbol_id, symbol_mode, zero_beat, beat_count == 11'd0, dfe_sym_carrier};
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      event_zero_filled <= 1'b0;
    else
      event_zero_filled <= m_axis_tvalid && m_axis_tready && m_axis_tlast && m_axis_tuser[2];
  end

endmodule
