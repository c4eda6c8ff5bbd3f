diff -u a/scripts/four_state/four_state_bench.sv b/scripts/four_state/four_state_bench.sv
--- a/scripts/four_state/four_state_bench.sv
+++ b/scripts/four_state/four_state_bench.sv
@@ -402,9 +402,9 @@
         apb_access(1'b0, ADDRESS_STATUS, '0, access_data);
         apb_access(1'b0, ADDRESS_ID, '0, access_data);
 
-        // The ID read shows that the accesses reached the register file.
-        if ((access_data & 32'hFFFF_00FF) !== 32'h7DCE_0001) begin
-            $display("four_state: ID reads 0x%08h, not 0x7DCE..01", access_data);
+        // The ID read shows that the accesses reached the register file (release 1.1: REVISION 0x02).
+        if ((access_data & 32'hFFFF_00FF) !== 32'h7DCE_0002) begin
+            $display("four_state: ID reads 0x%08h, not 0x7DCE..02", access_data);
             access_errors++;
         end
 
