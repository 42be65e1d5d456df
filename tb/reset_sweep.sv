import dlur_tb_pkg::*;

module reset_sweep (
  input logic        clk_fab,
  input logic        clk_a,
  input logic        clk_b,
  input logic        clk_dfe,
  input logic        s_axis_tvalid,
  input logic        s_axis_tready,
  input logic [63:0] m_axis_tdata,
  input logic        m_axis_tvalid,
  input logic        m_axis_tready,
  input logic [7:0]  m_axis_tuser,
  input logic        dfe_sym_req,
  input logic        dfe_frame_pulse,
  input logic        rst_fab_n,
  input logic        rst_core_n,
  input logic        rst_dfe_n
);

  // reset combinations and domains
  localparam int FABRIC = 0;
  localparam int CORE = 1;
  localparam int DFE = 2;
  localparam int ALL = 3;
  localparam int FABRIC_CORE = 4;
  localparam int CORE_DFE = 5;
  localparam int COMBOS = 6;
  localparam string COMBO_NAMES [COMBOS] = '{"fabric", "core", "dfe", "all", "fabric and core", "core and dfe"};

  // clk_b takes the place of clk_a as the core clock in mode B
  localparam int CORE_B = 3;

  // crossings
  localparam int CONFIG = 0;
  localparam int COUNTERS_CROSSING = 1;
  localparam int TIMER_EVENT = 2;
  localparam int INGRESS_POINTERS = 3;
  localparam int PREFETCH_POINTERS = 4;
  localparam int FLUSH_FROM_CORE = 5;
  localparam int FLUSH_FROM_FABRIC = 6;
  localparam int FLUSH_FROM_DFE = 7;
  localparam int MUX_SWITCH = 8;
  localparam int JOINT_OFFSET = 9;
  localparam int CORE_RELEASE = 10;
  localparam int PRB_HALVES = 11;
  localparam int CROSSINGS = 12;
  localparam string CROSSING_NAMES [CROSSINGS] = '{"configuration", "counters", "timer event", "ingress pointers",
                                                   "prefetch pointers", "flush from core", "flush from fabric",
                                                   "flush from dfe", "mux switch", "joint reset offset",
                                                   "dfe reset at the core release", "halves of a prb"};

  localparam real RESET_NS = 64.0;

  // One window holds one transfer. Its request leaves at a known rising edge after the anchor (clock and edge
  // count), and the span reaches the latest acknowledge seen back at the source with no reset in the way. Windows
  // 11 to 21 repeat the first eleven in mode B. A mux switch window starts in the given mode and ends in the other,
  // and its span reaches the first edge of the new source.
  // The counter snapshot request never stops, so the edge at which it carries the new count moves with the core
  // period (6 at 0.9042 ns, 7 at 0.8138 ns, 8 at 0.859 ns). That window starts at the earliest of these edges and
  // is longer by the spread, in cycles of the window's clock, so that it reaches the latest.
  localparam int  WINDOWS = 24;
  localparam int  WINDOW_CROSSINGS [WINDOWS] = '{TIMER_EVENT, CONFIG, COUNTERS_CROSSING, INGRESS_POINTERS,
                                                 PREFETCH_POINTERS, FLUSH_FROM_CORE, FLUSH_FROM_CORE,
                                                 FLUSH_FROM_FABRIC, FLUSH_FROM_FABRIC, FLUSH_FROM_DFE,
                                                 FLUSH_FROM_DFE, TIMER_EVENT, CONFIG, COUNTERS_CROSSING,
                                                 INGRESS_POINTERS, PREFETCH_POINTERS, FLUSH_FROM_CORE,
                                                 FLUSH_FROM_CORE, FLUSH_FROM_FABRIC, FLUSH_FROM_FABRIC,
                                                 FLUSH_FROM_DFE, FLUSH_FROM_DFE, MUX_SWITCH, MUX_SWITCH};
  localparam bit  WINDOW_SECOND_HALF [WINDOWS] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0,
                                                   1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1,
                                                   1'b0, 1'b1, 1'b0, 1'b0};
  localparam bit  WINDOW_MODE_B [WINDOWS] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0,
                                              1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1,
                                              1'b0, 1'b1};
  localparam int  WINDOW_CLOCK [WINDOWS] = '{DFE, FABRIC, FABRIC, FABRIC, DFE, CORE, CORE, FABRIC, FABRIC, DFE,
                                             DFE, DFE, FABRIC, FABRIC, FABRIC, DFE, CORE, CORE, FABRIC, FABRIC,
                                             DFE, DFE, DFE, DFE};
  localparam int  WINDOW_EDGES [WINDOWS] = '{3, 4, 6, 2, 3, 5, 7, 3, 5, 5, 7, 3, 4, 6, 2, 3, 5, 7, 3, 5, 5, 7, 3,
                                             3};
  localparam int  WINDOW_SPREAD [WINDOWS] = '{0, 0, 2, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 2, 0, 0, 0, 0, 0, 0, 0, 0, 0,
                                              0};
  localparam real WINDOW_SPAN [WINDOWS] = '{4.5, 6.5, 6.5, 6.5, 5.5, 7.5, 8.0, 6.5, 6.5, 5.0, 5.5, 5.5, 6.5, 6.5,
                                            8.5, 7.5, 19.0, 8.5, 8.5, 8.5, 5.5, 5.5, 16.5, 19.5};

  // Joint resets of the two domains of a FIFO start the second reset this far before the first one ends, from
  // two cycles after it to well past both reset synchronisers.
  localparam real OFFSET_FIRST_NS = -4.0;
  localparam real OFFSET_STEP_NS = 0.5;
  localparam int  OFFSET_STEPS = 29;

  localparam int  SWEEP_CYCLES = 256;

  // probe section, sent in beats 3 to 50 in mode A and in beats 0 to 47 in mode B
  localparam int FIRST_PRB = 137;
  localparam int FIRST_PRB_B = 53;
  localparam int SECTION_PRBS = 8;
  localparam int CHECK_BEATS = 51;
  localparam int NR_GUARD_OFFSET = 1638;
  localparam int NR_GUARD_OFFSET_B = 636;

  localparam int PLACED_ALL = 0;
  localparam int PLACED_PREFIX = 1;

  // NR symbol 1 start, and its close-to-request path with the merger and output idle: clk_dfe cycles outside the
  // two synchronisers' first stages, and clk_core cycles between them
  localparam int NR_FIRST_START = 35584;
  localparam int REQUEST_DFE_CYCLES = 4;
  localparam int REQUEST_CORE_CYCLES = 19;
  localparam int REQUEST_CORE_CYCLES_B = 18;
  localparam int CLOSE_LEAD_BUDGET_B = 64;

  // clk_core stops for up to three cycles of each source during a switch
  localparam real MUX_STOP_NS = 6.8;

  // The ingress port closes a fixed number of edges after a reset edge. After a core reset these are three
  // clk_core edges, two clk_fab edges and the tready register. After a DFE release the timer-event crossing
  // and the start of the sweep come first.
  real core_close_ns;
  real dfe_sweep_close_ns;
  real core_period_short;
  int  delay_min [2] = '{default: 1 << 30};
  int  delay_max [2] = '{default: -(1 << 30)};

  bit  active = 1'b0;
  logic [15:0] gain_now = 16'h4000;
  int  crossing_now = 0;
  int  combo_now = 0;
  int  cycle_now = 0;
  int  window_now = 0;
  real request_now = 0.0;
  // The halves episodes place no request, so the window checks leave them out.
  real last_beat_edge = 0.0;
  real anchor = 0.0;
  int  episodes = 0;
  int  starts [CROSSINGS][COMBOS];
  int  tag = 0;

  // applied mode that the episode works in, and the probe section's place in it
  bit  mode_b = 1'b0;
  bit  switching = 1'b0;
  int  first_prb = FIRST_PRB;
  int  guard_offset = NR_GUARD_OFFSET;
  int  request_delay_min = 0;
  int  request_delay_max = 0;

  function automatic logic [31:0] ctrl_value();
    return {30'h0, mode_b, 1'b1};
  endfunction

  function automatic void episode_fail(input string message);
    string crossing;
    crossing = CROSSING_NAMES[crossing_now];
    if (crossing_now == PRB_HALVES) begin
      fail($sformatf("%s, fabric reset in cycle %0d, %0.3f ns after the edge at %0.3f ns that took A's last beat: %s",
                     crossing, cycle_now, start_now, last_beat_edge, message));
      return;
    end
    if (WINDOW_SECOND_HALF[window_now])
      crossing = {crossing, " release"};
    fail($sformatf("%s, %s reset in cycle %0d, %0.3f ns after the request at %0.3f ns: %s", crossing,
                   COMBO_NAMES[combo_now], cycle_now, start_now, request_now, message));
  endfunction

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  // cycle counts
  longint dfe_cycle = 0;
  always @(posedge clk_dfe)
    dfe_cycle <= dfe_cycle + 1;

  int  accepted_beats = 0;
  real last_accept = 0.0;
  always @(posedge clk_fab)
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      accepted_beats <= accepted_beats + 1;
      last_accept <= $realtime;
    end

  // reset drive
  logic [2:0] low = 3'b000;
  logic [2:0] hold_pending = 3'b000;
  event       hold_started;
  logic [2:0] releasing = 3'b000;
  real release_at [3] = '{default: 0.0};
  real fall_time [3] = '{default: -1.0e6};
  real rise_time [3] = '{default: -1.0e6};

  bit  pulse_after_dfe_reset = 1'b1;
  bit  pulse_in_dfe_reset = 1'b0;
  bit  offer_after_reset = 1'b1;
  logic [11:0] first_addresses [$];
  logic [31:0] first_values [$];

  function automatic void set_first_write(input logic [11:0] address, input logic [31:0] value);
    first_addresses.delete();
    first_values.delete();
    first_addresses.push_back(address);
    first_values.push_back(value);
  endfunction

  function automatic void add_first_write(input logic [11:0] address, input logic [31:0] value);
    first_addresses.push_back(address);
    first_values.push_back(value);
  endfunction

  function automatic void drive(input int domain, input logic value);
    case (domain)
      FABRIC: dlur_tb.rst_fab_n = value;
      CORE:   dlur_tb.rst_core_n = value;
      default: dlur_tb.rst_dfe_n = value;
    endcase
  endfunction

  // STATUS bits to check after the release of a joint reset, CORE_RESET and DFE_RESET, and how long the reads go
  // on after the later of their bounds
  localparam real JOINT_READ_NS = 40.0;
  bit  joint_core = 1'b0;
  bit  joint_dfe = 1'b0;
  real joint_bounds [$];
  real joint_releases [$];
  int  joint_resets = 0;
  int  joint_checked [2] = '{0, 0};
  int  joint_failed [2] = '{0, 0};

  // AHB accesses from every process go through one queue, so they keep their order and the simulator builds
  // the bus tasks once
  typedef struct packed {
    logic        write;
    logic        immediate;
    logic        joint_reads;
    logic [11:0] address;
    logic [31:0] data;
  } access_t;

  access_t     access_queue [$];
  real         access_posted [$];
  int          accesses_posted = 0;
  int          accesses_done = 0;
  logic [31:0] access_results [int];
  event        access_waiting;
  event        access_finished;

  task automatic post_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             input bit immediate = 1'b0);
    access_queue.push_back({write, immediate, 1'b0, address, data});
    access_posted.push_back($realtime);
    accesses_posted++;
    -> access_waiting;
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] value);
    int ticket;
    ticket = accesses_posted;
    post_access(1'b0, address, 32'h0);
    while (accesses_done <= ticket)
      @(access_finished);
    value = access_results[ticket];
    access_results.delete(ticket);
  endtask

  initial forever begin
    access_t     access;
    real         posted;
    logic [31:0] value;
    while (accesses_posted == accesses_done)
      @(access_waiting);
    access = access_queue.pop_front();
    posted = access_posted.pop_front();
    value = 32'h0;
    if (access.immediate && $realtime != posted)
      episode_fail($sformatf("bench schedule: access in the first cycle after the reset delayed by %0.3f ns",
                             $realtime - posted));
    if (access.joint_reads)
      joint_release_reads(access.data[0], access.data[1]);
    else if (access.write && access.immediate)
      dlur_tb.u_ahb.write_ok_now(access.address, access.data);
    else if (access.write)
      dlur_tb.u_ahb.write_ok(access.address, access.data);
    else
      dlur_tb.u_ahb.read_ok(access.address, value);
    access_results[accesses_done] = value;
    accesses_done++;
    -> access_finished;
  end

  // A fabric reset starts at the next falling edge unless the caller stands on one. A second holder of a low
  // reset extends it.
  task automatic hold(input int domain, input bit aligned = 1'b0);
    if (domain == FABRIC && !aligned)
      @(negedge clk_fab);
    if (release_at[domain] < $realtime + RESET_NS)
      release_at[domain] = $realtime + RESET_NS;
    if (!low[domain]) begin
      low[domain] = 1'b1;
      releasing[domain] = 1'b1;
      fall_time[domain] = $realtime;
      drive(domain, 1'b0);
      hold_pending[domain] = 1'b1;
      -> hold_started;
      if (domain == FABRIC)
        gain_now = 16'h4000;
    end
  endtask

  real start_now = 0.0;

  task automatic reset_combo(input int combo);
    if (combo == CORE || combo == ALL || combo == FABRIC_CORE || combo == CORE_DFE)
      hold(CORE);
    if (combo == DFE || combo == ALL || combo == CORE_DFE)
      hold(DFE);
    if (combo == FABRIC || combo == ALL || combo == FABRIC_CORE)
      hold(FABRIC);
  endtask

  // reset holders
  for (genvar domain = 0; domain < 3; domain++) begin : g_holder
    initial forever begin
      logic [11:0] addresses [$];
      logic [31:0] values [$];
      bit          offer;
      while (!hold_pending[domain])
        @(hold_started);
      hold_pending[domain] = 1'b0;

      // inputs in reset
      fork
        begin
          #20;
          if (domain == FABRIC && low[FABRIC])
            post_access(1'b1, REG_GAIN_LTE, 32'h0000_1357);
          if (domain == DFE) begin
            @(negedge clk_dfe);
            if (low[DFE])
              dlur_tb.u_dfe.grant_now();
            #10;
            if (pulse_in_dfe_reset && low[DFE])
              dlur_tb.u_dfe.pulse_frame();
          end
        end
      join_none

      while ($realtime < release_at[domain] - 0.0005)
        #(release_at[domain] - $realtime);
      drive(domain, 1'b1);
      low[domain] = 1'b0;
      rise_time[domain] = $realtime;
      addresses = first_addresses;
      values = first_values;
      offer = offer_after_reset;

      if (domain == FABRIC) begin
        foreach (addresses[i])
          post_access(1'b1, addresses[i], values[i], i == 0);
        post_joint_reads();
        if (offer)
          offer_section(1'b1);
      end
      else if (domain == CORE) begin
        post_joint_reads();
        if (offer && !low[FABRIC])
          offer_section(1'b0);
      end
      else begin
        post_joint_reads();
        dlur_tb.u_dfe.grant_now();
        // The domain leaves reset at the third clk_dfe edge after the release, so the fourth edge takes the pulse.
        if (pulse_after_dfe_reset) begin
          repeat (3) @(posedge clk_dfe);
          dlur_tb.u_dfe.pulse_frame();
        end
      end
      releasing[domain] = 1'b0;
    end
  end

  // first-cycle section, for NR symbol 5 whose slot is never open
  int first_sections = 0;

  // A core release can fall on a rising edge of clk_fab, where the driver loads its next beat in the same time
  // step, so the header then waits for the falling edge that opens the first clk_fab cycle after the release.
  task automatic offer_section(input bit aligned);
    if (!aligned)
      @(negedge clk_fab);
    push_section(5, 0, 1, 0);
    first_sections++;
    if (dlur_tb.u_ingress.tvalid !== 1'b1)
      dlur_tb.u_ingress.offer_now();
  endtask

  task automatic wait_released();
    #0;
    while (low != 3'b000 || releasing != 3'b000 || accesses_done != accesses_posted)
      @(negedge clk_fab);
  endtask

  // ports closed behind a reset
  always @(posedge clk_fab) begin
    if (active && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      if (!rst_core_n && $realtime > fall_time[CORE] + core_close_ns)
        episode_fail($sformatf("s_axis beat taken at %0.3f ns, %0.3f ns into the core reset", $realtime,
                               $realtime - fall_time[CORE]));
      if (rst_core_n && rise_time[CORE] > fall_time[CORE]
          && $realtime < rise_time[CORE] + SWEEP_CYCLES * core_period_short)
        episode_fail($sformatf("s_axis beat taken at %0.3f ns, %0.3f ns after the core reset, during the sweep",
                               $realtime, $realtime - rise_time[CORE]));
      if (rise_time[DFE] > fall_time[DFE] && $realtime > rise_time[DFE] + dfe_sweep_close_ns
          && $realtime < rise_time[DFE] + SWEEP_CYCLES * core_period_short)
        episode_fail($sformatf("s_axis beat taken at %0.3f ns, %0.3f ns after the DFE reset, during the sweep",
                               $realtime, $realtime - rise_time[DFE]));
    end
  end

  // Output and request fall by the fourth clk_dfe cycle after the DFE reset is asserted, so they are low at
  // the fifth edge. They stay low until the domain leaves reset at the third edge after the release.
  int dfe_edges_low = 0;
  int dfe_edges_high = 100;
  always @(posedge clk_dfe) begin
    if (rst_dfe_n === 1'b0) begin
      dfe_edges_low <= dfe_edges_low + 1;
      dfe_edges_high <= 0;
    end
    else begin
      dfe_edges_low <= 0;
      if (dfe_edges_high < 100)
        dfe_edges_high <= dfe_edges_high + 1;
    end
    if (active && ((rst_dfe_n === 1'b0 && dfe_edges_low >= 4) || (rst_dfe_n === 1'b1 && dfe_edges_high < 4))
        && (m_axis_tvalid !== 1'b0 || dfe_sym_req !== 1'b0))
      episode_fail($sformatf("m_axis_tvalid %b, dfe_sym_req %b at %0.3f ns in the DFE reset", m_axis_tvalid,
                             dfe_sym_req, $realtime));
  end

  // output capture
  bit          recording = 1'b0;
  logic [63:0] beat_data [$];
  logic [7:0]  beat_user [$];

  always @(posedge clk_dfe)
    if (recording && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && rst_dfe_n === 1'b1) begin
      beat_data.push_back(m_axis_tdata);
      beat_user.push_back(m_axis_tuser);
    end

  // probe data, unique per RE and tag
  function automatic logic [8:0] mantissa(input int section, input int prb, input int re, input bit quadrature);
    int value;
    value = 1 + ((section * 53 + prb * 24 + re * 2 + int'(quadrature)) * 37) % 200;
    return quadrature ? 9'(-value) : 9'(value);
  endfunction

  function automatic logic [15:0] scaled(input logic [8:0] value, input logic [15:0] gain);
    longint x;
    longint y;
    x = longint'($signed(value)) * 8;
    y = (x * longint'(gain) + 8192) >>> 14;
    if (y > 32767)
      y = 32767;
    if (y < -32768)
      y = -32768;
    return 16'(y);
  endfunction

  function automatic logic [31:0] expected_re(input int section, input int prb, input int re, input logic [15:0] gain);
    return {scaled(mantissa(section, prb, re, 1'b1), gain), scaled(mantissa(section, prb, re, 1'b0), gain)};
  endfunction

  // NR section in slot 0 of subframe 0
  task automatic push_section(input int symbol, input int first, input int count, input int section,
                              input logic [11:0] mask = 12'hFFF);
    logic [255:0] beat;
    beat = '0;
    beat[3:0] = 4'b1001;
    beat[27:22] = 6'(symbol);
    beat[39:28] = 12'(section);
    beat[48:40] = 9'(first);
    beat[57:49] = 9'(count);
    beat[69:58] = mask;
    beat[74:71] = 4'd9;
    beat[78:75] = 4'd1;
    dlur_tb.u_ingress.push(beat, 1'b0);
    for (int prb = first; prb < first + count; prb++) begin
      beat = '0;
      for (int re = 0; re < 12; re++) begin
        beat[18*re +: 9] = mantissa(section, prb, re, 1'b0);
        beat[18*re + 9 +: 9] = mantissa(section, prb, re, 1'b1);
      end
      beat[219:216] = 4'd3;
      dlur_tb.u_ingress.push(beat, prb == first + count - 1);
    end
  endtask

  task automatic wait_taken(input int beats_before);
    int guard;
    guard = 0;
    while (accepted_beats == beats_before && guard < 4000) begin
      @(negedge clk_fab);
      guard++;
    end
    if (guard >= 4000)
      episode_fail("section header never taken");
  endtask

  task automatic wait_ingress_idle();
    int guard;
    guard = 0;
    while (!dlur_tb.u_ingress.idle() && guard < 4000) begin
      @(posedge clk_fab);
      guard++;
    end
    if (guard >= 4000)
      episode_fail("ingress beats never taken");
  endtask

  // Checks NR symbol 1 from its first beat and returns the PRBs placed. Zero-filled beats carry zeros, and beats
  // after a DFE reset are missing.
  function automatic int check_beats(input int section, input logic [15:0] gain, input int placement,
                                     input bit zero_fill_ok, input bit cut_ok);
    int first;
    int known;
    int zero_from;
    int state [SECTION_PRBS];  // 0 unknown, 1 placed, 2 empty
    int placed;
    bit gap;

    first = -1;
    foreach (beat_user[i])
      if (beat_user[i][1] && first < 0)
        first = i;
    if (first < 0) begin
      if (!cut_ok || beat_user.size() != 0)
        episode_fail($sformatf("no first beat among %0d beats", beat_user.size()));
      return 0;
    end
    if (first != 0)
      episode_fail($sformatf("%0d beats before the first beat of the symbol", first));
    known = beat_user.size() - first;
    if (known > CHECK_BEATS)
      known = CHECK_BEATS;
    if (known < CHECK_BEATS && !cut_ok)
      episode_fail($sformatf("only %0d beats of the symbol", known));

    zero_from = -1;
    for (int beat = 0; beat < known; beat++) begin
      logic [7:0] user;
      user = beat_user[first + beat];
      if (user[0] !== 1'b0 || user[3] !== mode_b || user[7:4] !== 4'd1 || user[1] !== (beat == 0))
        episode_fail($sformatf("beat %0d has tuser 0x%02h", beat, user));
      if (user[2]) begin
        if (zero_from < 0)
          zero_from = beat;
        if (beat_data[first + beat] !== 64'h0)
          episode_fail($sformatf("zero-filled beat %0d carries 0x%016h", beat, beat_data[first + beat]));
      end
      else if (zero_from >= 0)
        episode_fail($sformatf("zero-fill flag fell at beat %0d", beat));
    end
    if (zero_from >= 0 && !zero_fill_ok)
      episode_fail($sformatf("beats flagged zero-filled from beat %0d", zero_from));
    if (zero_from >= 0)
      known = zero_from;

    // bins outside the section
    for (int bin = 0; bin < 2 * known; bin++) begin
      int prb;
      logic [31:0] got;
      prb = (bin + guard_offset) / 12;
      got = bin[0] ? beat_data[first + bin / 2][63:32] : beat_data[first + bin / 2][31:0];
      if ((prb < first_prb || prb >= first_prb + SECTION_PRBS) && got !== 32'h0)
        episode_fail($sformatf("bin %0d outside the section holds 0x%08h", bin, got));
    end

    // each PRB whole or not at all
    for (int index = 0; index < SECTION_PRBS; index++) begin
      int prb;
      int matching;
      int zeros;
      int seen;
      prb = first_prb + index;
      matching = 0;
      zeros = 0;
      seen = 0;
      for (int re = 0; re < 12; re++) begin
        int bin;
        logic [31:0] got;
        bin = 12 * prb + re - guard_offset;
        if (bin / 2 >= known)
          continue;
        seen++;
        got = bin[0] ? beat_data[first + bin / 2][63:32] : beat_data[first + bin / 2][31:0];
        if (got === expected_re(section, prb, re, gain))
          matching++;
        else if (got === 32'h0)
          zeros++;
        else
          episode_fail($sformatf("PRB %0d RE %0d is 0x%08h, expected 0x%08h at gain 0x%04h", prb, re, got,
                                 expected_re(section, prb, re, gain), gain));
      end
      state[index] = seen < 12 ? 0 : matching == 12 ? 1 : zeros == 12 ? 2 : 3;
      if (state[index] == 3)
        episode_fail($sformatf("PRB %0d partly placed (%0d REs of 12)", prb, matching));
    end

    placed = 0;
    gap = 1'b0;
    for (int index = 0; index < SECTION_PRBS; index++) begin
      if (state[index] == 1) begin
        if (gap)
          episode_fail($sformatf("PRB %0d placed", first_prb + index));
        placed++;
      end
      else if (state[index] == 2) begin
        if (placement == PLACED_ALL)
          episode_fail($sformatf("PRB %0d missing", first_prb + index));
        gap = 1'b1;
      end
    end
    return placed;
  endfunction

  // The beat check runs in one process, so the simulator builds it once.
  bit          check_pending = 1'b0;
  int          check_section;
  logic [15:0] check_gain;
  int          check_placement;
  bit          check_zero_fill_ok;
  bit          check_cut_ok;
  int          check_placed;
  event        check_asked;
  event        check_answered;

  task automatic checked(input int section, input logic [15:0] gain, input int placement, input bit zero_fill_ok,
                         input bit cut_ok, output int placed);
    check_section = section;
    check_gain = gain;
    check_placement = placement;
    check_zero_fill_ok = zero_fill_ok;
    check_cut_ok = cut_ok;
    check_pending = 1'b1;
    -> check_asked;
    while (check_pending)
      @(check_answered);
    placed = check_placed;
  endtask

  initial forever begin
    while (!check_pending)
      @(check_asked);
    check_placed = check_beats(check_section, check_gain, check_placement, check_zero_fill_ok, check_cut_ok);
    check_pending = 1'b0;
    -> check_answered;
  end

  // registers and counters
  int          placed = 0;

  task automatic expect_register(input string name, input logic [11:0] address, input logic [31:0] low,
                                 input logic [31:0] high);
    logic [31:0] value;
    read_value(address, value);
    check_count++;
    if (value < low || value > high) begin
      if (low == high)
        episode_fail($sformatf("%s reads %0d, expected %0d", name, value, low));
      else
        episode_fail($sformatf("%s reads %0d, expected %0d to %0d", name, value, low, high));
    end
  endtask

  logic [31:0] base_accepted;
  logic [31:0] base_not_open;
  logic [31:0] base_late;

  task automatic begin_episode(input int crossing, input int combo, input int cycle);
    crossing_now = crossing;
    combo_now = combo;
    cycle_now = cycle;
    episodes++;
    starts[crossing][combo]++;
    tag++;
    first_sections = 0;
    start_now = 0.0;
    joint_core = 1'b0;
    joint_dfe = 1'b0;
    set_first_write(REG_CTRL, ctrl_value());
    offer_after_reset = 1'b1;
    beat_data.delete();
    beat_user.delete();
    recording = 1'b0;
    read_value(REG_COUNTERS + 4 * CNT_ACCEPTED, base_accepted);
    read_value(REG_COUNTERS + 4 * CNT_NOT_OPEN, base_not_open);
    read_value(REG_COUNTERS + 4 * CNT_LATE_PRB, base_late);
  endtask

  // A read may show the count of up to 100 ns before, so the caller waits that long after the last event.
  task automatic expect_counts(input int accepted_low, input int accepted_high, input int not_open_low,
                               input int not_open_high, input bit cleared);
    expect_register("CNT_SECTION_ACCEPTED", REG_COUNTERS + 4 * CNT_ACCEPTED,
                    (cleared ? 0 : base_accepted) + accepted_low, (cleared ? 0 : base_accepted) + accepted_high);
    expect_register("CNT_NOT_OPEN", REG_COUNTERS + 4 * CNT_NOT_OPEN,
                    (cleared ? 0 : base_not_open) + not_open_low, (cleared ? 0 : base_not_open) + not_open_high);
    expect_register("CNT_PRB_LATE", REG_COUNTERS + 4 * CNT_LATE_PRB, cleared ? 0 : base_late,
                    cleared ? 0 : base_late);
  endtask

  task automatic wait_clean();
    logic [31:0] status;
    int guard;
    guard = 0;
    do begin
      read_value(REG_STATUS, status);
      guard++;
    end while ((status[1] || status[2] || status[3]) && guard < 400);
    if (guard >= 400)
      episode_fail($sformatf("STATUS stays 0x%02h after the reset", status));
  endtask

  // recovery
  task automatic recover(input bit expect_locked);
    logic [31:0] status;
    wait_released();
    #40;
    wait_clean();
    wait_ingress_idle();
    read_value(REG_STATUS, status);
    check_count++;
    if (status[4] !== expect_locked)
      episode_fail($sformatf("STATUS.TIMER_LOCKED is %b after the resets", status[4]));
    expect_register("CTRL", REG_CTRL, ctrl_value(), ctrl_value());
    expect_register("GAIN_LTE, written only in a fabric reset", REG_GAIN_LTE, 32'h4000, 32'h4000);
  endtask

  task automatic start_frame();
    dlur_tb.u_dfe.pulse_frame();
    #20;
  endtask

  // a cut closes NR symbol 1
  task automatic cut_and_grant(input int wait_cycles = 0);
    int guard;
    beat_data.delete();
    beat_user.delete();
    recording = 1'b1;
    dlur_tb.u_dfe.pulse_frame();
    guard = 0;
    while (dfe_sym_req !== 1'b1 && guard < 400) begin
      @(negedge clk_dfe);
      guard++;
    end
    if (guard >= 400)
      episode_fail("no request after the frame cut");
    repeat (wait_cycles + 1) @(negedge clk_dfe);

    // the three-in-four pattern starts at the same phase after every grant, so the pops keep their edges
    while (dlur_tb.u_dfe.tready_three_in_four && dlur_tb.u_dfe.tready_phase != 0)
      @(negedge clk_dfe);
    dlur_tb.u_dfe.grant_now();
  endtask

  task automatic wait_beats(input int count, input int cycles);
    int guard;
    guard = 0;
    while (beat_data.size() < count && guard < cycles) begin
      @(posedge clk_dfe);
      guard++;
    end
    #1;
  endtask

  // probe symbol
  task automatic probe(input bit slots_open);
    int section;
    if (!slots_open)
      start_frame();
    tag++;
    section = tag;
    push_section(1, first_prb, SECTION_PRBS, section);
    wait_ingress_idle();
    #30;
    cut_and_grant();
    wait_beats(CHECK_BEATS, 200);
    checked(section, gain_now, PLACED_ALL, 1'b0, 1'b0, placed);
  endtask

  // cleanup by a DFE reset
  task automatic cleanup();
    bit pulse;
    pulse = pulse_after_dfe_reset;
    pulse_after_dfe_reset = 1'b0;
    recording = 1'b0;
    hold(DFE);
    wait_released();
    #40;
    wait_clean();
    pulse_after_dfe_reset = pulse;
  endtask

  // rising edges of the bench clocks
  real first_edge [4];
  real period [4];

  function automatic int clock_of(input int domain);
    return domain == CORE && mode_b ? CORE_B : domain;
  endfunction

  function automatic int swept_clock(input int combo);
    return clock_of(combo == FABRIC ? FABRIC : combo == DFE ? DFE : CORE);
  endfunction

  function automatic real edge_after(input int clock, input real time_ns, input int count);
    real index;
    index = $floor((time_ns - first_edge[clock]) / period[clock] + 1.0e-6);
    return first_edge[clock] + (index + real'(count)) * period[clock];
  endfunction

  // A domain leaves reset at the third edge of its clock after the release. A switch in progress can stop
  // clk_core for up to 6.8 ns, and a chip reset in mode B runs it from clk_a, whose edges come before those of
  // clk_b.
  function automatic real core_reset_end(input real released);
    real left;
    if (!switching)
      return edge_after(clock_of(CORE), released, 3);
    left = edge_after(CORE, released, 3);
    if (edge_after(CORE_B, released, 3) > left)
      left = edge_after(CORE_B, released, 3);
    return left + MUX_STOP_NS;
  endfunction

  // After the later release of a joint reset, STATUS is read in every clk_fab cycle. No flush runs, so a read
  // whose address phase begins at the second clk_fab edge after the domain has left reset must show its bit low.
  task automatic post_joint_reads();
    if (low != 3'b000 || !(joint_core || joint_dfe))
      return;
    joint_bounds.push_back(edge_after(FABRIC, core_reset_end(rise_time[CORE]), 2));
    joint_bounds.push_back(edge_after(FABRIC, edge_after(DFE, rise_time[DFE], 3), 2));
    joint_releases.push_back($realtime);
    access_queue.push_back({1'b0, 1'b0, 1'b1, REG_STATUS, {30'h0, joint_dfe, joint_core}});
    access_posted.push_back($realtime);
    accesses_posted++;
    joint_resets++;
    joint_core = 1'b0;
    joint_dfe = 1'b0;
    -> access_waiting;
  endtask

  task automatic joint_release_reads(input bit core, input bit dfe);
    ahb_phase_t  phases [$];
    logic [31:0] values [$];
    real         bounds [2];
    bit          checked [2];
    bit          failed [2];
    real         released;
    real         first;
    real         latest;
    int          count;

    bounds[0] = joint_bounds.pop_front();
    bounds[1] = joint_bounds.pop_front();
    released = joint_releases.pop_front();
    checked = '{core, dfe};
    failed = '{1'b0, 1'b0};
    latest = core && bounds[0] > bounds[1] ? bounds[0] : bounds[1];

    // address phases from the rising edge after the next falling one, as the bus task drives them
    @(negedge clk_fab);
    first = $realtime + period[FABRIC] / 2.0;
    count = int'($ceil((latest + JOINT_READ_NS - first) / period[FABRIC])) + 1;
    if (count < 1)
      count = 1;
    for (int i = 0; i < count; i++)
      phases.push_back(ahb_phase(1'b1, TRANS_NONSEQ, 1'b0, REG_STATUS));
    dlur_tb.u_ahb.run_phases(phases, values);
    if ($realtime > first + (count + 1.5) * period[FABRIC] + 0.001) begin
      episode_fail("bench schedule: the STATUS reads after the joint reset met wait states");
      return;
    end

    for (int i = 0; i < count; i++) begin
      real begins;
      begins = first + i * period[FABRIC];
      for (int bit_index = 0; bit_index < 2; bit_index++)
        if (checked[bit_index] && begins > bounds[bit_index] - 0.001) begin
          joint_checked[bit_index]++;
          if (values[i][2 + bit_index] !== 1'b0 && !failed[bit_index]) begin
            string name;
            name = bit_index ? "DFE_RESET" : "CORE_RESET";
            failed[bit_index] = 1'b1;
            joint_failed[bit_index]++;
            episode_fail({$sformatf("STATUS.%s reads %b after the joint reset, ", name, values[i][2 + bit_index]),
                          $sformatf("address phase %0.3f ns after the later release, %0.3f ns past its bound",
                                    begins - released, begins - bounds[bit_index])});
          end
        end
    end
  endtask

  // The core clock and clk_fab return to the same phase every lock period, so a reset released at such a falling
  // edge of clk_fab restarts the free-running handshakes between them at the same point in every episode.
  real lock_period;
  real lock_reference;

  // A switch under way stops clk_core and runs it from either source, and a chip reset in mode B returns it to
  // clk_a until the next frame, so the port checks take the slower source for the closing and clk_a, the faster
  // one, for the end of the sweep.
  task automatic set_mode(input bit b, input bit during_switch);
    int core;
    mode_b = b;
    switching = during_switch;
    first_prb = b ? FIRST_PRB_B : FIRST_PRB;
    guard_offset = b ? NR_GUARD_OFFSET_B : NR_GUARD_OFFSET;
    request_window(b, request_delay_min, request_delay_max);
    dlur_tb.u_dfe.tready_three_in_four = b || during_switch;
    core = clock_of(CORE);
    core_period_short = period[CORE];
    if (during_switch) begin
      core_close_ns = 3 * (period[CORE] + period[CORE_B]) + 3 * period[FABRIC] + MUX_STOP_NS;
      dfe_sweep_close_ns = 4 * period[DFE] + 7 * (period[CORE] + period[CORE_B]) + 3 * period[FABRIC] + MUX_STOP_NS;
    end
    else begin
      core_close_ns = 3 * period[core] + 3 * period[FABRIC] + 0.01;
      dfe_sweep_close_ns = 4 * period[DFE] + 7 * period[core] + 3 * period[FABRIC];
    end
    lock_period = locked_period(core);
  endtask

  function automatic real locked_period(input int clock);
    for (int cycles = 1; cycles <= 1000; cycles++) begin
      real turns;
      turns = cycles * period[FABRIC] / period[clock];
      if (turns - $floor(turns + 1.0e-6) < 1.0e-6)
        return cycles * period[FABRIC];
    end
    fail("bench: the core clock and clk_fab never return to the same phase");
    return period[FABRIC];
  endfunction

  task automatic wait_locked(input real locked = 0.0);
    if (locked == 0.0)
      locked = lock_period;
    wait_until(lock_reference + $ceil(($realtime - lock_reference) / locked + 1.0e-6) * locked);
  endtask

  // The first stage of the event synchroniser takes the request within one clk_core cycle, and the write pointer
  // synchroniser's first stage takes the pointer at the next clk_dfe edge. The bench clocks run at their periods
  // rounded to the 1 ps step, so the window is taken from the periods measured at their first edges.
  function automatic void request_window(input bit b, output int low, output int high);
    int  core_cycles;
    real core_period;
    core_cycles = b ? REQUEST_CORE_CYCLES_B : REQUEST_CORE_CYCLES;
    core_period = period[b ? CORE_B : CORE];
    low = REQUEST_DFE_CYCLES + int'($ceil(core_cycles * core_period / period[DFE] - 1.0e-6));
    high = REQUEST_DFE_CYCLES + int'($floor((core_cycles + 1) * core_period / period[DFE] + 1.0e-6)) + 1;
  endfunction

  // The swept reset starts in the given cycle of its own clock, counted from the cycle in which the request
  // leaves. A fabric reset starts at the falling edge inside that cycle, the others just after its rising edge.
  task automatic start_resets(input int combo);
    int  clock;
    real cycle_start;
    request_now = edge_after(clock_of(WINDOW_CLOCK[window_now]), anchor, WINDOW_EDGES[window_now]);
    clock = swept_clock(combo);
    cycle_start = edge_after(clock, request_now, cycle_now);
    if (combo == FABRIC) begin
      wait_until(cycle_start + period[FABRIC] / 2.0);
      hold(FABRIC, 1'b1);
    end
    else begin
      wait_until(cycle_start + 0.1);
      joint_core = combo == ALL;
      joint_dfe = combo == ALL || combo == CORE_DFE;
      reset_combo(combo);
    end
    start_now = $realtime - request_now;
  endtask

  // timer event crossing
  task automatic timer_episode(input int combo, input int cycle);
    bit opened;
    begin_episode(TIMER_EVENT, combo, cycle);
    fork
      dlur_tb.u_dfe.pulse_frame();
    join_none
    @(posedge dfe_frame_pulse);
    anchor = $realtime;
    start_resets(combo);
    recover(1'b1);

    // The frame start survives a fabric reset. After a DFE reset the first-cycle pulse starts a frame.
    opened = combo != CORE;
    tag++;
    push_section(1, first_prb, SECTION_PRBS, tag);
    wait_ingress_idle();
    #30;
    if (opened) begin
      cut_and_grant();
      wait_beats(CHECK_BEATS, 200);
      checked(tag, gain_now, PLACED_ALL, 1'b0, 1'b0, placed);
    end
    else
      probe(1'b0);
    cleanup();
    expect_counts(1, 1, first_sections + (opened ? 0 : 1), first_sections + (opened ? 0 : 1), core_cleared(combo));
  endtask

  // Both configuration handshakes start afresh at the second clk_fab edge after a fabric reset ends, which is the
  // anchor, and their second transfers carry the gain and close lead written in the first cycles after it.
  logic [15:0] config_gains [4] = '{16'h3000, 16'h5A00, 16'h2400, 16'h6C00};

  // The destination acknowledges at its third edge after a request, so the second request leaves at the fourth
  // clk_fab edge after the anchor only if that acknowledge falls in the second clk_fab cycle. At clk_dfe's period
  // it always does, and at the core periods it depends on the phase. The fabric reset therefore starts at a locked
  // edge from which the core phase puts it there, and puts the second acknowledge inside two clk_fab cycles too.
  localparam real CONFIG_PHASE_MARGIN_NS = 0.05;

  function automatic bit config_phase_ok(input real released);
    real request;
    real acknowledge;
    request = edge_after(FABRIC, released, 2);
    for (int transfer = 0; transfer < 2; transfer++) begin
      foreach (period[clock])
        if (clock == clock_of(CORE) || clock == DFE) begin
          acknowledge = edge_after(clock, request, 3);
          if (acknowledge > request + 2.0 * period[FABRIC] - CONFIG_PHASE_MARGIN_NS)
            return 1'b0;
          if (transfer == 0 && acknowledge < request + period[FABRIC] + CONFIG_PHASE_MARGIN_NS)
            return 1'b0;
        end
      request = edge_after(FABRIC, request, 4);
    end
    return 1'b1;
  endfunction

  task automatic wait_config_phase();
    int guard;
    wait_locked();
    guard = 0;
    while (!config_phase_ok($realtime + RESET_NS) && guard < 1000) begin
      #(period[FABRIC]);
      guard++;
    end
    if (guard >= 1000)
      fail("bench: no clk_fab edge puts the configuration acknowledges inside their cycles");
  endtask

  task automatic config_episode(input int combo, input int cycle);
    logic [15:0] gain;
    logic [14:0] lead;
    logic [14:0] lead_after;
    logic [15:0] gain_expected;
    logic [14:0] lead_expected;
    logic [31:0] status;
    longint      pulse_cycle;
    longint      request_cycle;
    int          guard;
    int          delay;
    int          delay_low;
    int          delay_high;

    begin_episode(CONFIG, combo, cycle);
    gain = config_gains[episodes % 4];
    lead = 15'd32767;
    lead_after = 15'd32511;
    set_first_write(REG_GAIN_NR, {16'h0, gain});
    add_first_write(REG_CLOSE_LEAD, {17'h0, lead});
    add_first_write(REG_CTRL, ctrl_value());
    offer_after_reset = 1'b0;
    pulse_in_dfe_reset = 1'b1;
    pulse_after_dfe_reset = 1'b0;
    wait_config_phase();
    hold(FABRIC, 1'b1);
    while (low[FABRIC])
      @(negedge clk_fab);
    anchor = edge_after(FABRIC, rise_time[FABRIC], 2);
    set_first_write(REG_CTRL, ctrl_value());
    add_first_write(REG_CLOSE_LEAD, {17'h0, lead_after});
    offer_after_reset = 1'b1;
    start_resets(combo);
    recover(1'b0);
    pulse_in_dfe_reset = 1'b0;
    pulse_after_dfe_reset = 1'b1;

    // A fabric reset restores the reset values, and the close lead is written again after it.
    gain_expected = combo == FABRIC || combo == ALL ? 16'h4000 : gain;
    lead_expected = combo == FABRIC || combo == ALL ? lead_after : lead;
    expect_register("GAIN_NR", REG_GAIN_NR, gain_expected, gain_expected);
    expect_register("CLOSE_LEAD", REG_CLOSE_LEAD, lead_expected, lead_expected);
    gain_now = gain_expected;

    // A core reset leaves the DFE configuration alone, so the gain is read from a symbol closed by a cut.
    // Otherwise the timer takes the close lead at the pulse and closes NR symbol 1 that much before its start.
    if (combo == CORE) begin
      probe(1'b0);
      cleanup();
      expect_counts(1, 1, first_sections, first_sections, 1'b1);
      return;
    end
    fork
      dlur_tb.u_dfe.pulse_frame();
    join_none
    @(posedge dfe_frame_pulse);
    @(posedge clk_dfe);
    pulse_cycle = dfe_cycle;
    #30;
    tag++;
    push_section(1, first_prb, SECTION_PRBS, tag);
    wait_ingress_idle();
    beat_data.delete();
    beat_user.delete();
    recording = 1'b1;
    guard = 0;
    while (dfe_sym_req !== 1'b1 && guard < NR_FIRST_START) begin
      @(posedge clk_dfe);
      guard++;
    end
    request_cycle = dfe_cycle;
    delay = int'(request_cycle - pulse_cycle) - (NR_FIRST_START - int'(lead_expected));

    // A chip reset in mode B returns the mux to clk_a, so the first merge after it waits for a switch.
    delay_low = request_delay_min;
    delay_high = mode_b && combo == ALL ? CLOSE_LEAD_BUDGET_B : request_delay_max;
    if (delay_high == request_delay_max) begin
      if (delay < delay_min[mode_b])
        delay_min[mode_b] = delay;
      if (delay > delay_max[mode_b])
        delay_max[mode_b] = delay;
    end
    check_count++;
    if (guard >= NR_FIRST_START || delay < delay_low || delay > delay_high)
      episode_fail($sformatf("request %0d cycles after the pulse, expected %0d to %0d at a close lead of %0d",
                             request_cycle - pulse_cycle, NR_FIRST_START - lead_expected + delay_low,
                             NR_FIRST_START - lead_expected + delay_high, lead_expected));
    @(negedge clk_dfe);
    dlur_tb.u_dfe.grant_now();
    wait_beats(CHECK_BEATS, 200);
    checked(tag, gain_now, PLACED_ALL, 1'b0, 1'b0, placed);
    cleanup();
    expect_counts(1, 1, first_sections, first_sections, core_cleared(combo));
  endtask

  // A chip reset released at a locked edge restarts the counter handshake, and a not-open section offered a
  // fixed time later gives the count that the next snapshot carries.
  localparam real COUNTER_SETTLE_NS = 500.0;

  task automatic counter_episode(input int combo, input int cycle);
    logic [31:0] during;
    bit cleared;
    begin_episode(COUNTERS_CROSSING, combo, cycle);
    pulse_after_dfe_reset = 1'b0;
    offer_after_reset = 1'b0;

    // The chip reset returns clk_core to clk_a until the next frame, so in mode B too the lock is taken with clk_a.
    wait_locked(locked_period(CORE));
    hold(FABRIC, 1'b1);
    hold(CORE);
    hold(DFE);
    wait_released();
    offer_after_reset = 1'b1;
    wait_clean();
    wait_until(rise_time[FABRIC] + COUNTER_SETTLE_NS);
    anchor = $realtime;
    push_section(5, 0, 1, 0);
    dlur_tb.u_ingress.offer_now();
    start_resets(combo);

    // read in the core reset
    if (combo == CORE) begin
      #30;
      read_value(REG_COUNTERS + 4 * CNT_NOT_OPEN, during);
      check_count++;
      if (during > 1)
        episode_fail($sformatf("CNT_NOT_OPEN reads %0d in the core reset, 0 or 1 before it", during));
    end
    recover(1'b0);
    pulse_after_dfe_reset = 1'b1;

    // next section counted once
    push_section(5, 0, 1, 0);
    wait_ingress_idle();
    #100;
    cleared = combo == CORE || combo == ALL;
    expect_counts(0, 0, first_sections + (cleared ? 1 : 2), first_sections + (cleared ? 1 : 2), 1'b1);
    expect_register("CNT_ZERO_FILLED", REG_COUNTERS + 4 * CNT_ZERO_FILLED, 0, 0);
  endtask

  // ingress pointer crossing
  task automatic ingress_episode(input int combo, input int cycle);
    int beats_before;
    logic [31:0] accepted;
    bit cleared;
    begin_episode(INGRESS_POINTERS, combo, cycle);
    cleared = core_cleared(combo);
    start_frame();
    beats_before = accepted_beats;
    push_section(1, first_prb, SECTION_PRBS, tag);
    wait_taken(beats_before);
    anchor = last_accept;
    start_resets(combo);
    recover(1'b1);

    if (combo == FABRIC) begin
      // the flush drops the PRBs still in the FIFO, so a prefix is placed
      #30;
      cut_and_grant();
      wait_beats(CHECK_BEATS, 200);
      checked(tag, gain_now, PLACED_PREFIX, 1'b0, 1'b0, placed);
      cleanup();
      read_value(REG_COUNTERS + 4 * CNT_ACCEPTED, accepted);
      check_count++;
      if (accepted != base_accepted + 1 && (accepted != base_accepted || placed != 0))
        episode_fail($sformatf("CNT_SECTION_ACCEPTED went from %0d to %0d with %0d PRBs placed", base_accepted,
                               accepted, placed));
      expect_counts(accepted - base_accepted, accepted - base_accepted, first_sections, first_sections, 1'b0);
    end
    else begin
      // A DFE reset discards the slots after the section was taken whole.
      probe(dfe_reset(combo));
      cleanup();
      expect_counts(combo == DFE ? 2 : 1, combo == DFE ? 2 : 1, first_sections, first_sections, cleared);
    end
  endtask

  // prefetch pointer crossing, granted with the FIFO full
  task automatic granted_symbol();
    start_frame();
    push_section(1, first_prb, SECTION_PRBS, tag);
    wait_ingress_idle();
    #30;
    cut_and_grant(40);
    #0;
    anchor = $realtime;
  endtask

  task automatic prefetch_episode(input int combo, input int cycle);
    begin_episode(PREFETCH_POINTERS, combo, cycle);
    granted_symbol();
    start_resets(combo);
    wait_beats(80, 200);

    // zero fill after a core reset, end at a DFE reset
    checked(tag, gain_now, PLACED_ALL, core_alone(combo), dfe_reset(combo), placed);
    check_count++;
    if (core_alone(combo) && first_zero_fill() < 0)
      episode_fail($sformatf("no zero-filled beat among %0d beats after the core reset", beat_user.size()));
    recover(1'b1);
    cleanup();
    expect_counts(core_cleared(combo) ? 0 : 1, core_cleared(combo) ? 0 : 1, first_sections, first_sections,
                  core_cleared(combo));
  endtask

  function automatic int first_zero_fill();
    foreach (beat_user[i])
      if (beat_user[i][2])
        return i;
    return -1;
  endfunction

  function automatic bit core_cleared(input int combo);
    return combo == CORE || combo == ALL || combo == FABRIC_CORE || combo == CORE_DFE;
  endfunction

  function automatic bit dfe_reset(input int combo);
    return combo == DFE || combo == ALL || combo == CORE_DFE;
  endfunction

  // a core reset without the DFE reset, which zero-fills a granted symbol
  function automatic bit core_alone(input int combo);
    return combo == CORE || combo == FABRIC_CORE;
  endfunction

  // A reset of one side flushes its FIFOs. The swept reset meets the request (first half) or its release once
  // the triggering reset ends (second half).
  task automatic flush_episode(input int crossing, input int combo, input bit second_half, input int cycle);
    real trigger;
    bit cleared;
    bit ended;
    begin_episode(crossing, combo, cycle);
    granted_symbol();
    push_section(5, 0, SECTION_PRBS, 0);
    first_sections++;
    wait_dfe_cycles(12);
    if (crossing == FLUSH_FROM_CORE) begin
      avoid_core_edges();
      hold(CORE);
      trigger = fall_time[CORE];
    end
    else if (crossing == FLUSH_FROM_FABRIC) begin
      @(negedge clk_fab);
      hold(FABRIC, 1'b1);
      trigger = fall_time[FABRIC];
    end
    else begin
      hold(DFE);
      trigger = fall_time[DFE];
    end
    anchor = second_half ? trigger + RESET_NS : trigger;
    start_resets(combo);

    // granted symbol
    cleared = crossing == FLUSH_FROM_CORE || core_cleared(combo);
    ended = crossing == FLUSH_FROM_DFE || dfe_reset(combo);
    wait_beats(80, 200);
    checked(tag, gain_now, PLACED_ALL, cleared, ended, placed);
    check_count++;
    if (crossing == FLUSH_FROM_CORE && !ended && first_zero_fill() < 0)
      episode_fail($sformatf("no zero-filled beat among %0d beats after the core reset", beat_user.size()));
    recover(1'b1);

    // the streamed section may be counted before the flush or dropped by it, and so may a section offered
    // after the first release if a second reset follows
    cleanup();
    expect_counts(cleared ? 0 : 1, cleared ? 0 : 1, 0, first_sections, cleared);
  endtask

  // A core reset that changes on an edge of a core source, as it starts or ends, is seen in either cycle, so the
  // trigger of a window keeps both ends off the edges of both sources.
  function automatic bit near_edge(input int clock, input real time_ns);
    real position;
    position = (time_ns - first_edge[clock]) / period[clock];
    position = position - $floor(position + 0.5);
    return (position < 0.0 ? -position : position) * period[clock] < 0.003;
  endfunction

  task automatic avoid_core_edges();
    while (near_edge(CORE, $realtime) || near_edge(CORE_B, $realtime) || near_edge(CORE, $realtime + RESET_NS)
           || near_edge(CORE_B, $realtime + RESET_NS))
      #0.005;
  endtask

  task automatic wait_dfe_cycles(input int cycles);
    repeat (cycles) @(negedge clk_dfe);
  endtask

  // A cut with the other mode requested closes NR symbol 1 as the first symbol of a frame, so the scheduler
  // switches the mux before it merges that symbol. The swept resets meet the switch. The switched symbols are
  // dropped by a DFE reset, and the probe after them must come out in the requested mode.
  task automatic mux_episode(input int combo, input int cycle);
    bit          from_b;
    logic [31:0] switches_before;
    logic [31:0] value;

    from_b = WINDOW_MODE_B[window_now];
    ensure_mode(from_b);
    set_mode(from_b, 1'b1);
    begin_episode(MUX_SWITCH, combo, cycle);
    set_first_write(REG_CTRL, {30'h0, !from_b, 1'b1});
    read_value(REG_COUNTERS + 4 * CNT_MODE_SWITCH, switches_before);
    post_access(1'b1, REG_CTRL, {30'h0, !from_b, 1'b1});
    start_frame();
    #30;
    fork
      dlur_tb.u_dfe.pulse_frame();
    join_none
    @(posedge dfe_frame_pulse);
    anchor = $realtime;
    start_resets(combo);
    set_mode(!from_b, 1'b1);
    recover(1'b1);
    cleanup();
    set_mode(!from_b, 1'b0);

    probe(1'b0);
    read_value(REG_STATUS, value);
    check_count++;
    if (value[0] !== mode_b)
      episode_fail($sformatf("STATUS.APPLIED_MODE is %b after the switch to mode %s", value[0], mode_b ? "B" : "A"));

    // A core reset clears the count, before or after the switch.
    read_value(REG_COUNTERS + 4 * CNT_MODE_SWITCH, value);
    check_count++;
    if (core_cleared(combo) ? value > 1 : value != switches_before + 1)
      episode_fail($sformatf("CNT_MODE_SWITCH went from %0d to %0d", switches_before, value));
    cleanup();
    expect_counts(1, 1, first_sections, first_sections, core_cleared(combo));
  endtask

  // mode change outside the swept episodes, through a probe symbol
  task automatic ensure_mode(input bit b);
    logic [31:0] status;
    set_mode(b, 1'b0);
    read_value(REG_STATUS, status);
    if (status[0] === b)
      return;
    post_access(1'b1, REG_CTRL, ctrl_value());
    probe(1'b0);
    cleanup();
    read_value(REG_STATUS, status);
    check_count++;
    if (status[0] !== b)
      fail($sformatf("bench: STATUS.APPLIED_MODE stays %b after a switch to mode %s", status[0], b ? "B" : "A"));
  endtask

  // The second reset of a FIFO's two domains starts so that the two overlap by the given time at the ports. The
  // steps run from a second reset that starts two cycles after the first has ended to an overlap longer than both
  // synchronisers, so that one side sees both resets while the other sees its own alone, and the other way round.
  task automatic offset_episode(input int pair, input bit core_first, input int step);
    int  first;
    int  second;
    int  beats_before;
    real overlap;

    begin_episode(JOINT_OFFSET, pair, step);
    overlap = OFFSET_FIRST_NS + step * OFFSET_STEP_NS;
    first = core_first ? CORE : pair == FABRIC_CORE ? FABRIC : DFE;
    second = core_first ? (pair == FABRIC_CORE ? FABRIC : DFE) : CORE;
    if (pair == FABRIC_CORE) begin
      start_frame();
      beats_before = accepted_beats;
      push_section(1, first_prb, SECTION_PRBS, tag);
      wait_taken(beats_before);
    end
    else
      granted_symbol();

    // A side sees the other's reset through that domain's reset synchroniser and two stages of its own, so both
    // sides see a joint reset once the overlap lasts three cycles of each clock.
    joint_dfe = pair == CORE_DFE && overlap >= 3.0 * (period[CORE] + period[DFE]);
    hold(first);
    wait_until(fall_time[first] + RESET_NS - overlap);
    hold(second);
    start_now = fall_time[second] - fall_time[first];
    if (pair == CORE_DFE) begin
      wait_beats(80, 200);
      checked(tag, gain_now, PLACED_ALL, 1'b1, 1'b1, placed);
    end
    recover(1'b1);
    cleanup();
    probe(1'b0);
    cleanup();
    expect_counts(1, 1, 0, first_sections, 1'b1);
  endtask

  // The DFE reset starts from 8 ns before to 6 ns after the core release and lasts past the core's sweep. The DFE
  // side sees the core reset a few cycles late, so it can take the joint reset and clear the event request after
  // the core has left reset, which must not repeat the last event. The slots stay free until the DFE release, and
  // the first pulse after it restarts the frames. Each step runs with the event request at either level, one event
  // or two since the DFE reset before.
  localparam real RELEASE_FIRST_NS = -8.0;
  localparam int  RELEASE_STEPS = 29;
  localparam real RELEASE_HOLD_NS = 250.0;

  task automatic core_release_episode(input bit extra_event, input int step);
    real released;
    real swept;

    begin_episode(CORE_RELEASE, CORE_DFE, step);
    window_now = 0;
    if (extra_event)
      cleanup();
    start_frame();
    hold(CORE);
    released = fall_time[CORE] + RESET_NS;
    swept = released + (SWEEP_CYCLES + 8) * period[clock_of(CORE)];
    wait_until(released + RELEASE_FIRST_NS + step * OFFSET_STEP_NS);
    hold(DFE);
    release_at[DFE] = swept + RELEASE_HOLD_NS;
    start_now = fall_time[DFE] - released;

    // section after the core's sweep, in the DFE reset
    wait_until(swept + 40.0);
    tag++;
    push_section(1, first_prb, SECTION_PRBS, tag);
    wait_ingress_idle();
    check_count++;
    if (!low[DFE])
      episode_fail("bench schedule: the section after the sweep was taken after the DFE release");
    recover(1'b1);
    expect_counts(0, 0, first_sections + 1, first_sections + 1, 1'b1);

    probe(1'b1);
    cleanup();
    expect_counts(1, 1, first_sections + 1, first_sections + 1, 1'b1);
  endtask

  // Section A of NR symbol 2 streams at the line rate, and the fabric reset starts in each cycle from before its
  // last beat to after the core has taken it whole. A starts at a locked edge, so each step moves the flush by
  // one clk_fab cycle against the core clock's phase, and at six lanes it finds the expander before, after or
  // between the two halves of a PRB. Section B of NR symbol 1 is offered in the first cycle after the release,
  // and a cut sends both symbols, which are checked in every bin.
  localparam int HALVES_FIRST_CYCLE = -12;
  localparam int HALVES_LAST_CYCLE = 11;
  localparam int SECTION_A_FIRST = 150;
  localparam int SECTION_A_PRBS = 20;
  localparam int SECTION_B_FIRST = 20;
  localparam logic [11:0] SECTION_B_MASKS [3] = '{12'hFFF, 12'h5A3, 12'hF06};
  localparam int SYMBOL_BEATS = 2048;
  localparam int NR_LOWER_BIN = 2458;

  // B is placed as sent. Each PRB of A is placed whole or not at all, and the placed ones are a prefix of those
  // that the port took before the reset, because the flush drops the PRBs still in the FIFO.
  function automatic int check_halves(input int section_a, input int taken_a, input int section_b,
                                      input int prbs_b, input logic [11:0] mask_b, input logic [15:0] gain,
                                      output int mismatches);
    int matching [SECTION_A_PRBS];
    int zeros [SECTION_A_PRBS];
    bit reported [3];
    int placed;
    bit gap;

    mismatches = 0;
    reported = '{1'b0, 1'b0, 1'b0};
    check_count++;
    if (beat_user.size() < 2 * SYMBOL_BEATS) begin
      episode_fail($sformatf("%0d beats of NR symbols 1 and 2, expected %0d", beat_user.size(), 2 * SYMBOL_BEATS));
      mismatches++;
      return 0;
    end
    foreach (matching[i]) begin
      matching[i] = 0;
      zeros[i] = 0;
    end

    for (int beat = 0; beat < 2 * SYMBOL_BEATS; beat++) begin
      int symbol;
      logic [7:0] user;
      symbol = beat < SYMBOL_BEATS ? 1 : 2;
      user = beat_user[beat];
      if (user[0] !== 1'b0 || user[2] !== 1'b0 || user[3] !== 1'b0 || user[7:4] !== 4'(symbol)
          || user[1] !== (beat % SYMBOL_BEATS == 0)) begin
        if (!reported[0])
          episode_fail($sformatf("beat %0d of NR symbol %0d has tuser 0x%02h", beat % SYMBOL_BEATS, symbol, user));
        reported[0] = 1'b1;
        mismatches++;
      end

      for (int half = 0; half < 2; half++) begin
        int bin;
        int subcarrier;
        int prb;
        int re;
        logic [31:0] got;
        logic [31:0] expected;
        bin = 2 * (beat % SYMBOL_BEATS) + half;
        got = half ? beat_data[beat][63:32] : beat_data[beat][31:0];
        subcarrier = bin < NR_GUARD_OFFSET ? bin + NR_GUARD_OFFSET : bin >= NR_LOWER_BIN ? bin - NR_LOWER_BIN : -1;
        prb = subcarrier < 0 ? -1 : subcarrier / 12;
        re = subcarrier < 0 ? 0 : subcarrier % 12;
        expected = 32'h0;
        if (symbol == 1 && prb >= SECTION_B_FIRST && prb < SECTION_B_FIRST + prbs_b && mask_b[re])
          expected = expected_re(section_b, prb, re, gain);

        // A's PRBs, each RE as sent or zero
        if (symbol == 2 && prb >= SECTION_A_FIRST && prb < SECTION_A_FIRST + SECTION_A_PRBS) begin
          if (got === expected_re(section_a, prb, re, gain))
            matching[prb - SECTION_A_FIRST]++;
          else if (got === 32'h0)
            zeros[prb - SECTION_A_FIRST]++;
          else begin
            if (!reported[2])
              episode_fail($sformatf("NR symbol 2 PRB %0d RE %0d is 0x%08h, A sent 0x%08h", prb, re, got,
                                     expected_re(section_a, prb, re, gain)));
            reported[2] = 1'b1;
            mismatches++;
          end
        end
        else if (got !== expected) begin
          if (!reported[symbol])
            episode_fail($sformatf("NR symbol %0d bin %0d (PRB %0d RE %0d) is 0x%08h, expected 0x%08h", symbol,
                                   bin, prb, re, got, expected));
          reported[symbol] = 1'b1;
          mismatches++;
        end
      end
    end

    // whole PRBs of A, a prefix of those taken
    placed = 0;
    gap = 1'b0;
    for (int index = 0; index < SECTION_A_PRBS; index++) begin
      if (matching[index] == 12) begin
        if (gap || index >= taken_a) begin
          episode_fail($sformatf("PRB %0d of A placed after a lost one, or beyond the %0d that the port took",
                                 SECTION_A_FIRST + index, taken_a));
          mismatches++;
        end
        placed++;
      end
      else if (zeros[index] == 12)
        gap = 1'b1;
      else begin
        if (matching[index] + zeros[index] == 12)
          episode_fail($sformatf("PRB %0d of A partly placed (%0d REs of 12)", SECTION_A_FIRST + index,
                                 matching[index]));
        mismatches++;
        gap = 1'b1;
      end
    end
    return placed;
  endfunction

  task automatic halves_episode(input int cycle);
    int          beats_before;
    int          taken;
    int          section_a;
    int          section_b;
    int          prbs_b;
    logic [11:0] mask_b;
    int          guard;
    int          mismatches;
    logic [31:0] accepted;
    expected_t   entry;

    begin_episode(PRB_HALVES, FABRIC, cycle);
    window_now = 0;
    offer_after_reset = 1'b0;
    section_a = tag;
    tag++;
    section_b = tag;
    prbs_b = 1 + (cycle - HALVES_FIRST_CYCLE) % 3;
    mask_b = SECTION_B_MASKS[((cycle - HALVES_FIRST_CYCLE) / 3) % 3];

    // reset in the given cycle after the edge that takes A's last beat
    start_frame();
    wait_locked();
    beats_before = accepted_beats;
    push_section(2, SECTION_A_FIRST, SECTION_A_PRBS, section_a);
    wait_taken(beats_before);
    last_beat_edge = last_accept + SECTION_A_PRBS * period[FABRIC];
    wait_until(last_beat_edge + cycle * period[FABRIC] + period[FABRIC] / 2.0);
    taken = accepted_beats - beats_before - 1;
    check_count++;
    if (taken != (cycle < 0 ? SECTION_A_PRBS + cycle : SECTION_A_PRBS))
      episode_fail($sformatf("bench schedule: %0d PRBs of A taken before the reset", taken));
    hold(FABRIC, 1'b1);
    start_now = $realtime - last_beat_edge;

    // B in the first cycle after the release
    wait_until(release_at[FABRIC] + 0.1);
    push_section(1, SECTION_B_FIRST, prbs_b, section_b, mask_b);
    if (dlur_tb.u_ingress.tvalid !== 1'b1)
      dlur_tb.u_ingress.offer_now();
    recover(1'b1);

    // symbols 1 and 2 after a cut, which the monitor checks for format only, outside the frames of a case
    entry.frame = 16;
    entry.mode = 1'b0;
    entry.offset = -1;
    entry.kind = 3;
    entry.prefix_start = 0;
    entry.prefix_count = 0;
    entry.zero_fill_ok = 1'b0;
    entry.droppable = 1'b0;
    entry.either_mode = 1'b0;
    entry.alternate_offset = -1;
    for (int n = 1; n <= 2; n++) begin
      entry.n = n;
      dlur_tb.u_monitor.add_expected(1'b0, entry);
    end
    #30;
    cut_and_grant();
    wait_beats(SYMBOL_BEATS, 3 * SYMBOL_BEATS);
    guard = 0;
    while (dfe_sym_req !== 1'b1 && guard < 400) begin
      @(negedge clk_dfe);
      guard++;
    end
    if (guard >= 400)
      episode_fail("no request for NR symbol 2");
    @(negedge clk_dfe);
    dlur_tb.u_dfe.grant_now();
    wait_beats(2 * SYMBOL_BEATS, 3 * SYMBOL_BEATS);
    placed = check_halves(section_a, taken, section_b, prbs_b, mask_b, gain_now, mismatches);
    $display("reset sweep, halves of a prb: reset in cycle %0d after A's last beat, %0d of %0d PRBs of A placed, %s",
             cycle, placed, taken, $sformatf("B %0d PRBs under mask 0x%03h, %0d mismatches", prbs_b, mask_b,
                                             mismatches));

    // A is counted unless none of it reached the writer, B always
    cleanup();
    read_value(REG_COUNTERS + 4 * CNT_ACCEPTED, accepted);
    check_count++;
    if (accepted != base_accepted + 2 && (accepted != base_accepted + 1 || placed != 0))
      episode_fail($sformatf("CNT_SECTION_ACCEPTED went from %0d to %0d with %0d PRBs of A placed", base_accepted,
                             accepted, placed));
    expect_counts(accepted - base_accepted, accepted - base_accepted, 0, 0, 1'b0);
  endtask

  task automatic halves_sweep();
    ensure_mode(1'b0);
    for (int cycle = HALVES_FIRST_CYCLE; cycle <= HALVES_LAST_CYCLE; cycle++)
      halves_episode(cycle);
    probe(1'b0);
    cleanup();
  endtask

  // Sweeps run from the cycle before the request to the one in which the acknowledge is seen. The reset that
  // requests a flush is already low during the request, so it is not swept there alone. The two domains of a
  // FIFO are also reset together in the windows of that FIFO. Each episode checks the FIFOs after the one before,
  // and a last probe follows each window.
  task automatic sweep(input int window);
    int crossing;
    window_now = window;
    crossing = WINDOW_CROSSINGS[window];
    ensure_mode(WINDOW_MODE_B[window]);
    for (int combo = 0; combo < COMBOS; combo++) begin
      int last;
      if (!WINDOW_SECOND_HALF[window] && ((crossing == FLUSH_FROM_CORE && combo == CORE)
          || (crossing == FLUSH_FROM_FABRIC && combo == FABRIC) || (crossing == FLUSH_FROM_DFE && combo == DFE)))
        continue;
      if (combo == FABRIC_CORE && crossing != INGRESS_POINTERS && crossing != FLUSH_FROM_CORE
          && crossing != FLUSH_FROM_FABRIC)
        continue;
      if (combo == CORE_DFE && crossing != PREFETCH_POINTERS && crossing != FLUSH_FROM_CORE
          && crossing != FLUSH_FROM_DFE)
        continue;
      last = int'($ceil((WINDOW_SPAN[window] + WINDOW_SPREAD[window] * period[clock_of(WINDOW_CLOCK[window])])
                        / period[swept_clock(combo)]));
      for (int cycle = -1; cycle <= last; cycle++)
        case (crossing)
          CONFIG:            config_episode(combo, cycle);
          COUNTERS_CROSSING: counter_episode(combo, cycle);
          TIMER_EVENT:       timer_episode(combo, cycle);
          INGRESS_POINTERS:  ingress_episode(combo, cycle);
          PREFETCH_POINTERS: prefetch_episode(combo, cycle);
          default:           flush_episode(crossing, combo, WINDOW_SECOND_HALF[window], cycle);
        endcase
    end
    probe(1'b0);
    cleanup();
  endtask

  // Both switch windows are swept in turns, so that each episode starts in the mode that the one before left.
  task automatic mux_sweep(input int a_to_b, input int b_to_a);
    for (int combo = 0; combo < 4; combo++) begin
      int last [2];
      int longest;
      for (int direction = 0; direction < 2; direction++) begin
        set_mode(direction == 1, 1'b0);
        last[direction] = int'($ceil(WINDOW_SPAN[direction == 0 ? a_to_b : b_to_a] / period[swept_clock(combo)]));
      end
      longest = last[0] > last[1] ? last[0] : last[1];
      for (int cycle = -1; cycle <= longest; cycle++)
        for (int direction = 0; direction < 2; direction++)
          if (cycle <= last[direction]) begin
            window_now = direction == 0 ? a_to_b : b_to_a;
            mux_episode(combo, cycle);
          end
    end
    probe(1'b0);
    cleanup();
  endtask

  task automatic measure_periods();
    @(posedge clk_a);
    first_edge[CORE] = $realtime;
    @(posedge clk_a);
    period[CORE] = $realtime - first_edge[CORE];
    @(posedge clk_b);
    first_edge[CORE_B] = $realtime;
    @(posedge clk_b);
    period[CORE_B] = $realtime - first_edge[CORE_B];
    @(posedge clk_dfe);
    first_edge[DFE] = $realtime;
    @(posedge clk_dfe);
    period[DFE] = $realtime - first_edge[DFE];
    @(posedge clk_fab);
    first_edge[FABRIC] = $realtime;
    @(posedge clk_fab);
    period[FABRIC] = $realtime - first_edge[FABRIC];
    lock_reference = first_edge[FABRIC] + period[FABRIC] / 2.0;
  endtask

  // The sweep runs in two parts, mode A with the offset joint resets (+sweep=a) and mode B with the mux switches
  // (+sweep=b), or in one.
  task automatic run();
    string part;
    int    a_to_b;
    int    b_to_a;
    if (!$value$plusargs("sweep=%s", part))
      part = "all";
    if (part != "a" && part != "b" && part != "all")
      fail({"bench: unknown sweep part ", part});
    measure_periods();
    set_mode(1'b0, 1'b0);
    dlur_tb.u_dfe.grant_enable = 1'b0;
    dlur_tb.u_dfe.tready_random_gaps = 1'b0;
    dlur_tb.u_ahb.write_ok(REG_CLOSE_LEAD, 32'h7FFF);
    dlur_tb.u_ahb.write_ok(REG_CTRL, ctrl_value());
    active = 1'b1;

    a_to_b = -1;
    b_to_a = -1;
    for (int window = 0; window < WINDOWS; window++)
      if (WINDOW_CROSSINGS[window] == MUX_SWITCH) begin
        if (WINDOW_MODE_B[window])
          b_to_a = window;
        else
          a_to_b = window;
      end
    if (a_to_b < 0 || b_to_a < 0)
      fail("bench: a mux switch window is missing");

    if (part != "b") begin
      halves_sweep();
      for (int window = 0; window < WINDOWS; window++)
        if (!WINDOW_MODE_B[window] && WINDOW_CROSSINGS[window] != MUX_SWITCH)
          sweep(window);
      for (int pair = FABRIC_CORE; pair <= CORE_DFE; pair++)
        for (int core_first = 0; core_first < 2; core_first++)
          for (int step = 0; step < OFFSET_STEPS; step++)
            offset_episode(pair, core_first, step);
      for (int step = 0; step < RELEASE_STEPS; step++)
        for (int extra_event = 0; extra_event < 2; extra_event++)
          core_release_episode(extra_event, step);
      probe(1'b0);
      cleanup();
    end
    if (part != "a") begin
      mux_sweep(a_to_b, b_to_a);
      for (int window = 0; window < WINDOWS; window++)
        if (WINDOW_MODE_B[window] && WINDOW_CROSSINGS[window] != MUX_SWITCH)
          sweep(window);
    end
    active = 1'b0;

    foreach (CROSSING_NAMES[crossing])
      $display("reset sweep, %s: starts per reset %0d fabric, %0d core, %0d dfe, %0d all, %0d fabric and core, %0d %s",
               CROSSING_NAMES[crossing], starts[crossing][FABRIC], starts[crossing][CORE], starts[crossing][DFE],
               starts[crossing][ALL], starts[crossing][FABRIC_CORE], starts[crossing][CORE_DFE], "core and dfe");
    for (int b = 0; b < 2; b++)
      if (delay_min[b] <= delay_max[b]) begin
        int low;
        int high;
        request_window(b, low, high);
        $display("reset sweep: requests %0d to %0d clk_dfe cycles after the close of NR symbol 1 in mode %s, %s",
                 delay_min[b], delay_max[b], b ? "B" : "A", $sformatf("window %0d to %0d", low, high));
      end
    $display("reset sweep: %0d reset starts in %0.1f us", episodes, $realtime / 1000.0);
    $display("reset sweep: STATUS read after %0d joint resets, CORE_RESET checked in %0d reads, DFE_RESET in %0d",
             joint_resets, joint_checked[0], joint_checked[1]);
    $display("reset sweep: joint resets failed by CORE_RESET %0d, by DFE_RESET %0d", joint_failed[0], joint_failed[1]);
    if (joint_checked[0] == 0 || joint_checked[1] == 0)
      fail("bench: no STATUS read checked CORE_RESET and DFE_RESET after a joint reset");
  endtask

endmodule
