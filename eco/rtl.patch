diff --git a/rtl/flush_handshake.sv b/rtl/flush_handshake.sv
index befb3f1..28b552a 100644
--- a/rtl/flush_handshake.sv
+++ b/rtl/flush_handshake.sv
@@ -1,6 +1,7 @@
 module flush_handshake (
   input  logic clk,
   input  logic reset,
+  input  logic remote_reset,
   input  logic remote_request,
   input  logic remote_acknowledge,
   output logic request,
@@ -20,8 +21,17 @@ module flush_handshake (
   state_t     state;
   logic       pending;
   logic [1:0] hold_count;
+  logic       remote_reset_synced;
   logic       remote_request_synced;
   logic       remote_acknowledge_synced;
+  logic       joint_reset_seen;
+  logic       joint_reset;
+
+  sync_cell u_sync_reset (
+    .clk     (clk),
+    .data_in (remote_reset),
+    .data_out(remote_reset_synced)
+  );
 
   sync_cell u_sync_request (
     .clk     (clk),
@@ -35,18 +45,31 @@ module flush_handshake (
     .data_out(remote_acknowledge_synced)
   );
 
+  // Both sides in reset clear their own pointers at once and need no flush. Once seen, this lasts
+  // until the own reset ends, so a remote reset that ends first does not restart a flush here.
+  assign joint_reset = reset && (remote_reset_synced || joint_reset_seen);
+
+  always_ff @(posedge clk) begin
+    joint_reset_seen <= joint_reset;
+  end
+
   // an own reset stops the other side before the own pointer is cleared
   always_ff @(posedge clk) begin
-    if (reset)
+    if (joint_reset)
+      pending <= 1'b0;
+    else if (reset)
       pending <= 1'b1;
     else if (state == HOLD && hold_count == 2'd3)
       pending <= 1'b0;
   end
 
   // in RELEASE the port stays closed and a new request waits until the acknowledge has fallen
-  // a reset in IDLE and an unknown state at power-up lead there too
+  // a reset alone in IDLE leads there too
   always_ff @(posedge clk) begin
-    if (!reset || state != IDLE) begin
+    if (joint_reset) begin
+      state <= IDLE;
+    end
+    else if (!reset || state != IDLE) begin
       case (state)
         IDLE: begin
           if (pending)
@@ -85,7 +108,9 @@ module flush_handshake (
   end
 
   assign request = state[0];
-  assign clear = state == HOLD || remote_request_synced;
-  assign stopped = reset || pending || state != IDLE || remote_request_synced || acknowledge;
+  // a remote reset closes the port and holds the pointer cleared like a flush request, so that a side whose
+  // reset ends first stays stopped and no side samples a pointer that a stale joint reset clears
+  assign clear = state == HOLD || remote_request_synced || remote_reset_synced || joint_reset;
+  assign stopped = reset || pending || state != IDLE || remote_request_synced || remote_reset_synced || acknowledge;
 
 endmodule
diff --git a/rtl/ingress_fifo.sv b/rtl/ingress_fifo.sv
index 42be858..ca28df1 100644
--- a/rtl/ingress_fifo.sv
+++ b/rtl/ingress_fifo.sv
@@ -58,6 +58,7 @@ module ingress_fifo (
   flush_handshake u_write_flush (
     .clk               (write_clk),
     .reset             (write_reset),
+    .remote_reset      (read_reset),
     .remote_request    (read_request),
     .remote_acknowledge(read_acknowledge),
     .request           (write_request),
@@ -69,6 +70,7 @@ module ingress_fifo (
   flush_handshake u_read_flush (
     .clk               (read_clk),
     .reset             (read_reset),
+    .remote_reset      (write_reset),
     .remote_request    (write_request),
     .remote_acknowledge(write_acknowledge),
     .request           (read_request),
diff --git a/rtl/prefetch_fifo.sv b/rtl/prefetch_fifo.sv
index 74bfc5f..295d85a 100644
--- a/rtl/prefetch_fifo.sv
+++ b/rtl/prefetch_fifo.sv
@@ -61,6 +61,7 @@ module prefetch_fifo (
   flush_handshake u_write_flush (
     .clk               (write_clk),
     .reset             (write_reset),
+    .remote_reset      (read_reset),
     .remote_request    (read_request),
     .remote_acknowledge(read_acknowledge),
     .request           (write_request),
@@ -72,6 +73,7 @@ module prefetch_fifo (
   flush_handshake u_read_flush (
     .clk               (read_clk),
     .reset             (read_reset),
+    .remote_reset      (write_reset),
     .remote_request    (write_request),
     .remote_acknowledge(write_acknowledge),
     .request           (read_request),
