--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -26,6 +26,7 @@
   input  logic [2:0]   core_reset_sources,
   input  logic [1:0]   dfe_reset_sources,
   input  logic         timer_locked,
+  input  logic [1:0]   late_recent,
   output logic         core_not_ready,
   input  logic         event_malformed,
   input  logic         event_range_error,
@@ -61,7 +62,7 @@
   logic [14:0] close_lead_next;
   logic [15:0] gain_nr_next;
   logic [15:0] gain_lte_next;
-  logic [4:0]  status;
+  logic [6:0]  status;
   logic [31:0] counter_value [16];
   logic [31:0] read_value;
 
@@ -71,6 +72,7 @@
   logic        sweep_busy_synced;
   logic        core_reset_synced;
   logic        timer_locked_synced;
+  logic [1:0]  late_recent_synced;
 
   logic [31:0] fabric_count [4];
   logic        core_count_acknowledge_synced;
@@ -175,9 +177,18 @@
     .data_out(timer_locked_synced)
   );
 
+  for (genvar i = 0; i < 2; i++) begin : g_late_sync
+    sync_cell u_sync_cell (
+      .clk     (clk),
+      .data_in (late_recent[i]),
+      .data_out(late_recent_synced[i])
+    );
+  end
+
   assign core_reset_synced = |core_reset_seen;
   assign core_not_ready = core_reset_synced | sweep_busy_synced;
-  assign status = {timer_locked_synced, |dfe_reset_seen, core_reset_synced, sweep_busy_synced, applied_mode_synced};
+  assign status = {late_recent_synced, timer_locked_synced, |dfe_reset_seen, core_reset_synced, sweep_busy_synced,
+                   applied_mode_synced};
   assign chip_reset = fabric_reset && core_reset_seen[0];
   assign dfe_chip_reset = fabric_reset && dfe_reset_seen[0];
 
@@ -255,7 +266,7 @@
     case (ahb_haddr[11:2])
       INDEX_ID:         read_value = ID_VALUE;
       INDEX_CTRL:       read_value = {30'd0, ctrl_next};
-      INDEX_STATUS:     read_value = {27'd0, status};
+      INDEX_STATUS:     read_value = {25'd0, status};
       INDEX_CLOSE_LEAD: read_value = {17'd0, close_lead_next};
       INDEX_GAIN_NR:    read_value = {16'd0, gain_nr_next};
       INDEX_GAIN_LTE:   read_value = {16'd0, gain_lte_next};
--- a/rtl/dlur.sv
+++ b/rtl/dlur.sv
@@ -121,6 +121,7 @@
   logic         mux_sel;
   logic         applied_mode;
   logic         sweep_busy;
+  logic [1:0]   late_recent;
   logic [6:0]   core_events;
   logic         event_zero_filled;
   logic         core_count_request;
@@ -207,6 +208,7 @@
     .core_reset_sources    ({prefetch_write_request, ingress_read_request, core_reset}),
     .dfe_reset_sources     ({prefetch_read_request, dfe_reset}),
     .timer_locked          (timer_locked),
+    .late_recent           (late_recent),
     .core_not_ready        (core_not_ready),
     .event_malformed       (event_malformed),
     .event_range_error     (event_range_error),
@@ -323,7 +325,8 @@
     .cnt_prb_out_of_carrier(core_events[3]),
     .cnt_symbol_merged_nr  (core_events[4]),
     .cnt_symbol_merged_lte (core_events[5]),
-    .cnt_mode_switch       (core_events[6])
+    .cnt_mode_switch       (core_events[6]),
+    .late_recent           (late_recent)
   );
 
   event_counters #(
--- a/rtl/dlur_core.sv
+++ b/rtl/dlur_core.sv
@@ -42,7 +42,8 @@
   output logic         cnt_prb_out_of_carrier,
   output logic         cnt_symbol_merged_nr,
   output logic         cnt_symbol_merged_lte,
-  output logic         cnt_mode_switch
+  output logic         cnt_mode_switch,
+  output logic [1:0]   late_recent
 );
 
   logic                    expander_reset;
@@ -137,6 +138,7 @@
     .slot_open             (slot_open),
     .slot_symbol           (slot_symbol),
     .applied_mode          (applied_mode),
+    .frame_start           (ev_frame_start),
     .request_valid         (request_valid),
     .request_row           (request_row),
     .request_data          (request_data),
@@ -145,7 +147,8 @@
     .cnt_section_accepted  (cnt_section_accepted),
     .cnt_section_not_open  (cnt_section_not_open),
     .cnt_prb_late          (cnt_prb_late),
-    .cnt_prb_out_of_carrier(cnt_prb_out_of_carrier)
+    .cnt_prb_out_of_carrier(cnt_prb_out_of_carrier),
+    .late_recent           (late_recent)
   );
 
   grid_banks u_grid_banks (
--- a/rtl/grid_writer.sv
+++ b/rtl/grid_writer.sv
@@ -18,6 +18,7 @@
   input  logic [3:0]                slot_open,
   input  logic [3:0][8:0]           slot_symbol,
   input  logic                      applied_mode,
+  input  logic                      frame_start,
 
   output logic [BANKS-1:0]          request_valid,
   output logic [BANKS-1:0][7:0]     request_row,
@@ -28,7 +29,8 @@
   output logic                      cnt_section_accepted,
   output logic                      cnt_section_not_open,
   output logic                      cnt_prb_late,
-  output logic                      cnt_prb_out_of_carrier
+  output logic                      cnt_prb_out_of_carrier,
+  output logic [1:0]                late_recent
 );
 
   logic [1:0]  descriptor_slot_index;
@@ -66,6 +68,12 @@
   logic        issue_nr;
   logic        issue_lte;
 
+  logic [1:0]  late_carrier;
+  logic [1:0]  late_current;
+  logic [1:0]  late_current_next;
+  logic [1:0]  late_previous;
+  logic [1:0]  late_previous_next;
+
   assign advance = ~hold & ~setup;
 
   assign descriptor_taken = advance & entry_valid & entry_descriptor;
@@ -217,4 +225,25 @@
     end
   end
 
+  // late PRBs per carrier, index 0 NR and 1 LTE, over this frame and the one before
+  assign late_carrier[0] = prb_late & (section_carrier == CARRIER_NR);
+  assign late_carrier[1] = prb_late & (section_carrier == CARRIER_LTE);
+
+  assign late_current_next  = frame_start ? late_carrier : late_current | late_carrier;
+  assign late_previous_next = frame_start ? late_current : late_previous;
+
+  // late_recent has a register of its own, so the synchroniser on the fabric side never samples a glitch of the OR
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      late_current  <= 2'b00;
+      late_previous <= 2'b00;
+      late_recent   <= 2'b00;
+    end
+    else begin
+      late_current  <= late_current_next;
+      late_previous <= late_previous_next;
+      late_recent   <= late_current_next | late_previous_next;
+    end
+  end
+
 endmodule
