import dlur_tb_pkg::*;

module dlur_tb;

  // clocks, asynchronous with odd phase offsets
  real period_a = 0.9042;
  real period_b = 1.3563;
  real period_dfe = 1.0172;
  real period_fab = 2.0;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic clk_dfe = 1'b0;
  logic clk_fab = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_a));
    #0.137;
    forever #(period_a / 2.0) clk_a = ~clk_a;
  end
  initial begin
    #0.311;
    forever #(period_b / 2.0) clk_b = ~clk_b;
  end
  initial begin
    #0.523;
    forever #(period_dfe / 2.0) clk_dfe = ~clk_dfe;
  end
  initial begin
    #0.769;
    forever #(period_fab / 2.0) clk_fab = ~clk_fab;
  end

  // resets
  logic rst_fab_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_dfe_n = 1'b0;

  // ports
  logic [255:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic         ahb_other_ready;
  logic         ahb_bus_ready;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic [7:0]   m_axis_tuser;
  logic         dfe_sym_req;
  logic         dfe_sym_carrier;
  logic         dfe_sym_grant;
  logic         dfe_frame_pulse;
  logic [511:0] ul_in_data;
  logic         ul_in_valid;
  logic [511:0] ul_out_data;
  logic         ul_out_valid;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  dlur dut (
    .clk_fab         (clk_fab),
    .clk_a           (clk_a),
    .clk_b           (clk_b),
    .clk_dfe         (clk_dfe),
    .rst_fab_n       (rst_fab_n),
    .rst_core_n      (rst_core_n),
    .rst_dfe_n       (rst_dfe_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tlast    (s_axis_tlast),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_bus_ready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser),
    .dfe_sym_req     (dfe_sym_req),
    .dfe_sym_carrier (dfe_sym_carrier),
    .dfe_sym_grant   (dfe_sym_grant),
    .dfe_frame_pulse (dfe_frame_pulse),
    .ul_in_data      (ul_in_data),
    .ul_in_valid     (ul_in_valid),
    .ul_out_data     (ul_out_data),
    .ul_out_valid    (ul_out_valid),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  // hready of the bus, which another slave's wait states also pull low
  assign ahb_bus_ready = ahb_hreadyout & ahb_other_ready;

  ahb_master u_ahb (
    .clk         (clk_fab),
    .hsel        (ahb_hsel),
    .haddr       (ahb_haddr),
    .htrans      (ahb_htrans),
    .hwrite      (ahb_hwrite),
    .hsize       (ahb_hsize),
    .hburst      (ahb_hburst),
    .hprot       (ahb_hprot),
    .hwdata      (ahb_hwdata),
    .hready      (ahb_bus_ready),
    .slave_ready (ahb_hreadyout),
    .other_ready (ahb_other_ready),
    .hresp       (ahb_hresp),
    .hrdata      (ahb_hrdata)
  );

  ingress_driver u_ingress (
    .clk       (clk_fab),
    .rst_fab_n (rst_fab_n),
    .tdata     (s_axis_tdata),
    .tvalid    (s_axis_tvalid),
    .tready    (s_axis_tready),
    .tlast     (s_axis_tlast)
  );

  dfe_model u_dfe (
    .clk          (clk_dfe),
    .rst_dfe_n    (rst_dfe_n),
    .sym_req      (dfe_sym_req),
    .sym_carrier  (dfe_sym_carrier),
    .sym_grant    (dfe_sym_grant),
    .frame_pulse  (dfe_frame_pulse),
    .tready       (m_axis_tready),
    .tvalid       (m_axis_tvalid),
    .tlast        (m_axis_tlast),
    .ul_in_data   (ul_in_data),
    .ul_in_valid  (ul_in_valid),
    .ul_out_data  (ul_out_data),
    .ul_out_valid (ul_out_valid)
  );

  output_monitor u_monitor (
    .clk         (clk_dfe),
    .rst_dfe_n   (rst_dfe_n),
    .tdata       (m_axis_tdata),
    .tvalid      (m_axis_tvalid),
    .tready      (m_axis_tready),
    .tlast       (m_axis_tlast),
    .tuser       (m_axis_tuser),
    .sym_req     (dfe_sym_req),
    .sym_grant   (dfe_sym_grant),
    .sym_carrier (dfe_sym_carrier)
  );

  reset_sweep u_reset_sweep (
    .clk_fab         (clk_fab),
    .clk_a           (clk_a),
    .clk_b           (clk_b),
    .clk_dfe         (clk_dfe),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tuser    (m_axis_tuser),
    .dfe_sym_req     (dfe_sym_req),
    .dfe_frame_pulse (dfe_frame_pulse),
    .rst_fab_n       (rst_fab_n),
    .rst_core_n      (rst_core_n),
    .rst_dfe_n       (rst_dfe_n)
  );

  // case files
  localparam int MAX_SECTIONS = 512;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_SYMBOLS = 128;

  logic [31:0]  config_words [64];
  logic [111:0] section_lines [MAX_SECTIONS];
  logic [259:0] beat_lines [MAX_BEATS];
  logic [123:0] symbol_lines [MAX_SYMBOLS];

  string test_name;
  string case_folder;
  int seed = 0;

  int frames;
  int frame_cycles;
  int symbol_count;
  int section_count;
  longint frame_pulse_cycle [16];
  int frames_started = 0;

  localparam int SEND_WINDOW = 0;
  localparam int SEND_AT = 1;
  localparam int SEND_AFTER_RESET = 2;
  localparam int SEND_BEFORE_RESET = 3;
  localparam int SEND_WINDOW_MEASURED = 4;
  localparam int KIND_STRADDLE = 5;
  localparam int WINDOW_MARGIN = 1200;

  function automatic int section_frame(input int index);
    return int'(section_lines[index][111:104]);
  endfunction
  function automatic bit section_carrier(input int index);
    return section_lines[index][100];
  endfunction
  function automatic int section_symbol(input int index);
    return int'(section_lines[index][99:88]);
  endfunction
  function automatic int section_send(input int index);
    return int'(section_lines[index][87:84]);
  endfunction
  function automatic int section_kind(input int index);
    return int'(section_lines[index][83:80]);
  endfunction
  function automatic int section_time(input int index);
    return int'(section_lines[index][79:48]);
  endfunction
  function automatic int section_first_beat(input int index);
    return int'(section_lines[index][47:24]);
  endfunction
  function automatic int section_beats(input int index);
    return int'(section_lines[index][23:12]);
  endfunction

  function automatic int symbol_frame(input int index);
    return int'(symbol_lines[index][91:84]);
  endfunction
  function automatic bit symbol_carrier(input int index);
    return symbol_lines[index][80];
  endfunction
  function automatic int symbol_number(input int index);
    return int'(symbol_lines[index][79:68]);
  endfunction

  function automatic expected_t symbol_entry(input int index);
    expected_t entry;
    logic [31:0] offset;
    entry.frame = symbol_frame(index);
    entry.n = symbol_number(index);
    entry.mode = symbol_lines[index][64];
    entry.kind = int'(symbol_lines[index][63:60]);
    entry.droppable = symbol_lines[index][56];
    entry.prefix_start = int'(symbol_lines[index][55:44]);
    entry.prefix_count = int'(symbol_lines[index][43:32]);
    offset = symbol_lines[index][31:0];
    entry.offset = offset == 32'hFFFF_FFFF ? -1 : int'(offset);
    entry.zero_fill_ok = 1'b0;
    entry.either_mode = symbol_lines[index][57];
    offset = symbol_lines[index][123:92];
    entry.alternate_offset = offset == 32'hFFFF_FFFF ? -1 : int'(offset);
    return entry;
  endfunction

  task automatic load_case();
    // the reset sweep makes its own sections and settings
    if (test_name == "reset_sweep")
      return;
    case_folder = {"tests/cases/", test_name, "/"};
    for (int i = 0; i < 64; i++)
      config_words[i] = 32'hx;
    $readmemh({case_folder, "config.hex"}, config_words);
    if ($isunknown(config_words[0])) begin
      fail({"cannot read ", case_folder, "config.hex"});
      finish_run();
    end
    $readmemh({case_folder, "sections.hex"}, section_lines);
    $readmemh({case_folder, "beats.hex"}, beat_lines);
    $readmemh({case_folder, "symbols.hex"}, symbol_lines);
    u_monitor.load({case_folder, "expect.hex"});
    frames = int'(config_words[0]);
    frame_cycles = int'(config_words[1]);
    symbol_count = int'(config_words[6]);
    section_count = int'(config_words[7]);
    if (symbol_count > MAX_SYMBOLS || section_count > MAX_SECTIONS || int'(config_words[8]) > MAX_BEATS) begin
      fail("case files exceed the bench's tables");
      finish_run();
    end
  endtask

  // symbol timing seen from the bench, with the close lead that the timer took at the frame's pulse
  function automatic int frame_lead(input int frame);
    return int'(config_words[40 + (frame < frames ? frame : frames - 1)]);
  endfunction

  function automatic longint close_cycle(input int frame, input bit carrier, input int n);
    return frame_pulse_cycle[frame] + symbol_start(carrier, n) - frame_lead(frame);
  endfunction

  // The free frame's mode is whichever the core applied. If it took the other mode, every frame follows the
  // case's alternate modes and counter bounds.
  function automatic int free_frame();
    return int'(config_words[13]) - 1;
  endfunction

  function automatic bit alternate_taken();
    int frame;
    frame = free_frame();
    return frame >= 0 && frame < 16 && config_words[14][frame] != config_words[5][frame]
        && u_monitor.frame_mode[frame] == int'(config_words[14][frame]);
  endfunction

  function automatic bit frame_mode(input int frame);
    return alternate_taken() ? config_words[14][frame] : config_words[5][frame];
  endfunction

  function automatic bit closed_by_timer(input int frame, input bit carrier, input int n);
    return symbol_start(carrier, n) - frame_lead(frame) < frame_cycles;
  endfunction

  task automatic wait_dfe_cycle(input longint target);
    while (u_dfe.cycle < target)
      @(posedge clk_dfe);
  endtask

  task automatic wait_fab(input int cycles);
    repeat (cycles) @(posedge clk_fab);
  endtask

  task automatic wait_dfe(input int cycles);
    repeat (cycles) @(posedge clk_dfe);
  endtask

  // beats are tagged for the rate figures: 1 full-mask or idle-merger sections, 2 sent against a merge
  function automatic void push_section(input int index, input logic [1:0] tag = 2'd0);
    int first;
    first = section_first_beat(index);
    for (int beat = 0; beat < section_beats(index); beat++)
      u_ingress.push(beat_lines[first + beat][255:0], beat_lines[first + beat][256], tag);
  endfunction

  function automatic logic [11:0] section_mask(input int index);
    return beat_lines[section_first_beat(index)][69:58];
  endfunction

  // position of a symbol in its carrier's list, and of the symbol before it in the same slot
  function automatic int carrier_position(input int index);
    int position;
    position = 0;
    for (int i = 0; i < index; i++)
      if (symbol_carrier(i) == symbol_carrier(index))
        position++;
    return position;
  endfunction

  function automatic int previous_in_slot(input int index);
    for (int i = index - 1; i >= 0; i--)
      if (symbol_carrier(i) == symbol_carrier(index) && symbol_number(i) % 2 == symbol_number(index) % 2)
        return carrier_position(i);
    return -1;
  endfunction

  // sections sent in their symbol's reception window, one carrier at a time
  task automatic send_windows(input int frame, input bit carrier);
    wait_dfe_cycle(frame_pulse_cycle[frame] + longint'(config_words[12]));
    for (int index = 0; index < symbol_count; index++) begin
      int previous;
      bit any;
      if (symbol_frame(index) != frame || symbol_carrier(index) != carrier)
        continue;
      any = 1'b0;
      for (int s = 0; s < section_count; s++)
        if (section_frame(s) == frame && section_carrier(s) == carrier && section_symbol(s) == symbol_number(index)
            && (section_send(s) == SEND_WINDOW || section_send(s) == SEND_WINDOW_MEASURED))
          any = 1'b1;
      if (!any)
        continue;
      previous = previous_in_slot(index);
      if (previous >= 0)
        while (u_monitor.consumed(carrier) <= previous)
          @(posedge clk_dfe);
      wait_dfe(WINDOW_MARGIN);
      if (u_dfe.cycle > close_cycle(frame, carrier, symbol_number(index)) - 2000
          && close_cycle(frame, carrier, symbol_number(index)) - frame_pulse_cycle[frame] < frame_cycles)
        fail($sformatf("bench schedule: window of %s symbol %0d of frame %0d opened too late",
                       carrier ? "LTE" : "NR", symbol_number(index), frame));
      for (int s = 0; s < section_count; s++)
        if (section_frame(s) == frame && section_carrier(s) == carrier && section_symbol(s) == symbol_number(index)
            && (section_send(s) == SEND_WINDOW || section_send(s) == SEND_WINDOW_MEASURED))
          push_section(s, measure_tag(s, 1'b0));
    end
  endtask

  function automatic logic [1:0] measure_tag(input int index, input bit timed);
    if (test_name == "workload")
      return 2'd1;
    if (test_name == "masked" && section_send(index) == SEND_WINDOW_MEASURED)
      return 2'd1;
    if (test_name == "masked" && timed && section_mask(index) != 12'hFFF)
      return 2'd2;
    return 2'd0;
  endfunction

  // timed sections in order of time, and in case order for one time
  task automatic send_timed(input int frame);
    int order [$];
    for (int s = 0; s < section_count; s++) begin
      int position;
      if (section_frame(s) != frame || section_send(s) != SEND_AT)
        continue;
      position = order.size();
      while (position > 0 && section_time(order[position - 1]) > section_time(s))
        position--;
      order.insert(position, s);
    end
    foreach (order[i]) begin
      wait_dfe_cycle(frame_pulse_cycle[frame] + section_time(order[i]));
      push_section(order[i], measure_tag(order[i], 1'b1));
    end
  endtask

  task automatic write_mode_request(input int frame);
    bit next_mode;
    if (frame + 1 >= frames)
      return;
    next_mode = config_words[5][frame + 1];
    // after the frame's first merge, so the request waits for the end of this frame
    wait_dfe_cycle(close_cycle(frame, 1'b0, 1) + 8000);
    u_ahb.write_ok(REG_CTRL, {30'h0, next_mode, 1'b1});
  endtask

  // the next frame's lead, written after this frame's pulse so that the timer takes it at the next one
  task automatic write_next_lead(input int frame);
    if (frame + 1 >= frames || frame_lead(frame + 1) == frame_lead(frame))
      return;
    wait_dfe_cycle(frame_pulse_cycle[frame] + 1000);
    u_ahb.write_ok(REG_CLOSE_LEAD, frame_lead(frame + 1));
  endtask

  // every frame of the case, each cut short by the next frame pulse
  task automatic run_frames();
    for (int frame = 0; frame <= frames; frame++) begin
      if (frame > 0)
        wait_dfe_cycle(frame_pulse_cycle[frame - 1] + frame_cycles - 1);
      u_dfe.pulse_frame();
      frame_pulse_cycle[frame] = u_dfe.last_pulse_cycle;
      frames_started = frame + 1;
      // bubbles in the first frame only, so a later frame can still fill the ingress FIFO at the line rate
      u_ingress.gap_percent = config_words[10][1] && frame == 0 ? 15 : 0;
      if (frame == frames)
        break;
      fork
        automatic int this_frame = frame;
        send_windows(this_frame, 1'b0);
        send_windows(this_frame, 1'b1);
        send_timed(this_frame);
        write_mode_request(this_frame);
        write_next_lead(this_frame);
      join_none
    end
  endtask

  task automatic queue_expected();
    for (int index = 0; index < symbol_count; index++)
      u_monitor.add_expected(symbol_carrier(index), symbol_entry(index));
  endtask

  task automatic wait_outputs(input longint limit);
    while ((u_monitor.pending(1'b0) != 0 || u_monitor.pending(1'b1) != 0) && u_dfe.cycle < limit)
      @(posedge clk_dfe);
    if (u_monitor.pending(1'b0) != 0 || u_monitor.pending(1'b1) != 0)
      fail($sformatf("%0d NR and %0d LTE symbols never sent", u_monitor.pending(1'b0), u_monitor.pending(1'b1)));
  endtask

  // a symbol closed by the timer leaves by its start, because the close lead covers the merge and the queue
  task automatic check_deadlines();
    int checked;
    checked = 0;
    foreach (u_monitor.sent[i]) begin
      sent_t record;
      longint start;
      record = u_monitor.sent[i];
      if (record.droppable || record.kind == 2 || record.frame >= frames)
        continue;
      if (!closed_by_timer(record.frame, record.carrier, record.n))
        continue;
      start = frame_pulse_cycle[record.frame] + symbol_start(record.carrier, record.n);
      checked++;
      check_count++;
      if (record.last_cycle > start)
        fail($sformatf("%s symbol %0d of frame %0d: last beat %0d cycles after the symbol's start",
                       record.carrier ? "LTE" : "NR", record.n, record.frame, record.last_cycle - start));
    end
    if (checked == 0)
      fail("no symbol closed by the timer was seen at the output");
  endtask

  // The request of a symbol whose close finds the merger and the output idle follows the close over a fixed path
  // with two crossings, each uncertain by one cycle of its destination clock, so a close moved by four cycles or
  // more spreads the delays beyond CLOSE_SPREAD. The upper bounds add the close lead table's steps up to the
  // request. The first merge after a mode switch also waits for the mux and is left out.
  localparam int CLOSE_SPREAD = 3;

  task automatic check_close_timing();
    longint fastest [2];
    longint slowest [2];
    int measured [2];
    bit frame_seen [16];
    for (int mode = 0; mode < 2; mode++) begin
      fastest[mode] = 1 << 30;
      slowest[mode] = -(1 << 30);
      measured[mode] = 0;
    end
    foreach (frame_seen[i])
      frame_seen[i] = 1'b0;

    foreach (u_monitor.sent[i]) begin
      sent_t record;
      longint close;
      longint delay;
      bit mode;
      bit first_of_frame;
      record = u_monitor.sent[i];
      if (record.frame >= frames || record.frame >= 16)
        continue;
      first_of_frame = !frame_seen[record.frame];
      frame_seen[record.frame] = 1'b1;
      if (record.droppable || !closed_by_timer(record.frame, record.carrier, record.n))
        continue;
      mode = record.mode;
      if (first_of_frame && record.frame > 0 && mode != frame_mode(record.frame - 1))
        continue;
      close = close_cycle(record.frame, record.carrier, record.n);
      if (i > 0 && u_monitor.sent[i - 1].last_cycle >= close)
        continue;
      delay = record.request_cycle - close;
      check_count++;
      if (delay <= 0 || delay > (mode ? 64 : 47))
        fail($sformatf("%s symbol %0d of frame %0d: request %0d cycles after the close at a lead of %0d",
                       record.carrier ? "LTE" : "NR", record.n, record.frame, delay, frame_lead(record.frame)));
      if (delay < fastest[mode])
        fastest[mode] = delay;
      if (delay > slowest[mode])
        slowest[mode] = delay;
      measured[mode]++;
    end

    for (int mode = 0; mode < 2; mode++) begin
      check_count++;
      if (measured[mode] > 0 && slowest[mode] - fastest[mode] > CLOSE_SPREAD)
        fail($sformatf("mode %s: requests follow uncontended closes by %0d to %0d cycles",
                       mode ? "B" : "A", fastest[mode], slowest[mode]));
    end
    for (int mode = 0; mode < 2; mode++)
      if (measured[mode] > 0)
        $display("close timing: %0d requests in mode %s, %0d to %0d cycles after the close", measured[mode],
                 mode ? "B" : "A", fastest[mode], slowest[mode]);
    check_count++;
    if (measured[0] + measured[1] < frames)
      fail($sformatf("only %0d uncontended closes timed in %0d frames", measured[0] + measured[1], frames));
  endtask

  // counters against the case's bounds
  localparam int ALTERNATE_BOUNDS = 56;
  logic [31:0] counter_value [COUNTERS];

  task automatic read_counters();
    for (int i = 0; i < COUNTERS; i++)
      u_ahb.read_ok(REG_COUNTERS + 12'(4 * i), counter_value[i]);
  endtask

  task automatic check_counters();
    string names [COUNTERS] = '{"CNT_SECTION_ACCEPTED", "CNT_MALFORMED", "CNT_RANGE_ERROR", "CNT_TRUNCATED",
                                "CNT_NOT_OPEN", "CNT_PRB_LATE", "CNT_PRB_OUT_OF_CARRIER", "CNT_SYMBOL_NR",
                                "CNT_SYMBOL_LTE", "CNT_ZERO_FILLED", "CNT_MODE_SWITCH", "CNT_INGRESS_FULL"};
    read_counters();
    $display("counters: accepted %0d, malformed %0d, range %0d, truncated %0d, not open %0d, late %0d, %s %0d",
             counter_value[0], counter_value[1], counter_value[2], counter_value[3], counter_value[4],
             counter_value[5], "out of carrier", counter_value[6]);
    $display("counters: symbols NR %0d, LTE %0d, zero-filled %0d, mode switches %0d, ingress full cycles %0d",
             counter_value[7], counter_value[8], counter_value[9], counter_value[10], counter_value[11]);
    for (int i = 0; i < COUNTERS; i++) begin
      logic [31:0] low;
      logic [31:0] high;
      low = config_words[16 + i];
      high = config_words[28 + i];
      if (alternate_taken() && i == CNT_OUT_OF_CARRIER) begin
        low = config_words[ALTERNATE_BOUNDS];
        high = config_words[ALTERNATE_BOUNDS + 1];
      end
      if (alternate_taken() && i == CNT_MODE_SWITCH) begin
        low = config_words[ALTERNATE_BOUNDS + 2];
        high = config_words[ALTERNATE_BOUNDS + 3];
      end
      check_count++;
      if (counter_value[i] < low || counter_value[i] > high)
        fail($sformatf("%s = %0d, expected %0d..%0d", names[i], counter_value[i], low, high));
    end
  endtask

  // The close keeps a prefix of each cut section and counts the rest late, unless the descriptor came after the
  // close and the whole section was not open. Some set of the sections with nothing placed, as many as
  // CNT_NOT_OPEN, must account for exactly the PRBs missing at the output that are not counted late.
  task automatic check_close_split();
    int lost;
    int straddles;
    int empty [$];
    bit explained;
    lost = 0;
    straddles = 0;
    for (int s = 0; s < section_count; s++)
      if (section_kind(s) == KIND_STRADDLE)
        straddles++;
    foreach (u_monitor.placed_prbs[i]) begin
      lost += u_monitor.prefix_counts[i] - u_monitor.placed_prbs[i];
      if (u_monitor.placed_prbs[i] == 0)
        empty.push_back(u_monitor.prefix_counts[i]);
    end
    expect_equal("straddled sections seen at the output", u_monitor.placed_prbs.size(), straddles);
    explained = 1'b0;
    for (int subset = 0; subset < (1 << empty.size()); subset++) begin
      int not_open;
      int whole;
      not_open = 0;
      whole = 0;
      foreach (empty[i])
        if (subset[i]) begin
          not_open++;
          whole += empty[i];
        end
      if (not_open == int'(counter_value[CNT_NOT_OPEN]) && int'(counter_value[CNT_LATE_PRB]) + whole == lost)
        explained = 1'b1;
    end
    check_count++;
    if (!explained)
      fail($sformatf("CNT_PRB_LATE = %0d and CNT_NOT_OPEN = %0d do not account for %0d PRBs missing at the output",
                     counter_value[CNT_LATE_PRB], counter_value[CNT_NOT_OPEN], lost));
    begin
      string placed;
      placed = "";
      foreach (u_monitor.placed_prbs[i])
        placed = {placed, $sformatf(" %0d/%0d", u_monitor.placed_prbs[i], u_monitor.prefix_counts[i])};
      $display("close split: PRBs placed per cut section%s, %0d late, %0d not open", placed,
               counter_value[CNT_LATE_PRB], counter_value[CNT_NOT_OPEN]);
    end
  endtask

  // start up
  task automatic chip_reset(input int nanoseconds);
    rst_fab_n = 1'b0;
    rst_core_n = 1'b0;
    rst_dfe_n = 1'b0;
    #(nanoseconds);
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    #0.3;
    rst_core_n = 1'b1;
    #0.9;
    rst_dfe_n = 1'b1;
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    int guard;
    guard = 0;
    do begin
      u_ahb.read_ok(REG_STATUS, status);
      guard++;
    end while ((status[1] || status[2] || status[3]) && guard < 400);
    if (guard >= 400)
      fail($sformatf("STATUS stays 0x%02h after the reset", status));
  endtask

  task automatic configure();
    u_ahb.write_ok(REG_CLOSE_LEAD, config_words[2]);
    u_ahb.write_ok(REG_GAIN_NR, config_words[3]);
    u_ahb.write_ok(REG_GAIN_LTE, config_words[4]);
    u_ahb.write_ok(REG_CTRL, 32'h1);
    u_ahb.read_expect(REG_CLOSE_LEAD, config_words[2]);
    u_ahb.read_expect(REG_GAIN_NR, config_words[3]);
    u_ahb.read_expect(REG_GAIN_LTE, config_words[4]);
    u_dfe.tready_three_in_four = config_words[9][0];
  endtask

  // the common flow of the model-checked runs
  task automatic traffic_run();
    longint end_limit;
    queue_expected();
    run_frames();
    end_limit = frame_pulse_cycle[frames] + 30000;
    wait_outputs(end_limit);
    check_deadlines();
    if (config_words[10][2])
      check_close_timing();
    u_ingress.wait_idle();
    check_counters();
    u_ahb.read_expect(REG_STATUS, {31'h0, frame_mode(frames - 1)}, 32'h1);
  endtask

  // tests
  task automatic test_workload();
    traffic_run();
    $display("FIGURE ingress_permille %0d", u_ingress.permille(1));
    check_count++;
    if (u_ingress.offered_cycles[1] < 3000)
      fail("workload offered too few beats to measure the ingress rate");
  endtask

  task automatic test_mode_b();
    traffic_run();
    expect_equal("mode B symbols seen", u_monitor.mode_b_symbols > 0, 1);
  endtask

  // masked LTE beats offered while an LTE symbol is being sent, so while the merger reads the LTE grid
  int overlap_beats = 0;
  always @(posedge clk_fab)
    if (s_axis_tvalid && u_ingress.current_tag == 2'd2 && u_monitor.in_symbol && u_monitor.first_user[0])
      overlap_beats <= overlap_beats + 1;

  // cycles in which the ingress port holds a beat back, which in the masked run only a full FIFO does
  int ingress_stalls = 0;
  always @(posedge clk_fab)
    if (rst_fab_n === 1'b1 && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b0)
      ingress_stalls <= ingress_stalls + 1;

  // Masked NR and LTE PRBs outrun the fabric while the merger is idle in mode A, so they go at the line rate. In
  // mode B the expander takes one PRB every two clk_b cycles, below the line rate, so the timed masked LTE
  // sections of frame 1 fill the ingress FIFO whatever clk_a's period.
  task automatic test_masked();
    traffic_run();
    $display("ingress port stalled in %0d cycles", ingress_stalls);
    check_count++;
    if (ingress_stalls == 0)
      fail("s_axis_tready never held a beat back in the masked run");
    expect_equal("CNT_INGRESS_FULL against the cycles in which s_axis_tready held a beat back",
                 counter_value[CNT_FIFO_FULL], ingress_stalls);
    $display("masked LTE beats offered during an LTE merge: %0d", overlap_beats);
    check_count++;
    if (overlap_beats < 100)
      fail($sformatf("only %0d masked LTE beats met an LTE merge", overlap_beats));
    $display("FIGURE masked_permille %0d", u_ingress.permille(1));
    $display("FIGURE masked_lte_during_merge_permille %0d", u_ingress.permille(2));
    check_count++;
    if (u_ingress.permille(1) < 990)
      fail($sformatf("masked sections accepted at %0d per 1000 offered cycles, below the line rate",
                     u_ingress.permille(1)));
    if (u_ingress.offered_cycles[1] < 1000 || u_ingress.offered_cycles[2] < 200)
      fail("masked run offered too few beats to measure the rates");
  endtask

  task automatic test_close_sweep();
    traffic_run();
    check_close_split();
  endtask

  // The fabric reset meets the frame's switch point, the first NR symbol ready to merge. Nothing is in the stream
  // then, and CTRL is written again in the first cycles after the release.
  real fabric_release_ns = -1.0;
  real switch_close_ns [16] = '{default: -1.0};

  task automatic fabric_reset_at_close(input int frame);
    wait_frame(frame);
    wait_dfe_cycle(close_cycle(frame, 1'b0, 1) - 60);
    check_count++;
    if (!u_ingress.idle())
      fail("bench schedule: ingress beats queued at the fabric reset of the mux switch run");
    fabric_reset_assert();
    repeat (96) @(negedge clk_fab);
    rst_fab_n = 1'b1;
    fabric_release_ns = $realtime;
    u_ahb.write_ok(REG_CTRL, ctrl_value(frame));
    u_ahb.read_expect(REG_CTRL, ctrl_value(frame));
    while (switch_close_ns[frame] < 0.0)
      @(posedge clk_dfe);
    u_monitor.limit_modes(frame, free_frame_modes(frame));
  endtask

  // The core keeps the MODE_REQ that it had until the fabric reset ends and holds the register's value from 40 ns
  // after the release, mode A or what was written since. The switch point lies from the close of the frame's first
  // symbol to 36 clk_dfe cycles after it in mode A and 51 in mode B, the mode of the frame before. Between the two
  // cases the core may also hold the reset value for a while. Bit 0 allows mode A, bit 1 mode B.
  localparam real CONFIG_SETTLE_NS = 40.0;

  function automatic logic [1:0] free_frame_modes(input int frame);
    bit requested;
    logic [31:0] written;
    real earliest;
    real latest;
    requested = config_words[5][frame];
    written = ctrl_value(frame);
    earliest = switch_close_ns[frame];
    latest = earliest + (config_words[5][frame - 1] ? 51.0 : 36.0) * period_dfe;
    if (fabric_release_ns > latest)
      return 2'b01 << requested;
    if (fabric_release_ns + CONFIG_SETTLE_NS < earliest)
      return 2'b01 << written[1];
    return (2'b01 << requested) | (2'b01 << written[1]) | 2'b01;
  endfunction

  // The fabric reset over an NR close in mode B leaves the core and its clock alone, so the request follows the
  // close on mode B's path through the reset. CTRL is written again after the release.
  longint mode_b_reset_start = -1;
  longint mode_b_reset_end = -1;

  function automatic int mode_b_reset_frame();
    return int'(config_words[15][7:0]) - 1;
  endfunction

  function automatic int mode_b_reset_symbol();
    return int'(config_words[15][19:8]);
  endfunction

  task automatic fabric_reset_over_close(input int frame, input int n);
    wait_frame(frame);
    wait_dfe_cycle(close_cycle(frame, 1'b0, n) - 60);
    check_count++;
    if (!u_ingress.idle())
      fail("bench schedule: ingress beats queued at the fabric reset in mode B");
    fabric_reset_assert();
    mode_b_reset_start = u_dfe.cycle;
    repeat (96) @(negedge clk_fab);
    rst_fab_n = 1'b1;
    mode_b_reset_end = u_dfe.cycle;
    u_ahb.write_ok(REG_CTRL, ctrl_value(frame));
    u_ahb.read_expect(REG_CTRL, ctrl_value(frame));
  endtask

  // half periods are rounded to the 1 ps precision
  function automatic real running_period(input real period);
    return 2.0 * $floor(period * 500.0 + 0.5) / 1000.0;
  endfunction

  // D of mode B at the periods at which the bench's clocks run, as Request and grant derives it
  task automatic check_mode_b_reset_close(input int frame, input int n);
    longint close;
    longint delay;
    real ratio;
    int lowest;
    int highest;
    int found;
    close = close_cycle(frame, 1'b0, n);
    ratio = running_period(period_b) / running_period(period_dfe);
    lowest = 4 + int'($ceil(18.0 * ratio));
    highest = 5 + int'($floor(19.0 * ratio));
    found = -1;
    foreach (u_monitor.sent[i])
      if (u_monitor.sent[i].frame == frame && !u_monitor.sent[i].carrier && u_monitor.sent[i].n == n)
        found = i;
    check_count++;
    if (found < 0) begin
      fail($sformatf("NR symbol %0d of frame %0d, closed in the fabric reset, never sent", n, frame));
      return;
    end
    delay = u_monitor.sent[found].request_cycle - close;
    $display("fabric reset over NR symbol %0d of frame %0d: request %0d cycles after the close, mode B takes %0d to %0d",
             n, frame, delay, lowest, highest);
    if (close <= mode_b_reset_start || u_monitor.sent[found].request_cycle >= mode_b_reset_end)
      fail("bench schedule: the close and request of the symbol do not fall inside the fabric reset");
    if (found > 0 && u_monitor.sent[found - 1].last_cycle >= close)
      fail("bench schedule: the symbol closed in the fabric reset met a busy merger or output");
    if (!u_monitor.sent[found].mode)
      fail($sformatf("NR symbol %0d of frame %0d, closed in the fabric reset, merged in mode A", n, frame));
    if (delay < lowest || delay > highest)
      fail($sformatf("NR symbol %0d of frame %0d: request %0d cycles after its close in the fabric reset, not %0d to %0d",
                     n, frame, delay, lowest, highest));
  endtask

  // ingress beats taken from the close of a frame's first NR symbol to its request, the span of the switch
  longint switch_beats [16];

  task automatic watch_switch_point(input int frame);
    longint first;
    wait_frame(frame);
    wait_dfe_cycle(close_cycle(frame, 1'b0, 1));
    switch_close_ns[frame] = $realtime;
    first = u_ingress.total_beats;
    while (dfe_sym_req !== 1'b1)
      @(posedge clk_dfe);
    switch_beats[frame] = u_ingress.total_beats - first;
  endtask

  // In a streaming frame the ingress port must take a beat in every clk_fab cycle from shortly before the close of
  // the frame's first NR symbol to its request, so that the fabric side writes the ingress FIFO while the mux
  // stops clk_core. A full FIFO would hold the port and leave the stop without writes.
  localparam int STREAM_WATCH_AHEAD = 32;
  localparam int STREAM_FRAMES = 60;
  bit stream_watching = 1'b0;
  int stream_frame = 0;
  int stream_cycles [16] = '{default: 0};
  int stream_beats [16] = '{default: 0};

  always @(posedge clk_fab)
    if (stream_watching) begin
      stream_cycles[stream_frame] <= stream_cycles[stream_frame] + 1;
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1)
        stream_beats[stream_frame] <= stream_beats[stream_frame] + 1;
    end

  function automatic bit streaming_frame(input int frame);
    return config_words[10][4] === 1'b1 && frame < 16 && config_words[STREAM_FRAMES][frame] === 1'b1;
  endfunction

  task automatic watch_stream(input int frame);
    wait_frame(frame);
    wait_dfe_cycle(close_cycle(frame, 1'b0, 1) - STREAM_WATCH_AHEAD);
    stream_frame = frame;
    stream_watching = 1'b1;
    while (dfe_sym_req !== 1'b1)
      @(posedge clk_dfe);
    stream_watching = 1'b0;
  endtask

  task automatic check_streams();
    int streamed [2];
    streamed = '{0, 0};
    for (int frame = 1; frame < frames && frame < 16; frame++) begin
      if (!streaming_frame(frame))
        continue;
      $display("streaming frame %0d, mode %0d after %0d: %0d ingress beats in %0d clk_fab cycles up to the request",
               frame, u_monitor.frame_mode[frame], u_monitor.frame_mode[frame - 1], stream_beats[frame],
               stream_cycles[frame]);
      check_count++;
      if (stream_cycles[frame] < STREAM_WATCH_AHEAD / 2 || stream_beats[frame] != stream_cycles[frame])
        fail($sformatf("frame %0d: the ingress port took %0d beats in %0d clk_fab cycles around the switch",
                       frame, stream_beats[frame], stream_cycles[frame]));
      else if (u_monitor.frame_mode[frame] >= 0 && u_monitor.frame_mode[frame - 1] >= 0
               && u_monitor.frame_mode[frame] != u_monitor.frame_mode[frame - 1])
        streamed[u_monitor.frame_mode[frame]]++;
    end
    check_count++;
    if (streamed[1] == 0 || streamed[0] == 0)
      fail($sformatf("%0d switches from A to B and %0d from B to A with the ingress at the line rate",
                     streamed[1], streamed[0]));
  endtask

  task automatic test_mux_switch();
    int a_to_b;
    int b_to_a;
    fork
      traffic_run();
      if (config_words[10][3])
        fabric_reset_at_close(free_frame());
      if (mode_b_reset_frame() >= 0)
        fabric_reset_over_close(mode_b_reset_frame(), mode_b_reset_symbol());
      for (int frame = 1; frame < frames && frame < 16; frame++)
        watch_switch_point(frame);
      for (int frame = 1; frame < frames && frame < 16; frame++)
        if (streaming_frame(frame))
          watch_stream(frame);
    join
    if (mode_b_reset_frame() >= 0)
      check_mode_b_reset_close(mode_b_reset_frame(), mode_b_reset_symbol());

    // switches as the output tags show them
    a_to_b = 0;
    b_to_a = 0;
    for (int frame = 1; frame < frames && frame < 16; frame++) begin
      if (u_monitor.frame_mode[frame] == u_monitor.frame_mode[frame - 1])
        continue;
      $display("switch %s into frame %0d, %0d ingress beats taken from the close of NR symbol 1 to its request",
               u_monitor.frame_mode[frame] == 1 ? "A to B" : "B to A", frame, switch_beats[frame]);
      if (switch_beats[frame] == 0)
        continue;
      if (u_monitor.frame_mode[frame] == 1)
        a_to_b++;
      else
        b_to_a++;
    end
    check_count++;
    if (a_to_b == 0 || b_to_a == 0)
      fail($sformatf("%0d switches from A to B and %0d from B to A under ingress traffic", a_to_b, b_to_a));
    if (free_frame() >= 0) begin
      int frame;
      logic [1:0] allowed;
      string modes;
      frame = free_frame();
      allowed = free_frame_modes(frame);
      modes = allowed == 2'b11 ? "either mode" : allowed[1] ? "mode B only" : "mode A only";
      $display("frame %0d merged in mode %0d, fabric reset released %0.1f ns after its first close, %s allowed",
               frame, u_monitor.frame_mode[frame], fabric_release_ns - switch_close_ns[frame], modes);
      check_count++;
      if (u_monitor.frame_mode[frame] < 0 || !allowed[u_monitor.frame_mode[frame]])
        fail($sformatf("frame %0d merged in mode %0d with the fabric reset released %0.1f ns after its first close (%s)",
                       frame, u_monitor.frame_mode[frame], fabric_release_ns - switch_close_ns[frame], modes));
    end
    if (config_words[10][4])
      check_streams();
  endtask

  task automatic test_errors();
    traffic_run();
  endtask

  // A core reset before the first close frees the slots of symbols 1 and 2. Symbol 1's close then finds no open
  // slot and is not served, and the slots wait for it before taking the next symbols. The ingress starts later.
  task automatic test_long_frame();
    fork
      traffic_run();
      begin
        wait_frame(0);
        wait_dfe_cycle(frame_pulse_cycle[0] + 10000);
        random_delay();
        rst_core_n = 1'b0;
        #64;
        random_delay();
        rst_core_n = 1'b1;
        wait_ready();
        u_ahb.read_expect(REG_STATUS, 32'h10, 32'h1F);
      end
    join
  endtask

  // resets
  task automatic push_directive(input int frame, input int directive);
    for (int s = 0; s < section_count; s++)
      if (section_frame(s) == frame && section_send(s) == directive)
        push_section(s);
  endtask

  task automatic wait_frame(input int frame);
    while (frames_started <= frame)
      @(posedge clk_dfe);
  endtask

  // the falling edge inside the cycle in which the DFE model grants an LTE symbol
  task automatic wait_lte_grant(input int frame);
    wait_dfe_cycle(close_cycle(frame, 1'b1, 1));
    while (!(u_monitor.in_symbol && !u_monitor.first_user[0] && u_monitor.beat_count >= 1700))
      @(posedge clk_dfe);
    push_directive(frame, SEND_BEFORE_RESET);
    do
      @(negedge clk_dfe);
    while (!(dfe_sym_grant === 1'b1 && dfe_sym_carrier === 1'b1 && dfe_sym_req === 1'b1));
  endtask

  task automatic random_delay();
    #($urandom_range(100, 900) / 1000.0);
  endtask

  task automatic fabric_reset_assert();
    @(negedge clk_fab);
    rst_fab_n = 1'b0;
  endtask

  // the fabric reset's release, with an AHB write and an ingress beat in the first cycle after it
  task automatic fabric_reset_release(input int frame, input logic [31:0] ctrl);
    repeat (32) @(negedge clk_fab);
    rst_fab_n = 1'b1;
    push_directive(frame, SEND_AFTER_RESET);
    u_ingress.offer_now();
    u_ahb.write_ok_now(REG_CTRL, ctrl);
    $display("fabric reset released, first AHB write took %0d wait states", u_ahb.last_wait_states);
    u_ahb.read_expect(REG_CTRL, ctrl);
  endtask

  task automatic first_cycle_accesses(input int frame);
    @(negedge clk_fab);
    push_directive(frame, SEND_AFTER_RESET);
    u_ingress.offer_now();
    begin
      logic [31:0] status;
      u_ahb.read_now(REG_STATUS, status);
    end
  endtask

  function automatic logic [31:0] ctrl_value(input int frame);
    return {30'h0, config_words[5][frame < frames - 1 ? frame + 1 : frame], 1'b1};
  endfunction

  task automatic reset_sequence();
    logic [31:0] value;
    logic [31:0] symbols_before;
    int cut_before;

    // frame 1, mode B: fabric reset in the cycle of a grant, with a section in flight; the mode stays B
    wait_frame(1);
    wait_dfe_cycle(frame_pulse_cycle[1] + 50000);
    u_ahb.read_expect(REG_COUNTERS + 4 * CNT_MALFORMED, 2);
    u_ahb.write_ok(REG_CLOSE_LEAD, 32'h1801);
    u_ahb.read_ok(REG_COUNTERS + 4 * CNT_SYMBOLS_NR, symbols_before);
    wait_lte_grant(1);
    fabric_reset_assert();
    fabric_reset_release(1, ctrl_value(1));
    u_ahb.read_expect(REG_CLOSE_LEAD, 32'h1800);
    u_ahb.read_expect(REG_COUNTERS + 4 * CNT_MALFORMED, 0);
    u_ahb.read_ok(REG_COUNTERS + 4 * CNT_SYMBOLS_NR, value);
    check_count++;
    if (value < symbols_before)
      fail($sformatf("CNT_SYMBOL_NR fell from %0d to %0d across a fabric reset", symbols_before, value));
    u_ahb.read_expect(REG_STATUS, 32'h1, 32'h1);

    // frame 2, mode B: core reset in the cycle of a grant, with a section in flight; the mode stays B
    wait_frame(2);
    wait_dfe_cycle(frame_pulse_cycle[2] + 50000);
    u_ahb.read_expect(REG_COUNTERS + 4 * CNT_MALFORMED, 1);
    u_ahb.read_expect(REG_STATUS, 32'h1, 32'h1);
    wait_lte_grant(2);
    random_delay();
    rst_core_n = 1'b0;
    u_monitor.make_optional(1'b0, 2, 3, 3);
    u_monitor.make_optional(1'b1, 2, 2, 3);
    u_monitor.allow_zero_fill(1'b1, 2, 1);
    #64;
    random_delay();
    rst_core_n = 1'b1;
    first_cycle_accesses(2);
    wait_dfe(3000);
    u_ahb.read_expect(REG_STATUS, 32'h1, 32'h7);
    u_ahb.read_expect(REG_COUNTERS + 4 * CNT_SYMBOLS_NR, 0);
    u_ahb.read_expect(REG_COUNTERS + 4 * CNT_MALFORMED, 1);
    u_ahb.read_expect(REG_COUNTERS + 4 * CNT_ZERO_FILLED, u_monitor.symbols_zero_filled);
    check_count++;
    if (u_monitor.symbols_zero_filled == 0)
      fail("no zero-filled symbol after a core reset in the cycle of a grant");

    // frame 3: DFE reset in the middle of a symbol
    wait_frame(3);
    u_monitor.make_optional(1'b0, 3, 0, 3);
    u_monitor.make_optional(1'b1, 3, 0, 3);
    wait_dfe_cycle(frame_pulse_cycle[3] + 65200);
    push_directive(3, SEND_BEFORE_RESET);
    wait_dfe(300);
    cut_before = u_monitor.symbols_cut;
    random_delay();
    rst_dfe_n = 1'b0;
    #64;
    random_delay();
    rst_dfe_n = 1'b1;
    @(negedge clk_dfe);
    u_dfe.grant_now();
    first_cycle_accesses(3);
    if (u_monitor.symbols_cut == cut_before)
      $display("note: the DFE reset of frame 3 found no symbol being sent");
    wait_dfe(400);
    u_ahb.read_expect(REG_STATUS, 32'h1, 32'h19);
    u_ahb.read_expect(REG_COUNTERS + 4 * CNT_ZERO_FILLED, 0);
    u_ahb.read_expect(REG_COUNTERS + 4 * CNT_MALFORMED, 2);
    u_monitor.symbols_zero_filled = 0;

    // frame 4: chip reset in the middle of a symbol
    wait_frame(4);
    wait_dfe(200);
    u_ahb.read_expect(REG_STATUS, 32'h11, 32'h19);
    u_monitor.make_optional(1'b0, 4, 2, 4);
    u_monitor.make_optional(1'b1, 4, 1, 4);
    wait_dfe_cycle(frame_pulse_cycle[4] + 65200);
    push_directive(4, SEND_BEFORE_RESET);
    wait_dfe(300);
    fabric_reset_assert();
    random_delay();
    rst_core_n = 1'b0;
    random_delay();
    rst_dfe_n = 1'b0;
    repeat (32) @(negedge clk_fab);
    rst_fab_n = 1'b1;
    rst_core_n = 1'b1;
    random_delay();
    rst_dfe_n = 1'b1;
    push_directive(4, SEND_AFTER_RESET);
    u_ingress.offer_now();
    u_dfe.grant_now();
    u_ahb.write_ok_now(REG_CTRL, 32'h1);
    u_ahb.read_expect(REG_CTRL, 32'h1);
    u_ahb.read_expect(REG_CLOSE_LEAD, 32'h1800);
    u_ahb.read_expect(REG_GAIN_NR, 32'h4000);
    u_ahb.read_expect(REG_GAIN_LTE, 32'h4000);
    wait_ready();
    u_ahb.read_expect(REG_STATUS, 32'h0, 32'h1F);
    for (int i = 0; i < COUNTERS; i++)
      if (i != CNT_NOT_OPEN && i != CNT_ACCEPTED && i != CNT_TRUNCATED)
        u_ahb.read_expect(REG_COUNTERS + 12'(4 * i), 0);
  endtask

  task automatic test_resets();
    u_dfe.uplink_active = 1'b1;
    fork
      traffic_run();
      reset_sequence();
    join
  endtask

  // registers before any configuration: reset values, then every field written and read
  task automatic check_register_file();
    logic [31:0] value;
    bit error;
    logic [11:0] read_only [2 + COUNTERS];
    logic [11:0] unmapped [5] = '{12'h018, 12'h01C, 12'h050, 12'h800, 12'hFFC};
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};

    read_only[0] = REG_ID;
    read_only[1] = REG_STATUS;
    for (int i = 0; i < COUNTERS; i++)
      read_only[2 + i] = REG_COUNTERS + 12'(4 * i);

    u_ahb.read_expect(REG_ID, ID_VALUE);
    u_ahb.read_expect(REG_CTRL, 32'h0);
    u_ahb.read_expect(REG_STATUS, 32'h0);
    u_ahb.read_expect(REG_CLOSE_LEAD, 32'h1800);
    u_ahb.read_expect(REG_GAIN_NR, 32'h4000);
    u_ahb.read_expect(REG_GAIN_LTE, 32'h4000);
    for (int i = 0; i < COUNTERS; i++)
      u_ahb.read_expect(REG_COUNTERS + 12'(4 * i), 32'h0);

    foreach (patterns[i]) begin
      u_ahb.write_ok(REG_CLOSE_LEAD, patterns[i]);
      u_ahb.write_ok(REG_GAIN_NR, ~patterns[i]);
      u_ahb.write_ok(REG_GAIN_LTE, patterns[i]);
      u_ahb.read_expect(REG_CLOSE_LEAD, patterns[i] & 32'h7FFF);
      u_ahb.read_expect(REG_GAIN_NR, ~patterns[i] & 32'hFFFF);
      u_ahb.read_expect(REG_GAIN_LTE, patterns[i] & 32'hFFFF);
    end
    u_ahb.write_ok(REG_CTRL, 32'hFFFF_FFFC);
    u_ahb.read_expect(REG_CTRL, 32'h0);
    u_ahb.write_ok(REG_CTRL, 32'h1);
    u_ahb.read_expect(REG_CTRL, 32'h1);

    // read-only registers refuse writes with ERROR and keep their value
    foreach (read_only[i]) begin
      logic [31:0] previous;
      u_ahb.read_ok(read_only[i], previous);
      u_ahb.write(read_only[i], ~previous, error);
      check_count++;
      if (!error)
        fail($sformatf("write to read-only 0x%03h answered OKAY", read_only[i]));
      u_ahb.read_expect(read_only[i], previous);
    end

    // unmapped addresses read 0 and ignore writes
    foreach (unmapped[i]) begin
      u_ahb.write_ok(unmapped[i], 32'hDEAD_BEEF);
      u_ahb.read_expect(unmapped[i], 32'h0);
    end

    // a read in the data phase of a write to the same register
    u_ahb.write_then_read(REG_GAIN_NR, 32'h1234, REG_GAIN_NR, value);
    u_ahb.read_expect(REG_GAIN_NR, 32'h1234);
    expect_equal("read after a pipelined write of GAIN_NR", value, 32'h1234);

    check_bursts();

    // an address phase that waits behind another slave's wait states is taken once, when hready rises
    u_ahb.write_behind_wait(REG_ID, 32'h0, 3, error);
    check_count++;
    if (!error)
      fail("write to ID behind another slave's wait states answered OKAY");
    u_ahb.write_behind_wait(REG_GAIN_LTE, 32'h0000_2468, 2, error);
    check_count++;
    if (error)
      fail("write to GAIN_LTE behind another slave's wait states answered ERROR");
    u_ahb.read_expect(REG_GAIN_LTE, 32'h2468);
  endtask

  // Bursts: every beat is a word access whatever hsize, BUSY and IDLE phases are ignored even with hsel and
  // hwrite, and an unselected NONSEQ is ignored too.
  task automatic check_bursts();
    ahb_phase_t phases [$];
    logic [31:0] data [$];

    phases = '{ahb_phase(1, TRANS_NONSEQ, 1, REG_CLOSE_LEAD, 32'h0000_1111, 3'b000),
               ahb_phase(1, TRANS_SEQ, 1, REG_GAIN_NR, 32'h0000_2222, 3'b001),
               ahb_phase(1, TRANS_BUSY, 1, REG_GAIN_LTE, 32'h0000_DEAD),
               ahb_phase(1, TRANS_SEQ, 1, REG_GAIN_LTE, 32'h0000_3333),
               ahb_phase(1, TRANS_SEQ, 1, REG_GAIN_LTE + 12'h4, 32'h0000_4444)};
    u_ahb.run_phases(phases, data);
    phases = '{ahb_phase(1, TRANS_NONSEQ, 0, REG_ID),
               ahb_phase(1, TRANS_SEQ, 0, REG_CTRL),
               ahb_phase(1, TRANS_SEQ, 0, REG_STATUS),
               ahb_phase(1, TRANS_SEQ, 0, REG_CLOSE_LEAD),
               ahb_phase(1, TRANS_BUSY, 0, REG_GAIN_NR),
               ahb_phase(1, TRANS_SEQ, 0, REG_GAIN_NR),
               ahb_phase(1, TRANS_SEQ, 0, REG_GAIN_LTE, 32'h0, 3'b000),
               ahb_phase(1, TRANS_SEQ, 0, REG_GAIN_LTE + 12'h4)};
    u_ahb.run_phases(phases, data);
    expect_equal("burst read of ID", data[0], ID_VALUE);
    expect_equal("burst read of CTRL", data[1], 32'h1);
    expect_equal("burst read of STATUS", data[2] & 32'h7, 32'h0);
    expect_equal("burst read of CLOSE_LEAD", data[3], 32'h1111);
    expect_equal("burst read of GAIN_NR", data[5], 32'h2222);
    expect_equal("burst read of GAIN_LTE", data[6], 32'h3333);
    expect_equal("burst read of an unmapped word", data[7], 32'h0);

    // IDLE and BUSY with hsel and hwrite, a NONSEQ without hsel, and a byte write at an odd address
    phases = '{ahb_phase(1, TRANS_IDLE, 1, REG_GAIN_NR, 32'h0000_5555),
               ahb_phase(1, TRANS_BUSY, 1, REG_GAIN_NR, 32'h0000_6666),
               ahb_phase(0, TRANS_NONSEQ, 1, REG_GAIN_NR, 32'h0000_7777),
               ahb_phase(1, TRANS_NONSEQ, 1, REG_GAIN_LTE + 12'h3, 32'h0001_8888, 3'b000),
               ahb_phase(1, TRANS_IDLE, 1, REG_CLOSE_LEAD, 32'h0000_9999)};
    u_ahb.run_phases(phases, data);
    u_ahb.read_expect(REG_GAIN_NR, 32'h2222);
    u_ahb.read_expect(REG_GAIN_LTE, 32'h8888);
    u_ahb.read_expect(REG_CLOSE_LEAD, 32'h1111);
  endtask

  task automatic test_ahb_uplink();
    logic [31:0] value;
    u_dfe.uplink_active = 1'b1;

    // fabric reset with changed registers, and an access in the first cycle after it
    u_ahb.write_ok(REG_GAIN_NR, 32'h0123);
    u_ahb.write_ok(REG_GAIN_LTE, 32'h0456);
    u_ahb.write_ok(REG_CLOSE_LEAD, 32'h0789);
    fabric_reset_assert();
    wait_fab(2);
    check_count++;
    if (ahb_hreadyout !== 1'b1)
      fail("ahb_hreadyout low during the fabric reset");
    repeat (30) @(negedge clk_fab);
    rst_fab_n = 1'b1;
    u_ahb.read_now(REG_GAIN_NR, value);
    $display("fabric reset released, first AHB read took %0d wait states", u_ahb.last_wait_states);
    expect_equal("GAIN_NR read in the first cycle after the fabric reset", value, 32'h4000);
    check_register_file();

    // DFE reset with the uplink running in every cycle
    wait_dfe(50);
    random_delay();
    rst_dfe_n = 1'b0;
    #64;
    random_delay();
    rst_dfe_n = 1'b1;
    @(negedge clk_dfe);
    u_dfe.grant_now();
    wait_ready();
    configure();
    traffic_run();
    check_count++;
    if (u_dfe.uplink_beats < 1000)
      fail($sformatf("only %0d uplink beats checked", u_dfe.uplink_beats));
  endtask

  // end of run
  task automatic finish_run();
    $display("FIGURE grant_latency %0d", u_dfe.worst_grant_latency);
    $display("checks %0d, symbols %0d NR %0d LTE (%0d compared, %0d non-zero bins), grants %0d, uplink beats %0d",
             check_count, u_monitor.symbols_nr, u_monitor.symbols_lte, u_monitor.symbols_checked,
             u_monitor.bins_nonzero_checked, u_dfe.grants, u_dfe.uplink_beats);
    check_count++;
    if (u_dfe.worst_grant_latency > 4)
      fail($sformatf("first beat %0d cycles after the grant, at most 4 allowed", u_dfe.worst_grant_latency));
    if (error_count == 0 && check_count > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches", error_count);
    $finish;
  endtask

  // watchdog
  initial begin
    #3ms;
    fail("watchdog: the run did not finish");
    finish_run();
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $timeformat(-9, 1, " ns", 0);
    $display("test %s, clk_a period %0.4f ns", test_name, period_a);
    load_case();
    chip_reset(64);
    wait_ready();
    u_ahb.read_expect(REG_ID, ID_VALUE);
    if (test_name != "ahb_uplink" && test_name != "reset_sweep")
      configure();
    case (test_name)
      "workload":    test_workload();
      "mode_b":      test_mode_b();
      "masked":      test_masked();
      "close_sweep": test_close_sweep();
      "mux_switch":  test_mux_switch();
      "resets":      test_resets();
      "errors":      test_errors();
      "ahb_uplink":  test_ahb_uplink();
      "long_frame":  test_long_frame();
      "reset_sweep": u_reset_sweep.run();
      default:       fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
