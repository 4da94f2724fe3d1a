--- a/rtl/acu_registers.sv
+++ b/rtl/acu_registers.sv
@@ -276,13 +276,13 @@
   assign debug_start = write_debug_ctrl;
 
   // CONTROL
-  logic [3:0] ctrl;
+  logic [4:0] ctrl;
 
   always_ff @(posedge control_clk) begin
     if (!reset_n) begin
-      ctrl <= 4'd0;
+      ctrl <= 5'd0;
     end else if (write_ctrl) begin
-      ctrl <= access_wdata[3:0];
+      ctrl <= access_wdata[4:0];
     end
   end
 
@@ -531,6 +531,21 @@
     end
   end
 
+  // PARITY ERROR FLAG
+  // Clocked with PARITY_COUNT, because the control clock is stopped when a parity event arrives.
+  // An event in the cycle of a clearing write wins, as for the other flags.
+  logic parity_error;
+
+  always_ff @(posedge counter_clk[4]) begin
+    if (!reset_n) begin
+      parity_error <= 1'b0;
+    end else if (parity_events != 3'd0) begin
+      parity_error <= 1'b1;
+    end else if (write_status && access_wdata[10]) begin
+      parity_error <= 1'b0;
+    end
+  end
+
   // VIOLATION LOG
   logic [4:0]   log_entries;
   logic         log_overflow;
@@ -575,7 +590,8 @@
   logic [31:0] status_value;
 
   assign status_value = {
-    22'b0,
+    21'b0,
+    parity_error,
     log_overflow,
     log_not_empty,
     reset_flag,
@@ -593,7 +609,7 @@
     address_known = 1'b1;
     case (access_address)
       ADDR_ID:             read_value = ID_VALUE;
-      ADDR_CTRL:           read_value = {28'b0, ctrl};
+      ADDR_CTRL:           read_value = {27'b0, ctrl};
       ADDR_STATUS:         read_value = status_value;
       ADDR_CMD:            read_value = '0;
       ADDR_CMD_KEY_LO:     read_value = key_low;
@@ -639,7 +655,8 @@
     if (!reset_n) begin
       irq_q <= 1'b0;
     end else begin
-      irq_q <= (ctrl[1] & log_not_empty) | (ctrl[2] & cmd_done_flag) | (ctrl[3] & mbist_done_flag);
+      irq_q <= (ctrl[1] & log_not_empty) | (ctrl[2] & cmd_done_flag) | (ctrl[3] & mbist_done_flag)
+             | (ctrl[4] & parity_error);
     end
   end
 
