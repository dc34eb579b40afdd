--- a/rtl/tsf_pkg.sv
+++ b/rtl/tsf_pkg.sv
@@ -71,6 +71,7 @@
   parameter logic [7:0] REG_STATUS        = 8'h02;
   parameter logic [7:0] REG_MBIST_FAIL    = 8'h03;
   parameter logic [7:0] REG_MBIST_CYCLES  = 8'h04;
+  parameter logic [7:0] REG_ERROR_LOG     = 8'h05;
   parameter logic [7:0] REG_SNOOPS        = 8'h10;
   parameter logic [7:0] REG_SNOOP_HITS    = 8'h11;
   parameter logic [7:0] REG_CACHE_UPDATES = 8'h12;
--- a/rtl/tsf.sv
+++ b/rtl/tsf.sv
@@ -256,6 +256,8 @@
   victim_alloc_t [BANKS-1:0]       bank_victim;
   logic [BANKS-1:0]                bank_retry;
   logic [BANKS-1:0]                bank_parity;
+  logic [BANKS-1:0][SET_BITS-1:0]  bank_parity_set;
+  logic [BANKS-1:0][WAYS-1:0]      bank_parity_ways;
   logic [BANKS-1:0]                bank_fill3_valid;
   logic [BANKS-1:0][CORE_BITS-1:0] bank_fill3_core;
   logic [BANKS-1:0][WALK_BITS-1:0] bank_fill3_walk;
@@ -299,7 +301,9 @@
       .snoop_result     (bank_snoop[b]),
       .fill_retry       (bank_retry[b]),
       .victim           (bank_victim[b]),
-      .parity_error     (bank_parity[b])
+      .parity_error     (bank_parity[b]),
+      .parity_set       (bank_parity_set[b]),
+      .parity_ways      (bank_parity_ways[b])
     );
   end
 
@@ -484,6 +488,8 @@
     .event_cache_retry  (commit_valid && commit_retry),
     .event_victim       (event_victim),
     .event_parity_error (bank_parity),
+    .event_parity_set   (bank_parity_set),
+    .event_parity_ways  (bank_parity_ways),
     .event_flush        (event_flush),
     .inject_parity      (inject_parity),
     .inject_consumed    (|inject_take),
--- a/rtl/tsf_bank.sv
+++ b/rtl/tsf_bank.sv
@@ -46,7 +46,9 @@
   output snoop_result_t         snoop_result,
   output logic                  fill_retry,
   output victim_alloc_t         victim,
-  output logic                  parity_error
+  output logic                  parity_error,
+  output logic [SET_BITS-1:0]   parity_set,
+  output logic [WAYS-1:0]       parity_ways
 );
 
   localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
@@ -143,6 +145,7 @@
   logic                  hit_any;
   logic [CORES-1:0]      hit_sharers;
   logic                  error_any;
+  logic [WAYS-1:0]       error_ways;
   logic                  same_set_ahead;
   logic [WAY_BITS-1:0]   repl;
 
@@ -416,6 +419,14 @@
     end
   end
 
+  // ways that failed their parity check, for the error log
+  always_ff @(posedge clk) begin
+    if (!rst_n || !s3_valid)
+      error_ways <= '0;
+    else
+      error_ways <= error;
+  end
+
   // A clear writes the empty word, which has even parity.
   always_ff @(posedge clk) begin
     if (!s3_fill || |error)
@@ -503,6 +514,8 @@
   assign victim.sharers = victim_sharers & core_active;
 
   assign parity_error = s4_valid && error_any;
+  assign parity_set   = set_of(s4_line);
+  assign parity_ways  = error_ways;
 
   // lookup rules
   assert property (@(posedge clk) disable iff (!rst_n) !(snoop_launch && fill_launch));
--- a/rtl/tsf_regs.sv
+++ b/rtl/tsf_regs.sv
@@ -20,6 +20,8 @@
   input  logic                     event_cache_retry,
   input  logic                     event_victim,
   input  logic [BANKS-1:0]         event_parity_error,
+  input  logic [BANKS-1:0][SET_BITS-1:0] event_parity_set,
+  input  logic [BANKS-1:0][WAYS-1:0]     event_parity_ways,
   input  logic                     event_flush,
   output logic                     inject_parity,
   input  logic                     inject_consumed,
@@ -43,6 +45,7 @@
   logic                     command_write;
   logic [REG_ADDR_BITS-1:0] command_addr;
   logic [1:0]               command_control;
+  logic [RING_BITS-1:2]     command_data_high;
   logic                     write_access;
 
   logic [2:0]           status_in;
@@ -58,6 +61,12 @@
   logic [COUNTERS-1:0]  count_carry;
   logic [8:0]           low_sum [COUNTERS];
 
+  logic [RING_BITS-1:0]  error_log;
+  logic                  log_clear;
+  logic                  log_error;
+  logic                  log_several;
+  logic [BANK_BITS-1:0]  log_bank;
+
   logic [RING_BITS-1:0] read_base;
   logic                 read_carry;
 
@@ -100,6 +109,7 @@
       command_write <= req_write;
       command_addr <= req_addr;
       command_control <= req_wdata[1:0];
+      command_data_high <= req_wdata[RING_BITS-1:2];
     end
   end
 
@@ -164,6 +174,34 @@
 
   assign control = {15'd0, inject_parity};
 
+  // first-error log
+  // A write clears the log only with the value that it holds, so that an error logged after the
+  // read is not lost. An error in the cycle of the clear is the first one after it.
+  assign log_clear = write_access && command_addr == REG_ERROR_LOG &&
+                     {command_data_high, command_control} == error_log;
+  assign log_error = |event_parity_error;
+  assign log_several = parity_count > STEP_BITS'(1);
+
+  always_comb begin
+    log_bank = '0;
+    for (int b = BANKS - 1; b >= 0; b--) begin
+      if (event_parity_error[b])
+        log_bank = BANK_BITS'(b);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      error_log <= '0;
+    end else if (log_error && (log_clear || !error_log[15])) begin
+      error_log <= {1'b1, log_several, log_bank, event_parity_set[log_bank], event_parity_ways[log_bank]};
+    end else if (log_clear) begin
+      error_log <= '0;
+    end else if (log_error) begin
+      error_log[14] <= 1'b1;
+    end
+  end
+
   // count events a byte at a time
   // The carry out of the low byte reaches the high byte one cycle later, so a read adds a
   // carry still on its way before it answers.
@@ -204,6 +242,7 @@
       REG_STATUS:       read_base = status;
       REG_MBIST_FAIL:   read_base = mbist_fail;
       REG_MBIST_CYCLES: read_base = mbist_cycles;
+      REG_ERROR_LOG:    read_base = error_log;
       default:          read_base = '0;
     endcase
     for (int i = 0; i < COUNTERS; i++) begin
