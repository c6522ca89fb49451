diff -ruN a/tb/pld_tb_pkg.sv b/tb/pld_tb_pkg.sv
--- a/tb/pld_tb_pkg.sv	2026-12-27 08:00:15.441604848 +0000
+++ b/tb/pld_tb_pkg.sv	2026-12-27 08:00:15.448660666 +0000
@@ -31,6 +31,9 @@
   localparam int READY_AFTER_RESET = 64;
   localparam int REQUEST_SEEN = 2;        // clk edges from the pm_clk edge that samples pm_req to the one that sees it
   localparam int SKIP_BOUND = 18;
+  localparam int PAYLOAD_BOUND = 2;       // cycles from max(h, e) to fill_tready = 1 for a data payload
+  localparam int TRAFFIC_BEFORE = 40;     // cycles of back-to-back queries before a data header
+  localparam int TRAFFIC_AFTER = 240;     // and after it
   localparam int ALIVE_TO_READY = 28;     // clk edges from the pm_clk edge that ends a pm_clk reset to qry_ready
   localparam int RATE_LIMIT = 7200;
   localparam int IDLE_WINDOW = 2400;
@@ -317,6 +320,8 @@
 
   // FILL PACKETS
 
+  typedef class expect_item;
+
   class fill_packet;
     bit [255:0] beat[$];
     int kind;
@@ -328,6 +333,12 @@
     longint not_before;
     longint header_cycle = -1;
     longint done_cycle = -1;
+    expect_item held[$];                // queries that its payload waits for
+    bit lane_query;                     // a query to its lane was accepted at the header edge
+    longint release_cycle = -1;         // max(h, e)
+    longint ready_cycle = -1;           // first cycle after the header with fill_tready = 1
+    int payload_wait = -1;
+    bit late;
   endclass
 
   function automatic bit [255:0] data_header(int lane, int half, int region);
@@ -750,6 +761,8 @@
           h.hold_ids = h.busy_ids;
           if (last)
             h.written[fill_region] = 1;
+          else
+            start_payload_wait(packet, h, edge_cycle);
         end
       end else if (fill_kind == PKT_DATA) begin
         half_model h = half_state[fill_lane][fill_half];
@@ -899,6 +912,100 @@
       end
     endfunction
 
+    // PAYLOAD WAITS
+    // A data header with payload accepted at edge h waits for the DECODE and
+    // SKIP queries that matched its half at edge h or earlier and had no end
+    // beat before cycle h. With e the cycle of the last of those end beats, or
+    // h when there is none, fill_tready is 1 in cycle max(h, e) + 2 at the
+    // latest, and in cycle e + 2 exactly when there is one. With none it is 1
+    // in cycle h + 1, or h + 2 when a query to the lane was accepted at edge h.
+
+    fill_packet wait_now;
+    int payload_headers = 0;
+    int payload_waits_measured = 0;
+    int payload_waits_late = 0;
+    int worst_payload_wait = -1;
+    bit exact_waits = 0;                // no other condition of the flow control can hold
+
+    function string packet_name(fill_packet packet);
+      return $sformatf("data payload for lane %0d half %0d region %0d, header accepted at edge %0d", packet.lane,
+                       packet.half, packet.region, packet.header_cycle);
+    endfunction
+
+    function void start_payload_wait(fill_packet packet, half_model h, longint edge_cycle);
+      packet.held.delete();
+      foreach (h.busy_ids[k])
+        if (by_id.exists(h.busy_ids[k]))
+          packet.held.push_back(by_id[h.busy_ids[k]]);
+      packet.lane_query = 0;
+      foreach (board[packet.lane][k])
+        if (board[packet.lane][k].accept_cycle == edge_cycle)
+          packet.lane_query = 1;
+      packet.release_cycle = -1;
+      packet.ready_cycle = -1;
+      packet.payload_wait = -1;
+      packet.late = 0;
+      wait_now = packet;
+      payload_headers++;
+    endfunction
+
+    // Runs after the end beats of the cycle have closed their queries.
+    function void check_payload_wait();
+      fill_packet packet = wait_now;
+      longint expected;
+      if (packet == null)
+        return;
+      if (packet.ready_cycle < 0 && cyc > packet.header_cycle && bus.fill_tready === 1'b1) begin
+        packet.ready_cycle = cyc;
+        foreach (packet.held[k])
+          if (!packet.held[k].closed) begin
+            fail($sformatf("%s: fill_tready rose in cycle %0d before the end beat of %s", packet_name(packet), cyc,
+                           item_name(packet.held[k])));
+            wait_now = null;
+            return;
+          end
+      end
+
+      // last end beat of the queries it waits for
+      if (packet.release_cycle < 0) begin
+        longint last_end = packet.header_cycle;
+        foreach (packet.held[k]) begin
+          if (!packet.held[k].closed)
+            return;
+          if (packet.held[k].end_cycle > last_end)
+            last_end = packet.held[k].end_cycle;
+        end
+        packet.release_cycle = last_end;
+      end
+
+      if (packet.ready_cycle < 0) begin
+        if (cyc >= packet.release_cycle + PAYLOAD_BOUND && !packet.late) begin
+          packet.late = 1;
+          payload_waits_late++;
+          fail($sformatf("%s: fill_tready still 0 in cycle %0d, %0d cycles after max(h, e) = %0d, bound %0d",
+                         packet_name(packet), cyc, cyc - packet.release_cycle, packet.release_cycle, PAYLOAD_BOUND));
+        end
+        return;
+      end
+
+      // measured
+      packet.payload_wait = packet.ready_cycle - packet.release_cycle;
+      payload_waits_measured++;
+      if (packet.payload_wait > worst_payload_wait)
+        worst_payload_wait = packet.payload_wait;
+      if (packet.held.size() > 0)
+        expected = packet.release_cycle + 2;
+      else
+        expected = packet.header_cycle + (packet.lane_query ? 2 : 1);
+      if (packet.ready_cycle < expected)
+        fail($sformatf("%s: fill_tready rose in cycle %0d, before cycle %0d", packet_name(packet), packet.ready_cycle,
+                       expected));
+      else if (exact_waits && !packet.late && packet.ready_cycle != expected)
+        fail($sformatf("%s: fill_tready rose in cycle %0d, not in cycle %0d", packet_name(packet), packet.ready_cycle,
+                       expected));
+      wait_now = null;
+    endfunction
+
     // MACRO ENABLES
 
     function string macro_name(int index);
@@ -1209,7 +1316,8 @@
     endfunction
 
     // Open queries, busy halves and the fill port register in this cycle, as
-    // the ready registers read them.
+    // the ready registers read them. A STOP, or a query that matches no half,
+    // keeps neither half busy.
     function void port_snapshot();
       foreach (open_now[k]) begin
         open_now[k] = board[k].size();
@@ -1220,8 +1328,8 @@
       foreach (board[k])
         for (int i = 0; i < board[k].size(); i++) begin
           expect_item item = board[k][i];
-          if (item.accept_cycle <= cyc - 1)
-            busy_now[2 * k + (item.half > 0 ? 1 : 0)] = 1;
+          if (item.accept_cycle <= cyc - 1 && item.half >= 0)
+            busy_now[2 * k + item.half] = 1;
           if (item.accept_cycle == cyc)
             lane_port_now[k] = 1;
         end
@@ -1270,14 +1378,23 @@
     endfunction
 
     // Until a core reset acts, the ports follow beats that the bench has
-    // already given up, so those cycles are left out.
+    // already given up, so those cycles are left out. A fill_tready that
+    // differs is reported in the first cycle of each stretch only, so that a
+    // payload held too long leaves the run going until its wait is measured.
+    bit fill_ready_differs = 0;
+
     function void check_port_model();
       if (!expect_valid || (cyc > reset_assert_cycle && cyc < reset_assert_cycle + RESET_ACT))
         return;
       if (bus.qry_ready !== qry_ready_next)
         fail($sformatf("qry_ready %b, expected %b (engine %s)", bus.qry_ready, qry_ready_next, seq_name()));
-      if (bus.fill_tready !== fill_ready_next)
-        fail($sformatf("fill_tready %b, expected %b (engine %s)", bus.fill_tready, fill_ready_next, seq_name()));
+      if (bus.fill_tready !== fill_ready_next) begin
+        if (!fill_ready_differs)
+          fail($sformatf("fill_tready %b, expected %b (engine %s), reported once until they agree", bus.fill_tready,
+                         fill_ready_next, seq_name()));
+        fill_ready_differs = 1;
+      end else
+        fill_ready_differs = 0;
     endfunction
 
     // DRIVERS
@@ -1363,6 +1480,7 @@
     endfunction
 
     function void fill_abort();
+      wait_now = null;
       fill_now = null;
       fill_presented = 0;
       fill_mid_packet = 0;
@@ -1404,6 +1522,7 @@
       if (checking) begin
         check_ports();
         check_port_model();
+        check_payload_wait();
       end
       apply_updates(cyc + 1);
       next_is_header = !fill_mid_packet;
@@ -3616,6 +3735,198 @@
       traffic_check(300);
     endtask
 
+    // RUN: FILL PROGRESS
+
+    posting_list progress_list[8][2];
+
+    // The handle tests stand alone, as in quiet().
+    function void take_last(int lane, ref expect_item taken[$]);
+      if (last_item[lane] == null)
+        return;
+      if (taken.size() > 0)
+        if (taken[$] == last_item[lane])
+          return;
+      taken.push_back(last_item[lane]);
+    endfunction
+
+    // Keeps qry_valid at 1 with queries to one lane, from before the header
+    // of the packet until TRAFFIC_AFTER cycles after it: STOP, or DECODE and
+    // SKIP of the list. The queries accepted are returned in order.
+    task lane_traffic(int lane, posting_list list, fill_packet packet, ref expect_item taken[$]);
+      int waited = 0;
+      taken.delete();
+      while (packet.header_cycle < 0 || cyc < packet.header_cycle + TRAFFIC_AFTER) begin
+        while (query_queue.size() < 4) begin
+          int op = rng_below(2);
+          if (list == null)
+            query(OP_STOP + op, lane, rng32(), rng32());
+          else
+            query(op, lane, list.tag, op == OP_DECODE ? rng_below(list.count) : list.doc[rng_below(list.count)]);
+        end
+        @(tick_done);
+        take_last(lane, taken);
+        if (bus.qry_valid !== 1'b1)
+          bench_error("qry_valid fell inside the back-to-back traffic");
+        if (++waited > 4 * TRAFFIC_AFTER) begin
+          fail("timeout: the data header under query traffic was not accepted");
+          finish_run();
+        end
+      end
+      while (query_queue.size() > 0 || query_presented) begin
+        @(tick_done);
+        take_last(lane, taken);
+      end
+    endtask
+
+    // A new list for the half, its header TRAFFIC_BEFORE cycles from now;
+    // the high packet is returned.
+    function fill_packet progress_refill(int lane, int half, ref fill_packet low);
+      posting_list fresh = new_list(900 + rng_below(300), 4 + rng_below(3), rng32() >> 2, 24);
+      fill_packet high = data_packet(fresh, lane, half, 0, 0, cyc + TRAFFIC_BEFORE);
+      low = data_packet(fresh, lane, half, 1);
+      fill_queue.push_back(high);
+      fill_queue.push_back(low);
+      fill_queue.push_back(record_packet(list_record(fresh, lane, half)));
+      progress_list[lane][half] = fresh;
+      return high;
+    endfunction
+
+    // The new list decodes and skips once its record is in.
+    task progress_check(int lane, int half);
+      posting_list list = progress_list[lane][half];
+      query(OP_DECODE, lane, list.tag, list.count - 1 - rng_below(40));
+      settle();
+      if (last_item[lane].half != half || last_item[lane].pos == 0)
+        fail($sformatf("lane %0d half %0d: the new list did not serve its DECODE", lane, half));
+      query(OP_SKIP, lane, list.tag, list.doc[list.count / 2]);
+      settle();
+      if (last_item[lane].half != half || last_item[lane].pos == 0)
+        fail($sformatf("lane %0d half %0d: the new list did not serve its SKIP", lane, half));
+    endtask
+
+    // STOP queries back to back across the header of a data packet.
+    task stop_traffic(int lane, int half);
+      fill_packet low;
+      fill_packet high = progress_refill(lane, half, low);
+      expect_item taken[$];
+      lane_traffic(lane, null, high, taken);
+      settle();
+      $display("fill_progress: STOP traffic on lane %0d half %0d, %0d queries from edge %0d to %0d, header at %0d: payload waits %0d and %0d",
+               lane, half, taken.size(), taken[0].accept_cycle, taken[$].accept_cycle, high.header_cycle, high.payload_wait,
+               low.payload_wait);
+      if (taken[0].accept_cycle >= high.header_cycle || taken[$].accept_cycle < high.header_cycle + TRAFFIC_AFTER)
+        bench_error("the STOP traffic did not span the header");
+      progress_check(lane, half);
+    endtask
+
+    // DECODE and SKIP of the resident list back to back across the header of
+    // a new list for its half. Queries up to the header edge stream and each
+    // replaces the one before; later ones find no half.
+    task polled_refill(int lane, int half);
+      posting_list old_list = progress_list[lane][half];
+      longint replaced_before = replaced_seen;
+      fill_packet low;
+      fill_packet high = progress_refill(lane, half, low);
+      expect_item taken[$];
+      int matched = 0;
+      int not_resident = 0;
+      lane_traffic(lane, old_list, high, taken);
+      settle();
+
+      // matched up to the header, NOT_RESIDENT after it
+      foreach (taken[k])
+        if (taken[k].accept_cycle <= high.header_cycle) begin
+          if (taken[k].half == half)
+            matched++;
+        end else if (taken[k].status == ST_NOT_RESIDENT)
+          not_resident++;
+      $display("fill_progress: polling on lane %0d half %0d, header at %0d: %0d queries matched up to it, %0d NOT_RESIDENT after it, %0d replaced; payload waits %0d and %0d",
+               lane, half, high.header_cycle, matched, not_resident, replaced_seen - replaced_before, high.payload_wait,
+               low.payload_wait);
+      if (matched < TRAFFIC_BEFORE / 2 || not_resident < TRAFFIC_AFTER / 2 || replaced_seen - replaced_before < TRAFFIC_BEFORE / 2)
+        fail($sformatf("lane %0d half %0d: the polling did not span the header", lane, half));
+      if (high.held.size() == 0)
+        fail($sformatf("lane %0d half %0d: the payload under polling waited for no query", lane, half));
+      progress_check(lane, half);
+    endtask
+
+    // A long DECODE accepted at the header edge, which nothing replaces: the
+    // payload waits for its end beat.
+    task decode_at_header(int lane, int half);
+      for (int attempt = 0; attempt < 3; attempt++) begin
+        posting_list old_list = progress_list[lane][half];
+        longint start = cyc + 12;
+        fill_packet low;
+        fill_packet high;
+        expect_item item;
+        query(OP_DECODE, lane, old_list.tag, rng_below(20), start);
+        high = progress_refill(lane, half, low);
+        high.not_before = start;
+        wait_accepted();
+        item = last_item[lane];
+        wait_packet(high);
+        settle();
+        $display("fill_progress: DECODE on lane %0d half %0d accepted at edge %0d, header at %0d, end beat at %0d after %0d postings: payload wait %0d",
+                 lane, half, item.accept_cycle, high.header_cycle, item.end_cycle, item.pos, high.payload_wait);
+        progress_check(lane, half);
+        if (item.accept_cycle == high.header_cycle) begin
+          if (high.held.size() != 1 || item.status != ST_ENDED || item.end_cycle < item.accept_cycle + TRAFFIC_AFTER ||
+              high.release_cycle != item.end_cycle)
+            fail($sformatf("lane %0d half %0d: the payload did not wait for the DECODE at its header edge", lane, half));
+          return;
+        end
+      end
+      fail("the DECODE at the header edge was never reached");
+    endtask
+
+    // No query in flight: the payload goes in the cycle after the header.
+    task quiet_refill(int lane, int half);
+      fill_packet low;
+      fill_packet high = progress_refill(lane, half, low);
+      settle();
+      $display("fill_progress: no query on lane %0d half %0d: payload waits %0d and %0d", lane, half, high.payload_wait,
+               low.payload_wait);
+      if (high.payload_wait != 1 || low.payload_wait != 1)
+        fail($sformatf("lane %0d half %0d: a payload with no query in flight waited", lane, half));
+      progress_check(lane, half);
+    endtask
+
+    task run_fill_progress();
+      int lanes[4] = '{2, 3, 5, 6};
+      start_engine();
+      exact_waits = 1;
+
+      // resident lists
+      foreach (lanes[j])
+        for (int half = 0; half < 2; half++) begin
+          progress_list[lanes[j]][half] = new_list(900 + rng_below(300), 4 + rng_below(3), rng32() >> 2, 24);
+          void'(send_list(progress_list[lanes[j]][half], lanes[j], half));
+        end
+      settle();
+
+      // STOP traffic on half 0, on a second lane, and on half 1
+      stop_traffic(2, 0);
+      stop_traffic(5, 0);
+      stop_traffic(2, 1);
+
+      // polling across a refill
+      polled_refill(2, 0);
+      polled_refill(6, 1);
+
+      // quiet lane, and a DECODE at the header edge
+      quiet_refill(3, 0);
+      decode_at_header(3, 0);
+      decode_at_header(6, 1);
+
+      // figure
+      if (payload_waits_measured != payload_headers)
+        fail($sformatf("%0d of %0d data payloads have no measured wait", payload_headers - payload_waits_measured,
+                       payload_headers));
+      $display("fill_progress: %0d data payloads, the longest wait %0d cycles after max(h, e)", payload_waits_measured,
+               worst_payload_wait);
+      $display("FIGURE payload_wait_cycles %0d", worst_payload_wait);
+    endtask
+
     // RUN SELECTION
 
     task run();
@@ -3652,6 +3963,7 @@
         "idle": run_idle();
         "resets": run_resets();
         "reset_min": run_reset_min();
+        "fill_progress": run_fill_progress();
         default: begin
           fail($sformatf("unknown test '%s'", test_name));
           finish_run();
@@ -3663,6 +3975,11 @@
         if (board[k].size() > 0)
           fail($sformatf("lane %0d still has open queries", k));
       $display("%s: %0d cycles, %0d queries, %0d postings", test_name, cyc, queries_accepted, postings_seen);
+
+      // The simulator may stop at the first $error, so it comes last.
+      if (payload_waits_late > 0)
+        $error("%0d data payloads waited more than %0d cycles past their header or the last end beat they wait for; longest wait %0d cycles",
+               payload_waits_late, PAYLOAD_BOUND, worst_payload_wait);
       finish_run();
     endtask
 
