module ahb_regs (
  input  logic         clk,
  input  logic         reset_n,
  output logic         fabric_reset,
  output logic         chip_reset,
  output logic         dfe_chip_reset,
  input  logic         ahb_hsel,
  // accesses are words, and htrans[1] alone marks a transfer
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [31:0]  ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         ingress_enable,
  output logic         mode_request,
  output logic [14:0]  close_lead,
  output logic [15:0]  gain_nr,
  output logic [15:0]  gain_lte,
  input  logic         applied_mode,
  input  logic         sweep_busy,
  input  logic [2:0]   core_reset_sources,
  input  logic [1:0]   dfe_reset_sources,
  input  logic         timer_locked,
  output logic         core_not_ready,
  input  logic         event_malformed,
  input  logic         event_range_error,
  input  logic         event_truncated,
  input  logic         event_ingress_full,
  output logic         core_count_request,
  input  logic         core_count_acknowledge,
  input  logic [223:0] core_count_snapshot,
  output logic         dfe_count_request,
  input  logic         dfe_count_acknowledge,
  input  logic [31:0]  dfe_count_snapshot
);

  localparam logic [31:0] ID_VALUE = 32'h444C5552;
  localparam logic [14:0] CLOSE_LEAD_RESET = 15'd6144;
  localparam logic [15:0] GAIN_RESET = 16'h4000;

  localparam logic [9:0] INDEX_ID = 10'd0;
  localparam logic [9:0] INDEX_CTRL = 10'd1;
  localparam logic [9:0] INDEX_STATUS = 10'd2;
  localparam logic [9:0] INDEX_CLOSE_LEAD = 10'd3;
  localparam logic [9:0] INDEX_GAIN_NR = 10'd4;
  localparam logic [9:0] INDEX_GAIN_LTE = 10'd5;
  localparam logic [9:0] INDEX_COUNTERS = 10'd8;
  localparam logic [9:0] INDEX_LAST_COUNTER = 10'd19;

  logic        transfer;
  logic        read_only;
  logic        data_write;
  logic [9:0]  data_index;

  logic [1:0]  ctrl_next;
  logic [14:0] close_lead_next;
  logic [15:0] gain_nr_next;
  logic [15:0] gain_lte_next;
  logic [4:0]  status;
  logic [31:0] counter_value [16];
  logic [31:0] read_value;

  logic [2:0]  core_reset_seen;
  logic [1:0]  dfe_reset_seen;
  logic        applied_mode_synced;
  logic        sweep_busy_synced;
  logic        core_reset_synced;
  logic        timer_locked_synced;

  logic [31:0] fabric_count [4];
  logic        core_count_acknowledge_synced;
  logic        dfe_count_acknowledge_synced;
  logic [31:0] core_count [7];
  logic [31:0] dfe_count;

  // registered copy of the fabric reset
  always_ff @(posedge clk) begin
    fabric_reset <= ~reset_n;
  end

  // address phase, captured under rst_fab_n itself
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign read_only = ahb_haddr[11:2] == INDEX_ID
                  || ahb_haddr[11:2] == INDEX_STATUS
                  || (ahb_haddr[11:2] >= INDEX_COUNTERS && ahb_haddr[11:2] <= INDEX_LAST_COUNTER);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_write <= 1'b0;
      data_index <= 10'd0;
    end
    else begin
      data_write <= transfer && ahb_hwrite && !read_only;
      if (transfer)
        data_index <= ahb_haddr[11:2];
    end
  end

  // a write to a read-only register gets the two-cycle error
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end
    else if (transfer && ahb_hwrite && read_only) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= 1'b1;
    end
    else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= !ahb_hreadyout;
    end
  end

  // a read sees the write whose data phase is in the same cycle
  assign ctrl_next       = data_write && data_index == INDEX_CTRL ? ahb_hwdata[1:0] : {mode_request, ingress_enable};
  assign close_lead_next = data_write && data_index == INDEX_CLOSE_LEAD ? ahb_hwdata[14:0] : close_lead;
  assign gain_nr_next    = data_write && data_index == INDEX_GAIN_NR ? ahb_hwdata[15:0] : gain_nr;
  assign gain_lte_next   = data_write && data_index == INDEX_GAIN_LTE ? ahb_hwdata[15:0] : gain_lte;

  always_ff @(posedge clk) begin
    if (fabric_reset) begin
      ingress_enable <= 1'b0;
      mode_request   <= 1'b0;
      close_lead     <= CLOSE_LEAD_RESET;
      gain_nr        <= GAIN_RESET;
      gain_lte       <= GAIN_RESET;
    end
    else begin
      ingress_enable <= ctrl_next[0];
      mode_request   <= ctrl_next[1];
      close_lead     <= close_lead_next;
      gain_nr        <= gain_nr_next;
      gain_lte       <= gain_lte_next;
    end
  end

  // status from the other domains
  for (genvar i = 0; i < 3; i++) begin : g_core_reset_sync
    sync_cell u_sync_cell (
      .clk     (clk),
      .data_in (core_reset_sources[i]),
      .data_out(core_reset_seen[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_dfe_reset_sync
    sync_cell u_sync_cell (
      .clk     (clk),
      .data_in (dfe_reset_sources[i]),
      .data_out(dfe_reset_seen[i])
    );
  end

  sync_cell u_sync_applied_mode (
    .clk     (clk),
    .data_in (applied_mode),
    .data_out(applied_mode_synced)
  );

  sync_cell u_sync_sweep_busy (
    .clk     (clk),
    .data_in (sweep_busy),
    .data_out(sweep_busy_synced)
  );

  sync_cell u_sync_timer_locked (
    .clk     (clk),
    .data_in (timer_locked),
    .data_out(timer_locked_synced)
  );

  assign core_reset_synced = |core_reset_seen;
  assign core_not_ready = core_reset_synced | sweep_busy_synced;
  assign status = {timer_locked_synced, |dfe_reset_seen, core_reset_synced, sweep_busy_synced, applied_mode_synced};
  assign chip_reset = fabric_reset && core_reset_seen[0];
  assign dfe_chip_reset = fabric_reset && dfe_reset_seen[0];

  // fabric counters
  for (genvar i = 0; i < 4; i++) begin : g_fabric_counter
    logic count_event;

    assign count_event = i == 0 ? event_malformed
                       : i == 1 ? event_range_error
                       : i == 2 ? event_truncated
                       : event_ingress_full;

    always_ff @(posedge clk) begin
      if (fabric_reset)
        fabric_count[i] <= 32'd0;
      else if (count_event)
        fabric_count[i] <= fabric_count[i] + 32'd1;
    end
  end

  // copies of the core and dfe counters, refreshed by a request that never stops
  sync_cell u_sync_core_count_acknowledge (
    .clk     (clk),
    .data_in (core_count_acknowledge),
    .data_out(core_count_acknowledge_synced)
  );

  sync_cell u_sync_dfe_count_acknowledge (
    .clk     (clk),
    .data_in (dfe_count_acknowledge),
    .data_out(dfe_count_acknowledge_synced)
  );

  always_ff @(posedge clk) begin
    core_count_request <= ~core_count_acknowledge_synced;
    dfe_count_request  <= ~dfe_count_acknowledge_synced;
  end

  // a chip reset clears the copies, since no snapshot returns before its end
  for (genvar i = 0; i < 7; i++) begin : g_core_copy
    always_ff @(posedge clk) begin
      if (chip_reset)
        core_count[i] <= 32'd0;
      else if (core_count_acknowledge_synced == core_count_request)
        core_count[i] <= core_count_snapshot[32*i +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (dfe_chip_reset)
      dfe_count <= 32'd0;
    else if (dfe_count_acknowledge_synced == dfe_count_request)
      dfe_count <= dfe_count_snapshot;
  end

  // read data, loaded in the address phase
  assign counter_value[0]  = core_count[0];
  assign counter_value[1]  = fabric_count[0];
  assign counter_value[2]  = fabric_count[1];
  assign counter_value[3]  = fabric_count[2];
  assign counter_value[4]  = core_count[1];
  assign counter_value[5]  = core_count[2];
  assign counter_value[6]  = core_count[3];
  assign counter_value[7]  = core_count[4];
  assign counter_value[8]  = core_count[5];
  assign counter_value[9]  = dfe_count;
  assign counter_value[10] = core_count[6];
  assign counter_value[11] = fabric_count[3];
  assign counter_value[12] = 32'd0;
  assign counter_value[13] = 32'd0;
  assign counter_value[14] = 32'd0;
  assign counter_value[15] = 32'd0;

  always_comb begin
    case (ahb_haddr[11:2])
      INDEX_ID:         read_value = ID_VALUE;
      INDEX_CTRL:       read_value = {30'd0, ctrl_next};
      INDEX_STATUS:     read_value = {27'd0, status};
      INDEX_CLOSE_LEAD: read_value = {17'd0, close_lead_next};
      INDEX_GAIN_NR:    read_value = {16'd0, gain_nr_next};
      INDEX_GAIN_LTE:   read_value = {16'd0, gain_lte_next};
      default: begin
        if (ahb_haddr[11:2] >= INDEX_COUNTERS && ahb_haddr[11:2] <= INDEX_LAST_COUNTER)
          read_value = counter_value[4'(ahb_haddr[11:2] - INDEX_COUNTERS)];
        else
          read_value = 32'd0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      ahb_hrdata <= 32'd0;
    else if (transfer && !ahb_hwrite)
      ahb_hrdata <= read_value;
  end

  // snapshot copy checks
  // the checks start once the fabric reset has lasted three cycles
  logic [1:0] fabric_reset_cycles = 2'd0;
  logic       fabric_checking;

  always_ff @(posedge clk) begin
    if (!fabric_checking)
      fabric_reset_cycles <= fabric_reset ? fabric_reset_cycles + 2'd1 : 2'd0;
  end

  assign fabric_checking = fabric_reset_cycles == 2'd3;

  core_snapshot_at_copy: assert property (@(posedge clk) $past(fabric_checking) !== 1'b1 || chip_reset
    || core_count_acknowledge_synced != core_count_request || core_count_snapshot === $past(core_count_snapshot));
  dfe_snapshot_at_copy: assert property (@(posedge clk) $past(fabric_checking) !== 1'b1 || (fabric_reset && dfe_reset_seen[0])
    || dfe_count_acknowledge_synced != dfe_count_request || dfe_count_snapshot === $past(dfe_count_snapshot));

endmodule
