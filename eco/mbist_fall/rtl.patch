diff -ruN a/rtl/tsf.sv b/rtl/tsf.sv
--- a/rtl/tsf.sv	2026-12-24 10:09:08.823762065 +0000
+++ b/rtl/tsf.sv	2026-12-24 10:10:04.686142626 +0000
@@ -107,11 +107,13 @@
   logic                 flush_busy;
   logic                 init_done;
   logic                 ports_open;
+  logic                 ports_served;
 
   tsf_init_ctrl u_init (
     .clk          (clk_core),
     .rst_n        (rst_core),
     .mbist_active (mbist_active),
+    .served       (ports_served),
     .flush_busy   (flush_busy),
     .sweep_active (sweep_active),
     .sweep_set    (sweep_set),
@@ -453,9 +455,14 @@
   logic [MACROS-1:0] mbist_fail;
   logic [15:0]       mbist_cycles;
 
-  assign functional_idle = mbist_active && !sweep_active && !snoop_ready && !(|port_ready)
-                           && !snoop_next_valid && !(|snoop_launch) && !(|cache_valid) && !(|fill_launch)
-                           && &bank_idle;
+  // Every transfer that the ports took has been looked up and written, and the closed ports take
+  // no more. The sweep after the fall of mbist_active waits for it too.
+  assign ports_served    = !snoop_ready && !(|port_ready) && !snoop_next_valid && !(|snoop_launch)
+                           && !(|cache_valid) && !(|fill_launch) && &bank_idle;
+  assign functional_idle = mbist_active && !sweep_active && ports_served;
+
+  // the sweep meets nothing that the ports took
+  assert property (@(posedge clk_core) disable iff (!rst_core) sweep_active |-> ports_served);
 
   tsf_mbist_ctrl u_mbist (
     .clk          (clk_core),
diff -ruN a/rtl/tsf_init_ctrl.sv b/rtl/tsf_init_ctrl.sv
--- a/rtl/tsf_init_ctrl.sv	2026-12-24 10:09:08.822332153 +0000
+++ b/rtl/tsf_init_ctrl.sv	2026-12-24 10:10:01.182049860 +0000
@@ -6,6 +6,7 @@
   input  logic                clk,
   input  logic                rst_n,
   input  logic                mbist_active,
+  input  logic                served,
   input  logic                flush_busy,
   output logic                sweep_active,
   output logic [SET_BITS-1:0] sweep_set,
@@ -15,12 +16,14 @@
 );
 
   // One-hot states, so that the sweep and done flags that fan out to every bank and port are
-  // register outputs.
-  typedef enum logic [3:0] {
-    SWEEP = 4'b0001,
-    FLUSH = 4'b0010,
-    WAIT  = 4'b0100,
-    DONE  = 4'b1000
+  // register outputs. HOLD keeps the ports closed after the fall of mbist_active until every
+  // transfer that they took has been looked up and written, and the sweep then starts.
+  typedef enum logic [4:0] {
+    SWEEP = 5'b00001,
+    FLUSH = 5'b00010,
+    WAIT  = 5'b00100,
+    DONE  = 5'b01000,
+    HOLD  = 5'b10000
   } state_t;
 
   state_t state;
@@ -30,6 +33,9 @@
   assign mbist_fall = mbist_last && !mbist_active;
 
   // sweep every set, start the flush-all, then wait for its acknowledges
+  // After the fall of mbist_active the sweep starts only once nothing that the ports took is
+  // still to be looked up or written, and never while mbist_active is high, when BIST may own
+  // the macros.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       state      <= SWEEP;
@@ -37,8 +43,8 @@
       mbist_last <= 1'b0;
     end else begin
       mbist_last <= mbist_active;
-      if (mbist_fall) begin
-        state     <= SWEEP;
+      if (mbist_fall || state[4]) begin
+        state     <= served && !mbist_active ? SWEEP : HOLD;
         sweep_set <= '0;
       end else begin
         case (state)
diff -ruN a/rtl/tsf_pkg.sv b/rtl/tsf_pkg.sv
--- a/rtl/tsf_pkg.sv	2026-12-24 10:09:08.822640552 +0000
+++ b/rtl/tsf_pkg.sv	2026-12-24 10:10:01.186553389 +0000
@@ -79,7 +79,7 @@
   parameter logic [7:0] REG_VICTIMS       = 8'h14;
   parameter logic [7:0] REG_PARITY_ERRORS = 8'h15;
   parameter logic [7:0] REG_FLUSHES       = 8'h16;
-  parameter logic [15:0] ID_VALUE         = 16'h75F4;
+  parameter logic [15:0] ID_VALUE         = 16'h75F5;
 
   // snoop lookup result, cycle 4
   typedef struct packed {
