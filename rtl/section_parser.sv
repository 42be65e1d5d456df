module section_parser (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset,
  input  logic         reset_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [255:0] s_axis_tdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic         ingress_enable,
  input  logic         core_not_ready,
  input  logic         fifo_stopped,
  input  logic [7:0]   fifo_free,
  output logic         push_valid,
  output logic [255:0] push_data,
  output logic         event_malformed,
  output logic         event_range_error,
  output logic         event_truncated,
  output logic         event_ingress_full
);

  // beats accepted but not yet seen in fifo_free
  localparam logic [7:0] BEATS_IN_FLIGHT = 8'd5;

  logic         accept;
  logic         beat_valid;
  logic [219:0] beat_data;
  logic         beat_last;

  logic         expect_header;
  logic         discard;
  logic         keep;
  logic [8:0]   remaining;
  logic         expect_header_next;
  logic         discard_next;
  logic         keep_next;
  logic [8:0]   remaining_next;

  logic         header_beat;
  logic         prb_beat;
  logic         discard_beat;
  logic         in_section;
  logic         flush_hit;
  logic         prb_final;
  logic         prb_end;

  logic [3:0]   subframe;
  logic [5:0]   slot;
  logic [5:0]   symbol_id;
  logic [8:0]   start_prb;
  logic [8:0]   prb_count;
  logic         carrier;
  logic [4:0]   half;
  logic [8:0]   symbol_number;
  logic [9:0]   prb_end_number;
  logic         malformed;
  logic         range_error;
  logic         good_header;

  logic         next_header;
  logic         next_discard;
  logic         room;
  logic         open_to_header;
  logic         port_open;
  logic         full_block;
  logic         beat_clk;
  logic         push_clk;

  // input registers
  assign accept = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk) begin
    if (reset)
      beat_valid <= 1'b0;
    else
      beat_valid <= accept;
  end

  clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= s_axis_tdata[219:0];
    beat_last <= s_axis_tlast;
  end

  // header fields
  assign subframe  = beat_data[15:12];
  assign slot      = beat_data[21:16];
  assign symbol_id = beat_data[27:22];
  assign start_prb = beat_data[48:40];
  assign prb_count = beat_data[57:49];
  assign carrier   = beat_data[70];

  assign half = {subframe, 1'b0} + 5'(slot[0]);
  assign symbol_number = carrier ? (9'({half, 3'b000}) - 9'(half) + 9'(symbol_id))
                                 : ({half, 4'b0000} - 9'({half, 1'b0}) + 9'(symbol_id));
  assign prb_end_number = 10'(start_prb) + 10'(prb_count);

  assign malformed = beat_data[3:0] != 4'b1001
                  || subframe > 4'd9
                  || slot > 6'd1
                  || symbol_id > (carrier ? 6'd6 : 6'd13)
                  || prb_count == 9'd0
                  || beat_data[74:71] != 4'd9
                  || beat_data[78:75] != 4'd1;
  assign range_error = !malformed && prb_end_number > (carrier ? 10'd100 : 10'd273);

  // beat roles
  assign in_section = !expect_header && !discard;
  assign header_beat = beat_valid && expect_header;
  assign discard_beat = beat_valid && discard;
  assign prb_beat = beat_valid && in_section;
  assign good_header = header_beat && !malformed && !range_error && !beat_last;
  assign prb_final = remaining == 9'd1;
  assign prb_end = beat_last || prb_final;

  // a flush of the fifo ends the section being received
  assign flush_hit = fifo_stopped && in_section && keep;

  always_comb begin
    expect_header_next = expect_header;
    discard_next = discard;
    keep_next = keep && !flush_hit;
    remaining_next = remaining;
    if (header_beat) begin
      expect_header_next = beat_last;
      discard_next = !beat_last && (malformed || range_error);
      keep_next = !fifo_stopped;
      remaining_next = prb_count;
    end
    else if (discard_beat) begin
      expect_header_next = beat_last;
      discard_next = !beat_last;
    end
    else if (prb_beat) begin
      expect_header_next = prb_end;
      remaining_next = remaining - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      expect_header <= 1'b1;
      discard       <= 1'b0;
      keep          <= 1'b0;
    end
    else begin
      expect_header <= expect_header_next;
      discard       <= discard_next;
      keep          <= keep_next;
    end
  end

  always_ff @(posedge clk) begin
    remaining <= remaining_next;
  end

  // counter events
  always_ff @(posedge clk) begin
    if (reset) begin
      event_malformed   <= 1'b0;
      event_range_error <= 1'b0;
      event_truncated   <= 1'b0;
    end
    else begin
      event_malformed   <= header_beat && malformed;
      event_range_error <= header_beat && range_error;
      event_truncated   <= (header_beat && !malformed && !range_error && (beat_last || fifo_stopped))
                        || (prb_beat && beat_last && !prb_final && keep && !flush_hit)
                        || flush_hit;
    end
  end

  // entries for the fifo
  always_ff @(posedge clk) begin
    if (reset)
      push_valid <= 1'b0;
    else
      push_valid <= (good_header && !fifo_stopped) || (prb_beat && keep && !flush_hit);
  end

  clock_gate u_push_gate (
    .clk        (clk),
    .enable     (header_beat | prb_beat),
    .test_enable(scan_en),
    .gated_clk  (push_clk)
  );

  always_ff @(posedge push_clk) begin
    if (header_beat) begin
      push_data          <= '0;
      push_data[255]     <= 1'b1;
      push_data[8:0]     <= symbol_number;
      push_data[17:9]    <= start_prb;
      push_data[26:18]   <= prb_count;
      push_data[38:27]   <= beat_data[69:58];
      push_data[39]      <= carrier;
      push_data[51:40]   <= beat_data[39:28];
    end
    else begin
      push_data          <= '0;
      push_data[254]     <= prb_end;
      push_data[219:0]   <= beat_data[219:0];
    end
  end

  // role of the beat that the next cycle may accept, seen before the current one is decoded
  always_comb begin
    if (!accept) begin
      next_header  = expect_header_next;
      next_discard = discard_next;
    end
    else if (expect_header_next || discard_next) begin
      next_header  = s_axis_tlast;
      next_discard = discard_next && !s_axis_tlast;
    end
    else begin
      next_header  = s_axis_tlast || remaining_next == 9'd1;
      next_discard = 1'b0;
    end
  end

  assign room = fifo_free >= BEATS_IN_FLIGHT;
  assign open_to_header = !next_header || ingress_enable;
  assign port_open = reset_n && !reset && !fifo_stopped && !core_not_ready && open_to_header;

  always_ff @(posedge clk) begin
    s_axis_tready <= port_open && (next_discard || room);
    full_block    <= port_open && !next_discard && !room;
  end

  // a cycle in which the fifo alone holds the stream
  always_ff @(posedge clk) begin
    if (reset)
      event_ingress_full <= 1'b0;
    else
      event_ingress_full <= s_axis_tvalid && full_block;
  end

endmodule
