diff -ruN a/rtl/tsf.sv b/rtl/tsf.sv
--- a/rtl/tsf.sv	2026-12-24 02:05:34.001444772 +0000
+++ b/rtl/tsf.sv	2026-12-24 02:05:34.004928334 +0000
@@ -126,33 +126,39 @@
   logic [SLOT_BITS-1:0] free_slots;
   logic                 accept_valid;
   logic [BANKS-1:0]     launch_credit;
+  logic [BANKS-1:0]     fill_launch;
   logic [BANKS-1:0]     snoop_launch;
   logic [LINE_BITS-1:0] snoop_line;
   logic [TXN_BITS-1:0]  snoop_txn;
   logic                 snoop_compare;
+  logic [LINE_BITS-1:0] snoop_compare_line;
   logic [LINE_BITS-1:0] snoop_next_line;
   logic                 snoop_next_valid;
   logic [BANK_BITS-1:0] snoop_next_bank;
+  logic                 snoop_next_yielded;
 
   tsf_snoop_pipe u_snoop (
-    .clk              (clk_core),
-    .rst_n            (rst_core),
-    .scan_en          (scan_en),
-    .ports_open       (ports_open),
-    .snp_valid        (snp_valid),
-    .snp_ready        (snoop_ready),
-    .snp_data         (snp_data),
-    .shootdown_free   (shootdown_free),
-    .free_slots       (free_slots),
-    .accept_valid     (accept_valid),
-    .launch_credit    (launch_credit),
-    .snoop_launch     (snoop_launch),
-    .snoop_line       (snoop_line),
-    .snoop_txn        (snoop_txn),
-    .snoop_compare    (snoop_compare),
-    .snoop_next_line  (snoop_next_line),
-    .snoop_next_valid (snoop_next_valid),
-    .snoop_next_bank  (snoop_next_bank)
+    .clk                (clk_core),
+    .rst_n              (rst_core),
+    .scan_en            (scan_en),
+    .ports_open         (ports_open),
+    .snp_valid          (snp_valid),
+    .snp_ready          (snoop_ready),
+    .snp_data           (snp_data),
+    .shootdown_free     (shootdown_free),
+    .free_slots         (free_slots),
+    .accept_valid       (accept_valid),
+    .launch_credit      (launch_credit),
+    .fill_launch        (fill_launch),
+    .snoop_launch       (snoop_launch),
+    .snoop_line         (snoop_line),
+    .snoop_txn          (snoop_txn),
+    .snoop_compare      (snoop_compare),
+    .snoop_compare_line (snoop_compare_line),
+    .snoop_next_line    (snoop_next_line),
+    .snoop_next_valid   (snoop_next_valid),
+    .snoop_next_bank    (snoop_next_bank),
+    .snoop_next_yielded (snoop_next_yielded)
   );
 
   // fill ports
@@ -200,25 +206,25 @@
 
   // CACHE arbiter
   logic [BANKS-1:0]     fill_credit;
-  logic [BANKS-1:0]     fill_launch;
   logic [LINE_BITS-1:0] fill_launch_line;
   logic [CORE_BITS-1:0] fill_launch_core;
   logic [WALK_BITS-1:0] fill_launch_walk;
 
   tsf_fill_arb u_arb (
-    .clk              (clk_core),
-    .rst_n            (rst_core),
-    .cache_valid      (cache_valid),
-    .cache_walk       (cache_walk),
-    .cache_line       (cache_line),
-    .cache_grant      (cache_grant),
-    .fill_credit      (fill_credit),
-    .snoop_next_valid (snoop_next_valid),
-    .snoop_next_bank  (snoop_next_bank),
-    .fill_launch      (fill_launch),
-    .fill_line        (fill_launch_line),
-    .fill_core        (fill_launch_core),
-    .fill_walk        (fill_launch_walk)
+    .clk                (clk_core),
+    .rst_n              (rst_core),
+    .cache_valid        (cache_valid),
+    .cache_walk         (cache_walk),
+    .cache_line         (cache_line),
+    .cache_grant        (cache_grant),
+    .fill_credit        (fill_credit),
+    .snoop_next_valid   (snoop_next_valid),
+    .snoop_next_bank    (snoop_next_bank),
+    .snoop_next_yielded (snoop_next_yielded),
+    .fill_launch        (fill_launch),
+    .fill_line          (fill_launch_line),
+    .fill_core          (fill_launch_core),
+    .fill_walk          (fill_launch_walk)
   );
 
   // walk tracker
@@ -229,29 +235,31 @@
   logic                 fill_tracked;
 
   tsf_walk_tracker u_tracker (
-    .clk             (clk_core),
-    .rst_n           (rst_core),
-    .scan_en         (scan_en),
-    .core_active     (active),
-    .read_valid      (read_valid),
-    .read_walk       (read_walk),
-    .read_line       (read_line),
-    .snoop_compare   (snoop_compare),
-    .snoop_line      (snoop_line),
-    .snoop_next_line (snoop_next_line),
-    .fill3_valid     (fill3_valid),
-    .fill3_core      (fill3_core),
-    .fill3_walk      (fill3_walk),
-    .fill3_line      (fill3_line),
-    .fill4_valid     (commit_valid),
-    .fill4_core      (commit_core),
-    .fill4_walk      (commit_walk),
-    .fill_tracked    (fill_tracked)
+    .clk                (clk_core),
+    .rst_n              (rst_core),
+    .scan_en            (scan_en),
+    .core_active        (active),
+    .read_valid         (read_valid),
+    .read_walk          (read_walk),
+    .read_line          (read_line),
+    .snoop_compare      (snoop_compare),
+    .snoop_compare_line (snoop_compare_line),
+    .snoop_next_line    (snoop_next_line),
+    .fill3_valid        (fill3_valid),
+    .fill3_core         (fill3_core),
+    .fill3_walk         (fill3_walk),
+    .fill3_line         (fill3_line),
+    .fill4_valid        (commit_valid),
+    .fill4_core         (commit_core),
+    .fill4_walk         (commit_walk),
+    .fill_tracked       (fill_tracked)
   );
 
   // banks
   mbist_cmd_t                      bist_cmd;
   logic [MACROS-1:0]               macro_fail;
+  logic                            macros_drained;
+  logic [BANKS-1:0]                bank_idle;
   logic                            victim_available;
   logic                            inject_parity;
   logic [BANKS-1:0]                push_valid;
@@ -276,7 +284,8 @@
       .rst_n            (rst_core),
       .scan_en          (scan_en),
       .test_mode        (test_mode),
-      .mbist_mode       (mbist_mode),
+      .mbist_active     (mbist_active),
+      .bist_drained     (macros_drained),
       .bist_cmd         (bist_cmd),
       .bist_fail        (macro_fail[b*WAYS+:WAYS]),
       .core_active      (active),
@@ -307,7 +316,8 @@
       .victim           (bank_victim[b]),
       .parity_error     (bank_parity[b]),
       .parity_set       (bank_parity_set[b]),
-      .parity_ways      (bank_parity_ways[b])
+      .parity_ways      (bank_parity_ways[b]),
+      .idle             (bank_idle[b])
     );
   end
 
@@ -435,16 +445,24 @@
   end
 
   // memory BIST
+  // The macros pass to BIST only once nothing that the ports took can still reach them.
+  logic              functional_idle;
   logic              mbist_start;
   logic              mbist_busy;
   logic              mbist_done;
   logic [MACROS-1:0] mbist_fail;
   logic [15:0]       mbist_cycles;
 
+  assign functional_idle = mbist_active && !sweep_active && !snoop_ready && !(|port_ready)
+                           && !snoop_next_valid && !(|snoop_launch) && !(|cache_valid) && !(|fill_launch)
+                           && &bank_idle;
+
   tsf_mbist_ctrl u_mbist (
     .clk          (clk_core),
     .rst_n        (rst_core),
     .mbist_active (mbist_active),
+    .idle         (functional_idle),
+    .drained      (macros_drained),
     .start        (mbist_start),
     .cmd          (bist_cmd),
     .macro_fail   (macro_fail),
@@ -511,17 +529,17 @@
     .mbist_cycles       (mbist_cycles)
   );
 
-  // Gate every valid and ready output with the raw reset pin and the second stage of its
-  // synchronizer, so that nothing is offered or accepted from the fall of the pin until the edge
-  // at which the synchronized reset has acted on every register behind the port. The first stage
-  // keeps its single load, because it may still be resolving. In test_mode, where the reset
-  // follows the pin, the second stage still holds the outputs low for two edges after the pin
-  // rises, and in shift it carries chain data like any scan flop.
+  // Gate every valid and ready output with the second stage of its reset synchronizer, which is the
+  // synchronized reset itself with test_mode low. The outputs then change only at a clock edge, in a
+  // reset as well, and are low in the cycle before the edge at which the reset acts. The first stage
+  // keeps its single load, because it may still be resolving. In test_mode the second stage holds
+  // the outputs low until two edges after the pin rises, and in shift it carries chain data like any
+  // scan flop.
   logic core_out_enable;
   logic ring_out_enable;
 
-  assign core_out_enable = rst_core_n && core_settled;
-  assign ring_out_enable = rst_ring_n && ring_settled;
+  assign core_out_enable = core_settled;
+  assign ring_out_enable = ring_settled;
 
   assign snp_ready      = snoop_ready && core_out_enable;
   assign cpl_valid      = completion_valid && core_out_enable;
diff -ruN a/rtl/tsf_bank.sv b/rtl/tsf_bank.sv
--- a/rtl/tsf_bank.sv	2026-12-24 02:05:34.000062770 +0000
+++ b/rtl/tsf_bank.sv	2026-12-24 02:05:34.003930273 +0000
@@ -7,7 +7,8 @@
   input  logic                  rst_n,
   input  logic                  scan_en,
   input  logic                  test_mode,
-  input  logic                  mbist_mode,
+  input  logic                  mbist_active,
+  input  logic                  bist_drained,
   input  mbist_cmd_t            bist_cmd,
   output logic [WAYS-1:0]       bist_fail,
   input  logic [CORES-1:0]      core_active,
@@ -48,7 +49,10 @@
   output victim_alloc_t         victim,
   output logic                  parity_error,
   output logic [SET_BITS-1:0]   parity_set,
-  output logic [WAYS-1:0]       parity_ways
+  output logic [WAYS-1:0]       parity_ways,
+
+  // no lookup in flight and the write queue empty
+  output logic                  idle
 );
 
   localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
@@ -209,18 +213,19 @@
     assign mem_ce[w] = launch | sweep_active | (drain & head_mask[w]);
 
     tsf_mbist_collar u_collar (
-      .clk        (clk),
-      .rst_n      (rst_n),
-      .mbist_mode (mbist_mode),
-      .test_mode  (test_mode),
-      .scan_en    (scan_en),
-      .func_ce    (mem_ce[w]),
-      .func_we    (mem_we),
-      .func_addr  (mem_addr),
-      .func_wdata (mem_wdata),
-      .func_rdata (mem_rdata[w]),
-      .bist_cmd   (bist_cmd),
-      .fail       (bist_fail[w])
+      .clk          (clk),
+      .rst_n        (rst_n),
+      .mbist_active (mbist_active),
+      .drained      (bist_drained),
+      .test_mode    (test_mode),
+      .scan_en      (scan_en),
+      .func_ce      (mem_ce[w]),
+      .func_we      (mem_we),
+      .func_addr    (mem_addr),
+      .func_wdata   (mem_wdata),
+      .func_rdata   (mem_rdata[w]),
+      .bist_cmd     (bist_cmd),
+      .fail         (bist_fail[w])
     );
   end
 
@@ -231,6 +236,9 @@
   assign launch_credit     = used < USED_BITS'(QUEUE_DEPTH);
   assign fill_credit       = used_after_launch < USED_BITS'(QUEUE_DEPTH);
 
+  // Every lookup holds a credit from its launch until it leaves cycle 4 or its entry drains.
+  assign idle = used == '0;
+
   // advance the lookup stages
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/rtl/tsf_completion.sv b/rtl/tsf_completion.sv
--- a/rtl/tsf_completion.sv	2026-12-24 02:05:34.000599086 +0000
+++ b/rtl/tsf_completion.sv	2026-12-24 02:05:34.004486055 +0000
@@ -179,7 +179,11 @@
   // The head waits on a resolved slot until its completion is due, so the shootdown engine is
   // given this pointer instead. It steps over one resolved slot a cycle, as fast as the head can
   // send, and its successor has a register of its own to keep an incrementer off the resolve path.
+  // The pointer equals result_slot both with no result ahead of it and with all 48 slots written
+  // ahead of it, so a flag marks the full case.
   logic pending_resolved;
+  logic pending_full;
+  logic pending_step;
 
   always_comb begin
     pending_resolved = 1'b0;
@@ -190,13 +194,19 @@
     end
   end
 
+  assign pending_step = pending_resolved & ((pending != result_slot) | pending_full);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       pending <= '0;
       pending_next <= SLOT_BITS'(1);
-    end else if (pending_resolved && pending != result_slot) begin
-      pending <= pending_next;
-      pending_next <= advance(pending_next);
+      pending_full <= 1'b0;
+    end else begin
+      if (pending_step) begin
+        pending <= pending_next;
+        pending_next <= advance(pending_next);
+      end
+      pending_full <= !pending_step & (pending_full | (snoop_result.valid & (advance(result_slot) == pending)));
     end
   end
 
@@ -208,4 +218,7 @@
   assert property (@(posedge clk) disable iff (!rst_n) ripe <= SLOT_BITS'(CPL_SLOTS));
   assert property (@(posedge clk) disable iff (!rst_n) pending_next == advance(pending));
 
+  // check that a full buffer takes no result over a slot that the pointer has not passed
+  assert property (@(posedge clk) disable iff (!rst_n) pending_full |-> pending == result_slot && !snoop_result.valid);
+
 endmodule
diff -ruN a/rtl/tsf_fill_arb.sv b/rtl/tsf_fill_arb.sv
--- a/rtl/tsf_fill_arb.sv	2026-12-24 02:05:34.000290077 +0000
+++ b/rtl/tsf_fill_arb.sv	2026-12-24 02:05:34.004161767 +0000
@@ -16,6 +16,7 @@
   input  logic [BANKS-1:0]                fill_credit,
   input  logic                            snoop_next_valid,
   input  logic [BANK_BITS-1:0]            snoop_next_bank,
+  input  logic                            snoop_next_yielded,
 
   // launch, cycle 1
   output logic [BANKS-1:0]                fill_launch,
@@ -25,6 +26,11 @@
 );
 
   logic [CORES-1:0]     eligible;
+  logic [CORES-1:0]     conflict;
+  logic [CORES-1:0]     bank_turn;
+  logic [CORES-1:0]     gave_way;
+  logic [CORES-1:0]     turn_pick;
+  logic                 turn_held;
   logic [CORES-1:0]     after_last;
   logic [CORES-1:0]     first_after;
   logic [CORES-1:0]     first_any;
@@ -43,16 +49,26 @@
     return bits & ~below;
   endfunction
 
-  // keep every CACHE out of the bank that the next snoop launches into
+  // A CACHE gives way to the snoop that launches next into its bank, unless it holds the turn of
+  // that bank and the snoop has not yet given way to another CACHE. The snoop pipe then holds the
+  // snoop for the cycle in which the CACHE launches.
   always_comb begin
     for (int c = 0; c < CORES; c++) begin
+      conflict[c]   = snoop_next_valid && cache_line[c][BANK_BITS-1:0] == snoop_next_bank;
       eligible[c]   = cache_valid[c]
                       && fill_credit[cache_line[c][BANK_BITS-1:0]]
-                      && !(snoop_next_valid && cache_line[c][BANK_BITS-1:0] == snoop_next_bank);
+                      && (!conflict[c] || (bank_turn[c] && !snoop_next_yielded));
       after_last[c] = CORE_BITS'(c) > last;
     end
   end
 
+  // give the turn of the snoop's bank to the first CACHE in round-robin order that gave way there
+  always_comb begin
+    turn_held = |(bank_turn & cache_valid & conflict);
+    gave_way  = cache_valid & conflict & ~bank_turn;
+    turn_pick = (|(gave_way & after_last)) ? lowest(gave_way & after_last) : lowest(gave_way);
+  end
+
   // pick round-robin, starting after the last winner
   always_comb begin
     first_after = lowest(eligible & after_last);
@@ -72,10 +88,12 @@
     if (!rst_n) begin
       launch_valid <= 1'b0;
       last         <= '0;
+      bank_turn    <= '0;
     end else begin
       launch_valid <= |cache_grant;
       if (|cache_grant)
         last <= winner;
+      bank_turn <= cache_valid & ~cache_grant & (bank_turn | (turn_held ? '0 : turn_pick));
     end
   end
 
@@ -89,4 +107,15 @@
     assign fill_launch[b] = launch_valid && fill_line[BANK_BITS-1:0] == BANK_BITS'(b);
   end
 
+  // one turn a bank
+  for (genvar b = 0; b < BANKS; b++) begin : gen_turn
+    logic [CORES-1:0] in_bank;
+
+    for (genvar c = 0; c < CORES; c++) begin : gen_core
+      assign in_bank[c] = cache_valid[c] && cache_line[c][BANK_BITS-1:0] == BANK_BITS'(b);
+    end
+
+    assert property (@(posedge clk) disable iff (!rst_n) $onehot0(bank_turn & in_bank));
+  end
+
 endmodule
diff -ruN a/rtl/tsf_mbist_collar.sv b/rtl/tsf_mbist_collar.sv
--- a/rtl/tsf_mbist_collar.sv	2026-12-24 02:05:34.000504399 +0000
+++ b/rtl/tsf_mbist_collar.sv	2026-12-24 02:05:34.004384424 +0000
@@ -5,7 +5,8 @@
 (
   input  logic                  clk,
   input  logic                  rst_n,
-  input  logic                  mbist_mode,
+  input  logic                  mbist_active,
+  input  logic                  drained,
   input  logic                  test_mode,
   input  logic                  scan_en,
   input  logic                  func_ce,
@@ -28,6 +29,7 @@
   logic                  bist_cmp_invert;
   logic                  bist_cmp_addr0;
 
+  logic                  bist_owned;
   logic                  bist_select;
   logic                  func_select;
   logic                  macro_ce;
@@ -66,15 +68,28 @@
     bist_cmp_addr0 <= bist_cmd.cmp_addr0;
   end
 
+  // hand the macro over
+  // BIST takes the macro only once the block has drained, and gives it back on the edge at which
+  // the sweep after the fall of mbist_active starts. Each collar keeps its own copy beside the
+  // macro, so the select is a register output with a local load.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      bist_owned <= 1'b0;
+    end else begin
+      bist_owned <= mbist_active && (bist_owned || drained);
+    end
+  end
+
   // select the macro inputs
-  // Both selects come from static pins, so the chip enable stays a single AND-OR level.
-  assign bist_select = mbist_mode & ~test_mode;
-  assign func_select = ~mbist_mode & ~test_mode;
+  // Both selects come from a register and a static pin, so the chip enable stays a single AND-OR
+  // level.
+  assign bist_select = bist_owned & ~test_mode;
+  assign func_select = ~bist_owned & ~test_mode;
 
   assign macro_ce = (bist_select & bist_ce) | (func_select & func_ce);
-  assign macro_we = mbist_mode ? bist_we : func_we;
-  assign macro_addr = mbist_mode ? bist_addr : func_addr;
-  assign macro_wdata = mbist_mode ? mbist_word(bist_wr_checker, bist_wr_invert, bist_addr[0]) : func_wdata;
+  assign macro_we = bist_owned ? bist_we : func_we;
+  assign macro_addr = bist_owned ? bist_addr : func_addr;
+  assign macro_wdata = bist_owned ? mbist_word(bist_wr_checker, bist_wr_invert, bist_addr[0]) : func_wdata;
 
   tsf_sram u_sram (
     .clk  (clk),
@@ -115,4 +130,7 @@
   // return the macro data, or the bypass in test_mode
   assign func_rdata = test_mode ? bypass : macro_rdata;
 
+  // check that no functional access reaches a macro that BIST owns
+  assert property (@(posedge clk) disable iff (!rst_n || test_mode) bist_owned |-> !func_ce);
+
 endmodule
diff -ruN a/rtl/tsf_mbist_ctrl.sv b/rtl/tsf_mbist_ctrl.sv
--- a/rtl/tsf_mbist_ctrl.sv	2026-12-24 02:05:34.000546257 +0000
+++ b/rtl/tsf_mbist_ctrl.sv	2026-12-24 02:05:34.004436602 +0000
@@ -6,6 +6,8 @@
   input  logic              clk,
   input  logic              rst_n,
   input  logic              mbist_active,
+  input  logic              idle,
+  output logic              drained,
   input  logic              start,
   output mbist_cmd_t        cmd,
   input  logic [MACROS-1:0] macro_fail,
@@ -21,6 +23,8 @@
   // fail bits come back one cycle later.
   localparam logic [1:0] DRAIN_CYCLES = 2'd3;
 
+  logic                owned;
+  logic                waiting;
   logic                issuing;
   logic [1:0]          drain;
   logic                checkerboard;
@@ -71,29 +75,50 @@
   assign last_op = word_done && last_word && last_element && checkerboard;
 
   assign launch = start && mbist_active && !busy;
-  assign finish = busy && !issuing && drain == 2'd0;
+  assign finish = busy && !waiting && !issuing && drain == 2'd0;
+
+  // take the macros once the block has drained
+  // The idle flag can be registered, because once high it stays high until mbist_active falls. The
+  // ports are closed by then, and nothing is left that could start a lookup or a write. Each collar
+  // keeps a copy of owned with the same inputs.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      drained <= 1'b0;
+      owned <= 1'b0;
+    end else begin
+      drained <= idle;
+      owned <= mbist_active && (owned || drained);
+    end
+  end
 
   // run state
+  // A start before the macros are owned waits for them, and its cycles count.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       busy <= 1'b0;
+      waiting <= 1'b0;
       issuing <= 1'b0;
       drain <= 2'd0;
       done <= 1'b0;
     end else if (launch) begin
       busy <= 1'b1;
-      issuing <= 1'b1;
+      waiting <= !owned;
+      issuing <= owned;
       done <= 1'b0;
     end else if (busy && !mbist_active) begin
       busy <= 1'b0;
+      waiting <= 1'b0;
       issuing <= 1'b0;
+    end else if (waiting && owned) begin
+      waiting <= 1'b0;
+      issuing <= 1'b1;
     end else if (issuing && last_op) begin
       issuing <= 1'b0;
       drain <= DRAIN_CYCLES;
     end else if (finish) begin
       busy <= 1'b0;
       done <= 1'b1;
-    end else if (busy && !issuing) begin
+    end else if (busy && !waiting && !issuing) begin
       drain <= drain - 2'd1;
     end
   end
@@ -191,4 +216,7 @@
   // show the count of the last run only, as MBIST_FAIL does
   assign cycles = busy ? 16'd0 : {cycles_high, cycles_low};
 
+  // check that commands are issued only while the macros are owned
+  assert property (@(posedge clk) disable iff (!rst_n) issuing |-> owned);
+
 endmodule
diff -ruN a/rtl/tsf_pkg.sv b/rtl/tsf_pkg.sv
--- a/rtl/tsf_pkg.sv	2026-12-24 02:05:34.000243770 +0000
+++ b/rtl/tsf_pkg.sv	2026-12-24 02:05:34.004114137 +0000
@@ -79,7 +79,7 @@
   parameter logic [7:0] REG_VICTIMS       = 8'h14;
   parameter logic [7:0] REG_PARITY_ERRORS = 8'h15;
   parameter logic [7:0] REG_FLUSHES       = 8'h16;
-  parameter logic [15:0] ID_VALUE         = 16'h75F3;
+  parameter logic [15:0] ID_VALUE         = 16'h75F4;
 
   // snoop lookup result, cycle 4
   typedef struct packed {
diff -ruN a/rtl/tsf_shootdown.sv b/rtl/tsf_shootdown.sv
--- a/rtl/tsf_shootdown.sv	2026-12-24 02:05:34.000927763 +0000
+++ b/rtl/tsf_shootdown.sv	2026-12-24 02:05:34.004536299 +0000
@@ -54,6 +54,19 @@
     return code;
   endfunction
 
+  // oldest of the requesting waiting registers
+  function automatic logic [WAITING-1:0] oldest(input logic [WAITING-1:0] request,
+                                               input logic [WAITING-1:0][WAITING-1:0] order);
+    logic [WAITING-1:0] first;
+    for (int w = 0; w < WAITING; w++) begin
+      first[w] = request[w];
+      for (int v = 0; v < WAITING; v++) begin
+        first[w] = first[w] & !(request[v] & order[v][w]);
+      end
+    end
+    return first;
+  endfunction
+
   // shootdown entries
   logic [SHOOTDOWNS-1:0]                 entry_busy;
   logic [SHOOTDOWNS-1:0][CORES-1:0]      entry_send;
@@ -63,10 +76,11 @@
   logic [SHOOTDOWNS-1:0][COUNT_BITS-1:0] entry_count;
   logic [SHOOTDOWNS-1:0][SLOT_BITS-1:0]  entry_slot;
 
-  // waiting registers, a ring from head (oldest) to tail (next to load)
+  // waiting registers, the head being the oldest busy one
+  // Bit [i][j] of waiting_before is set when register i holds the older snoop.
   logic [WAITING-1:0]                    waiting_busy;
   logic [WAITING-1:0]                    waiting_head;
-  logic [WAITING-1:0]                    waiting_tail;
+  logic [WAITING-1:0][WAITING-1:0]       waiting_before;
   logic [WAITING-1:0][CORES-1:0]         waiting_sharers;
   logic [WAITING-1:0][DEP_BITS-1:0]      waiting_dep;
   logic [WAITING-1:0]                    waiting_clear;
@@ -156,16 +170,13 @@
 
   // route the cycle-4 snoop and the oldest waiting one
   // Both decisions use registered state only, so the late snoop_taken just qualifies them. A
-  // waiting snoop takes the free entry first, and a new snoop then waits behind it. An oldest
-  // waiting snoop that is already done is younger than every busy entry. While an entry is busy
-  // it parks in the free entry with empty masks, so that it resolves after the entries and does
-  // not hold up the snoops behind it. Otherwise it resolves in place.
+  // waiting snoop takes the free entry first, and a new snoop then waits behind it.
   logic waiting_any;
   logic entry_free_any;
   logic entry_busy_any;
   logic head_done;
+  logic head_can_enter;
   logic head_park;
-  logic head_in_place;
   logic head_enters;
   logic waiting_move;
   logic snoop_waits;
@@ -174,10 +185,8 @@
   assign entry_free_any = |(~entry_busy);
   assign entry_busy_any = |entry_busy;
   assign head_done = |(waiting_head & waiting_busy & waiting_clear);
-  assign head_park = head_done & entry_free_any & entry_busy_any;
-  assign head_in_place = head_done & !head_park;
-  assign waiting_move = waiting_any & entry_free_any & !head_done;
-  assign head_enters = waiting_move | head_park;
+  assign head_can_enter = waiting_any & entry_free_any;
+  assign waiting_move = head_can_enter & !head_done;
   assign snoop_waits = waiting_any | !entry_free_any;
 
   // compare the snoop line with every victim and the flush-all
@@ -341,18 +350,48 @@
     at_next_any = |entry_at_next;
   end
 
-  // resolve in completion order, else the done oldest waiting snoop, else one done entry
+  // resolve in completion order, else one done waiting snoop, else one done entry
+  // Every waiting snoop is younger than every busy entry. A done one resolves in place whenever the
+  // two compares leave the port free, wherever it stands among the waiting snoops, so that its
+  // credit comes back as early as from an entry. The head goes first, and behind it the lowest
+  // done register, because its completion waits for the head anyway. While the port is taken a
+  // done head parks in a free entry with empty masks, where the slot compare resolves it in its
+  // turn, so that it does not hold up the snoops behind it.
+  logic [WAITING-1:0]    waiting_done;
+  logic [WAITING-1:0]    waiting_pick;
+  logic                  waiting_done_any;
+  logic                  waiting_resolve;
+  logic [COUNT_BITS-1:0] pick_count;
+  logic [SLOT_BITS-1:0]  pick_slot;
+
+  assign waiting_done = waiting_busy & waiting_clear;
+  assign waiting_pick = head_done ? waiting_head : WAITING'(lowest(SHOOTDOWNS'(waiting_done)));
+  assign waiting_done_any = |waiting_done;
+
+  always_comb begin
+    pick_count = '0;
+    pick_slot = '0;
+    for (int w = 0; w < WAITING; w++) begin
+      pick_count = pick_count | (waiting_count[w] & {COUNT_BITS{waiting_pick[w]}});
+      pick_slot = pick_slot | (waiting_slot[w] & {SLOT_BITS{waiting_pick[w]}});
+    end
+  end
+
+  assign waiting_resolve = waiting_done_any & !at_oldest_any & !at_next_any;
+  assign head_resolve = waiting_resolve & head_done;
+  assign head_park = head_done & entry_free_any & !waiting_resolve;
+  assign head_enters = waiting_move | head_park;
+
   always_comb begin
-    entry_fallback = lowest(entry_done) & {SHOOTDOWNS{!head_in_place}};
+    entry_fallback = lowest(entry_done) & {SHOOTDOWNS{!waiting_done_any}};
     entry_resolve = entry_at_oldest | (entry_at_next & {SHOOTDOWNS{!at_oldest_any}}) |
                     (entry_fallback & {SHOOTDOWNS{!at_oldest_any & !at_next_any}});
-    head_resolve = head_in_place & !at_oldest_any & !at_next_any;
   end
 
   always_comb begin
-    resolve_valid = head_in_place | (|entry_done);
-    resolve_slot = head_slot & {SLOT_BITS{head_in_place}};
-    resolve_count = head_count & {COUNT_BITS{head_resolve}};
+    resolve_valid = waiting_done_any | (|entry_done);
+    resolve_slot = pick_slot;
+    resolve_count = pick_count & {COUNT_BITS{waiting_resolve}};
     for (int e = 0; e < SHOOTDOWNS; e++) begin
       resolve_slot = resolve_slot | (entry_slot[e] & {SLOT_BITS{entry_fallback[e]}});
       resolve_count = resolve_count | (entry_count[e] & {COUNT_BITS{entry_resolve[e]}});
@@ -380,7 +419,7 @@
 
     tsf_clock_gate u_gate (
       .clk         (clk),
-      .enable      ((snoop_result.valid | head_enters) & entry_next[e]),
+      .enable      ((snoop_result.valid | head_can_enter) & entry_next[e]),
       .test_enable (scan_en),
       .gated_clk   (entry_clk)
     );
@@ -390,11 +429,12 @@
     logic [SLOT_BITS-1:0]  slot;
 
     // A parked snoop is done and sends no invalidate, so its line is not taken from the waiting
-    // register.
+    // register. The count and slot are taken from the head whenever it could enter, because the
+    // park waits for the slot compares and a snoop never loads an entry while one waits.
     always_ff @(posedge entry_clk) begin
       line <= waiting_move ? head_line : snoop_result.line;
-      count <= head_enters ? head_count : snoop_count;
-      slot <= head_enters ? head_slot : result_slot;
+      count <= head_can_enter ? head_count : snoop_count;
+      slot <= head_can_enter ? head_slot : result_slot;
     end
 
     assign entry_line[e] = line;
@@ -403,35 +443,55 @@
   end
 
   // update the waiting registers
-  // The tail is busy only when the ring is full, and then it is also the head that leaves. As
-  // for the entries, only the busy bit waits for snoop_taken. A snoop reaches a full ring only
-  // while an entry is free, and then a done head parks or resolves in place, so the load takes
-  // every done head for one that leaves and keeps the resolve order off its enable.
+  // A snoop that waits is loaded into the lowest free register, else into the head. All four are
+  // busy only while an entry is free, and then the head moves, parks or resolves in place, so the
+  // load needs no resolve decision. As for the entries, only the busy bit waits for snoop_taken.
+  // The head is registered, because it selects the wide fields of the move.
   logic               snoop_parks;
+  logic [WAITING-1:0] waiting_free;
+  logic [WAITING-1:0] waiting_target;
   logic [WAITING-1:0] waiting_load;
   logic [WAITING-1:0] waiting_alloc;
   logic [WAITING-1:0] waiting_leave;
-  logic [WAITING-1:0] waiting_frees;
+  logic [WAITING-1:0] waiting_stay;
 
   assign snoop_parks = snoop_taken & snoop_waits;
-  assign waiting_frees = waiting_head & {WAITING{waiting_move | head_done}};
-  assign waiting_load = waiting_tail & ~(waiting_busy & ~waiting_frees) & {WAITING{snoop_result.valid & snoop_waits}};
-  assign waiting_alloc = waiting_tail & {WAITING{snoop_parks}};
-  assign waiting_leave = waiting_head & {WAITING{head_enters | head_resolve}};
+  assign waiting_free = ~waiting_busy;
+  assign waiting_target = (|waiting_free) ? WAITING'(lowest(SHOOTDOWNS'(waiting_free))) : waiting_head;
+  assign waiting_load = waiting_target & {WAITING{snoop_result.valid & snoop_waits}};
+  assign waiting_alloc = waiting_target & {WAITING{snoop_parks}};
+  assign waiting_leave = (waiting_head & {WAITING{head_enters}}) | (waiting_pick & {WAITING{waiting_resolve}});
+  assign waiting_stay = waiting_busy & ~waiting_leave;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       waiting_busy <= '0;
       waiting_head <= WAITING'(1);
-      waiting_tail <= WAITING'(1);
     end else begin
-      waiting_busy <= waiting_alloc | (waiting_busy & ~waiting_leave);
-      if (head_enters | head_resolve) begin
-        waiting_head <= {waiting_head[WAITING-2:0], waiting_head[WAITING-1]};
-      end
-      if (snoop_parks) begin
-        waiting_tail <= {waiting_tail[WAITING-2:0], waiting_tail[WAITING-1]};
+      waiting_busy <= waiting_alloc | waiting_stay;
+      waiting_head <= (|waiting_stay) ? oldest(waiting_stay, waiting_before) : waiting_target;
+    end
+  end
+
+  // keep the age order of the waiting registers
+  // A loaded register becomes younger than every other. The order of a free register is never
+  // read, so it needs no reset.
+  for (genvar i = 0; i < WAITING; i++) begin : gen_age_row
+    assign waiting_before[i][i] = 1'b0;
+
+    for (genvar j = i + 1; j < WAITING; j++) begin : gen_age
+      logic older;
+
+      always_ff @(posedge clk) begin
+        if (waiting_load[j]) begin
+          older <= 1'b1;
+        end else if (waiting_load[i]) begin
+          older <= 1'b0;
+        end
       end
+
+      assign waiting_before[i][j] = older;
+      assign waiting_before[j][i] = !older;
     end
   end
 
@@ -684,10 +744,19 @@
   endfunction
 
   assert property (@(posedge clk) disable iff (!rst_n) $onehot0({waiting_move, head_park, head_resolve}));
-  assert property (@(posedge clk) disable iff (!rst_n) $onehot0({head_resolve, entry_resolve}));
-  assert property (@(posedge clk) disable iff (!rst_n) resolve_valid == (head_resolve | (|entry_resolve)));
+  assert property (@(posedge clk) disable iff (!rst_n) $onehot0({waiting_resolve, entry_resolve}));
+  assert property (@(posedge clk) disable iff (!rst_n) resolve_valid == (waiting_resolve | (|entry_resolve)));
   assert property (@(posedge clk) disable iff (!rst_n) head_resolve |-> resolve_slot == head_slot && resolve_count == head_count);
   assert property (@(posedge clk) disable iff (!rst_n) head_done && !entry_busy_any |-> head_resolve);
+  assert property (@(posedge clk) disable iff (!rst_n) head_done |-> waiting_pick == waiting_head);
+
+  // check the waiting registers
+  // The head is the oldest busy register, and a done waiting snoop is passed over only for a done
+  // entry at the head of the buffer or after it.
+  assert property (@(posedge clk) disable iff (!rst_n) waiting_any |-> waiting_head == oldest(waiting_busy, waiting_before));
+  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(waiting_load) && $onehot0(waiting_pick));
+  assert property (@(posedge clk) disable iff (!rst_n) waiting_done_any && !waiting_resolve |-> at_oldest_any || at_next_any);
+  assert property (@(posedge clk) disable iff (!rst_n) waiting_resolve |-> resolve_slot == pick_slot && resolve_count == pick_count);
 
   for (genvar e = 0; e < SHOOTDOWNS; e++) begin : gen_order_check
     assert property (@(posedge clk) disable iff (!rst_n) entry_done[e] && entry_slot[e] == oldest_slot |-> entry_resolve[e]);
@@ -698,4 +767,12 @@
     end
   end
 
+  for (genvar i = 0; i < WAITING; i++) begin : gen_age_check
+    for (genvar j = 0; j < WAITING; j++) begin : gen_pair
+      if (i != j) begin : gen_other
+        assert property (@(posedge clk) disable iff (!rst_n) waiting_busy[i] && waiting_busy[j] && waiting_before[i][j] |-> slot_distance(waiting_slot[i]) < slot_distance(waiting_slot[j]));
+      end
+    end
+  end
+
 endmodule
diff -ruN a/rtl/tsf_snoop_pipe.sv b/rtl/tsf_snoop_pipe.sv
--- a/rtl/tsf_snoop_pipe.sv	2026-12-24 02:05:34.001089546 +0000
+++ b/rtl/tsf_snoop_pipe.sv	2026-12-24 02:05:34.004652868 +0000
@@ -20,15 +20,18 @@
 
   // bank launch, cycle 1
   input  logic [BANKS-1:0]      launch_credit,
+  input  logic [BANKS-1:0]      fill_launch,
   output logic [BANKS-1:0]      snoop_launch,
   output logic [LINE_BITS-1:0]  snoop_line,
   output logic [TXN_BITS-1:0]   snoop_txn,
 
   // tracker compare and fill arbitration
   output logic                  snoop_compare,
+  output logic [LINE_BITS-1:0]  snoop_compare_line,
   output logic [LINE_BITS-1:0]  snoop_next_line,
   output logic                  snoop_next_valid,
-  output logic [BANK_BITS-1:0]  snoop_next_bank
+  output logic [BANK_BITS-1:0]  snoop_next_bank,
+  output logic                  snoop_next_yielded
 );
 
   localparam int ENTRY_WIDTH = TXN_BITS + LINE_BITS;
@@ -49,11 +52,20 @@
 
   // cycle 1
   logic                   s1_valid;
-  logic                   s1_first;
   logic [ENTRY_WIDTH-1:0] s1;
   logic                   s1_launch;
+  logic                   s1_held;
+  logic                   s1_yielded;
   logic                   s1_clk;
 
+  // walk compare, cycles 0 and 1
+  logic                   compare0_valid;
+  logic [LINE_BITS-1:0]   compare0_line;
+  logic                   compare0_clk;
+  logic                   compare1_valid;
+  logic [LINE_BITS-1:0]   compare1_line;
+  logic                   compare1_clk;
+
   // snoops in cycles 2 to 4
   logic [2:0]             launched;
   logic [2:0]             in_flight;
@@ -99,11 +111,14 @@
     s1 <= head;
   end
 
-  // launch into the bank of the line when its queue has a credit
+  // launch into the bank of the line when its queue has a credit and no CACHE launches there
   for (genvar b = 0; b < BANKS; b++) begin : gen_launch
-    assign snoop_launch[b] = s1_valid && s1[BANK_BITS-1:0] == BANK_BITS'(b) && launch_credit[b];
+    assign snoop_launch[b] = s1_valid && s1[BANK_BITS-1:0] == BANK_BITS'(b) && launch_credit[b]
+                             && !fill_launch[b];
   end
 
+  assign s1_held = s1_valid && fill_launch[s1[BANK_BITS-1:0]];
+
   assign snoop_line = s1[LINE_BITS-1:0];
   assign snoop_txn  = s1[ENTRY_WIDTH-1:LINE_BITS];
 
@@ -128,7 +143,7 @@
       head_valid   <= 1'b0;
       skid_valid   <= 1'b0;
       s1_valid     <= 1'b0;
-      s1_first     <= 1'b0;
+      s1_yielded   <= 1'b0;
       launched     <= '0;
       accept_valid <= 1'b0;
       snp_ready    <= 1'b0;
@@ -136,17 +151,60 @@
       head_valid   <= pop ? (skid_valid || accept) : (head_valid || accept);
       skid_valid   <= pop ? (skid_valid && accept) : (skid_valid || (accept && head_valid));
       s1_valid     <= pop || (s1_valid && !s1_launch);
-      s1_first     <= pop;
+      s1_yielded   <= snoop_next_yielded;
       launched     <= {launched[1:0], s1_launch};
       accept_valid <= accept;
       snp_ready    <= ports_open && occupancy_next < 2'd2 && shootdown_room && slots_free;
     end
   end
 
-  // tracker compare and the snoop that launches next
-  assign snoop_compare    = s1_valid && s1_first;
-  assign snoop_next_line  = head[LINE_BITS-1:0];
-  assign snoop_next_valid = (s1_valid && !s1_launch) || head_valid;
-  assign snoop_next_bank  = (s1_valid && !s1_launch) ? s1[BANK_BITS-1:0] : head[BANK_BITS-1:0];
+  // The walks are compared in cycle 1 counted from the accepting edge, also for a snoop that
+  // waits in the port, so the compare has its own two stages beside the port registers. They
+  // also keep the fan-out to the 48 walk comparators off the launch path.
+  tsf_clock_gate u_compare0_gate (
+    .clk         (clk),
+    .enable      (accept),
+    .test_enable (scan_en),
+    .gated_clk   (compare0_clk)
+  );
+
+  tsf_clock_gate u_compare1_gate (
+    .clk         (clk),
+    .enable      (compare0_valid),
+    .test_enable (scan_en),
+    .gated_clk   (compare1_clk)
+  );
+
+  always_ff @(posedge compare0_clk) begin
+    compare0_line <= incoming[LINE_BITS-1:0];
+  end
+
+  always_ff @(posedge compare1_clk) begin
+    compare1_line <= compare0_line;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      compare0_valid <= 1'b0;
+      compare1_valid <= 1'b0;
+    end else begin
+      compare0_valid <= accept;
+      compare1_valid <= compare0_valid;
+    end
+  end
+
+  assign snoop_compare      = compare1_valid;
+  assign snoop_compare_line = compare1_line;
+  assign snoop_next_line    = compare0_line;
+
+  // the snoop that launches next
+  assign snoop_next_valid   = (s1_valid && !s1_launch) || head_valid;
+  assign snoop_next_bank    = (s1_valid && !s1_launch) ? s1[BANK_BITS-1:0] : head[BANK_BITS-1:0];
+  assign snoop_next_yielded = s1_valid && !s1_launch && (s1_yielded || s1_held);
+
+  // A snoop gives way to one CACHE at most, so a held snoop keeps the bound of 8 cycles to its
+  // invalidate.
+  assert property (@(posedge clk) disable iff (!rst_n) !(|(snoop_launch & fill_launch)));
+  assert property (@(posedge clk) disable iff (!rst_n) s1_held |-> !s1_yielded);
 
 endmodule
diff -ruN a/rtl/tsf_walk_tracker.sv b/rtl/tsf_walk_tracker.sv
--- a/rtl/tsf_walk_tracker.sv	2026-12-24 02:05:34.001256960 +0000
+++ b/rtl/tsf_walk_tracker.sv	2026-12-24 02:05:34.004787180 +0000
@@ -13,9 +13,9 @@
   input  logic [CORES-1:0][WALK_BITS-1:0]     read_walk,
   input  logic [CORES-1:0][LINE_BITS-1:0]     read_line,
 
-  // snoop in its first cycle 1, and the snoop that enters cycle 1 next
+  // snoop in its cycle 1, and the snoop in its cycle 0
   input  logic                                snoop_compare,
-  input  logic [LINE_BITS-1:0]                snoop_line,
+  input  logic [LINE_BITS-1:0]                snoop_compare_line,
   input  logic [LINE_BITS-1:0]                snoop_next_line,
 
   // CACHE in cycles 3 and 4
@@ -44,7 +44,7 @@
 
       // decode the requests of this entry
       assign write[c][w]    = read_valid[c] && read_walk[c] == WALK_BITS'(w);
-      assign match[c][w]    = snoop_compare && armed[c][w] && line == snoop_line;
+      assign match[c][w]    = snoop_compare && armed[c][w] && line == snoop_compare_line;
       assign select3[c][w]  = fill3_valid && fill3_core == CORE_BITS'(c) && fill3_walk == WALK_BITS'(w);
       assign release4[c][w] = fill4_valid && fill4_core == CORE_BITS'(c) && fill4_walk == WALK_BITS'(w);
 
@@ -98,8 +98,8 @@
       end
   end
 
-  // Between cycle 3 and the commit only the snoop that enters cycle 1 can change the entry, so
-  // its line is compared with the CACHE line a cycle early too. A READ of the same walk in that
+  // Between cycle 3 and the commit only the snoop in its cycle 0 can change the entry, so its
+  // line is compared with the CACHE line a cycle early too. A READ of the same walk in that
   // window breaks the walk order, and the CACHE is retried.
   always_ff @(posedge clk) begin
     tracked_ahead  <= entry_ready && selected_line == fill3_line;
