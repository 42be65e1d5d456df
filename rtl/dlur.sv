module dlur #(
  parameter int LANES = 6,
  parameter int SCAN_CHAINS = 40
) (
  input  logic                   clk_fab,
  input  logic                   clk_a,
  input  logic                   clk_b,
  input  logic                   clk_dfe,
  input  logic                   rst_fab_n,
  input  logic                   rst_core_n,
  input  logic                   rst_dfe_n,
  input  logic [255:0]           s_axis_tdata,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  input  logic                   s_axis_tlast,
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]             ahb_hsize,
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata,
  output logic [63:0]            m_axis_tdata,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  output logic                   m_axis_tlast,
  output logic [7:0]             m_axis_tuser,
  output logic                   dfe_sym_req,
  output logic                   dfe_sym_carrier,
  input  logic                   dfe_sym_grant,
  input  logic                   dfe_frame_pulse,
  input  logic [511:0]           ul_in_data,
  input  logic                   ul_in_valid,
  output logic [511:0]           ul_out_data,
  output logic                   ul_out_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   scan_en,
  input  logic                   test_mode
);

  logic         clk_core;
  logic         fabric_reset;
  logic         core_reset;
  logic         dfe_reset;
  logic         fabric_reset_in_core;
  logic         fabric_reset_in_dfe;
  logic         core_reset_in_dfe;
  logic         chip_reset;
  logic         dfe_chip_reset;
  logic         dfe_core_reset;
  logic         fabric_chip_reset;
  logic         fabric_dfe_chip_reset;

  logic         ingress_enable;
  logic         mode_request;
  logic [14:0]  close_lead;
  logic [15:0]  gain_nr;
  logic [15:0]  gain_lte;
  logic         cfg_mode_req;
  logic [15:0]  cfg_gain_nr;
  logic [15:0]  cfg_gain_lte;
  logic [14:0]  timer_close_lead;
  logic         core_not_ready;

  logic         push_valid;
  logic [255:0] push_data;
  logic [7:0]   fifo_free;
  logic         fifo_stopped;
  logic         in_valid;
  logic         in_flush;
  logic [255:0] in_data;
  logic         in_pop;
  logic         event_malformed;
  logic         event_range_error;
  logic         event_truncated;
  logic         event_ingress_full;

  logic         ev_close;
  logic         ev_carrier;
  logic [8:0]   ev_symbol;
  logic         ev_frame_start;
  logic         ev_frame_cut;
  logic         ev_dfe_reset;
  logic         timer_event_valid;
  logic [1:0]   timer_event_kind;
  logic         timer_event_carrier;
  logic [8:0]   timer_event_symbol;
  logic         timer_event_ready;
  logic         timer_locked;

  logic         pf_ready;
  logic         pf_valid;
  logic [127:0] pf_data;
  logic         pf_first;
  logic         pf_last;
  logic         pf_carrier;
  logic         pf_mode;
  logic [8:0]   pf_symbol;
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_first;
  logic         head_last;
  logic         head_carrier;
  logic         head_mode;
  logic [8:0]   head_symbol;
  logic         head_pop;
  logic         prefetch_flushed;
  logic         prefetch_write_request;
  logic         prefetch_read_request;
  logic         ingress_read_request;

  logic         mux_sel;
  logic         applied_mode;
  logic         sweep_busy;
  logic [6:0]   core_events;
  logic         event_zero_filled;
  logic         core_count_request;
  logic         core_count_acknowledge;
  logic [223:0] core_count_snapshot;
  logic         dfe_count_request;
  logic         dfe_count_acknowledge;
  logic [31:0]  dfe_count_snapshot;

  assign scan_out = '0;

  // clocks and resets
  clock_mux u_clock_mux (
    .clk_a       (clk_a),
    .clk_b       (clk_b),
    .reset_n     (rst_core_n),
    .fabric_reset(fabric_reset),
    .sel         (mux_sel),
    .test_mode   (test_mode),
    .clk_core    (clk_core)
  );

  reset_sync #(
    .STAGES(3)
  ) u_core_reset_sync (
    .clk       (clk_core),
    .reset_n_in(rst_core_n),
    .reset     (core_reset)
  );

  reset_sync #(
    .STAGES(3)
  ) u_dfe_reset_sync (
    .clk       (clk_dfe),
    .reset_n_in(rst_dfe_n),
    .reset     (dfe_reset)
  );

  sync_cell u_sync_fabric_reset_core (
    .clk     (clk_core),
    .data_in (fabric_reset),
    .data_out(fabric_reset_in_core)
  );

  sync_cell u_sync_fabric_reset_dfe (
    .clk     (clk_dfe),
    .data_in (fabric_reset),
    .data_out(fabric_reset_in_dfe)
  );

  sync_cell u_sync_core_reset_dfe (
    .clk     (clk_dfe),
    .data_in (core_reset),
    .data_out(core_reset_in_dfe)
  );

  assign chip_reset = core_reset & fabric_reset_in_core;
  assign dfe_chip_reset = dfe_reset & fabric_reset_in_dfe;
  assign dfe_core_reset = dfe_reset & core_reset_in_dfe;

  // fabric side
  ahb_regs u_ahb_regs (
    .clk                   (clk_fab),
    .reset_n               (rst_fab_n),
    .fabric_reset          (fabric_reset),
    .chip_reset            (fabric_chip_reset),
    .dfe_chip_reset        (fabric_dfe_chip_reset),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hready),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hresp             (ahb_hresp),
    .ahb_hrdata            (ahb_hrdata),
    .ingress_enable        (ingress_enable),
    .mode_request          (mode_request),
    .close_lead            (close_lead),
    .gain_nr               (gain_nr),
    .gain_lte              (gain_lte),
    .applied_mode          (applied_mode),
    .sweep_busy            (sweep_busy),
    .core_reset_sources    ({prefetch_write_request, ingress_read_request, core_reset}),
    .dfe_reset_sources     ({prefetch_read_request, dfe_reset}),
    .timer_locked          (timer_locked),
    .core_not_ready        (core_not_ready),
    .event_malformed       (event_malformed),
    .event_range_error     (event_range_error),
    .event_truncated       (event_truncated),
    .event_ingress_full    (event_ingress_full),
    .core_count_request    (core_count_request),
    .core_count_acknowledge(core_count_acknowledge),
    .core_count_snapshot   (core_count_snapshot),
    .dfe_count_request     (dfe_count_request),
    .dfe_count_acknowledge (dfe_count_acknowledge),
    .dfe_count_snapshot    (dfe_count_snapshot)
  );

  section_parser u_section_parser (
    .clk               (clk_fab),
    .scan_en           (scan_en),
    .reset             (fabric_reset),
    .reset_n           (rst_fab_n),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tlast      (s_axis_tlast),
    .ingress_enable    (ingress_enable),
    .core_not_ready    (core_not_ready),
    .fifo_stopped      (fifo_stopped),
    .fifo_free         (fifo_free),
    .push_valid        (push_valid),
    .push_data         (push_data),
    .event_malformed   (event_malformed),
    .event_range_error (event_range_error),
    .event_truncated   (event_truncated),
    .event_ingress_full(event_ingress_full)
  );

  ingress_fifo u_ingress_fifo (
    .scan_en      (scan_en),
    .write_clk    (clk_fab),
    .write_reset  (fabric_reset),
    .push_valid   (push_valid),
    .push_data    (push_data),
    .free_count   (fifo_free),
    .write_stopped(fifo_stopped),
    .read_clk     (clk_core),
    .read_reset   (core_reset),
    .read_request (ingress_read_request),
    .read_flush   (in_flush),
    .out_valid    (in_valid),
    .out_data     (in_data),
    .out_pop      (in_pop)
  );

  // configuration into the core and the timer
  config_crossing #(
    .WIDTH      (33),
    .RESET_VALUE({1'b0, 16'h4000, 16'h4000})
  ) u_core_config (
    .source_clk       (clk_fab),
    .source_reset     (fabric_reset),
    .source_clear     (fabric_chip_reset),
    .source_value     ({mode_request, gain_nr, gain_lte}),
    .destination_clk  (clk_core),
    .destination_reset(core_reset),
    .destination_clear(chip_reset),
    .destination_value({cfg_mode_req, cfg_gain_nr, cfg_gain_lte})
  );

  config_crossing #(
    .WIDTH      (15),
    .RESET_VALUE(15'd6144)
  ) u_dfe_config (
    .source_clk       (clk_fab),
    .source_reset     (fabric_reset),
    .source_clear     (fabric_dfe_chip_reset),
    .source_value     (close_lead),
    .destination_clk  (clk_dfe),
    .destination_reset(dfe_reset),
    .destination_clear(dfe_chip_reset),
    .destination_value(timer_close_lead)
  );

  // core
  dlur_core #(
    .LANES(LANES)
  ) u_core (
    .clk                   (clk_core),
    .scan_en               (scan_en),
    .rst                   (core_reset),
    .in_valid              (in_valid),
    .in_flush              (in_flush),
    .in_data               (in_data),
    .in_pop                (in_pop),
    .cfg_mode_req          (cfg_mode_req),
    .cfg_gain_nr           (cfg_gain_nr),
    .cfg_gain_lte          (cfg_gain_lte),
    .chip_reset            (chip_reset),
    .ev_close              (ev_close),
    .ev_carrier            (ev_carrier),
    .ev_symbol             (ev_symbol),
    .ev_frame_start        (ev_frame_start),
    .ev_frame_cut          (ev_frame_cut),
    .ev_dfe_reset          (ev_dfe_reset),
    .pf_ready              (pf_ready),
    .pf_valid              (pf_valid),
    .pf_data               (pf_data),
    .pf_first              (pf_first),
    .pf_last               (pf_last),
    .pf_carrier            (pf_carrier),
    .pf_mode               (pf_mode),
    .pf_symbol             (pf_symbol),
    .mux_sel               (mux_sel),
    .applied_mode          (applied_mode),
    .sweep_busy            (sweep_busy),
    .cnt_section_accepted  (core_events[0]),
    .cnt_section_not_open  (core_events[1]),
    .cnt_prb_late          (core_events[2]),
    .cnt_prb_out_of_carrier(core_events[3]),
    .cnt_symbol_merged_nr  (core_events[4]),
    .cnt_symbol_merged_lte (core_events[5]),
    .cnt_mode_switch       (core_events[6])
  );

  event_counters #(
    .COUNTERS(7)
  ) u_core_counters (
    .clk        (clk_core),
    .scan_en    (scan_en),
    .reset      (core_reset),
    .initialize (chip_reset),
    .events     (core_events),
    .request    (core_count_request),
    .acknowledge(core_count_acknowledge),
    .snapshot   (core_count_snapshot)
  );

  // dfe side
  symbol_timer u_symbol_timer (
    .clk          (clk_dfe),
    .reset        (dfe_reset),
    .frame_pulse  (dfe_frame_pulse),
    .close_lead   (timer_close_lead),
    .event_valid  (timer_event_valid),
    .event_kind   (timer_event_kind),
    .event_carrier(timer_event_carrier),
    .event_symbol (timer_event_symbol),
    .event_ready  (timer_event_ready),
    .locked       (timer_locked)
  );

  event_crossing u_event_crossing (
    .source_clk       (clk_dfe),
    .source_reset     (dfe_reset),
    .source_clear     (dfe_core_reset),
    .source_valid     (timer_event_valid),
    .source_kind      (timer_event_kind),
    .source_carrier   (timer_event_carrier),
    .source_symbol    (timer_event_symbol),
    .source_ready     (timer_event_ready),
    .destination_clk  (clk_core),
    .destination_reset(core_reset),
    .ev_close         (ev_close),
    .ev_carrier       (ev_carrier),
    .ev_symbol        (ev_symbol),
    .ev_frame_start   (ev_frame_start),
    .ev_frame_cut     (ev_frame_cut),
    .ev_dfe_reset     (ev_dfe_reset)
  );

  prefetch_fifo u_prefetch_fifo (
    .scan_en      (scan_en),
    .write_clk    (clk_core),
    .write_reset  (core_reset),
    .push_valid   (pf_valid),
    .push_data    (pf_data),
    .push_first   (pf_first),
    .push_last    (pf_last),
    .push_carrier (pf_carrier),
    .push_mode    (pf_mode),
    .push_symbol  (pf_symbol),
    .push_ready   (pf_ready),
    .write_request(prefetch_write_request),
    .read_clk     (clk_dfe),
    .read_reset   (dfe_reset),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_first   (head_first),
    .head_last    (head_last),
    .head_carrier (head_carrier),
    .head_mode    (head_mode),
    .head_symbol  (head_symbol),
    .head_pop     (head_pop),
    .read_request (prefetch_read_request),
    .flushed      (prefetch_flushed)
  );

  output_ctrl u_output_ctrl (
    .clk              (clk_dfe),
    .reset            (dfe_reset),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_first       (head_first),
    .head_last        (head_last),
    .head_carrier     (head_carrier),
    .head_mode        (head_mode),
    .head_symbol      (head_symbol),
    .head_pop         (head_pop),
    .flushed          (prefetch_flushed),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tuser     (m_axis_tuser),
    .dfe_sym_req      (dfe_sym_req),
    .dfe_sym_carrier  (dfe_sym_carrier),
    .dfe_sym_grant    (dfe_sym_grant),
    .event_zero_filled(event_zero_filled)
  );

  event_counters #(
    .COUNTERS(1)
  ) u_dfe_counters (
    .clk        (clk_dfe),
    .scan_en    (scan_en),
    .reset      (dfe_reset),
    .initialize (dfe_chip_reset),
    .events     (event_zero_filled),
    .request    (dfe_count_request),
    .acknowledge(dfe_count_acknowledge),
    .snapshot   (dfe_count_snapshot)
  );

  uplink_pipe u_uplink_pipe (
    .clk      (clk_dfe),
    .scan_en  (scan_en),
    .in_data  (ul_in_data),
    .in_valid (ul_in_valid),
    .out_data (ul_out_data),
    .out_valid(ul_out_valid)
  );

endmodule
