--- a/tb/dlur_tb.sv
+++ b/tb/dlur_tb.sv
@@ -278,7 +278,10 @@
     // the reset sweep makes its own sections and settings
     if (test_name == "reset_sweep")
       return;
-    case_folder = {"tests/cases/", test_name, "/"};
+    // the ECO's own case is generated into its build folder
+    if (!$value$plusargs("cases=%s", case_folder))
+      case_folder = "tests/cases";
+    case_folder = {case_folder, "/", test_name, "/"};
     for (int i = 0; i < 64; i++)
       config_words[i] = 32'hx;
     $readmemh({case_folder, "config.hex"}, config_words);
@@ -1132,6 +1135,67 @@
     join
   endtask
 
+  // STATUS.NR_LATE and LTE_LATE cover the current frame and the one before. Each frame is read early, before the
+  // close of symbol 1, and late, after the last late PRB of a straddled section has been counted.
+  localparam int LATE_EARLY_READ = 3000;
+  localparam int LATE_FINAL_READ = 70000;
+
+  function automatic logic [1:0] late_in_frame(input int frame);
+    logic [1:0] late;
+    late = 2'b00;
+    for (int s = 0; s < section_count; s++)
+      if (frame >= 0 && section_frame(s) == frame && section_kind(s) == KIND_STRADDLE)
+        late[section_carrier(s)] = 1'b1;
+    return late;
+  endfunction
+
+  task automatic read_late_status(input string when, input logic [1:0] expected);
+    logic [31:0] status;
+    u_ahb.read_ok(REG_STATUS, status);
+    expect_equal({"STATUS LTE_LATE and NR_LATE ", when}, longint'(status[6:5]), longint'(expected));
+  endtask
+
+  task automatic check_late_frames();
+    logic [31:0] late_before;
+    logic [31:0] late_after;
+    for (int frame = 0; frame < frames; frame++) begin
+      wait_frame(frame);
+      wait_dfe_cycle(frame_pulse_cycle[frame] + LATE_EARLY_READ);
+      read_late_status($sformatf("early in frame %0d", frame), late_in_frame(frame - 1));
+      u_ahb.read_ok(REG_COUNTERS + 4 * CNT_LATE_PRB, late_before);
+
+      wait_dfe_cycle(frame_pulse_cycle[frame] + LATE_FINAL_READ);
+      read_late_status($sformatf("late in frame %0d", frame), late_in_frame(frame) | late_in_frame(frame - 1));
+      u_ahb.read_ok(REG_COUNTERS + 4 * CNT_LATE_PRB, late_after);
+      check_count++;
+      if ((late_after != late_before) != (late_in_frame(frame) != 2'b00))
+        fail($sformatf("bench schedule: CNT_PRB_LATE went from %0d to %0d in frame %0d", late_before, late_after,
+                       frame));
+    end
+  endtask
+
+  task automatic test_late_status();
+    fork
+      traffic_run();
+      check_late_frames();
+    join
+    check_close_split();
+
+    // the last frame's bits stay through a fabric reset, and a core reset clears them
+    read_late_status("after the run", late_in_frame(frames - 1));
+    fabric_reset_assert();
+    repeat (32) @(negedge clk_fab);
+    rst_fab_n = 1'b1;
+    read_late_status("after a fabric reset", late_in_frame(frames - 1));
+    random_delay();
+    rst_core_n = 1'b0;
+    #64;
+    random_delay();
+    rst_core_n = 1'b1;
+    wait_ready();
+    read_late_status("after a core reset", 2'b00);
+  endtask
+
   // registers before any configuration: reset values, then every field written and read
   task automatic check_register_file();
     logic [31:0] value;
@@ -1327,6 +1391,7 @@
       "errors":      test_errors();
       "ahb_uplink":  test_ahb_uplink();
       "long_frame":  test_long_frame();
+      "late_status": test_late_status();
       "reset_sweep": u_reset_sweep.run();
       default:       fail({"unknown test ", test_name});
     endcase
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -299,6 +299,24 @@
             run.cover(0, carrier, n, first, first + size - 1, pieces=run.random.choice([1, 2]))
     runs.append(run)
 
+    # late_status: late NR PRBs in frames 1 and 4 and late LTE PRBs in frames 3 and 5, each from a section that
+    # straddles the close of symbol 1, so that STATUS.NR_LATE and LTE_LATE take all four values
+    run = Run("late_status", 6, [0] * 6, seed=101)
+    straddled = {(1, 0): 240, (3, 1): 150, (4, 0): 240, (5, 1): 150}
+    for frame in range(run.frames):
+        for carrier in (0, 1):
+            for n in run.symbols(frame, carrier):
+                offset = straddled.get((frame, carrier)) if n == 1 else None
+                if offset is not None:
+                    count = LTE_PRBS if carrier else NR_PRBS
+                    run.add(frame, Section(carrier, n, 0, count, 0xFFF, None, kind=KIND_STRADDLE,
+                                           send=SEND_AT, time=run.close(carrier, n) - offset))
+                    run.symbol_checks[(frame, carrier, n)] = (CHECK_PREFIX, 0, count)
+                else:
+                    first = run.random.randrange(0, (LTE_PRBS if carrier else NR_PRBS) - 12)
+                    run.cover(frame, carrier, n, first, first + 10, pieces=1)
+    runs.append(run)
+
     # the resets run's symbols wait on the resets, so its closes are not timed
     for run in runs:
         if run.name != "resets":
