--- a/rtl/fbc_scan_ctrl.sv
+++ b/rtl/fbc_scan_ctrl.sv
@@ -70,6 +70,11 @@
 
   localparam int LEAD_BITS = 11;
 
+  // A read that completes a group with fails waits until the lead is at most 5, so the group's
+  // first record is picked by t+6 and two cycles of the latency limit stay in reserve. A read
+  // that completes a group whose count shows no fails waits for neither the lead nor the FIFO.
+  localparam int LEAD_LIMIT = 5;
+
   typedef enum logic [2:0] {
     CLEAR,
     READY,
@@ -313,11 +318,15 @@
 
     assign add_any = add_ahead | add_own;
 
+    // A group's count is known once the read before this one has landed; until then the group
+    // is taken to have fails.
     always_comb begin
       if (rd_group == 6'd0) begin
         read_allowed = 1'b1;
       end else begin
-        read_allowed = record_empty & (add_ahead ? fits_after(lead_small, br_fails_all, 7) : (lead_small <= 4'd7));
+        read_allowed = (~eva_valid & ~br_fails_all[0])
+                     | (record_empty & (add_ahead ? fits_after(lead_small, br_fails_all, LEAD_LIMIT)
+                                                  : (lead_small <= 4'(LEAD_LIMIT))));
       end
     end
 
@@ -393,7 +402,7 @@
       if (rd_group == 6'd0) begin
         read_allowed = 1'b1;
       end else begin
-        read_allowed = record_empty & (lead_small <= 4'd7);
+        read_allowed = (~any_a & ~any_b) | (record_empty & (lead_small <= 4'(LEAD_LIMIT)));
       end
     end
 
