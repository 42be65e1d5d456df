// CORE_CLOCK names the output of the clk_core OR cell below u_bench.dut, in the RTL or the netlist
module mux_switch_tb;

  dlur_tb u_bench ();

  wire clk_core = u_bench.`CORE_CLOCK;

  // clk_a's period of the speed grade, as the bench takes it
  real period_a = 0.9042;
  localparam realtime PERIOD_B = 1.3563;
  localparam realtime STOPPED = 2.0;
  localparam realtime NEAR = 1000.0;

  // phases of clk_core from the release of the core reset
  realtime last_edge = 0.0;
  realtime last_rise = 0.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  realtime high_at = 0.0;
  realtime low_at = 0.0;
  realtime stop_start = -1.0;
  realtime frame_start = 0.0;
  int unknown_edges = 0;
  bit watching = 1'b0;
  bit partial = 1'b1;

  // source of each cycle, from its period, and the switches between them
  byte source = "-";
  int a_to_b = 0;
  int b_to_a = 0;
  int quiet_switches = 0;
  realtime stream_last = -1.0e9;
  realtime ingress_last = -1.0e9;
  bit stream_near = 1'b0;
  bit ingress_near = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_a));
  end

  always @(posedge u_bench.rst_core_n) begin
    watching = 1'b1;
    last_edge = $realtime;
  end

  // the phase under way when the watch starts is cut short by the start itself, so it is skipped
  always @(clk_core) begin
    if (watching) begin
      realtime phase;
      phase = $realtime - last_edge;
      if ($isunknown(clk_core)) begin
        unknown_edges++;
      end else if (clk_core == 1'b0) begin
        if (phase < shortest_high && !partial) begin
          shortest_high = phase;
          high_at = $realtime;
        end
      end else begin
        if (phase < shortest_low && !partial) begin
          shortest_low = phase;
          low_at = $realtime;
        end
        if (!partial)
          note_cycle($realtime - last_rise);
        last_rise = $realtime;
      end
      last_edge = $realtime;
      partial = 1'b0;
    end
  end

  function automatic void note_cycle(input realtime period);
    byte now;
    if (period > STOPPED) begin
      stop_start = last_rise;
      stream_near = stream_last > stop_start - NEAR;
      ingress_near = ingress_last > stop_start - NEAR;
      return;
    end
    now = (period < (period_a + PERIOD_B) / 2.0) ? "A" : "B";
    if (source != "-" && now != source) begin
      if (now == "B")
        a_to_b++;
      else
        b_to_a++;
      $display("SWITCH %s to %s at %0.1f ns, %0.1f ns after the frame pulse, clk_core stopped for %0.1f ns, %s",
               source == "A" ? "A" : "B", now == "A" ? "A" : "B", $realtime, $realtime - frame_start,
               stop_start < 0.0 ? 0.0 : $realtime - period - stop_start, stop_start < 0.0 ? "no traffic near" : stream_near ? (ingress_near ? "output and ingress beats near"
               : "output beats near") : (ingress_near ? "ingress beats near" : "no traffic near"));
      if (stop_start < 0.0 || (!stream_near && !ingress_near))
        quiet_switches++;
    end
    source = now;
    stop_start = -1.0;
  endfunction

  // traffic at the ports while clk_core is stopped
  always @(posedge u_bench.clk_dfe) begin
    if (u_bench.m_axis_tvalid === 1'b1 && u_bench.m_axis_tready === 1'b1)
      stream_last = $realtime;
    if (u_bench.dfe_frame_pulse === 1'b1)
      frame_start = $realtime;
  end

  always @(posedge u_bench.clk_fab)
    if (u_bench.s_axis_tvalid === 1'b1)
      ingress_last = $realtime;

  final
    $display("MUXSWITCH shortest_high_ps %0.1f at %0.1f shortest_low_ps %0.1f at %0.1f a_to_b %0d b_to_a %0d quiet %0d unknown %0d",
             shortest_high * 1000.0, high_at, shortest_low * 1000.0, low_at, a_to_b,
             b_to_a, quiet_switches, unknown_edges);

endmodule
