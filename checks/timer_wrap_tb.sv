module timer_wrap_tb;

  localparam longint FRAME = 9830400;
  localparam int LEAD = 6144;
  localparam int HALF = 491520;
  localparam int FIRST [2] = '{35584, 70656};
  localparam int OTHER [2] = '{35072, 70144};
  localparam int PER_HALF [2] = '{14, 7};
  localparam int PER_FRAME [2] = '{280, 140};

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        frame_pulse = 1'b0;
  logic        event_valid;
  logic [1:0]  event_kind;
  logic        event_carrier;
  logic [8:0]  event_symbol;
  logic        locked;

  longint cycle = 0;
  longint pulse_cycle = 0;
  longint offset = -1;
  int     errors = 0;
  int     closes [2] = '{0, 0};
  int     expected [2] = '{1, 1};
  longint frame_base [2] = '{0, 0};

  symbol_timer dut (
    .clk          (clk),
    .reset        (reset),
    .frame_pulse  (frame_pulse),
    .close_lead   (15'(LEAD)),
    .event_valid  (event_valid),
    .event_kind   (event_kind),
    .event_carrier(event_carrier),
    .event_symbol (event_symbol),
    .event_ready  (1'b1),
    .locked       (locked)
  );

  always #0.5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic longint start_of(input int carrier, input int n);
    int half;
    int position;
    half = n / PER_HALF[carrier];
    position = n % PER_HALF[carrier];
    return longint'(half) * HALF + (position == 0 ? 0 : FIRST[carrier] + (position - 1) * OTHER[carrier]);
  endfunction

  // Every close comes a fixed number of cycles after its time from the first pulse. Symbol 0 closes in the frame
  // before its own, and an LTE close follows an NR close of the same cycle by one cycle.
  always @(posedge clk) begin
    if (event_valid && event_kind == 2'd1) begin
      int carrier;
      longint due;
      longint delay;
      carrier = event_carrier;
      if (event_symbol != 9'(expected[carrier])) begin
        $display("ERROR: %s close of symbol %0d, expected %0d", carrier ? "LTE" : "NR", event_symbol,
                 expected[carrier]);
        errors++;
      end
      due = frame_base[carrier] + (expected[carrier] == 0 ? FRAME : start_of(carrier, expected[carrier])) - LEAD;
      delay = cycle - pulse_cycle - due;
      if (offset < 0)
        offset = delay;
      if (delay != offset && !(carrier == 1 && delay == offset + 1)) begin
        $display("ERROR: %s symbol %0d closes %0d cycles from its time, the first close %0d",
                 carrier ? "LTE" : "NR", event_symbol, delay, offset);
        errors++;
      end
      closes[carrier]++;
      if (expected[carrier] == 0)
        frame_base[carrier] += FRAME;
      expected[carrier] = (expected[carrier] + 1) % PER_FRAME[carrier];
    end
    if (event_valid && event_kind == 2'd3) begin
      $display("ERROR: frame cut at cycle %0d of the frame", cycle - pulse_cycle);
      errors++;
    end
  end

  task automatic pulse();
    frame_pulse <= 1'b1;
    @(posedge clk);
    frame_pulse <= 1'b0;
  endtask

  // the first frame wraps by itself, the second ends with a pulse on the boundary
  initial begin
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    repeat (10) @(posedge clk);
    pulse_cycle = cycle;
    pulse();
    while (cycle < pulse_cycle + 2 * FRAME)
      @(posedge clk);
    pulse();
    while (cycle < pulse_cycle + 2 * FRAME + start_of(1, 2))
      @(posedge clk);
    if (closes[0] != 2 * 280 + 4 || closes[1] != 2 * 140 + 2) begin
      $display("ERROR: %0d NR and %0d LTE closes, %0d and %0d expected", closes[0], closes[1], 2 * 280 + 4,
               2 * 140 + 2);
      errors++;
    end
    $display("TIMERWRAP closes %0d %0d errors %0d", closes[0], closes[1], errors);
    $finish;
  end

endmodule
