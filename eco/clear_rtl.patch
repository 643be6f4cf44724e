--- a/rtl/txd_ring.sv
+++ b/rtl/txd_ring.sv
@@ -32,6 +32,7 @@
   localparam logic [6:0] ADDRESS_LAST_COUNT = 7'h17;
 
   // CORE DOMAIN EVENT COUNTERS
+  logic                clear;              // a snapshot or a core reset, one clk edge later
   logic [COUNTERS-1:0] count_event;
   logic [31:0]         count [COUNTERS];
 
@@ -43,14 +44,15 @@
 
     txd_clock_gate u_count_gate (
       .clk         (clk),
-      .enable      (count_event[index] | rst),
+      .enable      (count_event[index] | clear),
       .test_enable (scan_en),
       .gated_clk   (count_clk)
     );
 
+    // A clear restarts the count with the event of its own cycle
     always_ff @(posedge count_clk) begin
-      if (rst) begin
-        value <= '0;
+      if (clear) begin
+        value <= {31'd0, count_event[index]};
       end else begin
         value <= value + 32'd1;
       end
@@ -63,6 +65,7 @@
   logic                request;            // ring domain level
   logic                request_core;
   logic                acknowledge;
+  logic                acknowledge_held;   // the acknowledge once the held copy has settled
   logic                capture;
   logic [31:0]         held [COUNTERS];
   logic                held_clk;
@@ -84,22 +87,31 @@
     end
   end
 
-  // The held copy is cleared with the core, so that a snapshot whose request
-  // meets a core reset completes with zero counts instead of stale ones.
+  // The clear register: a capture or a core reset clears the counters at the
+  // next edge, where the held copy takes their values. A core reset thus
+  // leaves zero in both, and a snapshot whose request meets a core reset
+  // completes with the counts since the reset.
+  always_ff @(posedge clk) begin
+    clear <= capture | rst;
+  end
+
+  // The ring sees the acknowledge one clk edge after the held copy takes the
+  // counters, so that it never copies the held copy before it settles, at any
+  // clk period.
+  always_ff @(posedge clk) begin
+    acknowledge_held <= acknowledge;
+  end
+
   txd_clock_gate u_held_gate (
     .clk         (clk),
-    .enable      (capture | rst),
+    .enable      (clear),
     .test_enable (scan_en),
     .gated_clk   (held_clk)
   );
 
   always_ff @(posedge held_clk) begin
     for (int index = 0; index < COUNTERS; index++) begin
-      if (rst) begin
-        held[index] <= '0;
-      end else begin
-        held[index] <= count[index];
-      end
+      held[index] <= count[index];
     end
   end
 
@@ -199,7 +211,7 @@
   txd_sync u_acknowledge_sync (
     .clk      (ring_clk),
     .rst      (ring_rst),
-    .async_in (acknowledge),
+    .async_in (acknowledge_held),
     .sync_out (acknowledge_ring)
   );
 
