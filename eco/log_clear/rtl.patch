--- a/rtl/tsf_pkg.sv
+++ b/rtl/tsf_pkg.sv
@@ -79,7 +79,7 @@
   parameter logic [7:0] REG_VICTIMS       = 8'h14;
   parameter logic [7:0] REG_PARITY_ERRORS = 8'h15;
   parameter logic [7:0] REG_FLUSHES       = 8'h16;
-  parameter logic [15:0] ID_VALUE         = 16'h75F1;
+  parameter logic [15:0] ID_VALUE         = 16'h75F2;
 
   // snoop lookup result, cycle 4
   typedef struct packed {
--- a/rtl/tsf_regs.sv
+++ b/rtl/tsf_regs.sv
@@ -63,6 +63,8 @@
 
   logic [RING_BITS-1:0]  error_log;
   logic                  log_clear;
+  logic                  log_read;
+  logic                  log_read_flag;
   logic                  log_error;
   logic                  log_several;
   logic [BANK_BITS-1:0]  log_bank;
@@ -175,9 +177,11 @@
   assign control = {15'd0, inject_parity};
 
   // first-error log
-  // A write clears the log only with the value that it holds, so that an error logged after the
-  // read is not lost. An error in the cycle of the clear is the first one after it.
-  assign log_clear = write_access && command_addr == REG_ERROR_LOG &&
+  // A write clears the log only with the value that it holds and only after a read of the log
+  // since the last error or clear, so that an error logged after the read is not lost. An error
+  // in the cycle of the clear is the first one after it.
+  assign log_read = serving && !command_write && command_addr == REG_ERROR_LOG;
+  assign log_clear = write_access && command_addr == REG_ERROR_LOG && log_read_flag &&
                      {command_data_high, command_control} == error_log;
   assign log_error = |event_parity_error;
   assign log_several = parity_count > STEP_BITS'(1);
@@ -202,6 +206,18 @@
     end
   end
 
+  // The read flag is set by a served read of the log. An error clears it, also in the cycle of a
+  // read, whose answer holds the log from before the error; a clear that takes effect clears it.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      log_read_flag <= 1'b0;
+    end else if (log_error || log_clear) begin
+      log_read_flag <= 1'b0;
+    end else if (log_read) begin
+      log_read_flag <= 1'b1;
+    end
+  end
+
   // count events a byte at a time
   // The carry out of the low byte reaches the high byte one cycle later, so a read adds a
   // carry still on its way before it answers.
