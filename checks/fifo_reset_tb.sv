`timescale 1ns / 10fs

module fifo_reset_tb;

  parameter bit PREFETCH = 1'b0;
  parameter real WRITE_PERIOD = 2.0;
  parameter real READ_PERIOD = 0.9042;

  // edges of the two clocks never coincide: even periods and an odd phase difference in 10 fs steps
  localparam realtime WRITE_PHASE = 0.76902;
  localparam realtime READ_PHASE = 0.13701;
  localparam int WRITE_STAGES = PREFETCH ? 3 : 1;
  localparam int READ_STAGES = 3;
  localparam realtime SLOW_PERIOD = WRITE_PERIOD > READ_PERIOD ? WRITE_PERIOD : READ_PERIOD;

  // A reset of one domain reaches the other side as a flush request: the request register rises two cycles
  // after the reset register (through RELEASE) and crosses a two-stage synchroniser in up to three cycles.
  localparam realtime PUSH_ALLOWANCE = 2 * READ_PERIOD + 3 * WRITE_PERIOD;
  localparam realtime POP_ALLOWANCE = 2 * WRITE_PERIOD + 3 * READ_PERIOD;

  localparam realtime FILL_TIME = 120.0;
  localparam realtime TRAFFIC_TIME = 300.0;
  localparam realtime SETTLE_TIME = 100.0;
  localparam int MINIMUM_POPS = 20;
  localparam int REPORTED_ERRORS = 8;

  logic write_clk = 1'b0;
  logic read_clk = 1'b0;

  initial begin
    #(WRITE_PHASE);
    forever begin
      write_clk = 1'b1;
      #(WRITE_PERIOD / 2);
      write_clk = 1'b0;
      #(WRITE_PERIOD / 2);
    end
  end

  initial begin
    #(READ_PHASE);
    forever begin
      read_clk = 1'b1;
      #(READ_PERIOD / 2);
      read_clk = 1'b0;
      #(READ_PERIOD / 2);
    end
  end

  // resets as the block makes them
  logic write_reset_n = 1'b0;
  logic read_reset_n = 1'b0;
  logic write_reset;
  logic read_reset;

  if (PREFETCH) begin : g_core_reset
    reset_sync #(
      .STAGES(3)
    ) u_reset_sync (
      .clk       (write_clk),
      .reset_n_in(write_reset_n),
      .reset     (write_reset)
    );
  end
  else begin : g_fabric_reset
    always_ff @(posedge write_clk) begin
      write_reset <= ~write_reset_n;
    end
  end

  reset_sync #(
    .STAGES(3)
  ) u_read_reset_sync (
    .clk       (read_clk),
    .reset_n_in(read_reset_n),
    .reset     (read_reset)
  );

  // entries carry their generation (write pointer clears so far) and index
  logic [23:0] write_generation = '0;
  logic [31:0] write_index = '0;
  logic        push_valid;
  logic        push_accept;
  logic        write_clear;
  logic        pop_enable;
  logic        pop;
  logic        port_unknown;
  logic        handshake_known;
  logic [23:0] read_generation;
  logic [31:0] read_index;
  logic        entry_good;

  // every 64-bit slice carries both, so that a slice read from the wrong word shows
  function automatic logic [255:0] entry_word(input logic [23:0] generation, input logic [31:0] index);
    logic [255:0] word;
    for (int slice = 0; slice < 4; slice++)
      word[slice*64 +: 64] = {8'(slice), generation, index};
    return word;
  endfunction

  logic [255:0] push_word;
  assign push_word = entry_word(write_generation, write_index);

`ifdef JOINT_RESET
  `define JOINT_REGISTERS(side) side.joint_reset_seen, side.u_sync_reset.stage_reg,
`else
  `define JOINT_REGISTERS(side)
`endif

  `define HANDSHAKE_REGISTERS(side) side.state, side.pending, side.hold_count, side.acknowledge, \
    side.u_sync_request.stage_reg, side.u_sync_acknowledge.stage_reg, `JOINT_REGISTERS(side)

  if (PREFETCH) begin : g_dut
    logic         push_ready;
    logic         head_valid;
    logic [127:0] head_data;
    logic         head_first;
    logic         head_last;
    logic         head_carrier;
    logic         head_mode;
    logic [8:0]   head_symbol;

    prefetch_fifo u_fifo (
      .scan_en      (1'b0),
      .write_clk    (write_clk),
      .write_reset  (write_reset),
      .push_valid   (push_valid),
      .push_data    (push_word[127:0]),
      .push_first   (write_index[0]),
      .push_last    (write_generation[0]),
      .push_carrier (write_index[1]),
      .push_mode    (write_index[2]),
      .push_symbol  (write_index[8:0]),
      .push_ready   (push_ready),
      .write_request(),
      .read_clk     (read_clk),
      .read_reset   (read_reset),
      .head_valid   (head_valid),
      .head_data    (head_data),
      .head_first   (head_first),
      .head_last    (head_last),
      .head_carrier (head_carrier),
      .head_mode    (head_mode),
      .head_symbol  (head_symbol),
      .head_pop     (pop_enable),
      .read_request (),
      .flushed      ()
    );

    assign push_valid = 1'b1;
    assign push_accept = push_valid & push_ready;
    assign pop = pop_enable & head_valid;
    assign port_unknown = $isunknown({push_ready, head_valid});
    assign {read_generation, read_index} = head_data[55:0];
    assign entry_good = head_data === entry_word(read_generation, read_index)[127:0]
                        && head_first === read_index[0] && head_last === read_generation[0]
                        && head_carrier === read_index[1] && head_mode === read_index[2]
                        && head_symbol === read_index[8:0];
    assign write_clear = u_fifo.write_clear;
    assign handshake_known = !$isunknown({`HANDSHAKE_REGISTERS(u_fifo.u_write_flush)
                                          `HANDSHAKE_REGISTERS(u_fifo.u_read_flush)
                                          u_fifo.write_pointer, u_fifo.write_gray, u_fifo.read_pointer,
                                          u_fifo.read_gray});
  end
  else begin : g_dut
    logic [7:0]   free_count;
    logic         write_stopped;
    logic         out_valid;
    logic [255:0] out_data;

    ingress_fifo u_fifo (
      .scan_en      (1'b0),
      .write_clk    (write_clk),
      .write_reset  (write_reset),
      .push_valid   (push_valid),
      .push_data    (push_word),
      .free_count   (free_count),
      .write_stopped(write_stopped),
      .read_clk     (read_clk),
      .read_reset   (read_reset),
      .read_request (),
      .out_valid    (out_valid),
      .out_data     (out_data),
      .out_pop      (pop_enable)
    );

    // free_count lags the pointer by one write, so two free entries are needed
    assign push_valid = free_count >= 8'd2 && !$isunknown(free_count);
    assign push_accept = push_valid & ~write_stopped;
    assign pop = pop_enable & out_valid;
    assign port_unknown = $isunknown({write_stopped, out_valid})
                          || write_stopped === 1'b0 && $isunknown(free_count);
    assign {read_generation, read_index} = out_data[55:0];
    assign entry_good = out_data === entry_word(read_generation, read_index);
    assign write_clear = u_fifo.write_clear;
    assign handshake_known = !$isunknown({`HANDSHAKE_REGISTERS(u_fifo.u_write_flush)
                                          `HANDSHAKE_REGISTERS(u_fifo.u_read_flush)
                                          u_fifo.write_pointer, u_fifo.write_gray, u_fifo.read_pointer,
                                          u_fifo.read_gray});
  end

`ifndef JOINT_RESET
  // without the joint reset the two sides hold each other unknown from all X, so the state starts idle
  initial begin
    force g_dut.u_fifo.u_write_flush.state = g_dut.u_fifo.u_write_flush.IDLE;
    force g_dut.u_fifo.u_read_flush.state = g_dut.u_fifo.u_read_flush.IDLE;
    #2;
    release g_dut.u_fifo.u_write_flush.state;
    release g_dut.u_fifo.u_read_flush.state;
  end
`endif

  typedef enum int {
    WINDOW,
    SCOREBOARD,
    UNKNOWN,
    TRAFFIC
  } error_kind_t;

  int error_count = 0;
  int kind_count [4] = '{default: 0};
  string case_name = "power-up";
  int case_number = 0;
  bit checking = 1'b0;

  function automatic void fail(input error_kind_t kind, input string message);
    error_count++;
    kind_count[kind]++;
    if (kind_count[kind] <= REPORTED_ERRORS)
      $display("ERROR %s %t %s: %s", kind.name(), $realtime, case_name, message);
  endfunction

  // reset register edges
  realtime write_reset_rise = 0.0;
  realtime read_reset_rise = 0.0;
  realtime write_reset_fall = 0.0;
  realtime read_reset_fall = 0.0;

  always @(posedge write_reset) write_reset_rise = $realtime;
  always @(posedge read_reset) read_reset_rise = $realtime;
  always @(negedge write_reset) write_reset_fall = $realtime;
  always @(negedge read_reset) read_reset_fall = $realtime;

  // write side and its model
  int pushes = 0;
  int pushes_in_read_reset = 0;
  realtime latest_push = 0.0;

  always @(posedge write_clk) begin
    automatic logic [31:0] index = write_index;

    if (checking && port_unknown)
      fail(UNKNOWN, "port signal unknown");
    if (checking && $isunknown(write_clear))
      fail(UNKNOWN, "write clear unknown");
    if (push_accept === 1'b1) begin
      pushes++;
      index++;
      if (write_reset === 1'b1)
        fail(WINDOW, "push accepted in the write domain's own reset");
      if (read_reset === 1'b1) begin
        pushes_in_read_reset++;
        if ($realtime - read_reset_rise > latest_push)
          latest_push = $realtime - read_reset_rise;
        if ($realtime - read_reset_rise > PUSH_ALLOWANCE)
          fail(WINDOW, $sformatf("push accepted %.3f ns after the read domain's reset register rose",
                                 $realtime - read_reset_rise));
      end
    end
    if (write_clear === 1'b1 && index != 0) begin
      write_generation <= write_generation + 24'd1;
      write_index <= '0;
    end
    else begin
      write_index <= index;
    end
  end

  // read side and the scoreboard
  int pops = 0;
  int pops_in_write_reset = 0;
  int cycle = 0;
  realtime latest_pop = 0.0;
  logic [23:0] last_generation = '1;
  logic [31:0] last_index = '0;

  assign pop_enable = case_number % 2 == 0 || cycle % 3 == 0;

  always @(posedge read_clk) begin
    cycle <= cycle + 1;
    if (pop === 1'b1) begin
      pops++;
      if (read_reset === 1'b1)
        fail(WINDOW, "pop in the read domain's own reset");
      if (write_reset === 1'b1) begin
        pops_in_write_reset++;
        if ($realtime - write_reset_rise > latest_pop)
          latest_pop = $realtime - write_reset_rise;
        if ($realtime - write_reset_rise > POP_ALLOWANCE)
          fail(WINDOW, $sformatf("pop %.3f ns after the write domain's reset register rose",
                                 $realtime - write_reset_rise));
      end
      if (!entry_good)
        fail(SCOREBOARD, "entry read is unknown or corrupt");
      else if (read_generation != write_generation)
        fail(SCOREBOARD, $sformatf("stale entry %0d of generation %0d read, the write side is at generation %0d",
                       read_index, read_generation, write_generation));
      else if (read_generation == last_generation && read_index != last_index + 1)
        fail(SCOREBOARD, $sformatf("entry %0d read after entry %0d of generation %0d", read_index, last_index,
                                   read_generation));
      else if (read_generation != last_generation && read_index != 0)
        fail(SCOREBOARD, $sformatf("first entry read of generation %0d is %0d", read_generation, read_index));
      if (entry_good) begin
        last_generation <= read_generation;
        last_index <= read_index;
      end
    end
    else if (checking && port_unknown)
      fail(UNKNOWN, "port signal unknown");
  end

  // clock edges from the phase and period
  function automatic realtime next_edge(input realtime phase, input realtime period, input realtime after);
    return phase + ($floor((after - phase) / period + 1.0e-6) + 1.0) * period;
  endfunction

  // raw reset change a quarter cycle after an edge, so that the reset register changes at edge `at`
  task automatic drive_write(input realtime at, input logic value);
    #(at - WRITE_STAGES * WRITE_PERIOD + 0.25 * WRITE_PERIOD - $realtime);
    write_reset_n = value;
  endtask

  task automatic drive_read(input realtime at, input logic value);
    #(at - READ_STAGES * READ_PERIOD + 0.25 * READ_PERIOD - $realtime);
    read_reset_n = value;
  endtask

  function automatic realtime write_edge(input realtime after);
    return next_edge(WRITE_PHASE, WRITE_PERIOD, after);
  endfunction

  function automatic realtime read_edge(input realtime after);
    return next_edge(READ_PHASE, READ_PERIOD, after);
  endfunction

  // traffic after the last release, then every handshake register known
  task automatic finish_case();
    int pops_before;

    wait (write_reset === 1'b0 && read_reset === 1'b0 && write_reset_n === 1'b1 && read_reset_n === 1'b1);
    pops_before = pops;
    #(SETTLE_TIME);
    if (!handshake_known)
      fail(UNKNOWN, $sformatf("handshake register unknown %.0f ns after the release", SETTLE_TIME));
    #(TRAFFIC_TIME - SETTLE_TIME);
    if (!handshake_known)
      fail(UNKNOWN, $sformatf("handshake register unknown %.0f ns after the release", TRAFFIC_TIME));
    if (pops - pops_before < MINIMUM_POPS)
      fail(TRAFFIC, $sformatf("%0d entries read in %.0f ns after the release", pops - pops_before, TRAFFIC_TIME));
  endtask

  // one reset of each domain, register edges given
  task automatic reset_pair(input realtime write_start, input realtime write_end, input realtime read_start,
                            input realtime read_end);
    fork
      begin
        drive_write(write_start, 1'b0);
        drive_write(write_end, 1'b1);
      end
      begin
        drive_read(read_start, 1'b0);
        drive_read(read_end, 1'b1);
      end
    join
  endtask

  task automatic start_case(input string name);
    case_number++;
    case_name = name;
    #(FILL_TIME);
  endtask

  // both resets, the read reset's start offset from the write reset's
  task automatic overlap_case(input realtime offset, input realtime write_length, input realtime read_length);
    realtime base;
    realtime write_start;
    realtime read_start;

    start_case($sformatf("overlap %.3f ns, write %.0f ns, read %.0f ns", offset, write_length, read_length));
    base = $realtime + 80.0;
    write_start = write_edge(base);
    read_start = read_edge(base + offset);
    reset_pair(write_start, write_edge(write_start + write_length - 0.001),
               read_start, read_edge(read_start + read_length - 0.001));
    finish_case();
  endtask

  // after a joint reset the early domain is reset again, its register rising in cycle `step` of its own clock
  // counted from the late domain's release
  task automatic window_case(input bit write_again, input int step);
    realtime base;
    realtime early_end;
    realtime late_end;
    realtime again;
    realtime period;
    int measured;

    start_case($sformatf("%s reset again in cycle %0d from the %s release", write_again ? "write" : "read", step,
                         write_again ? "read" : "write"));
    base = $realtime + 80.0;
    period = write_again ? WRITE_PERIOD : READ_PERIOD;
    if (write_again) begin
      early_end = write_edge(base + 64.0);
      late_end = read_edge(early_end + 48.0);
      again = write_edge(late_end + (step - 1) * period);
      fork
        begin
          drive_write(write_edge(base), 1'b0);
          drive_write(early_end, 1'b1);
          drive_write(again, 1'b0);
          drive_write(write_edge(again + 64.0), 1'b1);
        end
        begin
          drive_read(read_edge(base), 1'b0);
          drive_read(late_end, 1'b1);
        end
      join
      measured = $ceil((write_reset_rise - read_reset_fall) / period - 1.0e-6);
    end
    else begin
      early_end = read_edge(base + 64.0);
      late_end = write_edge(early_end + 48.0);
      again = read_edge(late_end + (step - 1) * period);
      fork
        begin
          drive_read(read_edge(base), 1'b0);
          drive_read(early_end, 1'b1);
          drive_read(again, 1'b0);
          drive_read(read_edge(again + 64.0), 1'b1);
        end
        begin
          drive_write(write_edge(base), 1'b0);
          drive_write(late_end, 1'b1);
        end
      join
      measured = $ceil((read_reset_rise - write_reset_fall) / period - 1.0e-6);
    end
    if (measured != step)
      fail(TRAFFIC, $sformatf("second reset rose in cycle %0d, not %0d", measured, step));
    finish_case();
  endtask

  // one domain alone in mid-traffic
  task automatic alone_case(input bit write_side);
    realtime start;

    start_case($sformatf("%s reset alone", write_side ? "write" : "read"));
    start = $realtime + 80.0;
    if (write_side) begin
      drive_write(write_edge(start), 1'b0);
      drive_write(write_edge(start + 64.0 - 0.001), 1'b1);
    end
    else begin
      drive_read(read_edge(start), 1'b0);
      drive_read(read_edge(start + 64.0 - 0.001), 1'b1);
    end
    finish_case();
  endtask

  int cases = 0;
  int offsets = 0;

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // power-up from all X
    #(100.0);
    write_reset_n = 1'b1;
    #(30.0);
    read_reset_n = 1'b1;
    wait (write_reset === 1'b0 && read_reset === 1'b0);
    checking = 1'b1;
    finish_case();
    cases++;

    for (int lengths = 0; lengths < 2; lengths++)
      for (realtime offset = -70.0; offset <= 70.0 + 1.0e-6; offset += SLOW_PERIOD) begin
        overlap_case(offset, lengths == 0 ? 72.0 : 88.0, lengths == 0 ? 88.0 : 72.0);
        offsets++;
        cases++;
      end

    // each twice, once with a pop offered in every read cycle and once in every third
    for (int side = 0; side < 2; side++)
      for (int step = -4; step <= 4; step++)
        for (int pattern = 0; pattern < 2; pattern++) begin
          window_case(side == 0, step);
          cases++;
        end

    for (int pattern = 0; pattern < 2; pattern++)
      for (int side = 0; side < 2; side++) begin
        alone_case(side == 0);
        cases++;
      end

    // drain: every entry of the last generation is read
    case_name = "drain";
    force push_valid = 1'b0;
    case_number = 0;
    #(500.0);
    if (write_index != 0 && (last_generation != write_generation || last_index != write_index - 1))
      fail(SCOREBOARD, $sformatf("entry %0d of generation %0d read last, %0d entries written", last_index,
                                 last_generation, write_index));

    $display("FIFORESET cases %0d offsets %0d pushes %0d pops %0d generations %0d errors %0d", cases, offsets, pushes,
             pops, write_generation, error_count);
    $display("FIFORESET errors window %0d scoreboard %0d unknown %0d traffic %0d", kind_count[WINDOW],
             kind_count[SCOREBOARD], kind_count[UNKNOWN], kind_count[TRAFFIC]);
    $display("FIFORESET latest push %.3f ns after read reset (%0d pushes, allowance %.3f ns)", latest_push,
             pushes_in_read_reset, PUSH_ALLOWANCE);
    $display("FIFORESET latest pop %.3f ns after write reset (%0d pops, allowance %.3f ns)", latest_pop,
             pops_in_write_reset, POP_ALLOWANCE);
    if (error_count != 0)
      $error("%0d errors", error_count);
    $finish;
  end

endmodule
