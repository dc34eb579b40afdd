diff -ruN a/tb/tsf_ref_model.sv c/tb/tsf_ref_model.sv
--- a/tb/tsf_ref_model.sv	2026-12-24 10:09:08.825512569 +0000
+++ b/tb/tsf_ref_model.sv	2026-12-24 14:56:20.266687806 +0000
@@ -69,6 +69,12 @@
   tsf_lookup bank_fills [$];
   tsf_lookup cpl_q [$];
 
+  // CACHEs taken and not yet answered, and a sweep that waits for them and for the snoops taken
+  tsf_lookup fills_owed [$];
+  bit        sweep_pending;
+  longint    sweep_request;
+  longint    sweep_after;
+
   // core_active as driven at the pins
   bit [7:0]  active_pin;
   longint    active_change [CORES];
@@ -301,6 +307,8 @@
     bank_fills.delete();
     last_launch = -1;
     cpl_q.delete();
+    fills_owed.delete();
+    sweep_pending = 0;
     foreach (live[i]) live[i].dead = 1;
     live.delete();
     foreach (open[c]) open[c].delete();
@@ -338,10 +346,27 @@
     end
   endfunction
 
-  // init sweep, also started by the fall of mbist_mode
-  function void sweep(longint cycle);
+  // Init sweep, also started by the fall of mbist_mode. The filter is cleared only after every lookup
+  // and write of the transfers that the ports took, up to the last edge at which they can take one
+  // (after), because a fall soon after the rise of mbist_mode finds some of them still to be served.
+  function void sweep(longint cycle, longint after);
+    if (!sweep_pending) begin
+      sweep_request = cycle;
+      sweep_after = after;
+    end
+    sweep_pending = 1;
+    sweep_check();
+  endfunction
+
+  function void sweep_check();
+    if (!sweep_pending)
+      return;
+    drop_lost_fills();
+    if (now < sweep_after || bank_snoops.size() != 0 || bank_fills.size() != 0 || fills_owed.size() != 0)
+      return;
+    sweep_pending = 0;
     clear_filter();
-    start_flush(cycle, 3);
+    start_flush(sweep_request > now ? sweep_request : now, 3);
   endfunction
 
   // core_active
@@ -401,7 +426,28 @@
     cnt_snoops++;
   endfunction
 
+  // A CACHE of a core that went inactive after it was taken may get no response.
+  function void drop_lost_fills();
+    tsf_lookup keep [$];
+    int        core;
+    foreach (fills_owed[i]) begin
+      core = fills_owed[i].core;
+      if (!(fall_edge[core] >= fills_owed[i].edge_at - ACTIVE_WINDOW && now >= fall_edge[core] + ACTIVE_WINDOW))
+        keep.push_back(fills_owed[i]);
+    end
+    fills_owed = keep;
+  endfunction
+
+  function void cache_accepted(tsf_lookup fill);
+    fills_owed.push_back(fill);
+  endfunction
+
   function void fill_response(tsf_lookup fill, longint commit, bit retry);
+    foreach (fills_owed[i])
+      if (fills_owed[i] == fill) begin
+        fills_owed.delete(i);
+        break;
+      end
     fill.commit = commit;
     fill.retry_seen = retry;
     trk_fills.push_back(fill);
@@ -475,6 +521,7 @@
       end
     end
 
+    sweep_check();
     if (cycle % 64 == 0)
       prune();
     log_settle(cycle - 3);
@@ -945,6 +992,7 @@
 
   function void prune();
     tsf_inv_duty keep [$];
+    drop_lost_fills();
     foreach (live[i])
       if (!live[i].dead && !(live[i].done && live[i].last_edge + 16 < now))
         keep.push_back(live[i]);
diff -ruN a/tb/tsf_tb.sv c/tb/tsf_tb.sv
--- a/tb/tsf_tb.sv	2026-12-24 10:09:08.825020166 +0000
+++ b/tb/tsf_tb.sv	2026-12-24 15:20:47.894967080 +0000
@@ -31,8 +31,8 @@
 
   localparam int WORKLOAD_CYCLES = 30000;
 
-  // The ID of release 1.4, as a literal rather than from the package
-  localparam logic [15:0] RELEASE_ID = 16'h75F4;
+  // The ID of release 1.5, as a literal rather than from the package
+  localparam logic [15:0] RELEASE_ID = 16'h75F5;
 
   // snp_ready and fill_ready are low after this many edges past the first that samples mbist_mode high
   localparam int MBIST_CLOSE_CYCLES = 2;
@@ -178,6 +178,25 @@
   bit           hs_inv [CORES];
   bit [INV_BITS-1:0] hs_inv_data [CORES];
   bit           hs_cpl;
+  bit [CPL_BITS-1:0] hs_cpl_data;
+
+  // completions and invalidates taken at the ports, for the cases that judge them directly
+  typedef struct {
+    bit [7:0]  txn;
+    bit [3:0]  count;
+    longint    edge_at;
+  } cpl_seen_t;
+
+  typedef struct {
+    int        core;
+    int        kind;
+    bit [33:0] line;
+    longint    edge_at;
+  } inv_seen_t;
+
+  bit           port_log;
+  cpl_seen_t    cpl_log [$];
+  inv_seen_t    inv_log [$];
 
   // resets and modes
   bit           core_reset_req;
@@ -188,6 +207,11 @@
   longint       init_settled;
   longint       open_edge;
   longint       mbist_rise;
+  longint       mbist_fall;
+
+  // mbist_mode raised after the port has taken this many snoops, and lowered after this many rising edges high
+  longint       mbist_after_snoops;
+  int           mbist_edges;
   bit           check_first_access;
   int           reset_cache_core;
   int           reset_cache_walk;
@@ -420,6 +444,7 @@
           item.read_edge = walk_read_edge[c][w];
           walk_fill[c][w] = item;
           walk_state[c][w] = W_RESPONSE;
+          model.cache_accepted(item);
           walk_lost[c][w] = 0;
           caches_accepted++;
           if (measuring && cyc > window_start && cyc <= window_end) begin
@@ -450,6 +475,8 @@
         receive(c, hs_inv_data[c]);
 
     if (hs_cpl) begin
+      if (port_log)
+        cpl_log.push_back('{hs_cpl_data[11:4], hs_cpl_data[3:0], cyc});
       if (drain_watch && drain_taken.size() < drain_shown.size())
         drain_taken.push_back(cyc);
       model.completion_accepted(cyc);
@@ -473,7 +500,7 @@
       if (init_pending && model.flush_busy)
         fail($sformatf("snp_ready %0d, fill_ready %b before every active core acknowledged the init flush-all", snp_ready,
                        fill_ready));
-      else if (init_pending && cyc < init_start + 256)
+      else if (init_pending && cyc < init_start + 256 && cyc >= mbist_rise + MBIST_CLOSE_CYCLES)
         fail($sformatf("snp_ready %0d, fill_ready %b during the init sweep", snp_ready, fill_ready));
       if (mbist_mode && cyc >= mbist_rise + MBIST_CLOSE_CYCLES)
         fail($sformatf("snp_ready %0d, fill_ready %b in cycle %0d after the first edge that took mbist_mode high",
@@ -481,7 +508,7 @@
     end
 
     // ports open after the init flush-all
-    if (init_pending && rst_core_n && !mbist_req && !model.flush_busy) begin
+    if (init_pending && rst_core_n && !mbist_req && !model.sweep_pending && !model.flush_busy) begin
       if (init_settled < 0)
         init_settled = cyc;
       if (snp_ready) begin
@@ -656,6 +683,8 @@
       inv_first[core] = -1;
       return;
     end
+    if (port_log)
+      inv_log.push_back('{core, kind, item.line, cyc});
     item.duty = model.invalidate(core, kind, item.entry, item.line, inv_first[core]);
     inv_first[core] = -1;
     delay = rnd_range(ack_min[core], ack_max[core]);
@@ -731,16 +760,27 @@
     if (rising)
       core_released(cyc + 1);
 
+    // raise mbist_mode just after the edge that takes a given snoop, and lower it after a given number of edges
+    if (mbist_after_snoops > 0 && snoops_accepted >= mbist_after_snoops) begin
+      mbist_req = 1;
+      mbist_after_snoops = 0;
+    end
+    if (mbist_mode && mbist_edges > 0 && cyc + 1 >= mbist_rise + mbist_edges) begin
+      mbist_req = 0;
+      mbist_edges = 0;
+    end
+
     // mbist_mode
     if (mbist_req && !mbist_mode) begin
       mbist_rise = cyc + 1;
       $display("cycle %0d: mbist_mode raised", cyc + 1);
     end
     if (!mbist_req && mbist_mode) begin
-      model.sweep(cyc + 1);
+      model.sweep(cyc + 1, mbist_rise + MBIST_CLOSE_CYCLES + 1);
       init_pending = 1;
       init_start = cyc + 1;
       init_settled = -1;
+      mbist_fall = cyc + 1;
       $display("cycle %0d: mbist_mode lowered", cyc + 1);
     end
     mbist_mode = mbist_req;
@@ -816,6 +856,7 @@
       hs_inv_data[c] = inv_data[c*INV_BITS +: INV_BITS];
     end
     hs_cpl = cpl_valid && cpl_ready;
+    hs_cpl_data = cpl_data;
 
     // check the ports through the sweep after the pin rises
     if (rst_core_n && core_release >= 0 && cyc + 1 < core_release + 256
@@ -860,7 +901,7 @@
 
   // start the sweep at the first edge that samples the pin high
   function automatic void core_released(longint edge_at);
-    model.sweep(edge_at);
+    model.sweep(edge_at, 0);
     init_pending = 1;
     init_start = edge_at;
     init_settled = -1;
@@ -1494,7 +1535,7 @@
     bit [15:0] value;
     reg_read(REG_ID, value);
     if (value != RELEASE_ID)
-      fail($sformatf("ID reads %h, release 1.4 has %h", value, RELEASE_ID));
+      fail($sformatf("ID reads %h, release 1.5 has %h", value, RELEASE_ID));
     reg_read(REG_CONTROL, value);
     if (value != 0)
       fail($sformatf("CONTROL reads %h with nothing pending", value));
@@ -2017,7 +2058,7 @@
     longint    issued;
     longint    seen_done;
     int        way;
-    max_cycles = 40000;
+    max_cycles = 50000;
     expected_fail = '0;
     if (stuck) begin
       if (!$value$plusargs("sram_stuck=%s", spec) || !stuck_macros(spec, expected_fail)) begin
@@ -2031,6 +2072,7 @@
       mbist_abort();
       mbist_after_snoop();
       mbist_after_eviction();
+      mbist_early_fall();
     end
 
     // BIST runs no lookups, so the log keeps what it holds
@@ -2247,6 +2289,285 @@
     end
   endtask
 
+  // Cases of the fall of mbist_mode within a few edges of its rise. The ports take transfers on r, r+1 and r+2, and
+  // each of them must be served as without BIST before the sweep and the flush-all. They are judged from the ports
+  // alone, beside the model.
+  task automatic mbist_early_fall();
+    set_acks(1, 1);
+    for (int after = 23; after <= 25; after++)
+      for (int edges = 2; edges <= 3; edges++)
+        early_fall_full_queue(after, edges);
+    early_fall_full_queue(24, 4);
+    early_fall_full_queue(24, 6);
+    early_fall_one_edge();
+    for (int offset = 0; offset < 3; offset++)
+      early_fall_cache(offset, 1);
+    early_fall_cache(2, 2);
+    early_fall_cache(1, 3);
+    set_acks(4, 20);
+  endtask
+
+  // wait for the fall of mbist_mode and for the ports to open after the flush-all
+  task automatic early_fall_settle();
+    int waited;
+    waited = 0;
+    while ((mbist_after_snoops > 0 || mbist_req || mbist_edges > 0) && waited < 2000) begin
+      @(cycle_done);
+      waited++;
+    end
+    if (mbist_req || mbist_after_snoops > 0) begin
+      fail("mbist_mode was not raised and lowered as the case asked");
+      mbist_after_snoops = 0;
+      mbist_edges = 0;
+      mbist_req = 0;
+    end
+    wait_cycles(2);
+    wait_open(2000);
+    $display("cycle %0d: mbist_mode high at edges %0d to %0d, ports open again from edge %0d", cyc, mbist_rise,
+             mbist_fall - 1, open_edge);
+    quiesce(3000);
+  endtask
+
+  // start the ledgers of completions and invalidates
+  function automatic void port_log_start();
+    cpl_log.delete();
+    inv_log.delete();
+    port_log = 1;
+  endfunction
+
+  function automatic int invalidates_of(int core, int kind, bit [33:0] line);
+    int found;
+    found = 0;
+    foreach (inv_log[i])
+      if (inv_log[i].core == core && inv_log[i].kind == kind && (kind >= 2 || inv_log[i].line == line))
+        found++;
+    return found;
+  endfunction
+
+  // Every snoop gets one completion with its own txn and count, in acceptance order.
+  function automatic void completions_expect(string what, bit [7:0] txns [$], int counts [$]);
+    if (cpl_log.size() != txns.size())
+      fail($sformatf("%s: %0d completions taken for %0d snoops", what, cpl_log.size(), txns.size()));
+    foreach (txns[i]) begin
+      if (i >= cpl_log.size())
+        break;
+      if (cpl_log[i].txn != txns[i] || cpl_log[i].count != counts[i])
+        fail($sformatf("%s: completion %0d at edge %0d is txn %h count %0d, expected txn %h count %0d", what, i,
+                       cpl_log[i].edge_at, cpl_log[i].txn, cpl_log[i].count, txns[i], counts[i]));
+    end
+  endfunction
+
+  // After the fall every active core takes the flush-all of kind 3 and acknowledges it.
+  function automatic void flush_after_fall(string what);
+    longint taken;
+    for (int c = 0; c < CORES; c++) begin
+      taken = -1;
+      foreach (inv_log[i])
+        if (inv_log[i].core == c && inv_log[i].kind == 3 && inv_log[i].edge_at > mbist_fall)
+          taken = inv_log[i].edge_at;
+      if (taken < 0)
+        fail($sformatf("%s: core %0d took no flush-all after the fall of mbist_mode at edge %0d", what, c, mbist_fall));
+      else if (flush_ack_edge[c] <= taken)
+        fail($sformatf("%s: core %0d never acknowledged the flush-all taken at edge %0d", what, c, taken));
+      if (invalidates_of(c, 3, '0) != 1)
+        fail($sformatf("%s: core %0d took %0d flush-alls, expected one", what, c, invalidates_of(c, 3, '0)));
+    end
+  endfunction
+
+  // No snoop is taken after r+2 until the ports open again.
+  function automatic bit closed_edge(longint edge_at);
+    return edge_at > mbist_rise + MBIST_CLOSE_CYCLES && edge_at < open_edge;
+  endfunction
+
+  // Case 1: 40 lines of bank 0, each in a set of its own and held by one of the eight cores, are snooped back to
+  // back. The hits fill the write queue of bank 0, so the oldest snoop in the port waits for a credit while the pin
+  // rises just after the edge that takes the 24th snoop and falls edges later.
+  task automatic early_fall_full_queue(int after, int edges);
+    string     what;
+    bit [33:0] lines [$];
+    int        cores [$];
+    bit [7:0]  txns [$];
+    int        counts [$];
+    longint    taken;
+    int        taken_before;
+    int        in_window;
+    string     window;
+    what = $sformatf("full queue, mbist_mode high at %0d edges after snoop %0d", edges, after);
+    $display("phase: %s of 40 snoops of bank 0", what);
+    for (int i = 0; i < 40; i++) begin
+      lines.push_back(make_line(0, 10 + i, 24'hC1_0000 + 24'(after * 1024 + edges * 64 + i)));
+      cores.push_back(i % CORES);
+    end
+    fetch_all(cores, lines);
+    quiesce(2000);
+
+    // offer the snoops and raise the pin after the 24th
+    port_log_start();
+    mbist_edges = edges;
+    mbist_after_snoops = snoops_accepted + after;
+    foreach (lines[i]) begin
+      txns.push_back(next_txn);
+      push_snoop(lines[i]);
+    end
+    early_fall_settle();
+    port_log = 0;
+
+    // check each snoop against the edge that took it
+    taken_before = 0;
+    in_window = 0;
+    window = "";
+    foreach (lines[i]) begin
+      taken = snoop_edges[lines[i]][0];
+      if (taken >= mbist_rise - 3 && taken <= mbist_rise + 3)
+        window = {window, $sformatf(" %h:r%0s%0d", txns[i], taken < mbist_rise ? "" : "+", taken - mbist_rise)};
+      if (closed_edge(taken))
+        fail($sformatf("%s: snoop txn %h taken at edge %0d while the ports were closed", what, txns[i], taken));
+      if (taken < mbist_rise + 3) begin
+        taken_before++;
+        counts.push_back(1);
+        if (taken >= mbist_rise)
+          in_window++;
+        if (invalidates_of(cores[i], 0, lines[i]) != 1)
+          fail($sformatf("%s: core %0d took %0d line shootdowns of line %h, whose snoop txn %h was taken at edge %0d",
+                         what, cores[i], invalidates_of(cores[i], 0, lines[i]), lines[i], txns[i], taken));
+      end else begin
+        counts.push_back(0);
+        if (invalidates_of(cores[i], 0, lines[i]) != 0)
+          fail($sformatf("%s: core %0d took a line shootdown of line %h, snooped at edge %0d after the sweep", what,
+                         cores[i], lines[i], taken));
+      end
+    end
+    $display("%s: %0d snoops taken before the ports closed, %0d of them on edges r to r+2, txn and edge%s", what,
+             taken_before, in_window, window);
+    if (in_window == 0)
+      fail($sformatf("%s: no snoop taken on edges r to r+2", what));
+    completions_expect(what, txns, counts);
+    flush_after_fall(what);
+  endtask
+
+  // Case 2: core 2 holds x. The port takes the snoop of x on edge t and misses on t+1, t+2 and t+3, with the pin high
+  // at edge t+1 alone. Lines of core 3 in the first sets of every bank must be cleared by the sweep.
+  task automatic early_fall_one_edge();
+    string     what;
+    bit [33:0] lines [$];
+    int        cores [$];
+    bit [33:0] hit;
+    bit [33:0] offered [$];
+    bit [7:0]  txns [$];
+    int        counts [$];
+    longint    first;
+    what = "nothing queued, mbist_mode high at one edge";
+    $display("phase: %s, snoops on t to t+3", what);
+    hit = make_line(0, 30, 24'hC2_0001);
+    lines.push_back(hit);
+    cores.push_back(2);
+    for (int bank = 0; bank < BANKS; bank++)
+      for (int set = 0; set < 3; set++) begin
+        lines.push_back(make_line(bank, set, 24'hC2_0100 + 24'(bank * 8 + set)));
+        cores.push_back(3);
+      end
+    fetch_all(cores, lines);
+    quiesce(2000);
+
+    port_log_start();
+    mbist_edges = 1;
+    mbist_after_snoops = snoops_accepted + 1;
+    offered.push_back(hit);
+    for (int i = 0; i < 3; i++)
+      offered.push_back(make_line(1, 40 + i, 24'hC2_0200 + 24'(i)));
+    foreach (offered[i]) begin
+      txns.push_back(next_txn);
+      counts.push_back(i == 0);
+      push_snoop(offered[i]);
+    end
+    early_fall_settle();
+
+    // the four snoops on consecutive edges, the last three on r to r+2
+    first = snoop_edges[hit][0];
+    if (first != mbist_rise - 1)
+      fail($sformatf("%s: snoop of x taken at edge %0d, mbist_mode first high at edge %0d", what, first, mbist_rise));
+    for (int i = 1; i < 4; i++)
+      if (snoop_edges[offered[i]][0] != first + i)
+        fail($sformatf("%s: miss %0d taken at edge %0d, expected %0d", what, i, snoop_edges[offered[i]][0], first + i));
+    if (invalidates_of(2, 0, hit) != 1)
+      fail($sformatf("%s: core 2 took %0d line shootdowns of x", what, invalidates_of(2, 0, hit)));
+    flush_after_fall(what);
+
+    // snoop every recorded line again: the sweep has cleared them all
+    for (int i = 0; i < lines.size(); i++) begin
+      txns.push_back(next_txn);
+      counts.push_back(0);
+      push_snoop(lines[i]);
+    end
+    quiesce(2000);
+    port_log = 0;
+    completions_expect(what, txns, counts);
+    foreach (lines[i])
+      if (invalidates_of(cores[i], 0, lines[i]) != (i == 0))
+        fail($sformatf("%s: core %0d took %0d line shootdowns of line %h, recorded before the sweep", what, cores[i],
+                       invalidates_of(cores[i], 0, lines[i]), lines[i]));
+  endtask
+
+  // A CACHE of core 4 that evicts a line of core 3 is taken on edge r + offset, with the pin high at the given number
+  // of edges. It must be answered without retry and send its back-invalidate, and its line is gone after the sweep.
+  task automatic early_fall_cache(int offset, int edges);
+    string     what;
+    bit [33:0] lines [$];
+    int        cores [$];
+    bit [33:0] fresh;
+    bit [7:0]  txns [$];
+    int        counts [$];
+    int        victims;
+    tsf_lookup fill;
+    what = $sformatf("CACHE on r+%0d, mbist_mode high at %0d edges", offset, edges);
+    $display("phase: %s", what);
+    for (int way = 0; way < WAYS; way++) begin
+      lines.push_back(make_line(2, 60 + offset * 4 + edges, 24'hC3_0000 + 24'(offset * 64 + edges * 8 + way)));
+      cores.push_back(3);
+    end
+    fetch_all(cores, lines);
+    quiesce(2000);
+    fresh = make_line(2, 60 + offset * 4 + edges, 24'hC3_0000 + 24'(offset * 64 + edges * 8 + 7));
+    push_read(4, 0, fresh, 0);
+    wait_walk(4, 0, W_READY, 100);
+
+    // raise the pin for the next edge and offer the CACHE offset edges later
+    port_log_start();
+    mbist_edges = edges;
+    mbist_req = 1;
+    repeat (offset)
+      @(cycle_done);
+    push_cache(4, 0, fresh);
+    early_fall_settle();
+
+    fill = walk_fill[4][0];
+    if (fill == null || fill.line != fresh || fill.edge_at != mbist_rise + offset)
+      fail($sformatf("%s: CACHE taken at edge %0d, mbist_mode first high at edge %0d", what,
+                     fill == null ? -1 : fill.edge_at, mbist_rise));
+    else if (walk_response[4][0] <= fill.edge_at || walk_retry[4][0])
+      fail($sformatf("%s: CACHE taken at edge %0d got %s", what, fill.edge_at,
+                     walk_response[4][0] <= fill.edge_at ? "no response" : "a retry"));
+    victims = 0;
+    foreach (lines[i])
+      victims += invalidates_of(3, 1, lines[i]);
+    if (victims != 1)
+      fail($sformatf("%s: core 3 took %0d back-invalidates of its four lines, expected one", what, victims));
+    flush_after_fall(what);
+
+    // the line recorded by the CACHE is gone after the sweep
+    txns.push_back(next_txn);
+    counts.push_back(0);
+    push_snoop(fresh);
+    quiesce(2000);
+    port_log = 0;
+    completions_expect(what, txns, counts);
+    if (invalidates_of(4, 0, fresh) != 0)
+      fail($sformatf("%s: core 4 took a line shootdown of line %h after the sweep", what, fresh));
+
+    // the fill ports take a READ and a CACHE again
+    fetch(4, 1, make_line(3, 60 + offset * 4 + edges, 24'hC3_1000 + 24'(offset * 8 + edges)));
+  endtask
+
   // A second BIST run: MBIST_FAIL and MBIST_CYCLES read 0 until it is done, then the same results return.
   task automatic mbist_rerun(bit [15:0] expected_fail, bit [15:0] expected_cycles);
     bit [15:0] fails;
@@ -5259,7 +5580,7 @@
     bit [15:0] value;
     reg_read(REG_ID, value);
     if (value != RELEASE_ID)
-      fail($sformatf("%s: ID reads %h, release 1.4 has %h", what, value, RELEASE_ID));
+      fail($sformatf("%s: ID reads %h, release 1.5 has %h", what, value, RELEASE_ID));
   endtask
 
   // A write of the log's value clears it only after a read, and a write of another value leaves the flag set.
@@ -5726,6 +6047,10 @@
     init_settled = -1;
     open_edge = -1;
     mbist_rise = 0;
+    mbist_fall = 0;
+    mbist_after_snoops = 0;
+    mbist_edges = 0;
+    port_log = 0;
     check_first_access = 0;
     reset_cache_core = -1;
     reset_cache_walk = -1;
