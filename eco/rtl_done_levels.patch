--- a/rtl/dce_ctrl.sv
+++ b/rtl/dce_ctrl.sv
@@ -246,8 +246,10 @@
     end
 
     // Unit progress, collected during a run
+    // The units' done levels of the previous operation are still high in the first cycle of a
+    // run and clear on the start pulse, so they are not collected in that cycle.
     always_ff @(posedge clk) begin
-        if (!rst_leaf_n || state != STATE_RUN) begin
+        if (!rst_leaf_n || state != STATE_RUN || job_start || wload_start) begin
             fill_seen <= 1'b0;
             offs_seen <= 1'b0;
             out_seen <= 1'b0;
