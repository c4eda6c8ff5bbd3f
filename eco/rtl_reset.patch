--- a/rtl/dce_apb.sv
+++ b/rtl/dce_apb.sv
@@ -115,21 +115,36 @@
     );
 
     // Status change detection
-    // The toggle is seen one cycle later than the other two levels. A core reset clears the
-    // ready level no later than it resets the toggle, so we always see the ready level fall
-    // first and drop the change that the reset makes.
+    // The toggle is seen one cycle later than the other two levels. After a core reset the core
+    // clears the toggle 33 of its cycles after its reset tree has released, while its ready level
+    // is still low, so we see the ready level fall first and drop the change that the clear
+    // makes.
     logic ready_previous;
+    logic ready_watch;
     logic toggle_delayed;
     logic toggle_seen;
     logic ready_fall;
     logic status_change;
 
     always_ff @(posedge apb_pclk) begin
-        ready_previous <= ready_sync;
         toggle_delayed <= toggle_sync;
         toggle_seen <= toggle_delayed;
     end
 
+    // Ready fall watch
+    // A one-cycle core reset applied with our own can drop the ready level so late that the fall
+    // leaves the synchronizer in the first cycle after our release. We watch for a fall only from
+    // the second cycle on, so such a reset does not set CORE_RESET.
+    always_ff @(posedge apb_pclk) begin
+        if (!reset_leaf_n) begin
+            ready_watch <= 1'b0;
+            ready_previous <= 1'b0;
+        end else begin
+            ready_watch <= 1'b1;
+            ready_previous <= ready_sync & ready_watch;
+        end
+    end
+
     assign ready_fall = ready_previous & !ready_sync;
     assign status_change = ready_sync & (toggle_delayed != toggle_seen);
 
@@ -167,8 +182,9 @@
 
     // Status bits
     // The busy level from the core sets BUSY again after an APB reset, and BUSY then clears with
-    // the final status word of the running operation. The level is read only while core-ready is
-    // high, because the two can leave their synchronizers a cycle apart after a core reset.
+    // the final status word of the running operation, or as soon as core-ready reads low. The
+    // level is read only while core-ready is high, because the two can leave their synchronizers
+    // a cycle apart after a core reset.
     logic busy;
     logic busy_status;
     logic done;
@@ -200,8 +216,10 @@
 
     // Four-phase handshake
     // A new request level rises only once the acknowledge of the previous one has fallen.
+    // The reset port itself clears the handshake too, because in the first cycle of a reset the
+    // active flag still holds its value from before, which at power-up is any value.
     always_ff @(posedge apb_pclk) begin
-        if (!active) begin
+        if (!active || !apb_presetn) begin
             pending <= 1'b0;
             request_level <= 1'b0;
         end else if (!pending) begin
@@ -259,8 +277,14 @@
                 busy <= 1'b1;
             end
 
-            if (ready_fall) begin
+            // BUSY clears in every cycle in which CORE_READY reads 0, also after a fall that the
+            // watch above ignores in the first cycle after our release: no operation runs after a
+            // core reset, and the clear of the core's status word comes while its ready level is low.
+            if (!ready_sync) begin
                 busy <= 1'b0;
+            end
+
+            if (ready_fall) begin
                 core_reset <= 1'b1;
             end else if (status_write && wdata_q[3]) begin
                 core_reset <= 1'b0;
--- a/rtl/dce_ctrl.sv
+++ b/rtl/dce_ctrl.sv
@@ -81,7 +81,7 @@
 
     // Core ready
     // The level stays low for 64 cycles after release. The APB domain then samples the fall even
-    // for a one-cycle reset, and sees it ahead of the status toggle change that the reset makes.
+    // for a one-cycle reset, and sees it ahead of the status toggle change that follows the reset.
     logic [5:0] ready_count;
 
     always_ff @(posedge clk) begin
@@ -131,7 +131,10 @@
     logic armed;
     logic take;
 
-    assign take = (state == STATE_IDLE) & request_sync & armed & spacing_done;
+    // The core's own ready level is part of the take: after a core reset the APB side can still
+    // accept a request until it sees the level fall, and that request has already been refused
+    // once the core could take it.
+    assign take = (state == STATE_IDLE) & request_sync & armed & spacing_done & core_ready;
 
     // Job checks
     logic [2:0] loaded_blocks;
@@ -171,9 +174,6 @@
             spacing <= '0;
             armed <= 1'b0;
             acknowledge <= 1'b0;
-            status_toggle <= 1'b0;
-            status_word <= 4'b0000;
-            core_busy <= 1'b0;
             loaded_blocks <= 3'd0;
             job_error <= 1'b0;
             job_start <= 1'b0;
@@ -243,6 +243,22 @@
                 end
             endcase
         end
+
+        // Status word after a core reset
+        // A core reset leaves the status word, its toggle and the busy level as they are, so a
+        // word loaded just before the reset stays stable while the APB side captures it. They
+        // clear 33 cycles after the tree has released: at least 37 cycles after the last
+        // flip, and while the ready level is still low, so the APB side drops the toggle
+        // change. The spacing then starts again, so the next flip follows at least 64 cycles
+        // later. No flip can fall in that cycle. The clear comes last, outside the reset branch,
+        // so synthesis keeps it as the registers' reset rather than putting them behind a clock
+        // gate.
+        if (ready_count == 6'd32) begin
+            status_toggle <= 1'b0;
+            status_word <= 4'b0000;
+            core_busy <= 1'b0;
+            spacing <= 6'd63;
+        end
     end
 
     // Unit progress, collected during a run
