--- a/rtl/tsf.sv
+++ b/rtl/tsf.sv
@@ -54,6 +54,8 @@
   logic                 ring_clk;
   logic                 rst_core;
   logic                 rst_ring;
+  logic                 core_settled;
+  logic                 ring_settled;
   logic [CORES-1:0]     active;
   logic                 mbist_active;
 
@@ -68,14 +70,16 @@
     .clk       (clk_core),
     .rst_pin_n (rst_core_n),
     .test_mode (test_mode),
-    .rst_n     (rst_core)
+    .rst_n     (rst_core),
+    .settled   (core_settled)
   );
 
   tsf_reset_sync u_ring_reset (
     .clk       (ring_clk),
     .rst_pin_n (rst_ring_n),
     .test_mode (test_mode),
-    .rst_n     (rst_ring)
+    .rst_n     (rst_ring),
+    .settled   (ring_settled)
   );
 
   tsf_sync #(
@@ -351,6 +355,8 @@
   logic                            resolve_valid;
   logic [SLOT_BITS-1:0]            resolve_slot;
   logic [COUNT_BITS-1:0]           resolve_count;
+  logic [SLOT_BITS-1:0]            oldest_slot;
+  logic [SLOT_BITS-1:0]            oldest_next;
   inv_msg_t [CORES-1:0]            inv_choice;
   logic [CORES-1:0]                inv_credit_return;
   ack_msg_t [CORES-1:0]            ack;
@@ -367,6 +373,8 @@
     .core_active       (active),
     .snoop_result      (snoop_result),
     .result_slot       (result_slot),
+    .oldest_slot       (oldest_slot),
+    .oldest_next       (oldest_next),
     .snoop_taken       (snoop_taken),
     .victim_alloc      (victim_alloc),
     .parity_error      (parity_error),
@@ -397,6 +405,8 @@
     .resolve_valid (resolve_valid),
     .resolve_slot  (resolve_slot),
     .resolve_count (resolve_count),
+    .oldest_slot   (oldest_slot),
+    .oldest_next   (oldest_next),
     .free_slots    (free_slots),
     .cpl_valid     (completion_valid),
     .cpl_ready     (cpl_ready),
@@ -501,14 +511,24 @@
     .mbist_cycles       (mbist_cycles)
   );
 
-  // Gate every valid and ready output with the raw reset pin, so that nothing is offered or
-  // accepted before the synchronized reset reaches the logic.
-  assign snp_ready      = snoop_ready && rst_core_n;
-  assign cpl_valid      = completion_valid && rst_core_n;
-  assign fill_ready     = port_ready & {CORES{rst_core_n}};
-  assign fill_rsp_valid = port_rsp_valid & {CORES{rst_core_n}};
-  assign inv_valid      = port_inv_valid & {CORES{rst_core_n}};
-  assign ring_out_valid = ring_valid && rst_ring_n;
+  // Gate every valid and ready output with the raw reset pin and the second stage of its
+  // synchronizer, so that nothing is offered or accepted from the fall of the pin until the edge
+  // at which the synchronized reset has acted on every register behind the port. The first stage
+  // keeps its single load, because it may still be resolving. In test_mode, where the reset
+  // follows the pin, the second stage still holds the outputs low for two edges after the pin
+  // rises, and in shift it carries chain data like any scan flop.
+  logic core_out_enable;
+  logic ring_out_enable;
+
+  assign core_out_enable = rst_core_n && core_settled;
+  assign ring_out_enable = rst_ring_n && ring_settled;
+
+  assign snp_ready      = snoop_ready && core_out_enable;
+  assign cpl_valid      = completion_valid && core_out_enable;
+  assign fill_ready     = port_ready & {CORES{core_out_enable}};
+  assign fill_rsp_valid = port_rsp_valid & {CORES{core_out_enable}};
+  assign inv_valid      = port_inv_valid & {CORES{core_out_enable}};
+  assign ring_out_valid = ring_valid && ring_out_enable;
 
   // scan chains are stitched after placement
   assign scan_out = '0;
--- a/rtl/tsf_completion.sv
+++ b/rtl/tsf_completion.sv
@@ -13,6 +13,8 @@
   input  logic                  resolve_valid,
   input  logic [SLOT_BITS-1:0]  resolve_slot,
   input  logic [COUNT_BITS-1:0] resolve_count,
+  output logic [SLOT_BITS-1:0]  oldest_slot,
+  output logic [SLOT_BITS-1:0]  oldest_next,
   output logic [SLOT_BITS-1:0]  free_slots,
   output logic                  cpl_valid,
   input  logic                  cpl_ready,
@@ -35,6 +37,8 @@
 
   // order and age
   logic [SLOT_BITS-1:0]  head;
+  logic [SLOT_BITS-1:0]  pending;
+  logic [SLOT_BITS-1:0]  pending_next;
   logic [AGE_STAGES-1:0] age;
   logic [SLOT_BITS-1:0]  ripe;
 
@@ -171,8 +175,37 @@
   assign cpl_valid = out_valid;
   assign cpl_data = out_data;
 
-  // check the slot credit and the age of the head
+  // follow the oldest slot not yet seen resolved
+  // The head waits on a resolved slot until its completion is due, so the shootdown engine is
+  // given this pointer instead. It steps over one resolved slot a cycle, as fast as the head can
+  // send, and its successor has a register of its own to keep an incrementer off the resolve path.
+  logic pending_resolved;
+
+  always_comb begin
+    pending_resolved = 1'b0;
+    for (int s = 0; s < CPL_SLOTS; s++) begin
+      if (pending == SLOT_BITS'(s)) begin
+        pending_resolved = slot_resolved[s];
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pending <= '0;
+      pending_next <= SLOT_BITS'(1);
+    end else if (pending_resolved && pending != result_slot) begin
+      pending <= pending_next;
+      pending_next <= advance(pending_next);
+    end
+  end
+
+  assign oldest_slot = pending;
+  assign oldest_next = pending_next;
+
+  // check the slot credit, the age of the head and the slot after it
   assert property (@(posedge clk) disable iff (!rst_n) accept_valid |-> free_slots != '0);
   assert property (@(posedge clk) disable iff (!rst_n) ripe <= SLOT_BITS'(CPL_SLOTS));
+  assert property (@(posedge clk) disable iff (!rst_n) pending_next == advance(pending));
 
 endmodule
--- a/rtl/tsf_pkg.sv
+++ b/rtl/tsf_pkg.sv
@@ -79,7 +79,7 @@
   parameter logic [7:0] REG_VICTIMS       = 8'h14;
   parameter logic [7:0] REG_PARITY_ERRORS = 8'h15;
   parameter logic [7:0] REG_FLUSHES       = 8'h16;
-  parameter logic [15:0] ID_VALUE         = 16'h75F2;
+  parameter logic [15:0] ID_VALUE         = 16'h75F3;
 
   // snoop lookup result, cycle 4
   typedef struct packed {
--- a/rtl/tsf_reset_sync.sv
+++ b/rtl/tsf_reset_sync.sv
@@ -4,11 +4,11 @@
   input  logic clk,
   input  logic rst_pin_n,
   input  logic test_mode,
-  output logic rst_n
+  output logic rst_n,
+  output logic settled
 );
 
   logic sample;
-  logic settled;
   logic test_mode_n;
 
   // sample the pin twice
--- a/rtl/tsf_shootdown.sv
+++ b/rtl/tsf_shootdown.sv
@@ -9,6 +9,8 @@
   input  logic [CORES-1:0]      core_active,
   input  snoop_result_t         snoop_result,
   input  logic [SLOT_BITS-1:0]  result_slot,
+  input  logic [SLOT_BITS-1:0]  oldest_slot,
+  input  logic [SLOT_BITS-1:0]  oldest_next,
   output logic                  snoop_taken,
   input  victim_alloc_t         victim_alloc,
   input  logic                  parity_error,
@@ -155,17 +157,27 @@
   // route the cycle-4 snoop and the oldest waiting one
   // Both decisions use registered state only, so the late snoop_taken just qualifies them. A
   // waiting snoop takes the free entry first, and a new snoop then waits behind it. An oldest
-  // waiting snoop that is already done needs no entry and resolves at once.
+  // waiting snoop that is already done is younger than every busy entry. While an entry is busy
+  // it parks in the free entry with empty masks, so that it resolves after the entries and does
+  // not hold up the snoops behind it. Otherwise it resolves in place.
   logic waiting_any;
   logic entry_free_any;
+  logic entry_busy_any;
   logic head_done;
+  logic head_park;
+  logic head_in_place;
+  logic head_enters;
   logic waiting_move;
   logic snoop_waits;
 
   assign waiting_any = |waiting_busy;
   assign entry_free_any = |(~entry_busy);
+  assign entry_busy_any = |entry_busy;
   assign head_done = |(waiting_head & waiting_busy & waiting_clear);
+  assign head_park = head_done & entry_free_any & entry_busy_any;
+  assign head_in_place = head_done & !head_park;
   assign waiting_move = waiting_any & entry_free_any & !head_done;
+  assign head_enters = waiting_move | head_park;
   assign snoop_waits = waiting_any | !entry_free_any;
 
   // compare the snoop line with every victim and the flush-all
@@ -270,6 +282,7 @@
   logic [SHOOTDOWNS-1:0] entry_load;
   logic [SHOOTDOWNS-1:0] entry_alloc;
   logic [SHOOTDOWNS-1:0] entry_move;
+  logic [SHOOTDOWNS-1:0] entry_park;
   logic [SHOOTDOWNS-1:0] entry_done;
   logic [SHOOTDOWNS-1:0] entry_resolve;
 
@@ -277,10 +290,10 @@
     for (int e = 0; e < SHOOTDOWNS; e++) begin
       entry_done[e] = entry_busy[e] & !(|entry_send[e]) & !(|entry_pend[e]) & !(|entry_dep[e]);
     end
-    entry_resolve = lowest(entry_done) & {SHOOTDOWNS{!head_done}};
     entry_load = entry_next & {SHOOTDOWNS{snoop_result.valid & !waiting_any}};
     entry_alloc = entry_load & {SHOOTDOWNS{snoop_taken}};
     entry_move = entry_next & {SHOOTDOWNS{waiting_move}};
+    entry_park = entry_next & {SHOOTDOWNS{head_park}};
   end
 
   always_ff @(posedge clk) begin
@@ -290,7 +303,7 @@
       entry_pend <= '0;
       entry_dep <= '0;
     end else begin
-      entry_busy <= entry_alloc | entry_move | (entry_busy & ~entry_resolve);
+      entry_busy <= entry_alloc | entry_move | entry_park | (entry_busy & ~entry_resolve);
       for (int e = 0; e < SHOOTDOWNS; e++) begin
         if (entry_load[e]) begin
           entry_send[e] <= snoop_sharers;
@@ -309,15 +322,47 @@
     end
   end
 
-  // resolve the done oldest waiting snoop, else one done entry
+  // find the done entries that the completion buffer sends next
+  // The buffer moves its head one cycle after the slot there is resolved, so in that cycle the
+  // slot after the head is the one that it needs. A done entry at the head comes first.
+  logic [SHOOTDOWNS-1:0] entry_at_oldest;
+  logic [SHOOTDOWNS-1:0] entry_at_next;
+  logic [SHOOTDOWNS-1:0] entry_fallback;
+  logic                  at_oldest_any;
+  logic                  at_next_any;
+  logic                  head_resolve;
+
+  always_comb begin
+    for (int e = 0; e < SHOOTDOWNS; e++) begin
+      entry_at_oldest[e] = entry_done[e] & (entry_slot[e] == oldest_slot);
+      entry_at_next[e] = entry_done[e] & (entry_slot[e] == oldest_next);
+    end
+    at_oldest_any = |entry_at_oldest;
+    at_next_any = |entry_at_next;
+  end
+
+  // resolve in completion order, else the done oldest waiting snoop, else one done entry
+  always_comb begin
+    entry_fallback = lowest(entry_done) & {SHOOTDOWNS{!head_in_place}};
+    entry_resolve = entry_at_oldest | (entry_at_next & {SHOOTDOWNS{!at_oldest_any}}) |
+                    (entry_fallback & {SHOOTDOWNS{!at_oldest_any & !at_next_any}});
+    head_resolve = head_in_place & !at_oldest_any & !at_next_any;
+  end
+
   always_comb begin
-    resolve_valid = head_done | (|entry_done);
-    resolve_slot = head_slot & {SLOT_BITS{head_done}};
-    resolve_count = head_count & {COUNT_BITS{head_done}};
+    resolve_valid = head_in_place | (|entry_done);
+    resolve_slot = head_slot & {SLOT_BITS{head_in_place}};
+    resolve_count = head_count & {COUNT_BITS{head_resolve}};
     for (int e = 0; e < SHOOTDOWNS; e++) begin
-      resolve_slot = resolve_slot | (entry_slot[e] & {SLOT_BITS{entry_resolve[e]}});
+      resolve_slot = resolve_slot | (entry_slot[e] & {SLOT_BITS{entry_fallback[e]}});
       resolve_count = resolve_count | (entry_count[e] & {COUNT_BITS{entry_resolve[e]}});
     end
+    if (at_next_any) begin
+      resolve_slot = oldest_next;
+    end
+    if (at_oldest_any) begin
+      resolve_slot = oldest_slot;
+    end
   end
 
   // load the line of the next free entry
@@ -335,7 +380,7 @@
 
     tsf_clock_gate u_gate (
       .clk         (clk),
-      .enable      ((snoop_result.valid | waiting_move) & entry_next[e]),
+      .enable      ((snoop_result.valid | head_enters) & entry_next[e]),
       .test_enable (scan_en),
       .gated_clk   (entry_clk)
     );
@@ -344,10 +389,12 @@
     logic [COUNT_BITS-1:0] count;
     logic [SLOT_BITS-1:0]  slot;
 
+    // A parked snoop is done and sends no invalidate, so its line is not taken from the waiting
+    // register.
     always_ff @(posedge entry_clk) begin
       line <= waiting_move ? head_line : snoop_result.line;
-      count <= waiting_move ? head_count : snoop_count;
-      slot <= waiting_move ? head_slot : result_slot;
+      count <= head_enters ? head_count : snoop_count;
+      slot <= head_enters ? head_slot : result_slot;
     end
 
     assign entry_line[e] = line;
@@ -357,16 +404,20 @@
 
   // update the waiting registers
   // The tail is busy only when the ring is full, and then it is also the head that leaves. As
-  // for the entries, only the busy bit waits for snoop_taken.
+  // for the entries, only the busy bit waits for snoop_taken. A snoop reaches a full ring only
+  // while an entry is free, and then a done head parks or resolves in place, so the load takes
+  // every done head for one that leaves and keeps the resolve order off its enable.
   logic               snoop_parks;
   logic [WAITING-1:0] waiting_load;
   logic [WAITING-1:0] waiting_alloc;
   logic [WAITING-1:0] waiting_leave;
+  logic [WAITING-1:0] waiting_frees;
 
   assign snoop_parks = snoop_taken & snoop_waits;
-  assign waiting_load = waiting_tail & ~(waiting_busy & ~waiting_leave) & {WAITING{snoop_result.valid & snoop_waits}};
+  assign waiting_frees = waiting_head & {WAITING{waiting_move | head_done}};
+  assign waiting_load = waiting_tail & ~(waiting_busy & ~waiting_frees) & {WAITING{snoop_result.valid & snoop_waits}};
   assign waiting_alloc = waiting_tail & {WAITING{snoop_parks}};
-  assign waiting_leave = waiting_head & {WAITING{waiting_move | head_done}};
+  assign waiting_leave = waiting_head & {WAITING{head_enters | head_resolve}};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -375,7 +426,7 @@
       waiting_tail <= WAITING'(1);
     end else begin
       waiting_busy <= waiting_alloc | (waiting_busy & ~waiting_leave);
-      if (waiting_move | head_done) begin
+      if (head_enters | head_resolve) begin
         waiting_head <= {waiting_head[WAITING-2:0], waiting_head[WAITING-1]};
       end
       if (snoop_parks) begin
@@ -614,6 +665,7 @@
 
   // check the credit rules
   assert property (@(posedge clk) disable iff (!rst_n) snoop_parks |-> |waiting_load);
+  assert property (@(posedge clk) disable iff (!rst_n) (waiting_load & waiting_busy) == (waiting_load & waiting_busy & waiting_leave));
   assert property (@(posedge clk) disable iff (!rst_n) snoop_result.valid & !snoop_taken |-> snoop_sharers == '0 && snoop_dep == '0);
   assert property (@(posedge clk) disable iff (!rst_n) victim_alloc.valid |-> |(~victim_busy));
   assert property (@(posedge clk) disable iff (!rst_n) shootdown_free == SHOOTDOWN_FREE_BITS'(SHOOTDOWNS + WAITING - $countones(entry_busy) - $countones(waiting_busy)));
@@ -622,4 +674,28 @@
     assert property (@(posedge clk) disable iff (!rst_n) !entry_busy[e] |-> entry_send[e] == '0 && entry_pend[e] == '0 && entry_dep[e] == '0);
   end
 
+  // check the resolve order
+  // A done entry at the head of the completion buffer, or at the slot after it while none is at
+  // the head, is never passed over for a younger snoop, and neither is a done oldest waiting snoop
+  // while no entry is busy. Every busy entry is older than every waiting snoop, which a parked
+  // snoop relies on.
+  function automatic int unsigned slot_distance(input logic [SLOT_BITS-1:0] slot);
+    return (int'(slot) + CPL_SLOTS - int'(oldest_slot)) % CPL_SLOTS;
+  endfunction
+
+  assert property (@(posedge clk) disable iff (!rst_n) $onehot0({waiting_move, head_park, head_resolve}));
+  assert property (@(posedge clk) disable iff (!rst_n) $onehot0({head_resolve, entry_resolve}));
+  assert property (@(posedge clk) disable iff (!rst_n) resolve_valid == (head_resolve | (|entry_resolve)));
+  assert property (@(posedge clk) disable iff (!rst_n) head_resolve |-> resolve_slot == head_slot && resolve_count == head_count);
+  assert property (@(posedge clk) disable iff (!rst_n) head_done && !entry_busy_any |-> head_resolve);
+
+  for (genvar e = 0; e < SHOOTDOWNS; e++) begin : gen_order_check
+    assert property (@(posedge clk) disable iff (!rst_n) entry_done[e] && entry_slot[e] == oldest_slot |-> entry_resolve[e]);
+    assert property (@(posedge clk) disable iff (!rst_n) entry_done[e] && entry_slot[e] == oldest_next && !at_oldest_any |-> entry_resolve[e]);
+    assert property (@(posedge clk) disable iff (!rst_n) entry_resolve[e] |-> resolve_slot == entry_slot[e] && resolve_count == entry_count[e]);
+    for (genvar w = 0; w < WAITING; w++) begin : gen_waiting
+      assert property (@(posedge clk) disable iff (!rst_n) entry_busy[e] && waiting_busy[w] |-> slot_distance(entry_slot[e]) < slot_distance(waiting_slot[w]));
+    end
+  end
+
 endmodule
