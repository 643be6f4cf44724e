diff -ruN a/tb/txd_tb.sv b/tb/txd_tb.sv
--- a/tb/txd_tb.sv
+++ b/tb/txd_tb.sv
@@ -8,6 +8,9 @@
   localparam longint CYCLE_LIMIT = 120000;
   localparam int STALL_LIMIT = 1500;
   localparam int RING_TIMEOUT = 24;
+  localparam longint RING_PERIOD_PS = 4000;
+  localparam longint RING_FIRST_PS = 2000;   // first rising edge of ring_clk
+  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
 
   localparam int OUTCOME_UNKNOWN = 0;
   localparam int OUTCOME_HIT = 1;
@@ -187,7 +190,7 @@
 
   typedef struct packed {
     texel_request request;
-    logic [511:0] expected;
+    int           oldest;                    // oldest memory version it may be answered from
     logic [15:0]  known;                     // masked slots inside the footprint
     longint       accepted;
     int           ready_mark;
@@ -230,11 +233,13 @@
   int     measure_label = -1;
   longint measured_times [$];
   int     measured_ids [$];
+  longint block_cycle = -1;                 // last transfer of a block for an outstanding fetch
 
   // L1 MODEL
   typedef struct packed {
     logic [5:0]  tag;
     logic [31:0] key;
+    int          version;                    // memory version when the L1 took the fetch
     longint      due;
   } l1_fetch;
 
@@ -286,6 +291,46 @@
   int         counter_bytes = 4;
   int         counter_count = 5;
 
+  // INVALIDATION MODEL
+  // Each rewrite of texture memory is a new version, and the L1 answers a fetch with the version of
+  // the moment it took the fetch. A response may come from any version from its request's oldest on.
+  // S lies between the third clk edge after the first ring edge that follows the data byte and the
+  // fourth after the second, which allows for either count of the ring's edges and for the
+  // synchronizer's extra edge.
+  localparam int EXPECT_ZERO = 0;
+  localparam int EXPECT_ONE = 1;
+  localparam int EXPECT_EITHER = 2;
+  localparam int INVALIDATE_SETTLE = 8;     // ring cycles after INVALIDATE reads 1 again
+
+  int     memory_version = 0;
+  int     version_floor = 0;                // oldest version for a request accepted now
+  int     invalidate_version = 0;           // version that later requests of the running one need
+  bit     invalidate_running = 1'b0;        // INVALIDATE is expected to read 0 until it is seen at 1
+  bit     invalidate_watch = 1'b0;          // the core side is followed at its edges
+  bit     invalidate_timed = 1'b0;          // S lies in the window
+  bit     invalidate_unsettled = 1'b0;      // a ring reset may have left the core acknowledging
+  bit     invalidate_blocked = 1'b0;        // set while a test holds back an earlier request
+  bit     invalidate_idle = 1'b0;           // nothing in flight or offered from S on
+  bit     invalidate_pulse = 1'b0;          // req_ready seen low after an edge of the window
+  bit     invalidate_cleared = 1'b0;
+  longint invalidate_write_ps = 0;
+  longint invalidate_done_ps = -1;
+  longint invalidate_lower_ps = NEVER;      // the clear edge comes after this time
+  longint invalidate_clear_ps = NEVER;      // and at or before this one
+  int     invalidate_edges_early = 0;
+  int     invalidate_edges_late = 0;
+  longint invalidate_start_early = -1;      // S at the earliest and at the latest
+  longint invalidate_start_late = -1;
+  longint invalidate_pulse_start = -1;
+  longint invalidate_ready_cycle = -1;      // first edge that can accept a request after the clear
+  longint answered_after = 0;               // only later requests than this mark their pair resident
+  longint last_accept_cycle = -1;
+  longint clk_edge_ps [3] = '{default: 0};
+  bit     invalidate_read = 1'b0;
+  int     invalidate_expect = EXPECT_ONE;
+  int     invalidate_polls = 400;
+  int     invalidations = 0;
+
   bit         ring_expect_known = 1'b0;
   bit         ring_expect_valid = 1'b0;
   bit         ring_expect_check = 1'b0;
@@ -297,20 +342,21 @@
   logic [7:0] ring_command = '0;
 
   // EXPECTED TEXELS
-  function automatic logic [511:0] expected_texels(input texel_request request, output logic [15:0] known);
+  function automatic logic [511:0] expected_texels(input texel_request request, input int version,
+                                                   output logic [15:0] known);
     logic [511:0] expected;
     int base;
     expected = '0;
     known = request.mask & inside_mask(request);
-    base = (case_of(request.key) * FOOTPRINTS + int'(request.footprint)) * 64;
+    base = (case_at(request.key, version) * FOOTPRINTS + int'(request.footprint)) * 64;
     for (int slot = 0; slot < 16; slot++)
       if (known[slot])
         expected[32*slot +: 32] = texels[base + 8 * slot_y(request, slot) + slot_x(request, slot)];
     return expected;
   endfunction
 
-  function automatic logic [127:0] block_of(input logic [31:0] key);
-    return blocks[case_of(key)];
+  function automatic logic [127:0] block_of(input logic [31:0] key, input int version = 0);
+    return blocks[case_at(key, version)];
   endfunction
 
   // Keys whose 8x8 decodings differ somewhere, so that reading one in place of the other shows
@@ -325,6 +371,24 @@
     return 1'b0;
   endfunction
 
+  // Keys whose texels differ at every position inside the footprint between any two of the versions,
+  // so that an answer from a stale version shows in every slot
+  function automatic bit versions_differ(input logic [31:0] key, input logic [2:0] footprint, input int first,
+                                         input int last);
+    int older;
+    int newer;
+    for (int version = first; version < last; version++)
+      for (int other = version + 1; other <= last; other++) begin
+        older = (case_at(key, version) * FOOTPRINTS + int'(footprint)) * 64;
+        newer = (case_at(key, other) * FOOTPRINTS + int'(footprint)) * 64;
+        for (int y = 0; y < block_height(footprint); y++)
+          for (int x = 0; x < block_width(footprint); x++)
+            if (texels[older + 8 * y + x] == texels[newer + 8 * y + x])
+              return 1'b0;
+      end
+    return 1'b1;
+  endfunction
+
   // REQUEST IDS
   // IDs are handed out in turn as each request reaches the port, so an ID dropped by a core reset is not
   // reused for a long while and a stale response shows.
@@ -380,33 +444,47 @@
   endfunction
 
   // SCOREBOARD
+  function automatic bit version_matches(input awaited_response entry, input int version);
+    logic [511:0] expected;
+    logic [15:0]  known;
+    expected = expected_texels(entry.request, version, known);
+    for (int slot = 0; slot < 16; slot++)
+      if (known[slot] && tex_data[32*slot +: 32] !== expected[32*slot +: 32])
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
   function automatic bit response_matches(input awaited_response entry);
     if (tex_mask !== entry.request.mask)
       return 1'b0;
-    for (int slot = 0; slot < 16; slot++) begin
-      if (!entry.request.mask[slot]) begin
-        if (tex_data[32*slot +: 32] !== 32'd0)
-          return 1'b0;
-      end else if (entry.known[slot]) begin
-        if (tex_data[32*slot +: 32] !== entry.expected[32*slot +: 32])
-          return 1'b0;
-      end
-    end
-    return 1'b1;
+    for (int slot = 0; slot < 16; slot++)
+      if (!entry.request.mask[slot] && tex_data[32*slot +: 32] !== 32'd0)
+        return 1'b0;
+    for (int version = entry.oldest; version <= memory_version; version++)
+      if (version_matches(entry, version))
+        return 1'b1;
+    return 1'b0;
   endfunction
 
   function automatic string mismatch_text(input awaited_response entry);
     texel_request request;
+    logic [511:0] expected;
+    logic [15:0]  known;
     request = entry.request;
     if (tex_mask !== request.mask)
       return $sformatf("response ID %0d carries mask %h, the request had %h", tex_id, tex_mask, request.mask);
+    for (int version = 0; version < entry.oldest; version++)
+      if (version_matches(entry, version))
+        return $sformatf("response ID %0d key %h accepted at cycle %0d holds memory version %0d, but only version %0d on may answer it",
+                         tex_id, request.key, entry.accepted, version, entry.oldest);
+    expected = expected_texels(request, memory_version, known);
     for (int slot = 0; slot < 16; slot++) begin
       if (!request.mask[slot] && tex_data[32*slot +: 32] !== 32'd0)
         return $sformatf("response ID %0d slot %0d is unmasked but holds %h", tex_id, slot, tex_data[32*slot +: 32]);
-      if (entry.known[slot] && tex_data[32*slot +: 32] !== entry.expected[32*slot +: 32])
+      if (known[slot] && tex_data[32*slot +: 32] !== expected[32*slot +: 32])
         return $sformatf("response ID %0d key %h footprint %0d slot %0d (x %0d, y %0d, case %0d): expected %h, got %h",
                          tex_id, request.key, request.footprint, slot, slot_x(request, slot), slot_y(request, slot),
-                         case_of(request.key), entry.expected[32*slot +: 32], tex_data[32*slot +: 32]);
+                         case_at(request.key, memory_version), expected[32*slot +: 32], tex_data[32*slot +: 32]);
     end
     return $sformatf("response ID %0d matches its request but not its twin", tex_id);
   endfunction
@@ -441,7 +519,9 @@
     // with tex_ready high from its acceptance to its response, no conflicting request accepted in the 7
     // cycles before it, and an ID that no other request in flight shares.
     waiting.request = entry.request;
-    waiting.expected = expected_texels(entry.request, waiting.known);
+    // A miss fetches after its lookup, so it is answered from the memory of its acceptance or later
+    waiting.oldest = entry.outcome == OUTCOME_MISS ? memory_version : version_floor;
+    waiting.known = entry.request.mask & inside_mask(entry.request);
     waiting.accepted = cycle;
     waiting.ready_mark = ready_low_count;
     waiting.label = entry.label;
@@ -459,6 +539,9 @@
         waiting.bounded = 1'b0;
       end
     awaited.push_back(waiting);
+    last_accept_cycle = cycle;
+    if (invalidate_watch && !invalidate_cleared)
+      invalidate_idle = 1'b0;
 
     accepted_count++;
     total_accepted++;
@@ -500,7 +583,8 @@
     entry = awaited[chosen];
     awaited.delete(chosen);
     id_users[entry.request.id]--;
-    answered_pairs[pair_of(entry.request.key, entry.request.footprint)] = 1'b1;
+    if (entry.accepted > answered_after)
+      answered_pairs[pair_of(entry.request.key, entry.request.footprint)] = 1'b1;
     total_responses++;
     if (entry.label == measure_label) begin
       measured_times.push_back(cycle);
@@ -545,6 +629,7 @@
                                                   : random_range(l1_latency_low, l1_latency_high);
     entry.tag = fetch_tag;
     entry.key = fetch_key;
+    entry.version = memory_version;
     entry.due = cycle + latency;
     l1_pending.push_back(entry);
     if (fetches_of_key.exists(fetch_key))
@@ -577,7 +662,7 @@
       chosen = due[random_below(due.size())];
     end
     response.tag = l1_pending[chosen].tag;
-    response.data = block_of(l1_pending[chosen].key);
+    response.data = block_of(l1_pending[chosen].key, l1_pending[chosen].version);
     response.stale = 1'b0;
     l1_pending.delete(chosen);
     l1_current = response;
@@ -611,7 +696,7 @@
       keep = 1'b1;
       if (l1_pending.size() != 0) begin
         kept.tag = l1_pending[0].tag;
-        kept.data = block_of(l1_pending[0].key);
+        kept.data = block_of(l1_pending[0].key, l1_pending[0].version);
       end else if (l1_presenting && !l1_current.stale) begin
         kept = l1_current;
       end else begin
@@ -640,6 +725,17 @@
     last_conflict_accept = -1000;
     restart_counts();
     core_resets++;
+
+    // The reset clears the store, so every later request is fetched afresh. An invalidation
+    // that it meets starts again at an unknown edge.
+    version_floor = memory_version;
+    invalidate_blocked = 1'b0;
+    if (invalidate_watch && !invalidate_cleared) begin
+      invalidate_timed = 1'b0;
+      invalidate_idle = 1'b0;
+    end
+    if (!invalidate_running && !invalidate_unsettled)
+      answered_after = cycle;
   endfunction
 
   function automatic void restart_counts();
@@ -655,6 +751,168 @@
     outcome_unknown = 0;
   endfunction
 
+  // INVALIDATION MONITOR
+  // Taken through a variable, because the simulator rounds $realtime to the unit inside an expression
+  function automatic longint now_ps();
+    real now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  // Rising edges of ring_clk after one time and up to another
+  function automatic longint ring_edges_between(input longint from_ps, input longint to_ps);
+    longint from_count;
+    longint to_count;
+    from_count = from_ps < RING_FIRST_PS ? 0 : (from_ps - RING_FIRST_PS) / RING_PERIOD_PS + 1;
+    to_count = to_ps < RING_FIRST_PS ? 0 : (to_ps - RING_FIRST_PS) / RING_PERIOD_PS + 1;
+    return to_count - from_count;
+  endfunction
+
+  // Data byte of a write to INVALIDATE in the node
+  function automatic void invalidate_written();
+    if (invalidate_running)
+      return;
+    invalidations++;
+    invalidate_running = 1'b1;
+    invalidate_watch = 1'b1;
+    invalidate_version = memory_version;
+    invalidate_write_ps = now_ps();
+    // The core raises no new start while its old acknowledgement stands, which the specification
+    // leaves unbounded. A write soon after the last completion, or after a ring reset that met one,
+    // is therefore followed without a start window.
+    invalidate_timed = !invalidate_unsettled
+                    && (invalidate_done_ps < 0 || invalidate_write_ps - invalidate_done_ps > INVALIDATE_SETTLE * RING_PERIOD_PS);
+    invalidate_idle = 1'b0;
+    invalidate_pulse = 1'b0;
+    invalidate_cleared = 1'b0;
+    invalidate_edges_early = 0;
+    invalidate_edges_late = 0;
+    invalidate_start_early = -1;
+    invalidate_start_late = -1;
+    invalidate_pulse_start = -1;
+    invalidate_ready_cycle = -1;
+    invalidate_lower_ps = NEVER;
+    invalidate_clear_ps = NEVER;
+  endfunction
+
+  // Later requests than this one are answered from the new memory only
+  function automatic void invalidate_later_from(input longint accepted);
+    if (invalidate_version > version_floor)
+      version_floor = invalidate_version;
+    answered_after = accepted;
+  endfunction
+
+  // Value that a read of INVALIDATE whose data byte is in the node now may return. The clear edge
+  // comes after S + 1 and after every edge at which a test held back an earlier request, and the
+  // value is 1 from the third ring edge after it.
+  function automatic int invalidate_expected();
+    longint now;
+    now = now_ps();
+    if (!invalidate_running)
+      return EXPECT_ONE;
+    if (invalidate_watch && invalidate_cleared && ring_edges_between(invalidate_clear_ps, now) >= 4)
+      return EXPECT_ONE;
+    if (invalidate_lower_ps == NEVER || ring_edges_between(invalidate_lower_ps, now) <= 2)
+      return EXPECT_ZERO;
+    return EXPECT_EITHER;
+  endfunction
+
+  function automatic void invalidate_seen(input logic [7:0] value);
+    if (value !== 8'h00 && value !== 8'h01) begin
+      fail($sformatf("INVALIDATE reads %h", value));
+    end else if (value == 8'h00 && invalidate_expect == EXPECT_ONE) begin
+      fail(invalidate_running ? "INVALIDATE still reads 0 after the third ring edge after the clear"
+                              : "INVALIDATE reads 0 with no invalidation in progress");
+    end else if (value == 8'h01 && invalidate_expect == EXPECT_ZERO) begin
+      fail("INVALIDATE reads 1 before the clear could have come");
+    end else if (value == 8'h01 && invalidate_running) begin
+      if (invalidate_timed)
+        note($sformatf("invalidation %0d complete: S from cycle %0d to %0d, req_ready low from %0d, clear by %0d",
+                       invalidations, invalidate_start_early, invalidate_start_late, invalidate_pulse_start,
+                       invalidate_cleared ? invalidate_ready_cycle - 2 : -1));
+      else
+        note($sformatf("invalidation %0d complete, its start not timed", invalidations));
+      invalidate_running = 1'b0;
+      invalidate_watch = 1'b0;
+      invalidate_unsettled = 1'b0;
+      invalidate_done_ps = now_ps();
+      invalidate_later_from(cycle);
+    end
+  endfunction
+
+  // Ring reset: INVALIDATE reads 1 again. The core completes an invalidation that it has started, and
+  // may lose one whose request was still on its way.
+  function automatic void invalidate_ring_reset();
+    if (!invalidate_running)
+      return;
+    invalidate_running = 1'b0;
+    invalidate_unsettled = 1'b1;
+    if (invalidate_watch && !(invalidate_timed && invalidate_start_late >= 0 && cycle > invalidate_start_late + 1)) begin
+      invalidate_watch = 1'b0;
+      answered_pairs.delete();
+      answered_after = CYCLE_LIMIT;
+    end
+  endfunction
+
+  // Core edge, before the transfers of the edge are taken
+  function automatic void invalidate_edge();
+    longint now;
+    longint previous;
+    now = clk_edge_ps[0];
+    previous = cycle - 1;
+    if (!(rst_n && core_high_edges >= 3) && !invalidate_cleared) begin
+      invalidate_timed = 1'b0;
+      invalidate_idle = 1'b0;
+    end
+    if (invalidate_start_early < 0 && now > invalidate_write_ps + RING_PERIOD_PS) begin
+      invalidate_edges_early++;
+      if (invalidate_edges_early == 3) begin
+        invalidate_start_early = cycle;
+        invalidate_idle = awaited.size() == 0 && request_queue.size() == 0 && !l1_busy();
+        answered_pairs.delete();
+        requested_pairs.delete();
+        foreach (set_pairs[set])
+          set_pairs[set] = 0;
+        answered_after = CYCLE_LIMIT;
+      end
+    end
+    if (invalidate_start_late < 0 && now > invalidate_write_ps + 2 * RING_PERIOD_PS) begin
+      invalidate_edges_late++;
+      if (invalidate_edges_late == 4)
+        invalidate_start_late = cycle;
+    end
+    if (invalidate_start_early >= 0 && previous == invalidate_start_early + 1)
+      invalidate_lower_ps = clk_edge_ps[1];
+    if (invalidate_blocked && invalidate_start_early >= 0 && previous > invalidate_start_early)
+      invalidate_lower_ps = clk_edge_ps[1];
+    if (!invalidate_timed || invalidate_start_early < 0 || invalidate_cleared)
+      return;
+
+    // req_ready is low after every edge from S + 1 to the clear edge C
+    if (!invalidate_pulse && !req_ready && previous >= invalidate_start_early + 1
+        && (invalidate_start_late < 0 || previous <= invalidate_start_late + 1)) begin
+      invalidate_pulse = 1'b1;
+      invalidate_pulse_start = previous;
+    end
+    if (invalidate_start_late >= 0 && previous >= invalidate_start_late + 1 && !invalidate_pulse)
+      fail("req_ready was not low after S + 1 of an invalidation");
+    if (invalidate_start_late >= 0 && previous == invalidate_start_late + 1)
+      invalidate_later_from(previous);
+    if (invalidate_blocked && req_ready && invalidate_start_late >= 0 && previous >= invalidate_start_late + 1)
+      fail("req_ready high during an invalidation while an earlier request is held back");
+
+    // With nothing in flight, C is the first or second edge after S, and the low pulse starts at S + 1
+    if (invalidate_idle && invalidate_pulse && !req_ready && previous >= invalidate_pulse_start + 2)
+      fail("req_ready low for more than two cycles after S + 1 of an invalidation with nothing in flight");
+    if (req_ready && ((invalidate_start_late >= 0 && previous >= invalidate_start_late + 1)
+                      || (invalidate_idle && invalidate_pulse && previous > invalidate_pulse_start))) begin
+      invalidate_cleared = 1'b1;
+      invalidate_clear_ps = clk_edge_ps[2];
+      invalidate_ready_cycle = cycle;
+      invalidate_later_from(previous);
+    end
+  endfunction
+
   // CORE DRIVERS
   // Every input of the core domain changes at the falling edge, so the design samples settled values.
   always @(negedge clk) begin
@@ -743,6 +1001,12 @@
     if (!tex_ready)
       ready_low_count++;
 
+    clk_edge_ps[2] = clk_edge_ps[1];
+    clk_edge_ps[1] = clk_edge_ps[0];
+    clk_edge_ps[0] = now_ps();
+    if (invalidate_watch)
+      invalidate_edge();
+
     if (rst_n && core_reset_seen) begin
       if (fetch_waiting && (fetch_valid !== 1'b1 || {fetch_key, fetch_tag} !== fetch_held))
         fail("fetch_valid or its key and tag changed before the transfer");
@@ -760,6 +1024,8 @@
       if (blk_valid && blk_ready && l1_presenting) begin
         if (l1_current.stale)
           drop_count++;
+        else
+          block_cycle = cycle;
         l1_presenting = 1'b0;
         moved = 1'b1;
       end
@@ -797,6 +1063,7 @@
       ring_queue.delete();
       ring_sent = ring_results;
       ring_resets++;
+      invalidate_ring_reset();
     end else if (!ring_rst_n && ring_low_edges >= ring_reset_length) begin
       ring_rst_n = 1'b1;
     end
@@ -850,6 +1117,8 @@
         if (ring_expect_capture) begin
           ring_result = ring_out_data;
           ring_results++;
+          if (invalidate_read)
+            invalidate_seen(ring_out_data);
         end
       end
     end
@@ -857,6 +1126,7 @@
     ring_expect_known = live;
     ring_expect_check = 1'b0;
     ring_expect_capture = 1'b0;
+    invalidate_read = 1'b0;
     if (live) begin
       ring_expect_valid = ring_in_valid;
       if (ring_in_valid) begin
@@ -876,6 +1146,14 @@
             ring_expect_data = ring_in_data;
             ring_expect_check = !(ring_hop == 8'd0 && !ring_command[7]);
             ring_expect_capture = 1'b1;
+            if (ring_hop == 8'd0 && ring_command[6:0] == {2'b00, REG_INVALIDATE}) begin
+              if (ring_command[7]) begin
+                invalidate_written();
+              end else begin
+                invalidate_read = 1'b1;
+                invalidate_expect = invalidate_expected();
+              end
+            end
             if (ring_hop == 8'd0 && ring_command[7])
               -> ring_write_seen;
           end
@@ -1035,6 +1313,43 @@
     read_counters(values);
   endtask
 
+  // INVALIDATION
+  // Texture memory is rewritten before each write that invalidates the store
+  task automatic invalidate_send(input bit rewrite = 1'b1);
+    if (rewrite)
+      memory_version++;
+    ring_send(8'h00, {3'b100, REG_INVALIDATE}, 8'(random_word()));
+  endtask
+
+  task automatic invalidate(input bit rewrite = 1'b1);
+    logic [7:0] result;
+    if (rewrite)
+      memory_version++;
+    ring_transfer(8'h00, {3'b100, REG_INVALIDATE}, 8'(random_word()), result);
+  endtask
+
+  task automatic wait_invalidated(input string when);
+    logic [7:0] status;
+    for (int poll = 0; poll < invalidate_polls; poll++) begin
+      ring_read(REG_INVALIDATE, status);
+      if (status == 8'h01)
+        return;
+    end
+    fail($sformatf("INVALIDATE never read 1 %s", when));
+  endtask
+
+  // Requests sent from now on are accepted after S + 1
+  task automatic wait_started();
+    while (!(invalidate_start_late >= 0 && cycle > invalidate_start_late + 1))
+      @(core_tick);
+  endtask
+
+  // The monitor fails the run where req_ready is not low by S + 1
+  task automatic wait_pulse();
+    while (!invalidate_pulse)
+      @(core_tick);
+  endtask
+
   // Counters against the bench's own count of outcomes, with every counter enabled since the last core reset
   task automatic check_counters(input string when);
     logic [31:0] values [5];
@@ -1084,6 +1399,25 @@
     return key_of(set, fresh_index);
   endfunction
 
+  // A key whose stale blocks show over the next three rewrites
+  function automatic logic [31:0] rewritable_key(input int set, input logic [2:0] footprint = 3'd7);
+    logic [31:0] key;
+    do
+      key = fresh_key(set);
+    while (!versions_differ(key, footprint, memory_version, memory_version + 3));
+    return key;
+  endfunction
+
+  function automatic void pool_add_rewritable(input int set, input int rewrites);
+    logic [31:0] key;
+    logic [2:0]  footprint;
+    do begin
+      key = key_of(set, random_range(1, 100000));
+      footprint = 3'(random_below(FOOTPRINTS));
+    end while (!versions_differ(key, footprint, memory_version, memory_version + rewrites));
+    pool_add(key, footprint);
+  endfunction
+
   // Makes every pool pair resident: one miss each
   task automatic warm_pool();
     foreach (pool_key[index]) begin
@@ -1220,10 +1554,12 @@
   // RANDOM TRAFFIC
   // Sets 0 to 2 hold six pairs each, for collisions, evictions and the no-victim case. Sets 3 to 5 hold
   // three pairs, so that their hits are held to the latency bound, and one key in set 6 is used with two
-  // footprints.
+  // footprints. Texture memory is rewritten and the store invalidated once in each round, in mid-traffic.
   task automatic test_random();
     int pick;
     int phase_cycles;
+    int invalidate_at;
+    bit invalidate_done;
     texel_request request;
     start_up(1'b1);
     l1_timing(1, 40, 1'b0);
@@ -1231,18 +1567,28 @@
     pool_clear();
     for (int set = 0; set < 3; set++)
       for (int way = 0; way < 6; way++)
-        pool_add(key_of(set, random_range(1, 100000)), 3'(random_below(FOOTPRINTS)));
+        pool_add_rewritable(set, 4);
     for (int set = 3; set < 6; set++)
       for (int way = 0; way < 3; way++)
-        pool_add(key_of(set, random_range(1, 100000)), 3'(random_below(FOOTPRINTS)));
+        pool_add_rewritable(set, 4);
     pool_add(key_of(6, 77), 3'd2);
     pool_add(key_of(6, 77), 3'd7);
     for (int set = 7; set < 16; set++)
-      pool_add(key_of(set, random_range(1, 100000)), 3'(random_below(FOOTPRINTS)));
+      pool_add_rewritable(set, 4);
 
     for (int round = 0; round < 4; round++) begin
       phase_cycles = 0;
+      invalidate_at = random_range(40, 260);
+      invalidate_done = 1'b0;
       for (int index = 0; index < 300; index++) begin
+        if (index == invalidate_at)
+          fork
+            begin
+              invalidate();
+              wait_invalidated("in mid-traffic");
+              invalidate_done = 1'b1;
+            end
+          join_none
         wait_queue_below(3);
         if (phase_cycles <= 0) begin
           tex_ready_percent = random_chance(30) ? 100 : random_range(25, 95);
@@ -1263,6 +1609,8 @@
       end
       tex_ready_percent = 100;
       wait_idle();
+      while (!invalidate_done)
+        @(core_tick);
       inject_response(6'(random_below(64)), blocks[random_below(CASES)]);
       wait_idle();
     end
@@ -1350,6 +1698,9 @@
     logic [31:0]  key;
     logic [31:0]  second;
     texel_request request;
+    int           alone;
+    int           amid;
+    int           replay_delay_worst = 0;
     start_up(1'b1);
     l1_timing(6, 12, 1'b0);
     pool_clear();
@@ -1425,6 +1776,49 @@
                        cycle - measured_times[0]));
       measure_label = -1;
     end
+
+    // REPLAY AGAINST EMPTY HITS
+    // Empty-mask hits take every read slot but leave every bank to the fill, so only the replay is held back.
+    // A replay is forced ahead once it has waited 8 slots, so its answer may come at most 8 cycles later than
+    // that of the same block at another key with nothing competing. The L1 latency moves the wait against the
+    // last forced slot.
+    l1_timing(4, 4, 1'b1);
+    for (int variant = 0; variant < 10; variant++) begin
+      key = fresh_key(variant % 8);
+      do
+        second = fresh_key(variant % 8);
+      while (case_at(second, memory_version) != case_at(key, memory_version));
+      l1_latency_of_key[key] = 4;
+      l1_latency_of_key[second] = 4 + (3 * variant) % 7;
+      measure_label = 5;
+      measured_times.delete();
+
+      send(window_request(key, 3'd7), OUTCOME_MISS, 5);
+      wait_idle();
+      if (measured_times.size() != 1) begin
+        fail("the replay with nothing competing was not answered once");
+        continue;
+      end
+      alone = int'(measured_times[0] - block_cycle);
+
+      measured_times.delete();
+      send(window_request(second, 3'd7), OUTCOME_MISS, 5);
+      for (int index = 0; index < 150; index++)
+        send(pool_window(16'h0000), OUTCOME_HIT);
+      wait_idle();
+      if (measured_times.size() != 1) begin
+        fail("the replay amid empty hits was not answered once");
+        continue;
+      end
+      amid = int'(measured_times[0] - block_cycle);
+      if (amid - alone > replay_delay_worst)
+        replay_delay_worst = amid - alone;
+      if (amid > alone + 8)
+        fail($sformatf("a replay amid empty hits was answered %0d cycles after its block, %0d later than alone",
+                       amid, amid - alone));
+    end
+    measure_label = -1;
+    note($sformatf("replays amid empty hits answered at most %0d cycles later than alone", replay_delay_worst));
     check_counters("after the bank cases");
   endtask
 
@@ -1528,6 +1922,40 @@
       check_counters("after a core reset in mid-traffic");
     end
 
+    // CORE RESET DURING FILL BEATS
+    // The pin falls 0 to 55 cycles after the block of an 8x8 miss is taken, so that the reset meets each
+    // fill beat in each stage of the lanes. A beat let through the reset would mark the block resident, so
+    // the same key is requested again and must miss, be fetched a second time and match the model.
+    // At each offset it comes once in the first cycle of req_ready, as a full scattered request, and once
+    // after the core is live.
+    l1_timing(4, 4, 1'b1);
+    for (int offset = 0; offset < 56; offset++) begin
+      for (int early = 0; early < 2; early++) begin
+        logic [31:0] filled;
+        longint      taken;
+        filled = fresh_key(random_below(16));
+        taken = block_cycle;
+        send(window_request(filled, 3'd7), OUTCOME_MISS);
+        while (block_cycle == taken)
+          @(core_tick);
+        ticks(offset);
+        core_reset();
+
+        if (early == 1) begin
+          send(scattered_request(filled, 3'd7, 16'hFFFF), OUTCOME_MISS);
+        end else begin
+          core_wait_live();
+          ticks(8);
+          send(window_request(filled, 3'd7), OUTCOME_MISS);
+        end
+        wait_idle();
+        expect_fetches(filled, 2, $sformatf("block filling %0d cycles before a core reset", offset));
+        send(scattered_request(filled, 3'd7, 16'hFFFF), OUTCOME_HIT);
+        wait_idle();
+      end
+    end
+    check_counters("after core resets during fill beats");
+
     // Core reset alone in each cycle of a snapshot transfer
     l1_timing(4, 4, 1'b0);
     for (int offset = 0; offset < 24; offset++) begin
@@ -1609,6 +2037,67 @@
     stop_traffic();
     check_counters("after both resets together");
 
+    // CORE RESET DURING AN INVALIDATION
+    // The pin falls from the cycle of the write's data byte to 23 cycles after it, before and after
+    // the request reaches the core, with a held fetch in every other iteration so that the
+    // invalidation waits. Once out of reset the core starts it again and INVALIDATE reads 1, and a
+    // block resident before is fetched again. In the last iterations the write arrives while the
+    // core is in reset.
+    l1_timing(4, 4, 1'b0);
+    for (int offset = 0; offset < 28; offset++) begin
+      logic [31:0] resident;
+      resident = rewritable_key(random_below(16));
+      send(window_request(resident, 3'd7), OUTCOME_MISS);
+      wait_idle();
+      if (offset % 2 == 1) begin
+        l1_hold = 1'b1;
+        send(window_request(rewritable_key(random_below(16)), 3'd7), OUTCOME_MISS);
+        ticks(10);
+      end
+      if (offset < 24) begin
+        invalidate_send();
+        @(ring_write_seen);
+        ticks(offset);
+        core_reset();
+      end else begin
+        invalidate_send();
+        ring_ticks(1);
+        core_reset(1'b0, 40);
+      end
+      l1_hold = 1'b0;
+      core_wait_live();
+      wait_invalidated($sformatf("after a core reset %0d cycles into an invalidation", offset));
+      send(window_request(resident, 3'd7), OUTCOME_MISS);
+      wait_idle();
+      expect_fetches(resident, 2, "block resident before a core reset during an invalidation");
+      check_counters("after a core reset during an invalidation");
+    end
+
+    // BOTH RESETS DURING AN INVALIDATION
+    // The ring reset clears INVALIDATE to 1 and may lose the write, so it is written again
+    for (int offset = 0; offset < 8; offset++) begin
+      logic [31:0] resident;
+      set_enable(ENABLE_ALL);
+      resident = rewritable_key(random_below(16));
+      send(window_request(resident, 3'd7), OUTCOME_MISS);
+      wait_idle();
+      invalidate_send();
+      @(ring_write_seen);
+      ticks(3 * offset);
+      ring_fall_request = 1'b1;
+      core_reset();
+      ring_wait_live();
+      core_wait_live();
+      ring_read(REG_INVALIDATE, value);
+      invalidate(1'b0);
+      wait_invalidated("written again after both resets");
+      send(window_request(resident, 3'd7), OUTCOME_MISS);
+      wait_idle();
+      expect_fetches(resident, 2, "block resident before both resets during an invalidation");
+    end
+    set_enable(ENABLE_ALL);
+    restart_counts();
+
     // SCAN MODE
     // With scan_mode high and scan_en low the pin resets the logic at the first edge, which the monitor
     // checks from the second edge on, idle and in mid-traffic. Functional mode then resumes.
@@ -1720,6 +2209,43 @@
     if (later[0] - earlier[0] != 2 || later[1] - earlier[1] != 2)
       fail($sformatf("two misses and two hits after re-enabling counted as %0d hits and %0d misses",
                      later[0] - earlier[0], later[1] - earlier[1]));
+
+    // RING RESET DURING AN INVALIDATION
+    // The pin falls from the write's data byte to 9 ring cycles after it, with a held fetch in the
+    // second ten iterations. INVALIDATE reads 1 in the first cycle after the reset. The write is
+    // repeated, and a block resident before the first write is then fetched again.
+    for (int offset = 0; offset < 20; offset++) begin
+      logic [31:0] resident;
+      resident = rewritable_key(random_below(16));
+      send(window_request(resident, 3'd7), OUTCOME_MISS);
+      wait_idle();
+      if (offset >= 10) begin
+        l1_hold = 1'b1;
+        send(window_request(rewritable_key(random_below(16)), 3'd7), OUTCOME_MISS);
+        ticks(10);
+      end
+      invalidate_send();
+      @(ring_write_seen);
+      ring_ticks(offset % 10);
+      ring_reset();
+      ring_read(REG_INVALIDATE, value);
+      l1_hold = 1'b0;
+      invalidate(1'b0);
+      wait_invalidated("written again after a ring reset");
+      send(window_request(resident, 3'd7), OUTCOME_MISS);
+      wait_idle();
+      expect_fetches(resident, 2, "block resident before a ring reset during an invalidation");
+    end
+
+    // Ring reset just after a write to an idle store, which the core may or may not have taken
+    for (int offset = 0; offset < 4; offset++) begin
+      invalidate_send(1'b0);
+      @(ring_write_seen);
+      ring_ticks(offset);
+      ring_reset();
+      ring_read(REG_INVALIDATE, value);
+      wait_idle();
+    end
   endtask
 
   // REGISTER RING
@@ -1751,12 +2277,13 @@
     start_up(1'b0);
 
     // RESET VALUES
+    // The ring monitor checks every read of INVALIDATE
     for (int address = 0; address < 32; address++) begin
       ring_read(5'(address), value);
       if (address == int'(REG_SNAPSHOT)) begin
         if (!value[0])
           fail("SNAPSHOT does not read complete after reset");
-      end else if (value !== 8'h00) begin
+      end else if (address != int'(REG_INVALIDATE) && value !== 8'h00) begin
         fail($sformatf("register %h reads %h after reset, expected zero", address, value));
       end
     end
@@ -1767,11 +2294,9 @@
       ring_write(REG_ENABLE, written);
       expect_register(REG_ENABLE, written, "after a write");
     end
-    ring_write(5'h02, 8'hFF);
     ring_write(5'h03, 8'hA5);
     ring_write(5'h18, 8'h5A);
     ring_write(5'h1F, 8'hFF);
-    expect_register(5'h02, 8'h00, "after a write to an unused address");
     expect_register(5'h03, 8'h00, "after a write to an unused address");
     expect_register(5'h18, 8'h00, "after a write to an unused address");
     expect_register(5'h1F, 8'h00, "after a write to an unused address");
@@ -1851,6 +2376,27 @@
       if (values[counter] != expected[counter])
         fail($sformatf("counter %h reads %0d after the traffic, expected %0d", REG_HIT + 5'(4 * counter),
                        values[counter], expected[counter]));
+
+    // INVALIDATE AND THE OTHER REGISTERS
+    // An invalidation of an idle store reads 0 after its write and 1 once complete, and leaves ENABLE,
+    // SNAPSHOT, the counters and the unused addresses as they were
+    ring_write(REG_ENABLE, 8'h15);
+    for (int index = 0; index < 3; index++) begin
+      invalidate(1'b0);
+      wait_invalidated("with the store idle");
+      expect_register(REG_ENABLE, 8'h15, "after an invalidation");
+      ring_read(REG_SNAPSHOT, value);
+      if (!value[0])
+        fail("SNAPSHOT does not read complete after an invalidation");
+      read_counters(values);
+      for (int counter = 0; counter < 5; counter++)
+        if (values[counter] != expected[counter])
+          fail($sformatf("counter %h reads %0d after an invalidation, expected %0d", REG_HIT + 5'(4 * counter),
+                         values[counter], expected[counter]));
+      expect_register(5'h03, 8'h00, "after an invalidation");
+      expect_register(5'h1F, 8'h00, "after an invalidation");
+      ticks(40);
+    end
   endtask
 
   // PROTOCOL SCENARIOS
@@ -2076,6 +2622,154 @@
         expect_fetches(victim_keys[index], 1, "victim at a release");
     end
     check_counters("after the victim cases");
+    invalidate_store(spare);
+    check_counters("after the invalidation cases");
+  endtask
+
+  // INVALIDATION AGAINST THE STORE
+  // Requests accepted at S + 1 or earlier may be answered from the old blocks, and later ones only
+  // from blocks fetched after the clear, which the scoreboard checks by memory version. A test holds
+  // back an earlier request with the L1 or the texel output, and the monitor then expects req_ready
+  // low and INVALIDATE at 0.
+  task automatic invalidate_store(input logic [31:0] spare);
+    logic [31:0] keys [5];
+    logic [31:0] earlier_counts [5];
+    logic [31:0] later_counts [5];
+    logic [7:0]  status;
+
+    // IDLE STORE
+    // req_ready is low for one or two cycles. A request offered from the first of them is accepted
+    // in the first cycle with req_ready high again, and misses. The clear counts no event.
+    for (int index = 0; index < 3; index++) begin
+      keys[index] = rewritable_key(index + 2);
+      send(window_request(keys[index], 3'd7), OUTCOME_MISS);
+    end
+    wait_idle();
+    snapshot_counters(earlier_counts);
+    invalidate();
+    wait_pulse();
+    send(window_request(keys[0], 3'd7), OUTCOME_MISS);
+    wait_idle();
+    if (last_accept_cycle != invalidate_ready_cycle)
+      fail($sformatf("request offered during the clear accepted at cycle %0d, first cycle with req_ready high %0d",
+                     last_accept_cycle, invalidate_ready_cycle));
+    wait_invalidated("with the store idle");
+    expect_fetches(keys[0], 2, "first request after an invalidation");
+    snapshot_counters(later_counts);
+    for (int counter = 0; counter < 5; counter++)
+      if (later_counts[counter] - earlier_counts[counter] != (counter == 1 ? 1 : 0))
+        fail($sformatf("counter %h moved by %0d across an idle invalidation and one miss", REG_HIT + 5'(4 * counter),
+                       later_counts[counter] - earlier_counts[counter]));
+
+    // PENDING FILL WITH MERGED REQUESTS
+    // A miss and a merge wait on a held fetch, and more requests to the block are offered at full rate
+    // from the write on, so that those accepted up to S + 1 merge. Requests after S + 1 wait for the
+    // clear and fetch the block again.
+    keys[0] = rewritable_key(3);
+    l1_hold = 1'b1;
+    send(window_request(keys[0], 3'd7), OUTCOME_MISS);
+    send(window_request(keys[0], 3'd7, 16'(random_word())), OUTCOME_MERGE);
+    ticks(20);
+    invalidate_blocked = 1'b1;
+    invalidate_send();
+    @(ring_write_seen);
+    for (int index = 0; index < 9; index++)
+      send(window_request(keys[0], 3'd7, 16'(random_word())));
+    wait_started();
+    send(window_request(keys[0], 3'd7));
+    send(window_request(keys[0], 3'd7, 16'(random_word())));
+    ticks(60);
+    ring_read(REG_INVALIDATE, status);
+    invalidate_blocked = 1'b0;
+    l1_hold = 1'b0;
+    wait_invalidated("after a held fill with merged requests");
+    wait_idle();
+    expect_fetches(keys[0], 2, "merged requests across an invalidation");
+
+    // HIT IN FLIGHT
+    // A hit to a resident block waits for an output credit, so its entry is being read when the write
+    // arrives and the clear waits for the texel output. Nothing else is in flight but the six answers
+    // that fill the output queue.
+    keys[1] = rewritable_key(4);
+    send(window_request(keys[1], 3'd7), OUTCOME_MISS);
+    send(window_request(spare, 3'd7), OUTCOME_MISS);
+    wait_idle();
+    hold_credits(spare, 6);
+    send(window_request(keys[1], 3'd7, 16'(random_word())), OUTCOME_HIT);
+    ticks(10);
+    invalidate_blocked = 1'b1;
+    invalidate();
+    wait_started();
+    send(window_request(keys[1], 3'd7), OUTCOME_MISS);
+    ticks(40);
+    ring_read(REG_INVALIDATE, status);
+    invalidate_blocked = 1'b0;
+    tex_ready_percent = 100;
+    wait_invalidated("after a hit held by the texel output");
+    wait_idle();
+    expect_fetches(keys[1], 2, "hit in flight across an invalidation");
+
+    // NO-VICTIM REQUEST WAITING AT S
+    // Four held misses take every way of a set and a fifth key waits in the miss queue for a victim.
+    // Its repeated lookup and fill come before the clear, so afterwards every key is fetched again.
+    for (int index = 0; index < 5; index++)
+      keys[index] = rewritable_key(6);
+    l1_hold = 1'b1;
+    for (int index = 0; index < 5; index++)
+      send(window_request(keys[index], 3'd7), OUTCOME_MISS);
+    ticks(30);
+    invalidate_blocked = 1'b1;
+    invalidate();
+    ticks(40);
+    ring_read(REG_INVALIDATE, status);
+    invalidate_blocked = 1'b0;
+    l1_hold = 1'b0;
+    wait_invalidated("with a request waiting for a victim");
+    wait_idle();
+    expect_fetches(keys[4], 1, "no-victim request across an invalidation");
+    for (int index = 0; index < 5; index++)
+      send(window_request(keys[index], 3'd7), OUTCOME_MISS);
+    wait_idle();
+    for (int index = 0; index < 5; index++)
+      expect_fetches(keys[index], 2, "set refilled after an invalidation");
+
+    // WRITES BACK TO BACK AND A SNAPSHOT
+    // A second write while INVALIDATE reads 0 is ignored and a snapshot meanwhile completes, so a block
+    // fetched after the clear stays resident. A write after it reads 1 starts a new invalidation.
+    keys[0] = rewritable_key(7);
+    keys[1] = rewritable_key(8);
+    l1_hold = 1'b1;
+    send(window_request(keys[0], 3'd7), OUTCOME_MISS);
+    ticks(20);
+    snapshot_counters(earlier_counts);
+    invalidate_blocked = 1'b1;
+    invalidate();
+    ring_read(REG_INVALIDATE, status);
+    invalidate(1'b0);
+    take_snapshot();
+    read_counters(later_counts);
+    for (int counter = 0; counter < 5; counter++)
+      if (later_counts[counter] != earlier_counts[counter])
+        fail($sformatf("counter %h moved from %0d to %0d in a snapshot during an invalidation",
+                       REG_HIT + 5'(4 * counter), earlier_counts[counter], later_counts[counter]));
+    ring_read(REG_INVALIDATE, status);
+    invalidate_blocked = 1'b0;
+    l1_hold = 1'b0;
+    wait_invalidated("after a second write while it read 0");
+    wait_idle();
+    send(window_request(keys[1], 3'd7), OUTCOME_MISS);
+    wait_idle();
+    ticks(40);
+    send(window_request(keys[1], 3'd7), OUTCOME_HIT);
+    wait_idle();
+    ring_read(REG_INVALIDATE, status);
+    invalidate();
+    wait_invalidated("before a write right after it read 1");
+    invalidate();
+    wait_invalidated("for a write right after it read 1");
+    send(window_request(keys[1], 3'd7), OUTCOME_MISS);
+    wait_idle();
+    expect_fetches(keys[1], 2, "block fetched between two invalidations");
   endtask
 
   // RUN
diff -ruN a/tb/txd_tb_pkg.sv b/tb/txd_tb_pkg.sv
--- a/tb/txd_tb_pkg.sv
+++ b/tb/txd_tb_pkg.sv
@@ -8,6 +8,7 @@
   // REGISTER RING
   localparam logic [4:0] REG_ENABLE = 5'h00;
   localparam logic [4:0] REG_SNAPSHOT = 5'h01;
+  localparam logic [4:0] REG_INVALIDATE = 5'h02;
   localparam logic [4:0] REG_HIT = 5'h04;
   localparam logic [4:0] REG_MISS = 5'h08;
   localparam logic [4:0] REG_MERGE = 5'h0C;
@@ -204,6 +205,14 @@
     return int'(key[31:4] % CASES);
   endfunction
 
+  // A rewrite of texture memory moves every key to another case
+  localparam int VERSION_STRIDE = 37;
+
+  function automatic int case_at(input logic [31:0] key, input int version);
+    /* verilator no_inline_task */
+    return (case_of(key) + VERSION_STRIDE * version) % CASES;
+  endfunction
+
   function automatic logic [31:0] key_of(input int set, input int index);
     /* verilator no_inline_task */
     return {index[27:0], set[3:0]};
