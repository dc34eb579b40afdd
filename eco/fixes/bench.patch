diff -ruN a/tb/tsf_lookup.sv b/tb/tsf_lookup.sv
--- a/tb/tsf_lookup.sv	2026-12-24 04:20:37.436998283 +0000
+++ b/tb/tsf_lookup.sv	2026-12-24 05:46:24.217283949 +0000
@@ -19,6 +19,7 @@
   bit          tracker_unsure;
 
   // snoop result
+  longint      launch;
   bit          processed;
   bit          hit;
   bit [7:0]    sharers;
@@ -44,6 +45,7 @@
     retry_seen = 0;
     tracker_retry = 0;
     tracker_unsure = 0;
+    launch = -1;
     processed = 0;
     hit = 0;
     sharers = '0;
diff -ruN a/tb/tsf_ref_model.sv b/tb/tsf_ref_model.sv
--- a/tb/tsf_ref_model.sv	2026-12-24 04:20:37.436451968 +0000
+++ b/tb/tsf_ref_model.sv	2026-12-24 05:46:24.217531764 +0000
@@ -65,6 +65,7 @@
   tsf_lookup trk_fills [$];
   longint    fall_edge [CORES];
   tsf_lookup bank_snoops [$];
+  longint    last_launch = -1;
   tsf_lookup bank_fills [$];
   tsf_lookup cpl_q [$];
 
@@ -298,6 +299,7 @@
     trk_fills.delete();
     bank_snoops.delete();
     bank_fills.delete();
+    last_launch = -1;
     cpl_q.delete();
     foreach (live[i]) live[i].dead = 1;
     live.delete();
@@ -411,7 +413,27 @@
   endfunction
 
   // Tracker and bank effects up to the cycle now: the tracker is complete two cycles back, a CACHE
-  // commit is known from its response, and a snoop lookup falls between the commits of its cycles 3 and 4.
+  // commit is known from its response, and a snoop lookup falls between the commits of the cycles 2 and 3
+  // after its launch. Snoops launch one a cycle in acceptance order, each in its cycle 1 at the earliest.
+  // A CACHE that launches into the bank of the snoop due in that cycle holds the bank's turn, so the
+  // snoop launches one cycle later. A snoop that waits for a write-queue credit is not modelled.
+  // Find the launch of the oldest snoop once every CACHE that could launch in its due cycle has
+  // answered. Return 0 while that is not yet known.
+  function bit snoop_launch(tsf_lookup snoop, longint cycle);
+    longint due;
+    due = snoop.edge_at + 1;
+    if (last_launch + 1 > due)
+      due = last_launch + 1;
+    if (due + 5 > cycle)
+      return 0;
+    snoop.launch = due;
+    foreach (bank_fills[i])
+      if (bank_fills[i].commit == due + 3 && bank_fills[i].line[1:0] == snoop.line[1:0])
+        snoop.launch = due + 1;
+    last_launch = snoop.launch;
+    return 1;
+  endfunction
+
   function void advance(longint cycle);
     tsf_lookup snoop;
     tsf_lookup fill;
@@ -426,7 +448,11 @@
       snoop = bank_snoops.size() != 0 ? bank_snoops[0] : null;
       fill = bank_fills.size() != 0 ? bank_fills[0] : null;
       if (snoop != null)
-        if (snoop.edge_at + 5 > cycle)
+        if (snoop.launch < 0)
+          if (!snoop_launch(snoop, cycle))
+            snoop = null;
+      if (snoop != null)
+        if (snoop.launch + 4 > cycle)
           snoop = null;
       if (fill != null)
         if (fill.commit > trk_cycle)
@@ -437,7 +463,7 @@
       if (fill != null) begin
         if (snoop == null)
           fill_first = 1;
-        else if (fill.commit <= snoop.edge_at + 3)
+        else if (fill.commit <= snoop.launch + 2)
           fill_first = 1;
       end
       if (fill_first) begin
@@ -564,8 +590,8 @@
     longint   cycle4;
     bank = snoop.line[1:0];
     set = snoop.line[9:2];
-    cycle4 = snoop.edge_at + 4;
-    errors_found = parity_scan(bank, set, snoop.edge_at + 2);
+    cycle4 = snoop.launch + 3;
+    errors_found = parity_scan(bank, set, snoop.launch + 1);
     hit_way = -1;
     for (int w = 0; w < WAYS; w++)
       if (valid[bank][set][w] && tag[bank][set][w] == snoop.line[33:10])
@@ -583,7 +609,7 @@
       clear[hit_way] = 1;
     if (clear != 0)
       push(bank, set, clear, 0, '0, '0, cycle4);
-    log_lookup(bank, snoop.edge_at + 2);
+    log_lookup(bank, snoop.launch + 1);
     if (errors_found != 0) begin
       cnt_parity++;
       start_flush(cycle4, 2);
@@ -969,14 +995,14 @@
       same_line = victims[head.line];
     foreach (same_line[i]) begin
       duty = same_line[i];
-      if (duty.dead || duty.start > head.edge_at + 4)
+      if (duty.dead || duty.start > lookup_cycle(head))
         continue;
       dependency(head, duty.done, duty.start, duty.last_edge, low, high, known);
     end
 
     // flush-all
     foreach (flush_begin[i]) begin
-      if (flush_begin[i] > head.edge_at + 4)
+      if (flush_begin[i] > lookup_cycle(head))
         continue;
       dependency(head, flush_end[i] >= 0, flush_begin[i], flush_end[i], low, high, known);
     end
@@ -987,19 +1013,26 @@
       high = high + HELD_SLACK;
   endfunction
 
+  // The last cycle of the snoop's lookup, cycle 4 unless the snoop waited in the port.
+  function longint lookup_cycle(tsf_lookup snoop);
+    return snoop.launch >= 0 ? snoop.launch + 3 : snoop.edge_at + 4;
+  endfunction
+
   function void dependency(tsf_lookup head, bit finished, longint begun, longint ended, inout longint low,
                            inout longint high, inout bit known);
+    longint looked;
+    looked = lookup_cycle(head);
     if (!finished) begin
-      if (begun <= head.edge_at + 3 || begun == head.edge_at + 4) begin
+      if (begun <= looked) begin
         known = 0;
         low = NEVER;
       end
       return;
     end
-    if (ended >= head.edge_at + 3) begin
+    if (ended >= looked - 1) begin
       if (ended + 1 > low) low = ended + 1;
       if (ended + 8 > high) high = ended + 8;
-    end else if (ended >= head.edge_at - 4) begin
+    end else if (ended >= looked - 8) begin
       if (ended + 8 > high) high = ended + 8;
     end
   endfunction
diff -ruN a/tb/tsf_tb.sv b/tb/tsf_tb.sv
--- a/tb/tsf_tb.sv	2026-12-24 04:20:37.436659447 +0000
+++ b/tb/tsf_tb.sv	2026-12-24 05:46:24.217639035 +0000
@@ -31,8 +31,11 @@
 
   localparam int WORKLOAD_CYCLES = 30000;
 
-  // The ID of release 1.3, as a literal rather than from the package
-  localparam logic [15:0] RELEASE_ID = 16'h75F3;
+  // The ID of release 1.4, as a literal rather than from the package
+  localparam logic [15:0] RELEASE_ID = 16'h75F4;
+
+  // snp_ready and fill_ready are low after this many edges past the first that samples mbist_mode high
+  localparam int MBIST_CLOSE_CYCLES = 2;
 
   // ports
   logic                       clk_core;
@@ -83,6 +86,7 @@
 
   // A random start can make the first clock assignment an edge, so the engines start disabled.
   bit           engine_on = 1'b0;
+  bit           outputs_known = 1'b0;
   bit           trace;
   tsf_ref_model model;
   event         cycle_done;
@@ -194,11 +198,21 @@
   // pins that fall on a rising edge
   bit           reset_on_edge;
   bit           fall_at_edge;
-  bit           fell_at_edge;
   bit           ring_on_edge;
   bit           ring_fall_at_edge;
   bit           ring_fell_at_edge;
 
+  // rising edges in a row that sampled each reset pin low
+  int           core_low_edges;
+  int           ring_low_edges;
+
+  // pins moved between two rising edges, and the check of the handshake outputs against the edges
+  bit           core_pin_moving;
+  bit           ring_pin_moving;
+  bit           edge_watch;
+  realtime      core_edge_time;
+  realtime      ring_edge_time;
+
   // first-error log
   bit [15:0]    log_now;
   int           stuck_tag;
@@ -329,14 +343,21 @@
     if (engine_on && model != null) begin
       cyc = cyc + 1;
       model.now = cyc;
-      take_edge();
-      snoop_history[int'(cyc % 1024)] = model.cnt_snoops;
-      observe();
-      model.advance(cyc);
+
+      // judge the outputs only once the first reset has acted on them
+      if (!outputs_known && core_low_edges >= 2)
+        outputs_known = 1;
+      if (outputs_known) begin
+        take_edge();
+        snoop_history[int'(cyc % 1024)] = model.cnt_snoops;
+        observe();
+        model.advance(cyc);
+      end
       stimulus();
       drive();
       #0.001;
-      sample_handshakes();
+      if (outputs_known)
+        sample_handshakes();
       if (model.errors > 60 || cyc > max_cycles) begin
         if (cyc > max_cycles)
           fail($sformatf("watchdog: run still going after %0d cycles", max_cycles));
@@ -351,6 +372,12 @@
     fill_req_t request;
     int w;
 
+    // The synchronized reset acts on the third rising edge that samples rst_core_n low, and from that edge no
+    // port takes a transfer.
+    if (core_low_edges >= 3 && (hs_snp || hs_cpl || fill_handshakes() != 0 || invalidate_handshakes() != 0))
+      model.fail_repeat("transfer in reset", $sformatf("transfer taken at edge %0d, rising edge %0d with rst_core_n low: snoop %0d, completion %0d, fill %b, invalidate %b",
+                        cyc, core_low_edges, hs_snp, hs_cpl, fill_handshakes(), invalidate_handshakes()));
+
     // snoop accepted at this edge_at
     if (hs_snp) begin
       item = new(1, lookup_id, snoop_cur.address[39:6], cyc);
@@ -435,9 +462,11 @@
     bit [INV_BITS-1:0] shown;
     int backlog;
 
-    // outputs stay quiet while the reset pin is low
-    if (!rst_core_n && (snp_ready || cpl_valid || fill_ready != 0 || fill_rsp_valid != 0 || inv_valid != 0))
-      fail("a valid or ready output of clk_core is high while rst_core_n is low");
+    // Outputs stay quiet while the reset pin is low, from the second rising edge that samples it low.
+    if (!rst_core_n && core_low_edges >= 2
+        && (snp_ready || cpl_valid || fill_ready != 0 || fill_rsp_valid != 0 || inv_valid != 0))
+      fail($sformatf("a valid or ready output of clk_core is high after rising edge %0d with rst_core_n low",
+                     core_low_edges));
 
     // ports stay closed during the sweep and flush-all and while mbist_mode is high
     if (rst_core_n && (snp_ready || (fill_ready & core_active) != 0)) begin
@@ -446,8 +475,9 @@
                        fill_ready));
       else if (init_pending && cyc < init_start + 256)
         fail($sformatf("snp_ready %0d, fill_ready %b during the init sweep", snp_ready, fill_ready));
-      if (mbist_mode && cyc > mbist_rise + 5)
-        fail("snoop or fill port ready while mbist_mode is high");
+      if (mbist_mode && cyc >= mbist_rise + MBIST_CLOSE_CYCLES)
+        fail($sformatf("snp_ready %0d, fill_ready %b in cycle %0d after the first edge that took mbist_mode high",
+                       snp_ready, fill_ready & core_active, cyc - mbist_rise));
     end
 
     // ports open after the init flush-all
@@ -499,7 +529,8 @@
     if (drain_watch && cpl_valid && drain_shown.size() == drain_taken.size() && drain_shown.size() < drain_txn.size()
         && cpl_data[11:4] == drain_txn[drain_shown.size()])
       drain_shown.push_back(cyc);
-    head = model.completion_observe(cpl_valid, cpl_data);
+    // check completions until the second edge that samples the reset pin low
+    head = core_low_edges < 2 ? model.completion_observe(cpl_valid, cpl_data) : null;
     if (head != null)
       holdings_check(head);
     backlog = model.cpl_q.size();
@@ -679,7 +710,6 @@
   endfunction
 
   function automatic void drive();
-    bit falling;
     bit rising;
     ack_item_t item;
 
@@ -688,26 +718,18 @@
       core_reset_req = 1;
       reset_at = -1;
     end
-    if (fell_at_edge) begin
-      fell_at_edge = 0;
-      core_reset_begin();
-    end
+
+    // Transfers up to the second edge that samples the pin low come before the reset, which acts on the third.
+    // A pulse seen at one edge only ends as it rises.
+    if (core_low_edges == 2 || (core_low_edges == 1 && !core_reset_req && !core_pin_moving))
+      core_reset_begin(cyc - core_low_edges + 1);
     if (core_reset_req && rst_core_n && reset_on_edge)
       fall_at_edge = 1;
-    falling = rst_core_n && core_reset_req && !fall_at_edge;
-    rising = !rst_core_n && !core_reset_req;
-    if (!fall_at_edge)
+    rising = !rst_core_n && !core_reset_req && !core_pin_moving;
+    if (!fall_at_edge && !core_pin_moving)
       rst_core_n = !core_reset_req;
-    if (falling)
-      core_reset_begin();
-    if (rising) begin
-      model.sweep(cyc + 1);
-      init_pending = 1;
-      init_start = cyc + 1;
-      init_settled = -1;
-      core_release = cyc + 1;
-      $display("cycle %0d: rst_core_n released", cyc + 1);
-    end
+    if (rising)
+      core_released(cyc + 1);
 
     // mbist_mode
     if (mbist_req && !mbist_mode) begin
@@ -803,25 +825,28 @@
   endfunction
 
   // A pin that falls on a rising edge is still sampled high there, and transfers on that edge come before the reset.
-  always @(posedge clk_core)
+  always @(posedge clk_core) begin
+    core_low_edges <= rst_core_n ? 0 : core_low_edges + 1;
     if (fall_at_edge) begin
       rst_core_n <= 1'b0;
       fall_at_edge <= 1'b0;
-      fell_at_edge <= 1'b1;
     end
+  end
 
-  always @(posedge clk_ring)
+  always @(posedge clk_ring) begin
+    ring_low_edges <= rst_ring_n ? 0 : ring_low_edges + 1;
     if (ring_fall_at_edge) begin
       rst_ring_n <= 1'b0;
       ring_fall_at_edge <= 1'b0;
       ring_fell_at_edge <= 1'b1;
     end
+  end
 
   // Transfers in flight are lost. The cores keep what they cached, and their walks keep waiting, until the
   // flush-all.
-  function automatic void core_reset_begin();
-    $display("cycle %0d: rst_core_n asserted", cyc + 1);
-    model.reset(cyc + 1);
+  function automatic void core_reset_begin(longint edge_at);
+    $display("cycle %0d: rst_core_n asserted", edge_at);
+    model.reset(edge_at);
     for (int c = 0; c < CORES; c++) begin
       inv_first[c] = -1;
       for (int w = 0; w < WALKS; w++)
@@ -833,6 +858,76 @@
     end
   endfunction
 
+  // start the sweep at the first edge that samples the pin high
+  function automatic void core_released(longint edge_at);
+    model.sweep(edge_at);
+    init_pending = 1;
+    init_start = edge_at;
+    init_settled = -1;
+    core_release = edge_at;
+    $display("cycle %0d: rst_core_n released", edge_at);
+  endfunction
+
+  // gather the fill and invalidate handshakes
+  function automatic bit [CORES-1:0] fill_handshakes();
+    for (int c = 0; c < CORES; c++)
+      fill_handshakes[c] = hs_fill[c];
+  endfunction
+
+  function automatic bit [CORES-1:0] invalidate_handshakes();
+    for (int c = 0; c < CORES; c++)
+      invalidate_handshakes[c] = hs_inv[c];
+  endfunction
+
+  // Move a reset pin at a point between two rising edges of its clock, given as a fraction of the period. The
+  // phase must not be 0.5, where the engine drives its inputs.
+  task automatic core_pin_between(bit level, real phase);
+    longint edge_at;
+    @(posedge clk_core);
+    core_pin_moving = 1;
+    #(phase * period_ns);
+    core_reset_req = !level;
+    rst_core_n = level;
+    edge_at = clk_core ? cyc + 2 : cyc + 1;
+    if (level)
+      core_released(edge_at);
+    $display("%0.3f ns: rst_core_n %s %0.2f of a period after rising edge %0d", $realtime, level ? "rises" : "falls",
+             phase, edge_at - 1);
+    core_pin_moving = 0;
+  endtask
+
+  task automatic ring_pin_between(bit level, real phase);
+    @(posedge clk_ring);
+    ring_pin_moving = 1;
+    #(phase * 10.0);
+    ring_reset_req = !level;
+    rst_ring_n = level;
+    if (level) begin
+      ring_rise = clk_ring ? ring_cyc + 1 : ring_cyc;
+      $display("ring cycle %0d: rst_ring_n released between edges", ring_rise + 1);
+    end else
+      ring_fell_at_edge = 1;
+    $display("%0.3f ns: rst_ring_n %s %0.2f of a ring period after a rising edge", $realtime, level ? "rises" : "falls",
+             phase);
+    ring_pin_moving = 0;
+  endtask
+
+  // Every ready and valid output changes only in the time step of a rising edge of its clock. While test_mode is
+  // high the ring node runs on clk_core.
+  always @(posedge clk_core) core_edge_time = $realtime;
+  always @(posedge clk_ring) ring_edge_time = $realtime;
+
+  always @(snp_ready or cpl_valid or fill_ready or fill_rsp_valid or inv_valid)
+    if (edge_watch && $realtime - core_edge_time > 0.0001)
+      model.fail_repeat("core output between edges", $sformatf("clk_core output changed at %0.3f ns, %0.3f ns after its rising edge, rst_core_n %0d: snp_ready %0d, cpl_valid %0d, fill_ready %b, fill_rsp_valid %b, inv_valid %b",
+                        $realtime, $realtime - core_edge_time, rst_core_n, snp_ready, cpl_valid, fill_ready,
+                        fill_rsp_valid, inv_valid));
+
+  always @(ring_out_valid)
+    if (edge_watch && $realtime - ring_edge_time > 0.0001 && !(test_mode && $realtime - core_edge_time <= 0.0001))
+      model.fail_repeat("ring output between edges", $sformatf("ring_out_valid changed to %0d at %0.3f ns, %0.3f ns after the rising edge of clk_ring, rst_ring_n %0d",
+                        ring_out_valid, $realtime, $realtime - ring_edge_time, rst_ring_n));
+
   // a core in reset forgets its walks, its TLB and its pending acknowledges
   function automatic void core_off(int core);
     inactive_since[core] = cyc + 1;
@@ -1060,9 +1155,11 @@
     if (ring_exp.size() != 0 && ring_exp[0].out_cycle == ring_cyc)
       expected = ring_exp.pop_front();
 
+    // Until the second edge that samples the pin low, the flit due may still leave. The fall of the pin
+    // marks every packet in the node as lost.
     if (!rst_ring_n) begin
-      if (ring_out_valid)
-        fail("ring_out_valid high while rst_ring_n is low");
+      if (ring_low_edges >= 2 && ring_out_valid)
+        fail($sformatf("ring_out_valid high after rising edge %0d with rst_ring_n low", ring_low_edges));
       return;
     end
     if (!expected.valid || expected.role == ROLE_IDLE) begin
@@ -1123,10 +1220,10 @@
 
     if (ring_reset_req && rst_ring_n && ring_on_edge && !ring_fell_at_edge)
       ring_fall_at_edge = 1;
-    falling = (rst_ring_n && ring_reset_req && !ring_fall_at_edge) || ring_fell_at_edge;
+    falling = (rst_ring_n && ring_reset_req && !ring_fall_at_edge && !ring_pin_moving) || ring_fell_at_edge;
     ring_fell_at_edge = 0;
-    rising = !rst_ring_n && !ring_reset_req;
-    if (!ring_fall_at_edge)
+    rising = !rst_ring_n && !ring_reset_req && !ring_pin_moving;
+    if (!ring_fall_at_edge && !ring_pin_moving)
       rst_ring_n = !ring_reset_req;
     if (falling) begin
       foreach (ring_exp[i])
@@ -1397,7 +1494,7 @@
     bit [15:0] value;
     reg_read(REG_ID, value);
     if (value != RELEASE_ID)
-      fail($sformatf("ID reads %h, release 1.3 has %h", value, RELEASE_ID));
+      fail($sformatf("ID reads %h, release 1.4 has %h", value, RELEASE_ID));
     reg_read(REG_CONTROL, value);
     if (value != 0)
       fail($sformatf("CONTROL reads %h with nothing pending", value));
@@ -1642,10 +1739,11 @@
       waited++;
       if (drain_taken.size() == reset_after) begin
         $display("cycle %0d: core reset after %0d of the %0d completions", cyc, reset_after, held);
+        // The outputs may still take transfers at the first two edges that sample the pin low, before the
+        // synchronized reset acts.
         core_reset_req = 1;
-        wait_cycles(1);
+        wait_cycles(3);
         taken = drain_taken.size();
-        wait_cycles(2);
         core_reset_req = 0;
         wait_cycles(1);
         wait_open(1500);
@@ -1929,8 +2027,11 @@
     end
     power_up(8'hFF);
     mbist_expect("after power-up", '0, '0, 3'b000);
-    if (!stuck)
+    if (!stuck) begin
       mbist_abort();
+      mbist_after_snoop();
+      mbist_after_eviction();
+    end
 
     // BIST runs no lookups, so the log keeps what it holds
     logged = '0;
@@ -2056,6 +2157,96 @@
                      ended + 4 - issued));
   endtask
 
+  // Raise mbist_mode in the cycle after the edge that takes the snoop or the CACHE, or offset cycles later, and
+  // wait until everything taken has been served.
+  task automatic mbist_rise_after(bit snoop, int core, int offset);
+    do
+      @(cycle_done);
+    while (!(snoop ? hs_snp : hs_fill[core]));
+    repeat (offset)
+      @(cycle_done);
+    mbist_req = 1;
+    quiesce(1000);
+  endtask
+
+  task automatic mbist_lower();
+    mbist_req = 0;
+    wait_cycles(2);
+    wait_open(1500);
+  endtask
+
+  // Raise mbist_mode and offer a snoop so that the port takes it lead edges after the first edge that samples the
+  // pin high. The ports still take transfers on that edge and the two after it.
+  task automatic mbist_rise_before(bit [33:0] line, int lead);
+    longint taken;
+    mbist_req = 1;
+    repeat (lead)
+      @(cycle_done);
+    push_snoop(line);
+    wait_snoops_taken(6);
+    taken = snoop_edges.exists(line) ? snoop_edges[line][$] : -1;
+    if (taken != mbist_rise + lead)
+      fail($sformatf("snoop of line %h offered for edge %0d was taken at edge %0d, mbist_mode first sampled high at edge %0d",
+                     line, mbist_rise + lead, taken, mbist_rise));
+    quiesce(1000);
+  endtask
+
+  // A snoop of a line that core 2 caches, taken from 2 edges after mbist_mode rises to 3 cycles before it. Core 2
+  // must be sent its line shootdown, and the completion must count it. A negative offset is the number of cycles
+  // that the pin rose before the cycle of the snoop.
+  task automatic mbist_after_snoop();
+    bit [33:0] line;
+    set_acks(4, 20);
+    for (int offset = -3; offset < 4; offset++) begin
+      $display("phase: mbist_mode rises in cycle %0d of a snoop that hits core 2", offset);
+      line = make_line(1, 120 + offset, 24'hB1_0000 + 24'(offset + 3));
+      fetch(2, 0, line);
+      quiesce(1000);
+      if (offset < 0)
+        mbist_rise_before(line, -offset - 1);
+      else begin
+        push_snoop(line);
+        mbist_rise_after(1, 0, offset);
+      end
+      if (held(2, line))
+        fail($sformatf("core 2 still holds line %h after its snoop was served, mbist_mode rising in cycle %0d", line,
+                       offset));
+      mbist_lower();
+    end
+  endtask
+
+  // A CACHE of core 4 that evicts a line of core 3, taken 0 to 8 cycles before mbist_mode rises. The
+  // back-invalidate must still reach core 3, so it keeps three of its four lines.
+  task automatic mbist_after_eviction();
+    bit [33:0] lines [$];
+    int        cores [$];
+    bit [33:0] fresh;
+    int        kept;
+    for (int offset = 0; offset < 9; offset++) begin
+      $display("phase: mbist_mode rises in cycle %0d of a CACHE that evicts a line of core 3", offset);
+      lines.delete();
+      cores.delete();
+      for (int way = 0; way < WAYS; way++) begin
+        lines.push_back(make_line(2, 130 + offset, 24'hB2_0000 + 24'(offset * 8 + way)));
+        cores.push_back(3);
+      end
+      fetch_all(cores, lines);
+      quiesce(1000);
+      fresh = make_line(2, 130 + offset, 24'hB2_0000 + 24'(offset * 8 + 7));
+      push_read(4, 0, fresh, 0);
+      wait_walk(4, 0, W_READY, 100);
+      push_cache(4, 0, fresh);
+      mbist_rise_after(0, 4, offset);
+      kept = 0;
+      foreach (lines[i])
+        kept += held(3, lines[i]);
+      if (kept != WAYS - 1)
+        fail($sformatf("core 3 still holds %0d of its 4 lines of set %0d after the evicting CACHE was served, mbist_mode rising in cycle %0d",
+                       kept, 130 + offset, offset));
+      mbist_lower();
+    end
+  endtask
+
   // A second BIST run: MBIST_FAIL and MBIST_CYCLES read 0 until it is done, then the same results return.
   task automatic mbist_rerun(bit [15:0] expected_fail, bit [15:0] expected_cycles);
     bit [15:0] fails;
@@ -2187,6 +2378,7 @@
     victim_waits();
     waiting_moves();
     quiesce(4000);
+    resets_between_edges();
     check_registers();
 
     // resets of the minimum width, from a new power-up in the same run
@@ -2195,6 +2387,32 @@
     run_reset_width();
   endtask
 
+  // rst_core_n falls and rises at points between clock edges while the interconnect and the cores offer
+  // transfers. Every ready and valid output must change only at a rising edge of clk_core.
+  task automatic resets_between_edges();
+    real falls [6] = '{0.07, 0.23, 0.41, 0.59, 0.77, 0.93};
+    real rises [6] = '{0.63, 0.88, 0.12, 0.36, 0.71, 0.47};
+    gen = GEN_RANDOM;
+    snoop_pct = 60;
+    read_pct = 50;
+    set_acks(1, 20);
+    edge_watch = 1;
+    for (int i = 0; i < 6; i++) begin
+      $display("phase: rst_core_n falls %0.2f and rises %0.2f of a period after a rising edge, in traffic", falls[i],
+               rises[i]);
+      wait_cycles(300 + 17 * i);
+      core_pin_between(0, falls[i]);
+      wait_cycles(3 + i % 3);
+      core_pin_between(1, rises[i]);
+      wait_cycles(2);
+      wait_open(2000);
+    end
+    wait_cycles(300);
+    edge_watch = 0;
+    traffic_defaults();
+    quiesce(4000);
+  endtask
+
   // let a blocked core take one invalidate, and give its acknowledge time to arrive
   task automatic release_one(int core, int settle);
     inv_block[core] = 0;
@@ -2649,10 +2867,36 @@
       if (value != RELEASE_ID)
         fail($sformatf("ID reads %h after a ring reset", value));
     end
+    ring_resets_between_edges();
     ring_test_mode();
     finish_test(4000);
   endtask
 
+  // rst_ring_n falls and rises between clk_ring edges while flits leave the node, and ring_out_valid must change
+  // only at a rising edge of clk_ring. Packets that another node has served pass the node back to back.
+  task automatic ring_resets_between_edges();
+    real       falls [4] = '{0.09, 0.34, 0.66, 0.91};
+    real       rises [4] = '{0.52, 0.18, 0.83, 0.27};
+    bit [15:0] value;
+    int        id;
+    edge_watch = 1;
+    for (int i = 0; i < 4; i++) begin
+      $display("phase: rst_ring_n falls %0.2f and rises %0.2f of a ring period after a rising edge, flits leaving",
+               falls[i], rises[i]);
+      for (int n = 0; n < 6; n++)
+        id = ring_send({6'd0, 1'b0, 1'b1, REG_ID}, 16'h5A00 + 16'(n));
+      wait_ring(RING_DELAY + 3 + i);
+      ring_pin_between(0, falls[i]);
+      wait_ring(3 + i % 2);
+      ring_pin_between(1, rises[i]);
+      wait_ring(4);
+      reg_read(REG_ID, value);
+      if (value != RELEASE_ID)
+        fail($sformatf("ID reads %h after a ring reset between edges", value));
+    end
+    edge_watch = 0;
+  endtask
+
   // Two reads sent 2 to 9 ring cycles apart, closer than one packet every eight ring cycles. The node may leave
   // the second one not done, but every read that it reports done must carry its own register.
   task automatic ring_reads_close();
@@ -2933,7 +3177,8 @@
   endtask
 
   // Core 1 holds every victim entry by never taking its back-invalidates. A CACHE of core 0 waits in its
-  // port behind a snoop in its bank every cycle, and core 0 goes inactive for 12 cycles. No response may follow.
+  // port behind the CACHEs of the seven other cores, and core 0 goes inactive for 12 cycles. No response may
+  // follow. A snoop in its bank holds a CACHE back for one cycle only, so the round-robin order keeps it waiting.
   task automatic inactive_waiting_cache();
     bit [33:0] lines [$];
     int        cores [$];
@@ -2997,27 +3242,32 @@
     push_read(0, 1, disarmed, 0);
     push_read(0, 0, waiting, 0);
     wait_walk(0, 0, W_READY, 100);
-    for (int n = 0; n < 4; n++) begin
-      push_snoop(make_line(3, 100 + n, 24'hC3_0000 + 24'(n)));
-      @(cycle_done);
+
+    // let core 0 win the round-robin alone, so that it comes last in the next round
+    wait_walk(0, 2, W_IDLE, 200);
+    fetch(0, 2, make_line(2, 200, 24'hC3_0000));
+    for (int c = 1; c < CORES; c++) begin
+      wait_walk(c, 5, W_IDLE, 200);
+      push_read(c, 5, make_line(1, 200 + c, 24'hC3_0000 + 24'(c)), 0);
+      wait_walk(c, 5, W_READY, 100);
     end
+    wait_cycles(4);
+    for (int c = 1; c < CORES; c++)
+      push_cache(c, 5, make_line(1, 200 + c, 24'hC3_0000 + 24'(c)));
     push_cache(0, 0, waiting);
-    for (int n = 4; n < 60; n++) begin
-      push_snoop(make_line(3, 100 + n % 100, 24'hC3_0000 + 24'(n)));
-      if (n == 20) begin
-        if (walk_state[0][0] != W_RESPONSE)
-          fail("the CACHE of core 0 was not accepted behind the snoops");
-        active_req[0] = 0;
-        dropped = cyc;
-      end
-      if (n == 32)
-        active_req[0] = 1;
-      @(cycle_done);
-    end
+    @(cycle_done);
+    @(cycle_done);
+    if (walk_state[0][0] != W_RESPONSE)
+      fail("the CACHE of core 0 was not taken beside the CACHEs of the other cores");
+    active_req[0] = 0;
+    dropped = cyc;
+    wait_cycles(12);
+    active_req[0] = 1;
+    wait_cycles(40);
     if (!walk_lost[0][0] && walk_state[0][0] != W_IDLE)
       fail("core 0 has no dropped CACHE after its inactive period");
     else if (walk_response[0][0] > dropped)
-      fail($sformatf("the CACHE of core 0 did not wait in its port behind the snoops (answered in cycle %0d)",
+      fail($sformatf("the CACHE of core 0 did not wait in its port behind the other CACHEs (answered in cycle %0d)",
                      walk_response[0][0]));
     wait_cycles(100);
 
@@ -3088,12 +3338,274 @@
     quiesce(6000);
     check_registers();
 
+    // cases of release 1.4, each from a new power-up in the same run
+    $display("phase: oldest completion slot after all slots were taken, from a new power-up");
+    traffic_defaults();
+    power_up(8'hFF);
+    oldest_slot_wrap();
+    check_registers();
+
+    $display("phase: snoops held in the port against the walks, from a new power-up");
+    traffic_defaults();
+    power_up(8'hFF);
+    held_snoop_compare();
+    check_registers();
+
+    $display("phase: CACHEs beside a snoop in every cycle, from a new power-up");
+    traffic_defaults();
+    power_up(8'hFF);
+    cache_beside_snoops();
+    check_registers();
+
     // the completion order after a flush-all, from a new power-up in the same run
     $display("phase: flush_order from a new power-up");
     traffic_defaults();
     run_flush_order();
   endtask
 
+  // Send one acknowledge from each core of a mask, all at the same edge, and return that edge.
+  task automatic send_acks(bit [7:0] mask, output longint edge_at);
+    for (int c = 0; c < CORES; c++)
+      if (mask[c])
+        ack_stop[c] = 0;
+    @(cycle_done);
+    edge_at = cyc + 1;
+    for (int c = 0; c < CORES; c++)
+      if (mask[c]) begin
+        ack_stop[c] = 1;
+        if (!ack_valid[c])
+          fail($sformatf("core %0d had no acknowledge to send at edge %0d", c, edge_at));
+      end
+  endtask
+
+  // wait until the snoop port has taken every snoop offered
+  task automatic wait_snoops_taken(int limit);
+    int waited;
+    waited = 0;
+    while ((snoop_q.size() != 0 || snoop_offered) && waited < limit) begin
+      @(cycle_done);
+      waited++;
+    end
+  endtask
+
+  // P (core 7) holds the completion head while B1 to B7 (cores 0 to 6), X (core 7), Y1 to Y7 (cores 0 to 6) and
+  // 32 misses take all 48 slots. P then resolves in the slot that the next snoop N (core 7) is written to. X, the
+  // oldest, and Y1 to Y7 are acknowledged on one edge, and X must be resolved first, so its completion is offered
+  // within 9 cycles of that edge.
+  task automatic oldest_slot_wrap();
+    bit [33:0] lines [$];
+    int        cores [$];
+    bit [33:0] first;
+    bit [33:0] oldest;
+    bit [33:0] next;
+    bit [33:0] early [7];
+    bit [33:0] later [7];
+    bit [7:0]  oldest_txn;
+    longint    edge_at;
+    longint    offered;
+    set_acks(1, 1);
+    first = make_line(0, 40, 24'hF2_0000);
+    oldest = make_line(1, 40, 24'hF2_0001);
+    next = make_line(2, 40, 24'hF2_0002);
+    lines.push_back(first);
+    lines.push_back(oldest);
+    lines.push_back(next);
+    cores = {7, 7, 7};
+    for (int c = 0; c < 7; c++) begin
+      early[c] = make_line(c % BANKS, 41 + c, 24'hF2_0100 + 24'(c));
+      later[c] = make_line(c % BANKS, 50 + c, 24'hF2_0200 + 24'(c));
+      lines.push_back(early[c]);
+      cores.push_back(c);
+      lines.push_back(later[c]);
+      cores.push_back(c);
+    end
+    fetch_all(cores, lines);
+    quiesce(2000);
+
+    // send P, B1 to B7 and X back to back, then acknowledge B1 to B7
+    for (int c = 0; c < CORES; c++)
+      ack_stop[c] = 1;
+    push_snoop(first);
+    foreach (early[c])
+      push_snoop(early[c]);
+    oldest_txn = next_txn;
+    push_snoop(oldest);
+    wait_snoops_taken(100);
+    wait_cycles(22);
+    send_acks(8'h7F, edge_at);
+    $display("cycle %0d: cores 0 to 6 acknowledge B1 to B7", edge_at);
+    wait_cycles(14);
+
+    // take every slot with Y1 to Y7 and misses, and queue N behind them
+    foreach (later[c])
+      push_snoop(later[c]);
+    wait_snoops_taken(100);
+    for (int i = 0; i < CPL_SLOTS - 16; i++)
+      push_snoop(make_line(3, 60 + i, 24'hF2_1000 + 24'(i)));
+    push_snoop(next);
+    wait_cycles(80);
+    if (snp_ready || model.cpl_q.size() != CPL_SLOTS)
+      fail($sformatf("%0d snoops without completion and snp_ready %0d, expected all %0d slots taken", model.cpl_q.size(),
+                     snp_ready, CPL_SLOTS));
+
+    // acknowledge P, so that N takes its slot
+    send_acks(8'h80, edge_at);
+    $display("cycle %0d: core 7 acknowledges P", edge_at);
+    wait_snoops_taken(100);
+    wait_cycles(90);
+
+    // acknowledge X and Y1 to Y7 on one edge
+    send_acks(8'hFF, edge_at);
+    $display("cycle %0d: core 7 acknowledges X and cores 0 to 6 Y1 to Y7", edge_at);
+    offered = -1;
+    for (int n = 0; n < 40 && offered < 0; n++) begin
+      @(cycle_done);
+      if (cpl_valid && cpl_data[11:4] == oldest_txn)
+        offered = cyc;
+    end
+    if (offered < 0 || offered > edge_at + 9)
+      fail($sformatf("completion of X (txn %h) offered in cycle %0d after the edge of its acknowledge, expected by 9",
+                     oldest_txn, offered < 0 ? -1 : offered - edge_at));
+    else
+      $display("cycle %0d: completion of X offered in cycle %0d after its acknowledge", offered, offered - edge_at);
+    for (int c = 0; c < CORES; c++)
+      ack_stop[c] = 0;
+    quiesce(3000);
+  endtask
+
+  // Snoops that hit lines of bank 0 keep its write queue full, so the oldest snoop waits in the port with up to two
+  // more behind it. Snoops of the walks' lines in bank 1 are taken among them. The first ten episodes offer the
+  // snoop of y from 3 cycles before to 6 cycles after the offer of core 3's CACHE of y, which moves by one cycle
+  // from one episode to the next. The port takes a snoop every second edge while it holds, so the snoops land on
+  // both sides of the response cycle minus 3. The other six take the snoop of z and then, 0 to 5 cycles later,
+  // core 5's READ of z. The model judges each retry by the edges at which the port took the snoops.
+  task automatic held_snoop_compare();
+    bit [33:0] stream [$];
+    int        cores [$];
+    bit [33:0] line;
+    int        holders [6] = '{0, 1, 2, 4, 6, 7};
+    int        sent;
+    int        next;
+    int        at_limit;
+    int        past_limit;
+    at_limit = 0;
+    past_limit = 0;
+    set_acks(1, 2);
+    for (int episode = 0; episode < 16; episode++) begin
+      stream.delete();
+      cores.delete();
+      for (int i = 0; i < 36; i++) begin
+        stream.push_back(make_line(0, 40 + episode * 9 + i / 4, 24'hB3_0000 + 24'(episode * 64 + i)));
+        cores.push_back(holders[i % 6]);
+      end
+      fetch_all(cores, stream);
+      quiesce(2000);
+      line = make_line(1, 60 + episode, 24'hB4_0000 + 24'(episode));
+      if (episode < 10) begin
+        $display("phase: snoop of y offered %0d cycles after core 3 offers its CACHE, bank 0 queue full",
+                 episode - 3 - episode % 2);
+        push_read(3, 4, line, 0);
+        wait_walk(3, 4, W_READY, 100);
+      end else
+        $display("phase: core 5 READ of z offered %0d cycles after the port takes its snoop, bank 0 queue full",
+                 episode - 10);
+
+      // keep one snoop queued behind the one on offer, so the line's snoop goes next
+      next = 0;
+      sent = 0;
+      for (int n = 0; n < 100 && (next < stream.size() || sent == 0); n++) begin
+        if (episode < 10 && n == 22 + episode % 2)
+          push_cache(3, 4, line);
+        if (snoop_q.size() == 0) begin
+          if (sent == 0 && n >= 22 + (episode < 10 ? episode - 3 : 0)) begin
+            push_snoop(line);
+            sent = 1;
+          end else if (next < stream.size())
+            push_snoop(stream[next++]);
+        end
+        @(cycle_done);
+        if (episode >= 10 && sent == 1 && hs_snp && snoop_cur.address[39:6] == line) begin
+          sent = 2;
+          repeat (episode - 10)
+            @(cycle_done);
+          push_read(5, 4, line, 0);
+        end
+      end
+      if (episode >= 10) begin
+        wait_walk(5, 4, W_READY, 100);
+        wait_cycles(30);
+        push_cache(5, 4, line);
+      end
+      quiesce(2000);
+
+      // report the edges that the model judged
+      if (episode < 10) begin
+        $display("snoop of y at edge %0d, READ at edge %0d, CACHE at edge %0d, response in cycle %0d, retry %0d",
+                 snoop_edges[line][0], walk_read_edge[3][4], walk_fill[3][4].edge_at, walk_response[3][4],
+                 walk_retry[3][4]);
+        if (snoop_edges[line][0] == walk_response[3][4] - 3)
+          at_limit++;
+        if (snoop_edges[line][0] == walk_response[3][4] - 2)
+          past_limit++;
+      end else
+        $display("snoop of z at edge %0d, READ at edge %0d, retry %0d", snoop_edges[line][0], walk_read_edge[5][4],
+                 walk_retry[5][4]);
+    end
+
+    // check that the episodes reached both sides of the limit
+    if (at_limit == 0 || past_limit == 0)
+      fail($sformatf("%0d held snoops of y taken in response cycle minus 3 and %0d in minus 2, expected some of each",
+                     at_limit, past_limit));
+    set_acks(20, 20);
+  endtask
+
+  // Core 2 to 5 each READ a line of bank 0, and the snoop port takes a snoop of bank 0 on every edge for 120
+  // edges, one in ten a hit of core 6. The CACHEs come 20 to 65 edges into the stream, and each must be looked
+  // up one cycle after the snoop of its cycle, so it is answered by cycle 7. The snoops that hit must still
+  // show their line shootdown by cycle 8.
+  task automatic cache_beside_snoops();
+    bit [33:0] hits [$];
+    int        cores [$];
+    bit [33:0] walked [4];
+    int        answer;
+    set_acks(20, 20);
+    for (int i = 0; i < 12; i++) begin
+      hits.push_back(make_line(0, 150 + i / 4, 24'hB5_0000 + 24'(i)));
+      cores.push_back(6);
+    end
+    fetch_all(cores, hits);
+    quiesce(2000);
+    for (int r = 0; r < 4; r++) begin
+      walked[r] = make_line(0, 140 + r, 24'hB5_0100 + 24'(r));
+      push_read(2 + r, 0, walked[r], 0);
+      wait_walk(2 + r, 0, W_READY, 100);
+    end
+    model.latency_max = 0;
+    for (int i = 0; i < 120; i++)
+      push_snoop(i % 10 == 5 ? hits[i / 10] : make_line(0, 160 + i % 40, 24'hB5_1000 + 24'(i)));
+    for (int n = 0; n < 70; n++) begin
+      if (n == 20 || n == 35 || n == 50 || n == 65)
+        push_cache(2 + (n - 20) / 15, 0, walked[(n - 20) / 15]);
+      @(cycle_done);
+    end
+    for (int r = 0; r < 4; r++) begin
+      wait_walk(2 + r, 0, W_IDLE, 300);
+      answer = int'(walk_response[2 + r][0] - walk_fill[2 + r][0].edge_at);
+      if (answer > 7)
+        fail($sformatf("core %0d CACHE of line %h taken at edge %0d beside a snoop in every cycle answered in cycle %0d, expected by 7",
+                       2 + r, walked[r], walk_fill[2 + r][0].edge_at, answer));
+      else
+        $display("cycle %0d: core %0d CACHE answered in cycle %0d beside the snoops", walk_response[2 + r][0], 2 + r,
+                 answer);
+    end
+    quiesce(3000);
+    if (model.latency_max > 8)
+      fail($sformatf("a line shootdown beside the CACHEs was first valid in cycle %0d, expected by 8",
+                     model.latency_max));
+    else
+      $display("line shootdowns beside the CACHEs first valid by cycle %0d", model.latency_max);
+  endtask
+
   // a write of any value clears a counter
   task automatic clear_counters();
     bit [7:0]  counters [7] = '{REG_SNOOPS, REG_SNOOP_HITS, REG_CACHE_UPDATES, REG_CACHE_RETRIES, REG_VICTIMS,
@@ -3653,6 +4165,7 @@
     ack_order();
     snoop_credits();
     waiting_dependence();
+    waiting_behind();
     finish_test(6000);
   endtask
 
@@ -3962,6 +4475,57 @@
     end
   endtask
 
+  // As above, but the snoop that waits only for core 3's back-invalidate is second, third or fourth among the
+  // waiting snoops, behind hits of core 2 that wait for an entry. It needs no entry, so the acknowledge must free
+  // its credit in cycle 5 whatever its place.
+  task automatic waiting_behind();
+    bit [33:0] blocked [$];
+    bit [33:0] lines [$];
+    int        cores [$];
+    bit [33:0] fresh;
+    bit [33:0] victim;
+    int        set;
+    set = 150;
+    for (int place = 1; place < SHOOTDOWN_WAITING; place++) begin
+      $display("phase: snp_ready after the back-invalidate of a waiting snoop with %0d waiting ahead of it", place);
+      while (model.valid[1][set][0] || model.valid[1][set][1] || model.valid[1][set][2] || model.valid[1][set][3])
+        set++;
+      lines.delete();
+      cores.delete();
+      blocked.delete();
+      for (int way = 0; way < WAYS; way++) begin
+        lines.push_back(make_line(1, set, 24'hCC_0000 + 24'(place * 8 + way)));
+        cores.push_back(3);
+      end
+      for (int i = 0; i < SHOOTDOWNS + SHOOTDOWN_WAITING; i++) begin
+        blocked.push_back(make_line(i % BANKS, 80 + i, 24'hCD_0000 + 24'(place * 32 + i)));
+        lines.push_back(blocked[i]);
+        cores.push_back(2);
+      end
+      fetch_all(cores, lines);
+      quiesce(2000);
+
+      ack_stop[3] = 1;
+      fresh = make_line(1, set, 24'hCC_0000 + 24'(place * 8 + 7));
+      victim = model.line_at(1, set, model.replace_way(1));
+      fetch(4, 0, fresh);
+      wait_cycles(10);
+
+      ack_stop[2] = 1;
+      for (int i = 0; i < blocked.size(); i++) begin
+        if (i == SHOOTDOWNS + place)
+          push_snoop(victim);
+        push_snoop(blocked[i]);
+      end
+      ready_count("sixteen snoops held by core 2, then waiting snoops with the victim's snoop behind a hit",
+                  SHOOTDOWNS + SHOOTDOWN_WAITING, 60);
+      ready_after_ack(3, "000001T0");
+      ack_stop[2] = 0;
+      ack_stop[3] = 0;
+      quiesce(3000);
+    end
+  endtask
+
   // random traffic in phases of changing load
   task automatic run_random();
     max_cycles = 20000;
@@ -4695,7 +5259,7 @@
     bit [15:0] value;
     reg_read(REG_ID, value);
     if (value != RELEASE_ID)
-      fail($sformatf("%s: ID reads %h, release 1.3 has %h", what, value, RELEASE_ID));
+      fail($sformatf("%s: ID reads %h, release 1.4 has %h", what, value, RELEASE_ID));
   endtask
 
   // A write of the log's value clears it only after a read, and a write of another value leaves the flag set.
@@ -5170,7 +5734,11 @@
     core_release = -1;
     reset_on_edge = 0;
     fall_at_edge = 0;
-    fell_at_edge = 0;
+    core_low_edges = 0;
+    ring_low_edges = 0;
+    core_pin_moving = 0;
+    ring_pin_moving = 0;
+    edge_watch = 0;
     ring_on_edge = 0;
     ring_fall_at_edge = 0;
     ring_fell_at_edge = 0;
