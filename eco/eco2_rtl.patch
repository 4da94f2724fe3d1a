--- a/rtl/acu_mbist.sv
+++ b/rtl/acu_mbist.sv
@@ -95,17 +95,18 @@
   end
 
   // RUN STATUS
+  // The done pulse comes in the last cycle of the pass, one cycle ahead of the edge at which busy falls,
+  // because the register file registers it into MBIST_DONE. All three status bits then change at one edge.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       busy_q <= 1'b0;
       done_q <= 1'b0;
     end else begin
-      done_q <= 1'b0;
+      done_q <= state == INIT && address == 8'hFE && busy_q;
       if (state == IDLE && mbist_start) begin
         busy_q <= 1'b1;
       end else if (state == INIT && address == 8'hFF && busy_q) begin
         busy_q <= 1'b0;
-        done_q <= 1'b1;
       end
     end
   end
@@ -115,7 +116,7 @@
   assign init_done  = state == IDLE;
   assign bist_hold  = state != IDLE;
 
-  // The wake also covers the start and done pulses, because this tree is stopped in those cycles.
+  // The wake also covers the start pulse, because this tree is stopped in that cycle.
   assign bist_wake = (state != IDLE) | mbist_start | done_q;
 
   // MACRO ACCESS
