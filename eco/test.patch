diff --git a/design.json b/design.json
index a65fa09..e4e69d6 100644
--- a/design.json
+++ b/design.json
@@ -95,7 +95,8 @@
    "+test=errors",
    "+test=ahb_uplink",
    "+test=long_frame",
-   "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+5"
+   "+test=reset_sweep +sweep=a +verilator+rand+reset+2 +verilator+seed+5",
+   "+test=reset_sweep +sweep=b +verilator+rand+reset+2 +verilator+seed+7"
   ]
  },
  "spec": "doc/spec.rst",
diff --git a/tb/dfe_model.sv b/tb/dfe_model.sv
index b9193ae..81b987d 100644
--- a/tb/dfe_model.sv
+++ b/tb/dfe_model.sv
@@ -20,6 +20,7 @@ module dfe_model (
   int  grant_delay_min = 1;
   int  grant_delay_max = 6;
   bit  tready_three_in_four = 1'b0;
+  bit  tready_random_gaps = 1'b1;
   bit  uplink_active = 1'b0;
   bit  grant_enable = 1'b1;
 
@@ -116,7 +117,7 @@ module dfe_model (
       tready <= 1'b1;
     else begin
       tready_phase <= (tready_phase + 1) % 4;
-      tready <= (tready_phase != 3) && ($urandom % 16 != 0);
+      tready <= (tready_phase != 3) && (!tready_random_gaps || $urandom % 16 != 0);
     end
   end
 
diff --git a/tb/dlur_tb.sv b/tb/dlur_tb.sv
index 56311ec..bdb16b0 100644
--- a/tb/dlur_tb.sv
+++ b/tb/dlur_tb.sv
@@ -176,6 +176,7 @@ module dlur_tb;
   reset_sweep u_reset_sweep (
     .clk_fab         (clk_fab),
     .clk_a           (clk_a),
+    .clk_b           (clk_b),
     .clk_dfe         (clk_dfe),
     .s_axis_tvalid   (s_axis_tvalid),
     .s_axis_tready   (s_axis_tready),
diff --git a/tb/reset_sweep.sv b/tb/reset_sweep.sv
index 14b87c3..618e4d3 100644
--- a/tb/reset_sweep.sv
+++ b/tb/reset_sweep.sv
@@ -3,6 +3,7 @@ import dlur_tb_pkg::*;
 module reset_sweep (
   input logic        clk_fab,
   input logic        clk_a,
+  input logic        clk_b,
   input logic        clk_dfe,
   input logic        s_axis_tvalid,
   input logic        s_axis_tready,
@@ -22,7 +23,13 @@ module reset_sweep (
   localparam int CORE = 1;
   localparam int DFE = 2;
   localparam int ALL = 3;
-  localparam string COMBO_NAMES [4] = '{"fabric", "core", "dfe", "all"};
+  localparam int FABRIC_CORE = 4;
+  localparam int CORE_DFE = 5;
+  localparam int COMBOS = 6;
+  localparam string COMBO_NAMES [COMBOS] = '{"fabric", "core", "dfe", "all", "fabric and core", "core and dfe"};
+
+  // clk_b takes the place of clk_a as the core clock in mode B
+  localparam int CORE_B = 3;
 
   // crossings
   localparam int CONFIG = 0;
@@ -33,34 +40,56 @@ module reset_sweep (
   localparam int FLUSH_FROM_CORE = 5;
   localparam int FLUSH_FROM_FABRIC = 6;
   localparam int FLUSH_FROM_DFE = 7;
-  localparam int CROSSINGS = 8;
+  localparam int MUX_SWITCH = 8;
+  localparam int JOINT_OFFSET = 9;
+  localparam int CROSSINGS = 10;
   localparam string CROSSING_NAMES [CROSSINGS] = '{"configuration", "counters", "timer event", "ingress pointers",
                                                    "prefetch pointers", "flush from core", "flush from fabric",
-                                                   "flush from dfe"};
+                                                   "flush from dfe", "mux switch", "joint reset offset"};
 
   localparam real RESET_NS = 64.0;
 
   // One window holds one transfer. Its request leaves at a known rising edge after the anchor (clock and edge
-  // count), and the span reaches the latest acknowledge seen back at the source with no reset in the way.
-  localparam int  WINDOWS = 11;
+  // count), and the span reaches the latest acknowledge seen back at the source with no reset in the way. Windows
+  // 11 to 21 repeat the first eleven in mode B. A mux switch window starts in the given mode and ends in the other,
+  // and its span reaches the first edge of the new source.
+  localparam int  WINDOWS = 24;
   localparam int  WINDOW_CROSSINGS [WINDOWS] = '{TIMER_EVENT, CONFIG, COUNTERS_CROSSING, INGRESS_POINTERS,
                                                  PREFETCH_POINTERS, FLUSH_FROM_CORE, FLUSH_FROM_CORE,
                                                  FLUSH_FROM_FABRIC, FLUSH_FROM_FABRIC, FLUSH_FROM_DFE,
-                                                 FLUSH_FROM_DFE};
+                                                 FLUSH_FROM_DFE, TIMER_EVENT, CONFIG, COUNTERS_CROSSING,
+                                                 INGRESS_POINTERS, PREFETCH_POINTERS, FLUSH_FROM_CORE,
+                                                 FLUSH_FROM_CORE, FLUSH_FROM_FABRIC, FLUSH_FROM_FABRIC,
+                                                 FLUSH_FROM_DFE, FLUSH_FROM_DFE, MUX_SWITCH, MUX_SWITCH};
   localparam bit  WINDOW_SECOND_HALF [WINDOWS] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0,
-                                                   1'b1};
+                                                   1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1,
+                                                   1'b0, 1'b1, 1'b0, 1'b0};
+  localparam bit  WINDOW_MODE_B [WINDOWS] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0,
+                                              1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1,
+                                              1'b0, 1'b1};
   localparam int  WINDOW_CLOCK [WINDOWS] = '{DFE, FABRIC, FABRIC, FABRIC, DFE, CORE, CORE, FABRIC, FABRIC, DFE,
-                                             DFE};
-  localparam int  WINDOW_EDGES [WINDOWS] = '{3, 6, 6, 2, 3, 5, 7, 3, 5, 5, 7};
-  localparam real WINDOW_SPAN [WINDOWS] = '{4.5, 6.5, 6.5, 6.5, 5.5, 7.5, 8.0, 6.5, 6.5, 5.0, 5.5};
+                                             DFE, DFE, FABRIC, FABRIC, FABRIC, DFE, CORE, CORE, FABRIC, FABRIC,
+                                             DFE, DFE, DFE, DFE};
+  localparam int  WINDOW_EDGES [WINDOWS] = '{3, 6, 6, 2, 3, 5, 7, 3, 5, 5, 7, 3, 6, 6, 2, 3, 5, 7, 3, 5, 5, 7, 3,
+                                             3};
+  localparam real WINDOW_SPAN [WINDOWS] = '{4.5, 6.5, 6.5, 6.5, 5.5, 7.5, 8.0, 6.5, 6.5, 5.0, 5.5, 5.5, 6.5, 6.5,
+                                            6.5, 7.5, 19.0, 8.5, 6.5, 8.5, 5.5, 5.5, 16.5, 19.5};
+
+  // Joint resets of the two domains of a FIFO start the second reset this far before the first one ends, from
+  // two cycles after it to well past both reset synchronisers.
+  localparam real OFFSET_FIRST_NS = -4.0;
+  localparam real OFFSET_STEP_NS = 0.5;
+  localparam int  OFFSET_STEPS = 29;
 
   localparam int  SWEEP_CYCLES = 256;
 
-  // probe section, sent in beats 3 to 50 in mode A
+  // probe section, sent in beats 3 to 50 in mode A and in beats 0 to 47 in mode B
   localparam int FIRST_PRB = 137;
+  localparam int FIRST_PRB_B = 53;
   localparam int SECTION_PRBS = 8;
   localparam int CHECK_BEATS = 51;
   localparam int NR_GUARD_OFFSET = 1638;
+  localparam int NR_GUARD_OFFSET_B = 636;
 
   localparam int PLACED_ALL = 0;
   localparam int PLACED_PREFIX = 1;
@@ -69,14 +98,22 @@ module reset_sweep (
   localparam int NR_FIRST_START = 35584;
   localparam int REQUEST_DELAY_MIN = 21;
   localparam int REQUEST_DELAY_MAX = 22;
+  // in mode B each of the two crossings on the way adds up to one cycle to the measured 28
+  localparam int REQUEST_DELAY_MIN_B = 28;
+  localparam int REQUEST_DELAY_MAX_B = 30;
+  localparam int CLOSE_LEAD_BUDGET_B = 64;
+
+  // clk_core stops for up to three cycles of each source during a switch
+  localparam real MUX_STOP_NS = 6.8;
 
   // The ingress port closes a fixed number of edges after a reset edge. After a core reset these are three
   // clk_core edges, two clk_fab edges and the tready register. After a DFE release the timer-event crossing
   // and the start of the sweep come first.
   real core_close_ns;
   real dfe_sweep_close_ns;
-  int  delay_min = 1 << 30;
-  int  delay_max = -(1 << 30);
+  real core_period_short;
+  int  delay_min [2] = '{default: 1 << 30};
+  int  delay_max [2] = '{default: -(1 << 30)};
 
   bit  active = 1'b0;
   logic [15:0] gain_now = 16'h4000;
@@ -87,9 +124,21 @@ module reset_sweep (
   real request_now = 0.0;
   real anchor = 0.0;
   int  episodes = 0;
-  int  starts [CROSSINGS][4];
+  int  starts [CROSSINGS][COMBOS];
   int  tag = 0;
 
+  // applied mode that the episode works in, and the probe section's place in it
+  bit  mode_b = 1'b0;
+  bit  switching = 1'b0;
+  int  first_prb = FIRST_PRB;
+  int  guard_offset = NR_GUARD_OFFSET;
+  int  request_delay_min = REQUEST_DELAY_MIN;
+  int  request_delay_max = REQUEST_DELAY_MAX;
+
+  function automatic logic [31:0] ctrl_value();
+    return {30'h0, mode_b, 1'b1};
+  endfunction
+
   function automatic void episode_fail(input string message);
     string crossing;
     crossing = CROSSING_NAMES[crossing_now];
@@ -152,11 +201,23 @@ module reset_sweep (
     endcase
   endfunction
 
+  // STATUS bits to check after the release of a joint reset, CORE_RESET and DFE_RESET, and how long the reads go
+  // on after the later of their bounds
+  localparam real JOINT_READ_NS = 40.0;
+  bit  joint_core = 1'b0;
+  bit  joint_dfe = 1'b0;
+  real joint_bounds [$];
+  real joint_releases [$];
+  int  joint_resets = 0;
+  int  joint_checked [2] = '{0, 0};
+  int  joint_failed [2] = '{0, 0};
+
   // AHB accesses from every process go through one queue, so they keep their order and the simulator builds
   // the bus tasks once
   typedef struct packed {
     logic        write;
     logic        immediate;
+    logic        joint_reads;
     logic [11:0] address;
     logic [31:0] data;
   } access_t;
@@ -171,7 +232,7 @@ module reset_sweep (
 
   task automatic post_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input bit immediate = 1'b0);
-    access_queue.push_back({write, immediate, address, data});
+    access_queue.push_back({write, immediate, 1'b0, address, data});
     access_posted.push_back($realtime);
     accesses_posted++;
     -> access_waiting;
@@ -199,7 +260,9 @@ module reset_sweep (
     if (access.immediate && $realtime != posted)
       episode_fail($sformatf("bench schedule: access in the first cycle after the reset delayed by %0.3f ns",
                              $realtime - posted));
-    if (access.write && access.immediate)
+    if (access.joint_reads)
+      joint_release_reads(access.data[0], access.data[1]);
+    else if (access.write && access.immediate)
       dlur_tb.u_ahb.write_ok_now(access.address, access.data);
     else if (access.write)
       dlur_tb.u_ahb.write_ok(access.address, access.data);
@@ -232,11 +295,11 @@ module reset_sweep (
   real start_now = 0.0;
 
   task automatic reset_combo(input int combo);
-    if (combo == CORE || combo == ALL)
+    if (combo == CORE || combo == ALL || combo == FABRIC_CORE || combo == CORE_DFE)
       hold(CORE);
-    if (combo == DFE || combo == ALL)
+    if (combo == DFE || combo == ALL || combo == CORE_DFE)
       hold(DFE);
-    if (combo == FABRIC || combo == ALL)
+    if (combo == FABRIC || combo == ALL || combo == FABRIC_CORE)
       hold(FABRIC);
   endtask
 
@@ -279,14 +342,17 @@ module reset_sweep (
       if (domain == FABRIC) begin
         foreach (addresses[i])
           post_access(1'b1, addresses[i], values[i], i == 0);
+        post_joint_reads();
         if (offer)
-          offer_section();
+          offer_section(1'b1);
       end
       else if (domain == CORE) begin
+        post_joint_reads();
         if (offer && !low[FABRIC])
-          offer_section();
+          offer_section(1'b0);
       end
       else begin
+        post_joint_reads();
         dlur_tb.u_dfe.grant_now();
         // The domain leaves reset at the third clk_dfe edge after the release, so the fourth edge takes the pulse.
         if (pulse_after_dfe_reset) begin
@@ -301,7 +367,11 @@ module reset_sweep (
   // first-cycle section, for NR symbol 5 whose slot is never open
   int first_sections = 0;
 
-  task automatic offer_section();
+  // A core release can fall on a rising edge of clk_fab, where the driver loads its next beat in the same time
+  // step, so the header then waits for the falling edge that opens the first clk_fab cycle after the release.
+  task automatic offer_section(input bit aligned);
+    if (!aligned)
+      @(negedge clk_fab);
     push_section(5, 0, 1, 0);
     first_sections++;
     if (dlur_tb.u_ingress.tvalid !== 1'b1)
@@ -321,11 +391,11 @@ module reset_sweep (
         episode_fail($sformatf("s_axis beat taken at %0.3f ns, %0.3f ns into the core reset", $realtime,
                                $realtime - fall_time[CORE]));
       if (rst_core_n && rise_time[CORE] > fall_time[CORE]
-          && $realtime < rise_time[CORE] + SWEEP_CYCLES * period[CORE])
+          && $realtime < rise_time[CORE] + SWEEP_CYCLES * core_period_short)
         episode_fail($sformatf("s_axis beat taken at %0.3f ns, %0.3f ns after the core reset, during the sweep",
                                $realtime, $realtime - rise_time[CORE]));
       if (rise_time[DFE] > fall_time[DFE] && $realtime > rise_time[DFE] + dfe_sweep_close_ns
-          && $realtime < rise_time[DFE] + SWEEP_CYCLES * period[CORE])
+          && $realtime < rise_time[DFE] + SWEEP_CYCLES * core_period_short)
         episode_fail($sformatf("s_axis beat taken at %0.3f ns, %0.3f ns after the DFE reset, during the sweep",
                                $realtime, $realtime - rise_time[DFE]));
     end
@@ -463,7 +533,7 @@ module reset_sweep (
     for (int beat = 0; beat < known; beat++) begin
       logic [7:0] user;
       user = beat_user[first + beat];
-      if (user[0] !== 1'b0 || user[3] !== 1'b0 || user[7:4] !== 4'd1 || user[1] !== (beat == 0))
+      if (user[0] !== 1'b0 || user[3] !== mode_b || user[7:4] !== 4'd1 || user[1] !== (beat == 0))
         episode_fail($sformatf("beat %0d has tuser 0x%02h", beat, user));
       if (user[2]) begin
         if (zero_from < 0)
@@ -483,9 +553,9 @@ module reset_sweep (
     for (int bin = 0; bin < 2 * known; bin++) begin
       int prb;
       logic [31:0] got;
-      prb = (bin + NR_GUARD_OFFSET) / 12;
+      prb = (bin + guard_offset) / 12;
       got = bin[0] ? beat_data[first + bin / 2][63:32] : beat_data[first + bin / 2][31:0];
-      if ((prb < FIRST_PRB || prb >= FIRST_PRB + SECTION_PRBS) && got !== 32'h0)
+      if ((prb < first_prb || prb >= first_prb + SECTION_PRBS) && got !== 32'h0)
         episode_fail($sformatf("bin %0d outside the section holds 0x%08h", bin, got));
     end
 
@@ -495,14 +565,14 @@ module reset_sweep (
       int matching;
       int zeros;
       int seen;
-      prb = FIRST_PRB + index;
+      prb = first_prb + index;
       matching = 0;
       zeros = 0;
       seen = 0;
       for (int re = 0; re < 12; re++) begin
         int bin;
         logic [31:0] got;
-        bin = 12 * prb + re - NR_GUARD_OFFSET;
+        bin = 12 * prb + re - guard_offset;
         if (bin / 2 >= known)
           continue;
         seen++;
@@ -525,12 +595,12 @@ module reset_sweep (
     for (int index = 0; index < SECTION_PRBS; index++) begin
       if (state[index] == 1) begin
         if (gap)
-          episode_fail($sformatf("PRB %0d placed", FIRST_PRB + index));
+          episode_fail($sformatf("PRB %0d placed", first_prb + index));
         placed++;
       end
       else if (state[index] == 2) begin
         if (placement == PLACED_ALL)
-          episode_fail($sformatf("PRB %0d missing", FIRST_PRB + index));
+          episode_fail($sformatf("PRB %0d missing", first_prb + index));
         gap = 1'b1;
       end
     end
@@ -599,7 +669,9 @@ module reset_sweep (
     tag++;
     first_sections = 0;
     start_now = 0.0;
-    set_first_write(REG_CTRL, 32'h1);
+    joint_core = 1'b0;
+    joint_dfe = 1'b0;
+    set_first_write(REG_CTRL, ctrl_value());
     offer_after_reset = 1'b1;
     beat_data.delete();
     beat_user.delete();
@@ -643,7 +715,7 @@ module reset_sweep (
     check_count++;
     if (status[4] !== expect_locked)
       episode_fail($sformatf("STATUS.TIMER_LOCKED is %b after the resets", status[4]));
-    expect_register("CTRL", REG_CTRL, 1, 1);
+    expect_register("CTRL", REG_CTRL, ctrl_value(), ctrl_value());
     expect_register("GAIN_LTE, written only in a fabric reset", REG_GAIN_LTE, 32'h4000, 32'h4000);
   endtask
 
@@ -667,6 +739,10 @@ module reset_sweep (
     if (guard >= 400)
       episode_fail("no request after the frame cut");
     repeat (wait_cycles + 1) @(negedge clk_dfe);
+
+    // the three-in-four pattern starts at the same phase after every grant, so the pops keep their edges
+    while (dlur_tb.u_dfe.tready_three_in_four && dlur_tb.u_dfe.tready_phase != 0)
+      @(negedge clk_dfe);
     dlur_tb.u_dfe.grant_now();
   endtask
 
@@ -687,7 +763,7 @@ module reset_sweep (
       start_frame();
     tag++;
     section = tag;
-    push_section(1, FIRST_PRB, SECTION_PRBS, section);
+    push_section(1, first_prb, SECTION_PRBS, section);
     wait_ingress_idle();
     #30;
     cut_and_grant();
@@ -709,8 +785,16 @@ module reset_sweep (
   endtask
 
   // rising edges of the bench clocks
-  real first_edge [3];
-  real period [3];
+  real first_edge [4];
+  real period [4];
+
+  function automatic int clock_of(input int domain);
+    return domain == CORE && mode_b ? CORE_B : domain;
+  endfunction
+
+  function automatic int swept_clock(input int combo);
+    return clock_of(combo == FABRIC ? FABRIC : combo == DFE ? DFE : CORE);
+  endfunction
 
   function automatic real edge_after(input int clock, input real time_ns, input int count);
     real index;
@@ -718,11 +802,125 @@ module reset_sweep (
     return first_edge[clock] + (index + real'(count)) * period[clock];
   endfunction
 
-  // clk_a and clk_fab return to the same phase every lock period, so a reset released at such a falling edge of
-  // clk_fab restarts the free-running handshakes between them at the same point in every episode
+  // A domain leaves reset at the third edge of its clock after the release. A switch in progress can stop
+  // clk_core for up to 6.8 ns, and a chip reset in mode B runs it from clk_a, whose edges come before those of
+  // clk_b.
+  function automatic real core_reset_end(input real released);
+    real left;
+    if (!switching)
+      return edge_after(clock_of(CORE), released, 3);
+    left = edge_after(CORE, released, 3);
+    if (edge_after(CORE_B, released, 3) > left)
+      left = edge_after(CORE_B, released, 3);
+    return left + MUX_STOP_NS;
+  endfunction
+
+  // After the later release of a joint reset, STATUS is read in every clk_fab cycle. No flush runs, so a read
+  // whose address phase begins at the second clk_fab edge after the domain has left reset must show its bit low.
+  task automatic post_joint_reads();
+    if (low != 3'b000 || !(joint_core || joint_dfe))
+      return;
+    joint_bounds.push_back(edge_after(FABRIC, core_reset_end(rise_time[CORE]), 2));
+    joint_bounds.push_back(edge_after(FABRIC, edge_after(DFE, rise_time[DFE], 3), 2));
+    joint_releases.push_back($realtime);
+    access_queue.push_back({1'b0, 1'b0, 1'b1, REG_STATUS, {30'h0, joint_dfe, joint_core}});
+    access_posted.push_back($realtime);
+    accesses_posted++;
+    joint_resets++;
+    joint_core = 1'b0;
+    joint_dfe = 1'b0;
+    -> access_waiting;
+  endtask
+
+  task automatic joint_release_reads(input bit core, input bit dfe);
+    ahb_phase_t  phases [$];
+    logic [31:0] values [$];
+    real         bounds [2];
+    bit          checked [2];
+    bit          failed [2];
+    real         released;
+    real         first;
+    real         latest;
+    int          count;
+
+    bounds[0] = joint_bounds.pop_front();
+    bounds[1] = joint_bounds.pop_front();
+    released = joint_releases.pop_front();
+    checked = '{core, dfe};
+    failed = '{1'b0, 1'b0};
+    latest = core && bounds[0] > bounds[1] ? bounds[0] : bounds[1];
+
+    // address phases from the rising edge after the next falling one, as the bus task drives them
+    @(negedge clk_fab);
+    first = $realtime + period[FABRIC] / 2.0;
+    count = int'($ceil((latest + JOINT_READ_NS - first) / period[FABRIC])) + 1;
+    if (count < 1)
+      count = 1;
+    for (int i = 0; i < count; i++)
+      phases.push_back(ahb_phase(1'b1, TRANS_NONSEQ, 1'b0, REG_STATUS));
+    dlur_tb.u_ahb.run_phases(phases, values);
+    if ($realtime > first + (count + 1.5) * period[FABRIC] + 0.001) begin
+      episode_fail("bench schedule: the STATUS reads after the joint reset met wait states");
+      return;
+    end
+
+    for (int i = 0; i < count; i++) begin
+      real begins;
+      begins = first + i * period[FABRIC];
+      for (int bit_index = 0; bit_index < 2; bit_index++)
+        if (checked[bit_index] && begins > bounds[bit_index] - 0.001) begin
+          joint_checked[bit_index]++;
+          if (values[i][2 + bit_index] !== 1'b0 && !failed[bit_index]) begin
+            string name;
+            name = bit_index ? "DFE_RESET" : "CORE_RESET";
+            failed[bit_index] = 1'b1;
+            joint_failed[bit_index]++;
+            episode_fail({$sformatf("STATUS.%s reads %b after the joint reset, ", name, values[i][2 + bit_index]),
+                          $sformatf("address phase %0.3f ns after the later release, %0.3f ns past its bound",
+                                    begins - released, begins - bounds[bit_index])});
+          end
+        end
+    end
+  endtask
+
+  // The core clock and clk_fab return to the same phase every lock period, so a reset released at such a falling
+  // edge of clk_fab restarts the free-running handshakes between them at the same point in every episode.
   real lock_period;
   real lock_reference;
 
+  // A switch under way stops clk_core and runs it from either source, and a chip reset in mode B returns it to
+  // clk_a until the next frame, so the port checks take the slower source for the closing and clk_a, the faster
+  // one, for the end of the sweep.
+  task automatic set_mode(input bit b, input bit during_switch);
+    int core;
+    mode_b = b;
+    switching = during_switch;
+    first_prb = b ? FIRST_PRB_B : FIRST_PRB;
+    guard_offset = b ? NR_GUARD_OFFSET_B : NR_GUARD_OFFSET;
+    request_delay_min = b ? REQUEST_DELAY_MIN_B : REQUEST_DELAY_MIN;
+    request_delay_max = b ? REQUEST_DELAY_MAX_B : REQUEST_DELAY_MAX;
+    dlur_tb.u_dfe.tready_three_in_four = b || during_switch;
+    core = clock_of(CORE);
+    core_period_short = period[CORE];
+    if (during_switch) begin
+      core_close_ns = 3 * (period[CORE] + period[CORE_B]) + 3 * period[FABRIC] + MUX_STOP_NS;
+      dfe_sweep_close_ns = 4 * period[DFE] + 7 * (period[CORE] + period[CORE_B]) + 3 * period[FABRIC] + MUX_STOP_NS;
+    end
+    else begin
+      core_close_ns = 3 * period[core] + 3 * period[FABRIC] + 0.01;
+      dfe_sweep_close_ns = 4 * period[DFE] + 7 * period[core] + 3 * period[FABRIC];
+    end
+    lock_period = 0.0;
+    for (int cycles = 1; cycles <= 1000 && lock_period == 0.0; cycles++) begin
+      real turns;
+      turns = cycles * period[FABRIC] / period[core];
+      if (turns - $floor(turns + 1.0e-6) < 1.0e-6)
+        lock_period = cycles * period[FABRIC];
+    end
+    if (lock_period == 0.0)
+      fail("bench: the core clock and clk_fab never return to the same phase");
+  endtask
+
   task automatic wait_locked();
     wait_until(lock_reference + $ceil(($realtime - lock_reference) / lock_period + 1.0e-6) * lock_period);
   endtask
@@ -732,8 +930,8 @@ module reset_sweep (
   task automatic start_resets(input int combo);
     int  clock;
     real cycle_start;
-    request_now = edge_after(WINDOW_CLOCK[window_now], anchor, WINDOW_EDGES[window_now]);
-    clock = combo == FABRIC ? FABRIC : combo == DFE ? DFE : CORE;
+    request_now = edge_after(clock_of(WINDOW_CLOCK[window_now]), anchor, WINDOW_EDGES[window_now]);
+    clock = swept_clock(combo);
     cycle_start = edge_after(clock, request_now, cycle_now);
     if (combo == FABRIC) begin
       wait_until(cycle_start + period[FABRIC] / 2.0);
@@ -741,6 +939,8 @@ module reset_sweep (
     end
     else begin
       wait_until(cycle_start + 0.1);
+      joint_core = combo == ALL;
+      joint_dfe = combo == ALL || combo == CORE_DFE;
       reset_combo(combo);
     end
     start_now = $realtime - request_now;
@@ -761,7 +961,7 @@ module reset_sweep (
     // The frame start survives a fabric reset. After a DFE reset the first-cycle pulse starts a frame.
     opened = combo != CORE;
     tag++;
-    push_section(1, FIRST_PRB, SECTION_PRBS, tag);
+    push_section(1, first_prb, SECTION_PRBS, tag);
     wait_ingress_idle();
     #30;
     if (opened) begin
@@ -790,6 +990,8 @@ module reset_sweep (
     longint      request_cycle;
     int          guard;
     int          delay;
+    int          delay_low;
+    int          delay_high;
 
     begin_episode(CONFIG, combo, cycle);
     gain = config_gains[episodes % 4];
@@ -797,7 +999,7 @@ module reset_sweep (
     lead_after = 15'd32511;
     set_first_write(REG_GAIN_NR, {16'h0, gain});
     add_first_write(REG_CLOSE_LEAD, {17'h0, lead});
-    add_first_write(REG_CTRL, 32'h1);
+    add_first_write(REG_CTRL, ctrl_value());
     offer_after_reset = 1'b0;
     pulse_in_dfe_reset = 1'b1;
     pulse_after_dfe_reset = 1'b0;
@@ -806,7 +1008,7 @@ module reset_sweep (
     while (low[FABRIC])
       @(negedge clk_fab);
     anchor = rise_time[FABRIC];
-    set_first_write(REG_CTRL, 32'h1);
+    set_first_write(REG_CTRL, ctrl_value());
     add_first_write(REG_CLOSE_LEAD, {17'h0, lead_after});
     offer_after_reset = 1'b1;
     start_resets(combo);
@@ -837,7 +1039,7 @@ module reset_sweep (
     pulse_cycle = dfe_cycle;
     #30;
     tag++;
-    push_section(1, FIRST_PRB, SECTION_PRBS, tag);
+    push_section(1, first_prb, SECTION_PRBS, tag);
     wait_ingress_idle();
     beat_data.delete();
     beat_user.delete();
@@ -849,15 +1051,21 @@ module reset_sweep (
     end
     request_cycle = dfe_cycle;
     delay = int'(request_cycle - pulse_cycle) - (NR_FIRST_START - int'(lead_expected));
-    if (delay < delay_min)
-      delay_min = delay;
-    if (delay > delay_max)
-      delay_max = delay;
+
+    // A chip reset in mode B returns the mux to clk_a, so the first merge after it waits for a switch.
+    delay_low = request_delay_min;
+    delay_high = mode_b && combo == ALL ? CLOSE_LEAD_BUDGET_B : request_delay_max;
+    if (delay_high == request_delay_max) begin
+      if (delay < delay_min[mode_b])
+        delay_min[mode_b] = delay;
+      if (delay > delay_max[mode_b])
+        delay_max[mode_b] = delay;
+    end
     check_count++;
-    if (guard >= NR_FIRST_START || delay < REQUEST_DELAY_MIN || delay > REQUEST_DELAY_MAX)
+    if (guard >= NR_FIRST_START || delay < delay_low || delay > delay_high)
       episode_fail($sformatf("request %0d cycles after the pulse, expected %0d to %0d at a close lead of %0d",
-                             request_cycle - pulse_cycle, NR_FIRST_START - lead_expected + REQUEST_DELAY_MIN,
-                             NR_FIRST_START - lead_expected + REQUEST_DELAY_MAX, lead_expected));
+                             request_cycle - pulse_cycle, NR_FIRST_START - lead_expected + delay_low,
+                             NR_FIRST_START - lead_expected + delay_high, lead_expected));
     @(negedge clk_dfe);
     dlur_tb.u_dfe.grant_now();
     wait_beats(CHECK_BEATS, 200);
@@ -915,10 +1123,10 @@ module reset_sweep (
     logic [31:0] accepted;
     bit cleared;
     begin_episode(INGRESS_POINTERS, combo, cycle);
-    cleared = combo == CORE || combo == ALL;
+    cleared = core_cleared(combo);
     start_frame();
     beats_before = accepted_beats;
-    push_section(1, FIRST_PRB, SECTION_PRBS, tag);
+    push_section(1, first_prb, SECTION_PRBS, tag);
     wait_taken(beats_before);
     anchor = last_accept;
     start_resets(combo);
@@ -940,7 +1148,7 @@ module reset_sweep (
     end
     else begin
       // A DFE reset discards the slots after the section was taken whole.
-      probe(combo != CORE);
+      probe(dfe_reset(combo));
       cleanup();
       expect_counts(combo == DFE ? 2 : 1, combo == DFE ? 2 : 1, first_sections, first_sections, cleared);
     end
@@ -949,7 +1157,7 @@ module reset_sweep (
   // prefetch pointer crossing, granted with the FIFO full
   task automatic granted_symbol();
     start_frame();
-    push_section(1, FIRST_PRB, SECTION_PRBS, tag);
+    push_section(1, first_prb, SECTION_PRBS, tag);
     wait_ingress_idle();
     #30;
     cut_and_grant(40);
@@ -964,9 +1172,9 @@ module reset_sweep (
     wait_beats(80, 200);
 
     // zero fill after a core reset, end at a DFE reset
-    checked(tag, gain_now, PLACED_ALL, combo == CORE, combo == DFE || combo == ALL, placed);
+    checked(tag, gain_now, PLACED_ALL, core_alone(combo), dfe_reset(combo), placed);
     check_count++;
-    if (combo == CORE && first_zero_fill() < 0)
+    if (core_alone(combo) && first_zero_fill() < 0)
       episode_fail($sformatf("no zero-filled beat among %0d beats after the core reset", beat_user.size()));
     recover(1'b1);
     cleanup();
@@ -982,7 +1190,16 @@ module reset_sweep (
   endfunction
 
   function automatic bit core_cleared(input int combo);
-    return combo == CORE || combo == ALL;
+    return combo == CORE || combo == ALL || combo == FABRIC_CORE || combo == CORE_DFE;
+  endfunction
+
+  function automatic bit dfe_reset(input int combo);
+    return combo == DFE || combo == ALL || combo == CORE_DFE;
+  endfunction
+
+  // a core reset without the DFE reset, which zero-fills a granted symbol
+  function automatic bit core_alone(input int combo);
+    return combo == CORE || combo == FABRIC_CORE;
   endfunction
 
   // A reset of one side flushes its FIFOs. The swept reset meets the request (first half) or its release once
@@ -997,6 +1214,7 @@ module reset_sweep (
     first_sections++;
     wait_dfe_cycles(12);
     if (crossing == FLUSH_FROM_CORE) begin
+      avoid_core_edges();
       hold(CORE);
       trigger = fall_time[CORE];
     end
@@ -1014,7 +1232,7 @@ module reset_sweep (
 
     // granted symbol
     cleared = crossing == FLUSH_FROM_CORE || core_cleared(combo);
-    ended = crossing == FLUSH_FROM_DFE || combo == DFE || combo == ALL;
+    ended = crossing == FLUSH_FROM_DFE || dfe_reset(combo);
     wait_beats(80, 200);
     checked(tag, gain_now, PLACED_ALL, cleared, ended, placed);
     check_count++;
@@ -1028,41 +1246,189 @@ module reset_sweep (
     expect_counts(cleared ? 0 : 1, cleared ? 0 : 1, 0, first_sections, cleared);
   endtask
 
+  // A core reset that changes on an edge of a core source, as it starts or ends, is seen in either cycle, so the
+  // trigger of a window keeps both ends off the edges of both sources.
+  function automatic bit near_edge(input int clock, input real time_ns);
+    real position;
+    position = (time_ns - first_edge[clock]) / period[clock];
+    position = position - $floor(position + 0.5);
+    return (position < 0.0 ? -position : position) * period[clock] < 0.003;
+  endfunction
+
+  task automatic avoid_core_edges();
+    while (near_edge(CORE, $realtime) || near_edge(CORE_B, $realtime) || near_edge(CORE, $realtime + RESET_NS)
+           || near_edge(CORE_B, $realtime + RESET_NS))
+      #0.005;
+  endtask
+
   task automatic wait_dfe_cycles(input int cycles);
     repeat (cycles) @(negedge clk_dfe);
   endtask
 
+  // A cut with the other mode requested closes NR symbol 1 as the first symbol of a frame, so the scheduler
+  // switches the mux before it merges that symbol. The swept resets meet the switch. The switched symbols are
+  // dropped by a DFE reset, and the probe after them must come out in the requested mode.
+  task automatic mux_episode(input int combo, input int cycle);
+    bit          from_b;
+    logic [31:0] switches_before;
+    logic [31:0] value;
+
+    from_b = WINDOW_MODE_B[window_now];
+    ensure_mode(from_b);
+    set_mode(from_b, 1'b1);
+    begin_episode(MUX_SWITCH, combo, cycle);
+    set_first_write(REG_CTRL, {30'h0, !from_b, 1'b1});
+    read_value(REG_COUNTERS + 4 * CNT_MODE_SWITCH, switches_before);
+    post_access(1'b1, REG_CTRL, {30'h0, !from_b, 1'b1});
+    start_frame();
+    #30;
+    fork
+      dlur_tb.u_dfe.pulse_frame();
+    join_none
+    @(posedge dfe_frame_pulse);
+    anchor = $realtime;
+    start_resets(combo);
+    set_mode(!from_b, 1'b1);
+    recover(1'b1);
+    cleanup();
+    set_mode(!from_b, 1'b0);
+
+    probe(1'b0);
+    read_value(REG_STATUS, value);
+    check_count++;
+    if (value[0] !== mode_b)
+      episode_fail($sformatf("STATUS.APPLIED_MODE is %b after the switch to mode %s", value[0], mode_b ? "B" : "A"));
+
+    // A core reset clears the count, before or after the switch.
+    read_value(REG_COUNTERS + 4 * CNT_MODE_SWITCH, value);
+    check_count++;
+    if (core_cleared(combo) ? value > 1 : value != switches_before + 1)
+      episode_fail($sformatf("CNT_MODE_SWITCH went from %0d to %0d", switches_before, value));
+    cleanup();
+    expect_counts(1, 1, first_sections, first_sections, core_cleared(combo));
+  endtask
+
+  // mode change outside the swept episodes, through a probe symbol
+  task automatic ensure_mode(input bit b);
+    logic [31:0] status;
+    set_mode(b, 1'b0);
+    read_value(REG_STATUS, status);
+    if (status[0] === b)
+      return;
+    post_access(1'b1, REG_CTRL, ctrl_value());
+    probe(1'b0);
+    cleanup();
+    read_value(REG_STATUS, status);
+    check_count++;
+    if (status[0] !== b)
+      fail($sformatf("bench: STATUS.APPLIED_MODE stays %b after a switch to mode %s", status[0], b ? "B" : "A"));
+  endtask
+
+  // The second reset of a FIFO's two domains starts so that the two overlap by the given time at the ports. The
+  // steps run from a second reset that starts two cycles after the first has ended to an overlap longer than both
+  // synchronisers, so that one side sees both resets while the other sees its own alone, and the other way round.
+  task automatic offset_episode(input int pair, input bit core_first, input int step);
+    int  first;
+    int  second;
+    int  beats_before;
+    real overlap;
+
+    begin_episode(JOINT_OFFSET, pair, step);
+    overlap = OFFSET_FIRST_NS + step * OFFSET_STEP_NS;
+    first = core_first ? CORE : pair == FABRIC_CORE ? FABRIC : DFE;
+    second = core_first ? (pair == FABRIC_CORE ? FABRIC : DFE) : CORE;
+    if (pair == FABRIC_CORE) begin
+      start_frame();
+      beats_before = accepted_beats;
+      push_section(1, first_prb, SECTION_PRBS, tag);
+      wait_taken(beats_before);
+    end
+    else
+      granted_symbol();
+
+    // A side sees the other's reset through that domain's reset synchroniser and two stages of its own, so both
+    // sides see a joint reset once the overlap lasts three cycles of each clock.
+    joint_dfe = pair == CORE_DFE && overlap >= 3.0 * (period[CORE] + period[DFE]);
+    hold(first);
+    wait_until(fall_time[first] + RESET_NS - overlap);
+    hold(second);
+    start_now = fall_time[second] - fall_time[first];
+    if (pair == CORE_DFE) begin
+      wait_beats(80, 200);
+      checked(tag, gain_now, PLACED_ALL, 1'b1, 1'b1, placed);
+    end
+    recover(1'b1);
+    cleanup();
+    probe(1'b0);
+    cleanup();
+    expect_counts(1, 1, 0, first_sections, 1'b1);
+  endtask
+
   // Sweeps run from the cycle before the request to the one in which the acknowledge is seen. The reset that
-  // requests a flush is already low during the request, so it is not swept there. Each episode checks the
-  // FIFOs after the one before, and a last probe follows each window.
+  // requests a flush is already low during the request, so it is not swept there alone. The two domains of a
+  // FIFO are also reset together in the windows of that FIFO. Each episode checks the FIFOs after the one before,
+  // and a last probe follows each window.
   task automatic sweep(input int window);
+    int crossing;
     window_now = window;
-    for (int combo = 0; combo < 4; combo++) begin
+    crossing = WINDOW_CROSSINGS[window];
+    ensure_mode(WINDOW_MODE_B[window]);
+    for (int combo = 0; combo < COMBOS; combo++) begin
       int last;
-      if (!WINDOW_SECOND_HALF[window] && ((WINDOW_CROSSINGS[window] == FLUSH_FROM_CORE && combo == CORE)
-          || (WINDOW_CROSSINGS[window] == FLUSH_FROM_FABRIC && combo == FABRIC)
-          || (WINDOW_CROSSINGS[window] == FLUSH_FROM_DFE && combo == DFE)))
+      if (!WINDOW_SECOND_HALF[window] && ((crossing == FLUSH_FROM_CORE && combo == CORE)
+          || (crossing == FLUSH_FROM_FABRIC && combo == FABRIC) || (crossing == FLUSH_FROM_DFE && combo == DFE)))
+        continue;
+      if (combo == FABRIC_CORE && crossing != INGRESS_POINTERS && crossing != FLUSH_FROM_CORE
+          && crossing != FLUSH_FROM_FABRIC)
+        continue;
+      if (combo == CORE_DFE && crossing != PREFETCH_POINTERS && crossing != FLUSH_FROM_CORE
+          && crossing != FLUSH_FROM_DFE)
         continue;
-      last = int'($ceil(WINDOW_SPAN[window] / period[combo == FABRIC ? FABRIC : combo == DFE ? DFE : CORE]));
+      last = int'($ceil(WINDOW_SPAN[window] / period[swept_clock(combo)]));
       for (int cycle = -1; cycle <= last; cycle++)
-        case (WINDOW_CROSSINGS[window])
+        case (crossing)
           CONFIG:            config_episode(combo, cycle);
           COUNTERS_CROSSING: counter_episode(combo, cycle);
           TIMER_EVENT:       timer_episode(combo, cycle);
           INGRESS_POINTERS:  ingress_episode(combo, cycle);
           PREFETCH_POINTERS: prefetch_episode(combo, cycle);
-          default:           flush_episode(WINDOW_CROSSINGS[window], combo, WINDOW_SECOND_HALF[window], cycle);
+          default:           flush_episode(crossing, combo, WINDOW_SECOND_HALF[window], cycle);
         endcase
     end
     probe(1'b0);
     cleanup();
   endtask
 
+  // Both switch windows are swept in turns, so that each episode starts in the mode that the one before left.
+  task automatic mux_sweep(input int a_to_b, input int b_to_a);
+    for (int combo = 0; combo < 4; combo++) begin
+      int last [2];
+      int longest;
+      for (int direction = 0; direction < 2; direction++) begin
+        set_mode(direction == 1, 1'b0);
+        last[direction] = int'($ceil(WINDOW_SPAN[direction == 0 ? a_to_b : b_to_a] / period[swept_clock(combo)]));
+      end
+      longest = last[0] > last[1] ? last[0] : last[1];
+      for (int cycle = -1; cycle <= longest; cycle++)
+        for (int direction = 0; direction < 2; direction++)
+          if (cycle <= last[direction]) begin
+            window_now = direction == 0 ? a_to_b : b_to_a;
+            mux_episode(combo, cycle);
+          end
+    end
+    probe(1'b0);
+    cleanup();
+  endtask
+
   task automatic measure_periods();
     @(posedge clk_a);
     first_edge[CORE] = $realtime;
     @(posedge clk_a);
     period[CORE] = $realtime - first_edge[CORE];
+    @(posedge clk_b);
+    first_edge[CORE_B] = $realtime;
+    @(posedge clk_b);
+    period[CORE_B] = $realtime - first_edge[CORE_B];
     @(posedge clk_dfe);
     first_edge[DFE] = $realtime;
     @(posedge clk_dfe);
@@ -1071,37 +1437,72 @@ module reset_sweep (
     first_edge[FABRIC] = $realtime;
     @(posedge clk_fab);
     period[FABRIC] = $realtime - first_edge[FABRIC];
-    core_close_ns = 3 * period[CORE] + 3 * period[FABRIC] + 0.01;
-    dfe_sweep_close_ns = 4 * period[DFE] + 7 * period[CORE] + 3 * period[FABRIC];
     lock_reference = first_edge[FABRIC] + period[FABRIC] / 2.0;
-    lock_period = 0.0;
-    for (int cycles = 1; cycles <= 1000 && lock_period == 0.0; cycles++) begin
-      real turns;
-      turns = cycles * period[FABRIC] / period[CORE];
-      if (turns - $floor(turns + 1.0e-6) < 1.0e-6)
-        lock_period = cycles * period[FABRIC];
-    end
-    if (lock_period == 0.0)
-      fail("bench: clk_a and clk_fab never return to the same phase");
   endtask
 
+  // The sweep runs in two parts, mode A with the offset joint resets (+sweep=a) and mode B with the mux switches
+  // (+sweep=b), or in one.
   task automatic run();
+    string part;
+    int    a_to_b;
+    int    b_to_a;
+    if (!$value$plusargs("sweep=%s", part))
+      part = "all";
+    if (part != "a" && part != "b" && part != "all")
+      fail({"bench: unknown sweep part ", part});
     measure_periods();
+    set_mode(1'b0, 1'b0);
     dlur_tb.u_dfe.grant_enable = 1'b0;
+    dlur_tb.u_dfe.tready_random_gaps = 1'b0;
     dlur_tb.u_ahb.write_ok(REG_CLOSE_LEAD, 32'h7FFF);
-    dlur_tb.u_ahb.write_ok(REG_CTRL, 32'h1);
+    dlur_tb.u_ahb.write_ok(REG_CTRL, ctrl_value());
     active = 1'b1;
 
+    a_to_b = -1;
+    b_to_a = -1;
     for (int window = 0; window < WINDOWS; window++)
-      sweep(window);
+      if (WINDOW_CROSSINGS[window] == MUX_SWITCH) begin
+        if (WINDOW_MODE_B[window])
+          b_to_a = window;
+        else
+          a_to_b = window;
+      end
+    if (a_to_b < 0 || b_to_a < 0)
+      fail("bench: a mux switch window is missing");
+
+    if (part != "b") begin
+      for (int window = 0; window < WINDOWS; window++)
+        if (!WINDOW_MODE_B[window] && WINDOW_CROSSINGS[window] != MUX_SWITCH)
+          sweep(window);
+      for (int pair = FABRIC_CORE; pair <= CORE_DFE; pair++)
+        for (int core_first = 0; core_first < 2; core_first++)
+          for (int step = 0; step < OFFSET_STEPS; step++)
+            offset_episode(pair, core_first, step);
+      probe(1'b0);
+      cleanup();
+    end
+    if (part != "a") begin
+      mux_sweep(a_to_b, b_to_a);
+      for (int window = 0; window < WINDOWS; window++)
+        if (WINDOW_MODE_B[window] && WINDOW_CROSSINGS[window] != MUX_SWITCH)
+          sweep(window);
+    end
     active = 1'b0;
 
     foreach (CROSSING_NAMES[crossing])
-      $display("reset sweep, %s: starts per reset %0d fabric, %0d core, %0d dfe, %0d all", CROSSING_NAMES[crossing],
-               starts[crossing][FABRIC], starts[crossing][CORE], starts[crossing][DFE], starts[crossing][ALL]);
-    $display("reset sweep: requests %0d to %0d clk_dfe cycles after the close of NR symbol 1", delay_min,
-             delay_max);
+      $display("reset sweep, %s: starts per reset %0d fabric, %0d core, %0d dfe, %0d all, %0d fabric and core, %0d %s",
+               CROSSING_NAMES[crossing], starts[crossing][FABRIC], starts[crossing][CORE], starts[crossing][DFE],
+               starts[crossing][ALL], starts[crossing][FABRIC_CORE], starts[crossing][CORE_DFE], "core and dfe");
+    for (int b = 0; b < 2; b++)
+      if (delay_min[b] <= delay_max[b])
+        $display("reset sweep: requests %0d to %0d clk_dfe cycles after the close of NR symbol 1 in mode %s",
+                 delay_min[b], delay_max[b], b ? "B" : "A");
     $display("reset sweep: %0d reset starts in %0.1f us", episodes, $realtime / 1000.0);
+    $display("reset sweep: STATUS read after %0d joint resets, CORE_RESET checked in %0d reads, DFE_RESET in %0d",
+             joint_resets, joint_checked[0], joint_checked[1]);
+    $display("reset sweep: joint resets failed by CORE_RESET %0d, by DFE_RESET %0d", joint_failed[0], joint_failed[1]);
+    if (joint_checked[0] == 0 || joint_checked[1] == 0)
+      fail("bench: no STATUS read checked CORE_RESET and DFE_RESET after a joint reset");
   endtask
 
 endmodule
