diff -ruN a/rtl/txd.sv b/rtl/txd.sv
--- a/rtl/txd.sv
+++ b/rtl/txd.sv
@@ -81,6 +81,8 @@
   request_t             head_request;
   logic                 head_taken;
   logic [MISSQ_BITS:0]  missq_free;
+  logic                 invalidating;
+  logic                 request_empty;
 
   assign req_request.key = req_key;
   assign req_request.footprint = req_footprint;
@@ -99,7 +101,9 @@
     .head_valid   (head_valid),
     .head_request (head_request),
     .head_taken   (head_taken),
-    .missq_free   (missq_free)
+    .missq_free   (missq_free),
+    .hold         (invalidating),
+    .empty        (request_empty)
   );
 
   // TAG LOOKUP
@@ -130,6 +134,8 @@
   logic                   event_merge;
   logic                   event_conflict;
   logic                   event_drop;
+  logic                   all_eligible;
+  logic                   invalidate_clear;
 
   txd_tag u_tag (
     .clk             (clk),
@@ -159,6 +165,8 @@
     .release_valid   (release_valid),
     .release_entry   (release_entry),
     .set_has_victim  (set_has_victim),
+    .all_eligible    (all_eligible),
+    .invalidate      (invalidate_clear),
     .event_hit       (event_hit),
     .event_miss      (event_miss),
     .event_merge     (event_merge)
@@ -168,6 +176,7 @@
   logic   replay_valid;
   read_t  replay_read;
   logic   replay_done;
+  logic   missq_empty;
 
   txd_missq u_missq (
     .clk             (clk),
@@ -188,7 +197,8 @@
     .retry_taken     (retry_taken),
     .replay_valid    (replay_valid),
     .replay_read     (replay_read),
-    .replay_done     (replay_done)
+    .replay_done     (replay_done),
+    .empty           (missq_empty)
   );
 
   // BLOCK FRONT END
@@ -312,6 +322,10 @@
 
   // REGISTER RING
   logic [4:0] enables;
+  logic       store_quiet;
+
+  // req_ready low keeps a request from entering the skid buffer in the cycle of the clear
+  assign store_quiet = !req_ready & request_empty & all_eligible & missq_empty;
 
   txd_ring u_ring (
     .ring_clk       (ring_clk),
@@ -328,7 +342,10 @@
     .event_miss     (event_miss & enables[1]),
     .event_merge    (event_merge & enables[2]),
     .event_conflict (event_conflict & enables[3]),
-    .event_drop     (event_drop & enables[4])
+    .event_drop     (event_drop & enables[4]),
+    .store_quiet    (store_quiet),
+    .invalidating   (invalidating),
+    .invalidate_clear (invalidate_clear)
   );
 
 endmodule
diff -ruN a/rtl/txd_missq.sv b/rtl/txd_missq.sv
--- a/rtl/txd_missq.sv
+++ b/rtl/txd_missq.sv
@@ -28,7 +28,10 @@
   // REPLAY TO THE STORE
   output logic            replay_valid,
   output read_t           replay_read,
-  input  logic            replay_done      // last pass of the offered replay issued, the slot is freed
+  input  logic            replay_done,     // last pass of the offered replay issued, the slot is freed
+
+  // INVALIDATION
+  output logic            empty            // every slot free
 );
 
   localparam int DEPTH = MISSQ_DEPTH;
@@ -322,6 +325,10 @@
     end
   end
 
+  // EMPTY
+  // Taken from the slot states and not from free_count, which lags a write by one cycle
+  assign empty = &is_free;
+
   // ASSERTIONS
   a_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) write_new |-> (is_free != '0));
   a_rewrite_retry: assert property (@(posedge clk) disable iff (rst !== 1'b0)
diff -ruN a/rtl/txd_req.sv b/rtl/txd_req.sv
--- a/rtl/txd_req.sv
+++ b/rtl/txd_req.sv
@@ -17,7 +17,11 @@
   input  logic            head_taken,      // S1 consumes the head this cycle
 
   // MISS QUEUE SPACE
-  input  logic [MISSQ_BITS:0] missq_free   // registered count of free miss-queue entries
+  input  logic [MISSQ_BITS:0] missq_free,  // registered count of free miss-queue entries
+
+  // INVALIDATION
+  input  logic            hold,
+  output logic            empty            // neither head nor skid register holds a request
 );
 
   logic                 accept;
@@ -48,6 +52,8 @@
     end
   end
 
+  assign empty = !head_valid & !skid_valid;
+
   // BUFFER DATA
   txd_clock_gate u_head_gate (
     .clk         (clk),
@@ -83,7 +89,7 @@
       req_ready <= 1'b0;
       taken_prev <= 1'b0;
     end else begin
-      req_ready <= (count_next <= 2'd1) & (missq_free >= ready_margin);
+      req_ready <= (count_next <= 2'd1) & (missq_free >= ready_margin) & !hold;
       taken_prev <= head_taken;
     end
   end
diff -ruN a/rtl/txd_ring.sv b/rtl/txd_ring.sv
--- a/rtl/txd_ring.sv
+++ b/rtl/txd_ring.sv
@@ -17,13 +17,17 @@
   input  logic        event_miss,
   input  logic        event_merge,
   input  logic        event_conflict,
-  input  logic        event_drop
+  input  logic        event_drop,
+  input  logic        store_quiet,     // no request, lookup, fill or read left in the core
+  output logic        invalidating,
+  output logic        invalidate_clear
 );
 
   localparam int COUNTERS = 5;
 
   localparam logic [6:0] ADDRESS_ENABLE = 7'h00;
   localparam logic [6:0] ADDRESS_SNAPSHOT = 7'h01;
+  localparam logic [6:0] ADDRESS_INVALIDATE = 7'h02;
   localparam logic [6:0] ADDRESS_FIRST_COUNT = 7'h04;
   localparam logic [6:0] ADDRESS_LAST_COUNT = 7'h17;
 
@@ -99,6 +103,34 @@
     end
   end
 
+  // INVALIDATION IN THE CORE
+  logic invalidate_request;             // ring domain level
+  logic invalidate_request_core;
+  logic invalidate_acknowledge;
+
+  txd_sync u_invalidate_request_sync (
+    .clk      (clk),
+    .rst      (rst),
+    .async_in (invalidate_request),
+    .sync_out (invalidate_request_core)
+  );
+
+  assign invalidate_clear = invalidating & store_quiet;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      invalidating <= 1'b0;
+      invalidate_acknowledge <= 1'b0;
+    end else begin
+      if (invalidate_clear) begin
+        invalidating <= 1'b0;
+      end else if (invalidate_request_core && !invalidate_acknowledge) begin
+        invalidating <= 1'b1;
+      end
+      invalidate_acknowledge <= invalidate_request_core & (invalidate_acknowledge | invalidate_clear);
+    end
+  end
+
   // ENABLES INTO THE CORE
   logic [4:0] enable_register;
 
@@ -207,6 +239,38 @@
     copy <= held;
   end
 
+  // INVALIDATE REQUEST
+  // Both levels are low while no invalidation runs, so a ring reset alone
+  // leaves the register reading complete. A new request waits until the core
+  // has dropped the acknowledge of the last one.
+  logic invalidate_busy;
+  logic invalidate_acknowledge_ring;
+
+  txd_sync u_invalidate_acknowledge_sync (
+    .clk      (ring_clk),
+    .rst      (ring_rst),
+    .async_in (invalidate_acknowledge),
+    .sync_out (invalidate_acknowledge_ring)
+  );
+
+  always_ff @(posedge ring_clk) begin
+    if (ring_rst) begin
+      invalidate_busy <= 1'b0;
+      invalidate_request <= 1'b0;
+    end else begin
+      if (node_write && access_address == ADDRESS_INVALIDATE && !invalidate_busy) begin
+        invalidate_busy <= 1'b1;
+      end else if (invalidate_request && invalidate_acknowledge_ring) begin
+        invalidate_busy <= 1'b0;
+      end
+      if (invalidate_busy && !invalidate_acknowledge_ring && !invalidate_request) begin
+        invalidate_request <= 1'b1;
+      end else if (invalidate_request && invalidate_acknowledge_ring) begin
+        invalidate_request <= 1'b0;
+      end
+    end
+  end
+
   // ENABLE REGISTER
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
@@ -240,6 +304,8 @@
       read_data = {3'b000, enable_register};
     end else if (access_address == ADDRESS_SNAPSHOT) begin
       read_data = {7'b0000000, complete};
+    end else if (access_address == ADDRESS_INVALIDATE) begin
+      read_data = {7'b0000000, !invalidate_busy};
     end else if (access_address >= ADDRESS_FIRST_COUNT && access_address <= ADDRESS_LAST_COUNT && copy_valid) begin
       read_data = copy_byte;
     end
diff -ruN a/rtl/txd_tag.sv b/rtl/txd_tag.sv
--- a/rtl/txd_tag.sv
+++ b/rtl/txd_tag.sv
@@ -44,6 +44,10 @@
   // VICTIM AVAILABILITY PER SET, FOR RETRIES
   output logic [SETS-1:0] set_has_victim,
 
+  // INVALIDATION
+  output logic            all_eligible,    // no entry pending or read
+  input  logic            invalidate,      // every entry turns invalid at the next edge
+
   // COUNTER EVENTS
   output logic            event_hit,
   output logic            event_miss,
@@ -238,7 +242,7 @@
       end
     end else begin
       for (int index = 0; index < ENTRIES; index++) begin
-        valid[index] <= !allocate[index] & (valid[index] | filled[index]);
+        valid[index] <= !allocate[index] & (valid[index] | filled[index]) & !invalidate;
         pending[index] <= allocate[index] | (pending[index] & !filled[index]);
         readers[index] <= allocate[index] ? READER_BITS'(1) :
                           increment[index] ? readers_raised[index] : readers_kept[index];
@@ -295,6 +299,8 @@
     end
   end
 
+  assign all_eligible = &eligible;
+
   // ASSERTIONS
   a_one_match: assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(head_match) & $onehot0(retry_match));
   a_hit_ready: assert property (@(posedge clk) disable iff (rst !== 1'b0) hit_valid |-> hit_ready);
@@ -302,6 +308,10 @@
   a_fill_pending: assert property (@(posedge clk) disable iff (rst !== 1'b0) fill_done_valid |-> pending[fill_done_entry]);
   a_victim_eligible: assert property (@(posedge clk) disable iff (rst !== 1'b0) do_alloc |-> eligible[{lookup_set, use_index}]);
   a_valid_pending: assert property (@(posedge clk) disable iff (rst !== 1'b0) (valid & pending) == '0);
+  a_invalidate_advance: assert property (@(posedge clk) disable iff (rst !== 1'b0) invalidate |-> !advance);
+  a_invalidate_fill: assert property (@(posedge clk) disable iff (rst !== 1'b0) invalidate |-> !fill_done_valid);
+  a_invalidate_release: assert property (@(posedge clk) disable iff (rst !== 1'b0) invalidate |-> !release_valid);
+  a_invalidate_pending: assert property (@(posedge clk) disable iff (rst !== 1'b0) invalidate |-> (pending == '0));
 
   for (genvar index = 0; index < ENTRIES; index++) begin : g_check
     a_reader_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
