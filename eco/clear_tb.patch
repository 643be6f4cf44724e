--- a/tb/txd_tb.sv
+++ b/tb/txd_tb.sv
@@ -219,6 +219,21 @@
   int total_responses = 0;
   int total_fetches = 0;
 
+  // SNAPSHOT LEDGER
+  // Every snapshot restarts the counters, so the snapshots read since the counts above restarted add up
+  // to them. The request level is the ring's, followed from the writes that the node takes.
+  logic [31:0] snapshot_values [5] = '{default: 0};   // last snapshot read, in address order
+  logic [31:0] snapshot_sums [5] = '{default: 0};
+  bit          counts_exact = 1'b1;                  // no counted event was lost at an unknown point
+  bit          snapshot_level = 1'b0;
+  bit          snapshot_busy = 1'b0;                 // a write took effect and SNAPSHOT has not read 1 since
+  bit          snapshot_unknown = 1'b0;              // a write came while busy and may have been ignored
+  bit          snapshot_reset_met = 1'b0;            // a core reset met the snapshot in progress
+  bit          reset_copy_pending = 1'b0;            // the core takes a snapshot when it leaves reset
+  bit          snapshot_read = 1'b0;
+  longint      snapshot_write_cycles [$];            // clk edges before the data byte of each write taken
+  int          snapshots_lost = 0;
+
   // LATENCY BOUND
   bit     answered_pairs [logic [34:0]];
   bit     requested_pairs [logic [34:0]];
@@ -325,6 +340,7 @@
   longint invalidate_ready_cycle = -1;      // first edge that can accept a request after the clear
   longint answered_after = 0;               // only later requests than this mark their pair resident
   longint last_accept_cycle = -1;
+  longint accept_run_start = -1;            // first of the requests accepted in consecutive cycles up to the last
   longint clk_edge_ps [3] = '{default: 0};
   bit     invalidate_read = 1'b0;
   int     invalidate_expect = EXPECT_ONE;
@@ -539,6 +555,8 @@
         waiting.bounded = 1'b0;
       end
     awaited.push_back(waiting);
+    if (cycle != last_accept_cycle + 1)
+      accept_run_start = cycle;
     last_accept_cycle = cycle;
     if (invalidate_watch && !invalidate_cleared)
       invalidate_idle = 1'b0;
@@ -726,6 +744,12 @@
     restart_counts();
     core_resets++;
 
+    // With the request level high and no write on its way, the core takes a snapshot once out of reset
+    // and the ring copies it. A snapshot in progress completes with what the core holds after the reset.
+    reset_copy_pending = snapshot_level && !snapshot_busy;
+    if (snapshot_busy)
+      snapshot_reset_met = 1'b1;
+
     // The reset clears the store, so every later request is fetched afresh. An invalidation
     // that it meets starts again at an unknown edge.
     version_floor = memory_version;
@@ -749,6 +773,43 @@
     outcome_merges = 0;
     outcome_either = 0;
     outcome_unknown = 0;
+    foreach (snapshot_sums[counter])
+      snapshot_sums[counter] = 0;
+    counts_exact = 1'b1;
+  endfunction
+
+  function automatic bit bench_idle();
+    return request_queue.size() == 0 && awaited.size() == 0 && !l1_busy();
+  endfunction
+
+  // SNAPSHOT MONITOR
+  // Data byte of a write to SNAPSHOT in the node. A write while a snapshot is in progress is ignored,
+  // and the bench knows one to be complete only once SNAPSHOT has read 1.
+  function automatic void snapshot_written();
+    if (snapshot_busy) begin
+      snapshot_unknown = 1'b1;
+      return;
+    end
+    snapshot_level = !snapshot_level;
+    snapshot_busy = 1'b1;
+    snapshot_write_cycles.push_back(cycle);
+  endfunction
+
+  // Ring reset: the request level goes low. With it high, or a snapshot in progress, the core takes a
+  // snapshot that the ring never copies and the counts since the last snapshot read are lost. The
+  // copy of a core reset's snapshot clears before it is read.
+  function automatic void snapshot_ring_reset();
+    if (snapshot_level || snapshot_busy || snapshot_unknown || reset_copy_pending) begin
+      snapshots_lost++;
+      if (bench_idle())
+        restart_counts();
+      else
+        counts_exact = 1'b0;
+    end
+    snapshot_level = 1'b0;
+    snapshot_busy = 1'b0;
+    snapshot_unknown = 1'b0;
+    reset_copy_pending = 1'b0;
   endfunction
 
   // INVALIDATION MONITOR
@@ -1064,6 +1125,7 @@
       ring_sent = ring_results;
       ring_resets++;
       invalidate_ring_reset();
+      snapshot_ring_reset();
     end else if (!ring_rst_n && ring_low_edges >= ring_reset_length) begin
       ring_rst_n = 1'b1;
     end
@@ -1119,6 +1181,8 @@
           ring_results++;
           if (invalidate_read)
             invalidate_seen(ring_out_data);
+          if (snapshot_read && ring_out_data[0])
+            snapshot_busy = 1'b0;
         end
       end
     end
@@ -1127,6 +1191,7 @@
     ring_expect_check = 1'b0;
     ring_expect_capture = 1'b0;
     invalidate_read = 1'b0;
+    snapshot_read = 1'b0;
     if (live) begin
       ring_expect_valid = ring_in_valid;
       if (ring_in_valid) begin
@@ -1154,6 +1219,12 @@
                 invalidate_expect = invalidate_expected();
               end
             end
+            if (ring_hop == 8'd0 && ring_command[6:0] == {2'b00, REG_SNAPSHOT}) begin
+              if (ring_command[7])
+                snapshot_written();
+              else
+                snapshot_read = 1'b1;
+            end
             if (ring_hop == 8'd0 && ring_command[7])
               -> ring_write_seen;
           end
@@ -1279,9 +1350,37 @@
     ticks(8);
   endtask
 
+  // Every snapshot is read whole into the ledger, so that no counted event goes unseen
   task automatic take_snapshot();
+    if (reset_copy_pending)
+      read_reset_copy();
     ring_write(REG_SNAPSHOT, 8'h01);
+    finish_snapshot();
+  endtask
+
+  // The copy of the snapshot that the core took on leaving reset, read before a write replaces it.
+  // SNAPSHOT reads 0 from the reset until that copy is made.
+  task automatic read_reset_copy();
+    core_wait_live();
+    ring_ticks(6);
+    finish_snapshot();
+  endtask
+
+  task automatic finish_snapshot();
     wait_snapshot_status();
+    read_counters(snapshot_values);
+    reset_copy_pending = 1'b0;
+    if (snapshot_reset_met) begin
+      // It may hold counts from before the reset, which the bench has already dropped
+      snapshot_reset_met = 1'b0;
+      if (bench_idle())
+        restart_counts();
+      else
+        counts_exact = 1'b0;
+    end else begin
+      foreach (snapshot_sums[counter])
+        snapshot_sums[counter] += snapshot_values[counter];
+    end
   endtask
 
   task automatic wait_snapshot_status();
@@ -1310,7 +1409,21 @@
 
   task automatic snapshot_counters(output logic [31:0] values [5]);
     take_snapshot();
-    read_counters(values);
+    values = snapshot_values;
+  endtask
+
+  task automatic expect_snapshot(input logic [31:0] expected [5], input string when);
+    foreach (expected[counter])
+      if (snapshot_values[counter] != expected[counter])
+        fail($sformatf("counter %h reads %0d in a snapshot %s, expected %0d", REG_HIT + 5'(4 * counter),
+                       snapshot_values[counter], when, expected[counter]));
+  endtask
+
+  task automatic expect_zero_snapshot(input string when);
+    foreach (snapshot_values[counter])
+      if (snapshot_values[counter] != 0)
+        fail($sformatf("counter %h reads %0d in a snapshot %s, expected 0", REG_HIT + 5'(4 * counter),
+                       snapshot_values[counter], when));
   endtask
 
   // INVALIDATION
@@ -1350,27 +1463,33 @@
       @(core_tick);
   endtask
 
-  // Counters against the bench's own count of outcomes, with every counter enabled since the last core reset
+  // Counters against the bench's own count of outcomes, with every counter enabled since the counts
+  // restarted. The snapshots read since then add up to the events counted.
   task automatic check_counters(input string when);
     logic [31:0] values [5];
     wait_idle();
-    snapshot_counters(values);
+    take_snapshot();
+    values = snapshot_sums;
     note($sformatf("counters %s: hit %0d miss %0d merge %0d conflict %0d drop %0d, bench %0d accepted, %0d fetched",
                    when, values[0], values[1], values[2], values[3], values[4], accepted_count, fetch_count));
+    if (!counts_exact)
+      fail($sformatf("counters checked %s, but a ring reset lost counts in mid-traffic since the last restart", when));
     if (values[1] != 32'(fetch_count))
-      fail($sformatf("MISS counter %0d %s, but %0d fetches were issued", values[1], when, fetch_count));
+      fail($sformatf("MISS snapshots add up to %0d %s, but %0d fetches were issued", values[1], when, fetch_count));
     if (values[0] + values[1] + values[2] != 32'(accepted_count))
-      fail($sformatf("HIT + MISS + MERGE is %0d %s, but %0d requests were accepted",
+      fail($sformatf("HIT + MISS + MERGE snapshots add up to %0d %s, but %0d requests were accepted",
                      values[0] + values[1] + values[2], when, accepted_count));
     // A masked slot outside the footprint reads an undefined texel, so whether it costs a pass is left open
     if (values[3] < 32'(conflict_count) || values[3] > 32'(conflict_possible))
-      fail($sformatf("CONFLICT counter %0d %s, but %0d to %0d requests needed more than one pass", values[3], when,
-                     conflict_count, conflict_possible));
+      fail($sformatf("CONFLICT snapshots add up to %0d %s, but %0d to %0d requests needed more than one pass",
+                     values[3], when, conflict_count, conflict_possible));
     if (values[4] != 32'(drop_count))
-      fail($sformatf("DROP counter %0d %s, but %0d responses had no fetch outstanding", values[4], when, drop_count));
+      fail($sformatf("DROP snapshots add up to %0d %s, but %0d responses had no fetch outstanding", values[4], when,
+                     drop_count));
     if (outcome_unknown == 0) begin
       if (values[1] != 32'(outcome_misses))
-        fail($sformatf("MISS counter %0d %s, but %0d requests were known misses", values[1], when, outcome_misses));
+        fail($sformatf("MISS snapshots add up to %0d %s, but %0d requests were known misses", values[1], when,
+                       outcome_misses));
       if (outcome_either == 0 && (values[0] != 32'(outcome_hits) || values[2] != 32'(outcome_merges)))
         fail($sformatf("HIT %0d and MERGE %0d %s, but the requests were %0d known hits and %0d known merges",
                        values[0], values[2], when, outcome_hits, outcome_merges));
@@ -1556,12 +1675,17 @@
   // three pairs, so that their hits are held to the latency bound, and one key in set 6 is used with two
   // footprints. Texture memory is rewritten and the store invalidated once in each round, in mid-traffic.
   task automatic test_random();
+    start_up(1'b1);
+    random_traffic(1'b0);
+    check_counters("after random traffic");
+  endtask
+
+  task automatic random_traffic(input bit snapshots);
     int pick;
     int phase_cycles;
     int invalidate_at;
     bit invalidate_done;
     texel_request request;
-    start_up(1'b1);
     l1_timing(1, 40, 1'b0);
     fetch_ready_percent = 75;
     pool_clear();
@@ -1575,6 +1699,8 @@
     pool_add(key_of(6, 77), 3'd7);
     for (int set = 7; set < 16; set++)
       pool_add_rewritable(set, 4);
+    if (snapshots)
+      start_snapshots();
 
     for (int round = 0; round < 4; round++) begin
       phase_cycles = 0;
@@ -1614,8 +1740,45 @@
       inject_response(6'(random_below(64)), blocks[random_below(CASES)]);
       wait_idle();
     end
+    if (snapshots)
+      stop_snapshots();
     fetch_ready_percent = 100;
-    check_counters("after random traffic");
+  endtask
+
+  // SNAPSHOTS IN MID-TRAFFIC
+  // Snapshots at random times, a third of them requested as soon as the last one is complete
+  bit snapshot_loop_on = 1'b0;
+  bit snapshot_loop_running = 1'b0;
+  int loop_snapshots = 0;
+  int loop_back_to_back = 0;
+
+  task automatic snapshot_loop();
+    snapshot_loop_running = 1'b1;
+    while (snapshot_loop_on) begin
+      if (random_chance(33))
+        loop_back_to_back++;
+      else
+        ticks(random_range(1, 300));
+      take_snapshot();
+      loop_snapshots++;
+    end
+    snapshot_loop_running = 1'b0;
+  endtask
+
+  task automatic start_snapshots();
+    loop_snapshots = 0;
+    loop_back_to_back = 0;
+    snapshot_loop_on = 1'b1;
+    fork
+      snapshot_loop();
+    join_none
+  endtask
+
+  task automatic stop_snapshots();
+    snapshot_loop_on = 1'b0;
+    while (snapshot_loop_running)
+      @(core_tick);
+    note($sformatf("%0d snapshots in mid-traffic, %0d of them back to back", loop_snapshots, loop_back_to_back));
   endtask
 
   // DECODE
@@ -1862,11 +2025,6 @@
   endtask
 
   // CORE RESET
-  task automatic snapshot_low_bytes(output logic [7:0] hit, output logic [7:0] miss);
-    ring_read(REG_HIT, hit);
-    ring_read(REG_MISS, miss);
-  endtask
-
   // One miss and one hit, both counted when the counters are enabled
   task automatic miss_then_hit();
     logic [31:0] key;
@@ -1885,8 +2043,6 @@
   endfunction
 
   task automatic test_reset_core();
-    logic [7:0] hit;
-    logic [7:0] miss;
     logic [7:0] value;
     logic [4:0] enables [3];
     start_up(1'b1);
@@ -1895,7 +2051,10 @@
 
     // Core reset alone in mid-traffic. Every other time the L1 answers a fetch from before the reset, in
     // the first cycle that blk_ready is high and before any new miss, and the design must drop it. Otherwise
-    // the next request is offered from the first cycle after the reset.
+    // the next request is offered from the first cycle after the reset. The snapshots after the reset, one
+    // in mid-traffic in every other iteration and one once it drains, add up to the events since the
+    // reset. The request level is high at the third and fourth reset, so the core takes a snapshot of its
+    // first cycles, which the bench reads first.
     for (int iteration = 0; iteration < 6; iteration++) begin
       start_traffic();
       ticks(random_range(60, 300));
@@ -1917,7 +2076,10 @@
       join
       wait_idle();
       start_traffic();
-      ticks(random_range(100, 200));
+      ticks(random_range(20, 100));
+      if (iteration % 2 == 0)
+        take_snapshot();
+      ticks(random_range(20, 100));
       stop_traffic();
       check_counters("after a core reset in mid-traffic");
     end
@@ -1956,7 +2118,8 @@
     end
     check_counters("after core resets during fill beats");
 
-    // Core reset alone in each cycle of a snapshot transfer
+    // Core reset alone in each cycle of a snapshot transfer. The snapshot holds the hit and the miss when
+    // the ring copied it before the reset, and otherwise the counts since the reset.
     l1_timing(4, 4, 1'b0);
     for (int offset = 0; offset < 24; offset++) begin
       miss_then_hit();
@@ -1965,15 +2128,16 @@
       ticks(offset);
       core_reset();
       core_wait_live();
-      wait_snapshot_status();
-      snapshot_low_bytes(hit, miss);
-      if (!((hit == 8'd1 && miss == 8'd1) || (hit == 8'd0 && miss == 8'd0)))
-        fail($sformatf("snapshot across a core reset at offset %0d reads hit %0d miss %0d", offset, hit, miss));
+      finish_snapshot();
+      if (snapshot_values[0] != snapshot_values[1] || snapshot_values[0] > 1)
+        fail($sformatf("snapshot across a core reset at offset %0d reads hit %0d miss %0d", offset,
+                       snapshot_values[0], snapshot_values[1]));
+      for (int counter = 2; counter < 5; counter++)
+        if (snapshot_values[counter] != 0)
+          fail($sformatf("snapshot across a core reset at offset %0d reads %0d in counter %h", offset,
+                         snapshot_values[counter], REG_HIT + 5'(4 * counter)));
       take_snapshot();
-      snapshot_low_bytes(hit, miss);
-      if (hit != 8'd0 || miss != 8'd0)
-        fail($sformatf("first snapshot after a core reset at offset %0d reads hit %0d miss %0d, expected zero",
-                       offset, hit, miss));
+      expect_zero_snapshot($sformatf("right after a core reset at offset %0d", offset));
     end
 
     // Core reset alone in each cycle of an ENABLE write. The bit patterns read the same in both bit orders.
@@ -1989,10 +2153,9 @@
       expect_register(REG_ENABLE, {3'b000, enables[offset % 3]}, "after a core reset during its write");
       miss_then_hit();
       take_snapshot();
-      snapshot_low_bytes(hit, miss);
-      if (hit != 8'(enables[offset % 3][0]) || miss != 8'(enables[offset % 3][1]))
+      if (snapshot_values[0] != 32'(enables[offset % 3][0]) || snapshot_values[1] != 32'(enables[offset % 3][1]))
         fail($sformatf("with ENABLE %h written across a core reset, one hit and one miss read as hit %0d miss %0d",
-                       enables[offset % 3], hit, miss));
+                       enables[offset % 3], snapshot_values[0], snapshot_values[1]));
     end
     set_enable(ENABLE_ALL);
 
@@ -2008,10 +2171,7 @@
       core_wait_live();
       expect_register(REG_ENABLE, 8'h00, "after both resets during a snapshot");
       take_snapshot();
-      snapshot_low_bytes(hit, miss);
-      if (hit != 8'd0 || miss != 8'd0)
-        fail($sformatf("first snapshot after both resets at offset %0d reads hit %0d miss %0d, expected zero",
-                       offset, hit, miss));
+      expect_zero_snapshot($sformatf("first after both resets at offset %0d", offset));
     end
     set_enable(ENABLE_ALL);
 
@@ -2125,18 +2285,17 @@
 
   // RING RESET
   task automatic test_reset_ring();
-    logic [31:0] earlier [5];
     logic [31:0] later [5];
-    logic [7:0]  hit;
-    logic [7:0]  miss;
     logic [7:0]  value;
-    int          hits_counted;
-    int          misses_counted;
+    int          lost_before;
+    int          kept;
+    int          lost;
     start_up(1'b1);
     l1_timing(5, 40, 1'b0);
     traffic_pool();
 
-    // Ring reset alone in mid-traffic with a packet in flight, and a read in the first live ring cycle
+    // Ring reset alone in mid-traffic with a packet in flight, and a read in the first live ring cycle.
+    // Counting stops, though the core goes on, so the second snapshot after the reset reads 0.
     for (int iteration = 0; iteration < 3; iteration++) begin
       start_traffic();
       ticks(random_range(60, 200));
@@ -2148,42 +2307,52 @@
       if (!value[0])
         fail("SNAPSHOT does not read complete after a ring reset");
       expect_register(REG_HIT, 8'h00, "after a ring reset cleared the snapshot copy");
-      // counting has stopped, though the core goes on
-      snapshot_counters(earlier);
+      take_snapshot();
       ticks(150);
       snapshot_counters(later);
-      for (int counter = 0; counter < 5; counter++)
-        if (later[counter] != earlier[counter])
-          fail($sformatf("counter %0d moved from %0d to %0d with ENABLE cleared by a ring reset", counter,
-                         earlier[counter], later[counter]));
+      expect_zero_snapshot("with ENABLE cleared by a ring reset");
       stop_traffic();
       set_enable(ENABLE_ALL);
+      if (iteration == 1)
+        take_snapshot();
     end
 
-    // Ring reset alone in each ring cycle of a snapshot transfer. The pin falls from before the packet's
-    // header (offset 0) to seven cycles after its data byte (offset 9), twice, at other phases of the clocks.
+    // Ring reset alone in each ring cycle of a snapshot transfer, after an even and after an odd number of
+    // snapshots. The pin falls from before the packet's header (offset 0) to seven cycles after its data
+    // byte (offset 9), at two phases of the clocks. The hit and the miss since the last snapshot are lost
+    // when the request level was high at the reset, or the write had reached the node. Otherwise the next
+    // snapshot shows them.
     core_reset();
     core_wait_live();
     set_enable(ENABLE_ALL);
     l1_timing(4, 4, 1'b0);
-    hits_counted = 0;
-    misses_counted = 0;
-    for (int offset = 0; offset < 20; offset++) begin
+    kept = 0;
+    lost = 0;
+    for (int offset = 0; offset < 40; offset++) begin
+      if (snapshot_level != (offset >= 20))
+        take_snapshot();
       miss_then_hit();
-      hits_counted++;
-      misses_counted++;
-      ticks(offset / 10);
+      ticks((offset / 10) % 2);
       ring_send(8'h00, {3'b100, REG_SNAPSHOT}, 8'h01);
       ring_ticks(offset % 10);
+      lost_before = snapshots_lost;
       ring_reset();
       expect_register(REG_ENABLE, 8'h00, "after a ring reset during a snapshot");
       take_snapshot();
-      snapshot_low_bytes(hit, miss);
-      if (hit != 8'(hits_counted) || miss != 8'(misses_counted))
-        fail($sformatf("snapshot after a ring reset at offset %0d reads hit %0d miss %0d, expected %0d and %0d",
-                       offset, hit, miss, hits_counted, misses_counted));
+      if (snapshots_lost != lost_before) begin
+        lost++;
+        expect_zero_snapshot($sformatf("after a ring reset at offset %0d that lost the counts", offset));
+      end else begin
+        kept++;
+        if (snapshot_values[0] != 1 || snapshot_values[1] != 1)
+          fail($sformatf("snapshot after a ring reset at offset %0d reads hit %0d miss %0d, expected 1 and 1",
+                         offset, snapshot_values[0], snapshot_values[1]));
+      end
       set_enable(ENABLE_ALL);
     end
+    note($sformatf("ring resets during a snapshot transfer: %0d kept the counts, %0d lost them", kept, lost));
+    if (kept < 4 || lost < 20)
+      fail("the ring resets did not fall both before and after the snapshot writes");
 
     // Ring reset alone in each ring cycle of an ENABLE write: whether or not the write landed, the reset
     // clears it and nothing counts
@@ -2194,21 +2363,18 @@
       expect_register(REG_ENABLE, 8'h00, "after a ring reset during its write");
       miss_then_hit();
       take_snapshot();
-      snapshot_low_bytes(hit, miss);
-      if (hit != 8'(hits_counted) || miss != 8'(misses_counted))
-        fail($sformatf("after a ring reset during an ENABLE write at offset %0d, hit %0d miss %0d, expected %0d and %0d",
-                       offset, hit, miss, hits_counted, misses_counted));
+      expect_zero_snapshot($sformatf("after a ring reset during an ENABLE write at offset %0d", offset));
     end
 
     // Counting resumes once enabled again
     set_enable(ENABLE_ALL);
-    snapshot_counters(earlier);
+    take_snapshot();
     miss_then_hit();
     miss_then_hit();
     snapshot_counters(later);
-    if (later[0] - earlier[0] != 2 || later[1] - earlier[1] != 2)
+    if (later[0] != 2 || later[1] != 2)
       fail($sformatf("two misses and two hits after re-enabling counted as %0d hits and %0d misses",
-                     later[0] - earlier[0], later[1] - earlier[1]));
+                     later[0], later[1]));
 
     // RING RESET DURING AN INVALIDATION
     // The pin falls from the write's data byte to 9 ring cycles after it, with a held fetch in the
@@ -2272,7 +2438,6 @@
     logic [4:0]  enables [4];
     logic [31:0] expected [5];
     logic [31:0] values [5];
-    logic [31:0] previous;
     int          first;
     start_up(1'b0);
 
@@ -2312,21 +2477,20 @@
     expect_register(REG_ENABLE, 8'h00, "after writes addressed to other nodes");
 
     // COUNTERS AND THEIR ENABLES
-    // These enable patterns read the same whichever end of ENABLE the hit counter takes.
+    // These enable patterns read the same whichever end of ENABLE the hit counter takes. Each snapshot
+    // holds the round's events alone.
     enables[0] = 5'h1F;
     enables[1] = 5'h0A;
     enables[2] = 5'h15;
     enables[3] = 5'h00;
-    for (int counter = 0; counter < 5; counter++)
-      expected[counter] = 0;
     for (int round = 0; round < 4; round++) begin
       set_enable(enables[round]);
       known_outcomes();
-      if (enables[round][0]) expected[0] += 3;
-      if (enables[round][1]) expected[1] += 1;
-      if (enables[round][2]) expected[2] += 1;
-      if (enables[round][3]) expected[3] += 1;
-      if (enables[round][4]) expected[4] += 1;
+      expected[0] = enables[round][0] ? 3 : 0;
+      expected[1] = enables[round][1] ? 1 : 0;
+      expected[2] = enables[round][2] ? 1 : 0;
+      expected[3] = enables[round][3] ? 1 : 0;
+      expected[4] = enables[round][4] ? 1 : 0;
       snapshot_counters(values);
       for (int counter = 0; counter < 5; counter++)
         if (values[counter] != expected[counter])
@@ -2335,19 +2499,17 @@
     end
 
     // SNAPSHOTS DURING TRAFFIC
-    // Each event counts exactly once, so snapshots taken while hits flow never fall and never pass the
-    // number of hits accepted, and the last one after the traffic drains is exact.
+    // Each event counts in exactly one snapshot, so no snapshot taken while hits flow passes the number
+    // of hits accepted, and with the one after the traffic drains they add up to it.
     set_enable(ENABLE_ALL);
     pool_clear();
     pool_add(fresh_key(5), 3'd7);
     pool_add(fresh_key(6), 3'd4);
     warm_pool();
-    expected[1] += 2;
     snapshot_counters(values);
-    if (values[0] != expected[0] || values[1] != expected[1])
-      fail($sformatf("HIT %0d and MISS %0d before the traffic, expected %0d and %0d", values[0], values[1],
-                     expected[0], expected[1]));
-    previous = values[0];
+    if (values[0] != 0 || values[1] != 2)
+      fail($sformatf("HIT %0d and MISS %0d before the traffic, expected 0 and 2", values[0], values[1]));
+    restart_counts();
     first = accepted_count;
     fork
       for (int index = 0; index < 400; index++) begin
@@ -2357,25 +2519,36 @@
     join_none
     for (int index = 0; index < 4; index++) begin
       take_snapshot();
-      read_counter(REG_HIT, values[0]);
-      if (values[0] < previous || values[0] > expected[0] + 32'(accepted_count - first))
-        fail($sformatf("HIT snapshot %0d during traffic after %0d, with %0d hits accepted", values[0], previous,
+      if (snapshot_sums[0] > 32'(accepted_count - first))
+        fail($sformatf("HIT snapshots add up to %0d during traffic, with %0d hits accepted", snapshot_sums[0],
                        accepted_count - first));
-      previous = values[0];
     end
     wait (accepted_count - first == 400);
-    wait_idle();
-    expected[0] += 400;
+    check_counters("after snapshots during traffic");
 
-    // Two snapshot requests back to back, the second possibly ignored
+    // Two snapshot requests back to back. The second is ignored while the first is in progress, and
+    // otherwise takes a snapshot of its own, whose copy of zeros replaces the first.
+    known_outcomes();
+    expected[0] = 3;
+    for (int counter = 1; counter < 5; counter++)
+      expected[counter] = 1;
     ring_send(8'h00, {3'b100, REG_SNAPSHOT}, 8'h01);
     ring_transfer(8'h00, {3'b100, REG_SNAPSHOT}, 8'h01, result);
     wait_snapshot_status();
     read_counters(values);
-    for (int counter = 0; counter < 5; counter++)
-      if (values[counter] != expected[counter])
-        fail($sformatf("counter %h reads %0d after the traffic, expected %0d", REG_HIT + 5'(4 * counter),
-                       values[counter], expected[counter]));
+    if (values[0] == 0 && values[1] == 0 && values[2] == 0 && values[3] == 0 && values[4] == 0) begin
+      snapshot_level = !snapshot_level;
+      note("the second of two snapshot writes back to back took a snapshot");
+    end else begin
+      for (int counter = 0; counter < 5; counter++)
+        if (values[counter] != expected[counter])
+          fail($sformatf("counter %h reads %0d after two snapshot writes back to back, expected %0d or 0",
+                         REG_HIT + 5'(4 * counter), values[counter], expected[counter]));
+      note("the second of two snapshot writes back to back was ignored");
+    end
+    snapshot_unknown = 1'b0;
+    expected = values;
+    restart_counts();
 
     // INVALIDATE AND THE OTHER REGISTERS
     // An invalidation of an idle store reads 0 after its write and 1 once complete, and leaves ENABLE,
@@ -2399,6 +2572,147 @@
     end
   endtask
 
+  // SNAPSHOTS
+  localparam int STREAM_HITS = 4000;
+  localparam int STREAM_MARGIN = 8;         // clk edges from an acceptance to its lookup, at most
+
+  // Counts of known_outcomes() for the counters that a pattern enables
+  function automatic void outcome_counts(input logic [4:0] enable, input int rounds, output logic [31:0] counts [5]);
+    counts[0] = enable[0] ? 32'(3 * rounds) : 0;
+    for (int counter = 1; counter < 5; counter++)
+      counts[counter] = enable[counter] ? 32'(rounds) : 0;
+  endfunction
+
+  task automatic test_snapshot();
+    logic [4:0]  patterns [4];
+    logic [31:0] expected [5];
+    logic [31:0] earlier [5];
+    longint      write_cycles [$];
+    logic [31:0] stream_hits [$];
+    longint      edges;
+    int          checked;
+    int          first_seen;
+    int          later_seen;
+    start_up(1'b0);
+    l1_timing(4, 4, 1'b0);
+
+    // DISABLED COUNTERS
+    // With ENABLE at 0 every kind of event happens while snapshots run, and each reads 0 in every counter
+    start_snapshots();
+    repeat (4)
+      known_outcomes();
+    stop_snapshots();
+    foreach (snapshot_sums[counter])
+      if (snapshot_sums[counter] != 0)
+        fail($sformatf("counter %h read %0d in snapshots with ENABLE at 0", REG_HIT + 5'(4 * counter),
+                       snapshot_sums[counter]));
+
+    // IDLE COUNTERS
+    // A counter that counts nothing reads 0 in every snapshot after the one that holds its events, whether
+    // its value at the capture was odd or even. One or two rounds of known outcomes give odd or even counts,
+    // and an enabled counter with no events stays at 0.
+    patterns[0] = 5'h1F;
+    patterns[1] = 5'h0A;
+    patterns[2] = 5'h15;
+    patterns[3] = 5'h10;
+    for (int pattern = 0; pattern < 4; pattern++)
+      for (int rounds = 1; rounds <= 2; rounds++) begin
+        set_enable(patterns[pattern]);
+        repeat (rounds)
+          known_outcomes();
+        outcome_counts(patterns[pattern], rounds, expected);
+        take_snapshot();
+        expect_snapshot(expected, $sformatf("after %0d rounds with ENABLE %h", rounds, patterns[pattern]));
+        repeat (3) begin
+          take_snapshot();
+          expect_zero_snapshot($sformatf("of idle counters after ENABLE %h", patterns[pattern]));
+        end
+      end
+
+    // RANDOM TRAFFIC WITH SNAPSHOTS
+    set_enable(ENABLE_ALL);
+    take_snapshot();
+    restart_counts();
+    random_traffic(1'b1);
+    check_counters("after random traffic with snapshots at random times");
+
+    // ONE EVENT AROUND A CAPTURE
+    // A hit and a dropped response come in one cycle, swept from before the write's data byte to after
+    // the capture. Each counts exactly once, in the snapshot of the write up to some offset and in the
+    // next one from there on.
+    l1_timing(4, 4, 1'b1);
+    pool_clear();
+    pool_add(fresh_key(3), 3'd7);
+    warm_pool();
+    take_snapshot();
+    first_seen = 0;
+    later_seen = 0;
+    for (int offset = 0; offset < 28; offset++) begin
+      ring_send(8'h00, {3'b100, REG_SNAPSHOT}, 8'h01);
+      ticks(offset);
+      send(pool_window(), OUTCOME_HIT);
+      inject_response(6'(random_below(64)), blocks[random_below(CASES)]);
+      finish_snapshot();
+      earlier = snapshot_values;
+      wait_idle();
+      take_snapshot();
+      for (int counter = 0; counter < 5; counter++)
+        if (earlier[counter] + snapshot_values[counter] != ((counter == 0 || counter == 4) ? 1 : 0)
+            || snapshot_values[counter] > 1)
+          fail($sformatf("counter %h read %0d and %0d in the snapshots around one event at offset %0d",
+                         REG_HIT + 5'(4 * counter), earlier[counter], snapshot_values[counter], offset));
+      if (earlier[0] == 0) begin
+        later_seen++;
+      end else begin
+        if (later_seen > 0)
+          fail($sformatf("a hit at offset %0d counted in the snapshot of its write after an earlier one did not",
+                         offset));
+        first_seen++;
+      end
+    end
+    note($sformatf("one hit around a capture: %0d offsets in the first snapshot, %0d in the next", first_seen,
+                   later_seen));
+    if (first_seen == 0 || later_seen == 0)
+      fail("the sweep of one event never crossed the capture");
+
+    // FULL-RATE HITS
+    // Conflict-free hits accepted in every cycle count one event in every clk cycle, so every capture
+    // cycle and every clear cycle holds one. Snapshots are requested back to back, and they add up to the
+    // hits. A snapshot whose write and its predecessor's both fall inside the stream holds one hit for each
+    // clk edge between the two data bytes, one more or less where a synchronizer's first stage goes
+    // metastable.
+    l1_timing(4, 4, 1'b1);
+    pool_clear();
+    for (int set = 0; set < 8; set++)
+      for (int way = 0; way < 4; way++)
+        pool_add(key_of(set, 5000 + 4 * set + way), 3'(random_below(FOOTPRINTS)));
+    warm_pool();
+    check_counters("before the full-rate hits");
+    for (int index = 0; index < STREAM_HITS; index++)
+      send(pool_window(), OUTCOME_HIT);
+    while (request_queue.size() != 0) begin
+      take_snapshot();
+      write_cycles.push_back(snapshot_write_cycles[$]);
+      stream_hits.push_back(snapshot_values[0]);
+    end
+    wait_idle();
+    checked = 0;
+    for (int index = 1; index < write_cycles.size(); index++)
+      if (write_cycles[index - 1] >= accept_run_start + STREAM_MARGIN
+          && write_cycles[index] + STREAM_MARGIN <= last_accept_cycle) begin
+        edges = write_cycles[index] - write_cycles[index - 1];
+        checked++;
+        if (longint'(stream_hits[index]) > edges + 1 || longint'(stream_hits[index]) < edges - 1)
+          fail($sformatf("a snapshot in a full-rate hit stream holds %0d hits, %0d clk edges after the last",
+                         stream_hits[index], edges));
+      end
+    note($sformatf("%0d snapshots in a stream of %0d full-rate hits, %0d checked against their clk edges",
+                   write_cycles.size(), STREAM_HITS, checked));
+    if (checked < 3)
+      fail("too few snapshots fell inside the full-rate hit stream");
+    check_counters("after full-rate hits with snapshots back to back");
+  endtask
+
   // PROTOCOL SCENARIOS
   // Ways, readers and the store's passes are not visible at the ports. The L1 is held by the model, and
   // replays are held by output-queue credits: six hits taken with tex_ready low fill the 6-entry queue, so
@@ -2421,10 +2735,6 @@
   task automatic test_protocol();
     logic [31:0] keys [6];
     logic [31:0] spare;
-    logic [7:0]  hit;
-    logic [7:0]  merge;
-    logic [7:0]  hit_before;
-    logic [7:0]  merge_before;
     int          accepted_before;
     int          set;
     int          fetches_before;
@@ -2443,8 +2753,6 @@
     hit_seen = 1'b0;
     merge_seen = 1'b0;
     take_snapshot();
-    ring_read(REG_HIT, hit_before);
-    ring_read(REG_MERGE, merge_before);
     for (int offset = 0; offset < 40; offset++) begin
       keys[0] = fresh_key(offset % 15);
       fetches_before = total_fetches;
@@ -2455,19 +2763,15 @@
       send(window_request(keys[0], 3'd7), OUTCOME_HIT_OR_MERGE);
       wait_idle();
       take_snapshot();
-      ring_read(REG_HIT, hit);
-      ring_read(REG_MERGE, merge);
-      if (8'(hit - hit_before) + 8'(merge - merge_before) != 8'd1)
+      if (snapshot_values[0] + snapshot_values[2] != 1)
         fail($sformatf("second request at offset %0d counted as %0d hits and %0d merges", offset,
-                       8'(hit - hit_before), 8'(merge - merge_before)));
-      if (hit != hit_before)
+                       snapshot_values[0], snapshot_values[2]));
+      if (snapshot_values[0] != 0)
         hit_seen = 1'b1;
       else if (hit_seen)
         fail($sformatf("second request at offset %0d merged after an earlier offset hit", offset));
       else
         merge_seen = 1'b1;
-      hit_before = hit;
-      merge_before = merge;
     end
     if (!hit_seen || !merge_seen)
       fail("the sweep never crossed the fill-done of its block");
@@ -2657,9 +2961,9 @@
     expect_fetches(keys[0], 2, "first request after an invalidation");
     snapshot_counters(later_counts);
     for (int counter = 0; counter < 5; counter++)
-      if (later_counts[counter] - earlier_counts[counter] != (counter == 1 ? 1 : 0))
-        fail($sformatf("counter %h moved by %0d across an idle invalidation and one miss", REG_HIT + 5'(4 * counter),
-                       later_counts[counter] - earlier_counts[counter]));
+      if (later_counts[counter] != (counter == 1 ? 1 : 0))
+        fail($sformatf("counter %h counted %0d across an idle invalidation and one miss", REG_HIT + 5'(4 * counter),
+                       later_counts[counter]));
 
     // PENDING FILL WITH MERGED REQUESTS
     // A miss and a merge wait on a held fetch, and more requests to the block are offered at full rate
@@ -2746,12 +3050,11 @@
     invalidate();
     ring_read(REG_INVALIDATE, status);
     invalidate(1'b0);
-    take_snapshot();
-    read_counters(later_counts);
+    snapshot_counters(later_counts);
     for (int counter = 0; counter < 5; counter++)
-      if (later_counts[counter] != earlier_counts[counter])
-        fail($sformatf("counter %h moved from %0d to %0d in a snapshot during an invalidation",
-                       REG_HIT + 5'(4 * counter), earlier_counts[counter], later_counts[counter]));
+      if (later_counts[counter] != 0)
+        fail($sformatf("counter %h counted %0d between two snapshots around an invalidation write",
+                       REG_HIT + 5'(4 * counter), later_counts[counter]));
     ring_read(REG_INVALIDATE, status);
     invalidate_blocked = 1'b0;
     l1_hold = 1'b0;
@@ -2803,6 +3106,7 @@
       "reset_core": test_reset_core();
       "reset_ring": test_reset_ring();
       "ring": test_ring();
+      "snapshot": test_snapshot();
       "protocol": test_protocol();
       default: fail($sformatf("no test named %s", test_name));
     endcase
