module reset_windows_probe;

  // Each line is written at the time step of the change, so a register's new value carries the time of the clock
  // edge that loaded it.
  `define PROBE(name, signal) \
    always @(signal) $display("P %s %0h %0.3f", name, signal, $realtime); \
    initial #0.001 $display("P %s %0h %0.3f", name, signal, $realtime);

  // resets at the ports
  `PROBE("rst_fab_n", dlur_tb.rst_fab_n)
  `PROBE("rst_core_n", dlur_tb.rst_core_n)
  `PROBE("rst_dfe_n", dlur_tb.rst_dfe_n)

  // timer event crossing
  `PROBE("event_request", dlur_tb.dut.u_event_crossing.request)
  `PROBE("event_acknowledge_seen", dlur_tb.dut.u_event_crossing.acknowledge_synced)

  // configuration crossings
  `PROBE("core_config_request", dlur_tb.dut.u_core_config.request)
  `PROBE("core_config_acknowledge_seen", dlur_tb.dut.u_core_config.acknowledge_synced)
  `PROBE("core_config_held", dlur_tb.dut.u_core_config.held_value)
  `PROBE("dfe_config_request", dlur_tb.dut.u_dfe_config.request)
  `PROBE("dfe_config_acknowledge_seen", dlur_tb.dut.u_dfe_config.acknowledge_synced)
  `PROBE("dfe_config_held", dlur_tb.dut.u_dfe_config.held_value)

  // core counter snapshots
  `PROBE("counter_request", dlur_tb.dut.u_ahb_regs.core_count_request)
  `PROBE("counter_acknowledge_seen", dlur_tb.dut.u_ahb_regs.core_count_acknowledge_synced)
  `PROBE("counter_not_open", dlur_tb.dut.u_core_counters.snapshot[63:32])

  // FIFO pointers
  `PROBE("ingress_write_gray", dlur_tb.dut.u_ingress_fifo.write_gray)
  `PROBE("ingress_read_gray_seen", dlur_tb.dut.u_ingress_fifo.read_gray_synced)
  `PROBE("prefetch_read_gray", dlur_tb.dut.u_prefetch_fifo.read_gray)
  `PROBE("prefetch_read_gray_seen", dlur_tb.dut.u_prefetch_fifo.read_gray_synced)
  `PROBE("prefetch_write_gray", dlur_tb.dut.u_prefetch_fifo.write_gray)
  `PROBE("prefetch_write_gray_seen", dlur_tb.dut.u_prefetch_fifo.write_gray_synced)

  // flush handshakes
  `PROBE("ingress_write_flush_state", dlur_tb.dut.u_ingress_fifo.u_write_flush.state)
  `PROBE("ingress_write_flush_acknowledge_seen", dlur_tb.dut.u_ingress_fifo.u_write_flush.remote_acknowledge_synced)
  `PROBE("ingress_read_flush_state", dlur_tb.dut.u_ingress_fifo.u_read_flush.state)
  `PROBE("ingress_read_flush_acknowledge_seen", dlur_tb.dut.u_ingress_fifo.u_read_flush.remote_acknowledge_synced)
  `PROBE("prefetch_write_flush_state", dlur_tb.dut.u_prefetch_fifo.u_write_flush.state)
  `PROBE("prefetch_write_flush_acknowledge_seen", dlur_tb.dut.u_prefetch_fifo.u_write_flush.remote_acknowledge_synced)
  `PROBE("prefetch_read_flush_state", dlur_tb.dut.u_prefetch_fifo.u_read_flush.state)
  `PROBE("prefetch_read_flush_acknowledge_seen", dlur_tb.dut.u_prefetch_fifo.u_read_flush.remote_acknowledge_synced)

  // close-to-request path
  `PROBE("frame_pulse", dlur_tb.dfe_frame_pulse)
  `PROBE("close_due", dlur_tb.dut.u_symbol_timer.due[0])
  `PROBE("symbol_request", dlur_tb.dut.u_output_ctrl.dfe_sym_req)

  // clock mux gates
  `PROBE("mux_enable_a", dlur_tb.dut.u_clock_mux.enable_a)
  `PROBE("mux_enable_b", dlur_tb.dut.u_clock_mux.enable_b)

  // joint resets, in handshakes that have them
`ifdef JOINT_RESET_PROBES
  `PROBE("ingress_write_flush_joint", dlur_tb.dut.u_ingress_fifo.u_write_flush.joint_reset_seen)
  `PROBE("ingress_read_flush_joint", dlur_tb.dut.u_ingress_fifo.u_read_flush.joint_reset_seen)
  `PROBE("prefetch_write_flush_joint", dlur_tb.dut.u_prefetch_fifo.u_write_flush.joint_reset_seen)
  `PROBE("prefetch_read_flush_joint", dlur_tb.dut.u_prefetch_fifo.u_read_flush.joint_reset_seen)
`endif

  // sweep episodes, once the request edge is placed and once the swept resets have started
  always @(dlur_tb.u_reset_sweep.request_now)
    $display("R %0d %0d %0d %0d %0.3f %0.3f %0.3f", dlur_tb.u_reset_sweep.episodes, dlur_tb.u_reset_sweep.window_now,
             dlur_tb.u_reset_sweep.combo_now, dlur_tb.u_reset_sweep.cycle_now, dlur_tb.u_reset_sweep.anchor,
             dlur_tb.u_reset_sweep.request_now, $realtime);

  always @(dlur_tb.u_reset_sweep.start_now)
    if (dlur_tb.u_reset_sweep.start_now != 0.0)
      $display("S %0d %0.3f", dlur_tb.u_reset_sweep.episodes, $realtime);

  // the first rising edge of each bench clock and the one 1000 periods later give its phase and period
  `define EDGES(name, clock) \
    initial begin \
      @(posedge clock); \
      $display("C %s 0 %0.3f", name, $realtime); \
      repeat (1000) @(posedge clock); \
      $display("C %s 1000 %0.3f", name, $realtime); \
    end

  `EDGES("fabric", dlur_tb.clk_fab)
  `EDGES("core", dlur_tb.clk_a)
  `EDGES("core_b", dlur_tb.clk_b)
  `EDGES("dfe", dlur_tb.clk_dfe)

endmodule

bind dlur_tb reset_windows_probe u_reset_windows_probe ();
