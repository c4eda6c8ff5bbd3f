diff -ru a/rtl/dce_apb.sv b/rtl/dce_apb.sv
--- a/rtl/dce_apb.sv
+++ b/rtl/dce_apb.sv
@@ -40,10 +40,10 @@
     input  logic                      core_ready,
     input  logic                      core_busy,
     input  logic                      status_toggle,
-    input  logic [2:0]                status_word
+    input  logic [3:0]                status_word
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h7DCE_0001 + (32'(COLUMNS) << 8);
+    localparam logic [31:0] ID_VALUE = 32'h7DCE_0002 + (32'(COLUMNS) << 8);
 
     // Word addresses
     localparam logic [9:0] ADDRESS_ID         = 10'h000;
@@ -134,11 +134,23 @@
     assign status_change = ready_sync & (toggle_delayed != toggle_seen);
 
     logic [2:0] status_captured;
+    logic       status_captured_saturated;
     logic       status_apply;
 
     always_ff @(posedge apb_pclk) begin
         if (status_change) begin
-            status_captured <= status_word;
+            status_captured <= status_word[2:0];
+        end
+    end
+
+    // The saturation bit is captured apart, with a reset that overrides its enable, so synthesis
+    // keeps a feedback multiplexer for it. As a fourth flop on status_change it would reach the
+    // clock-gating threshold and put the three flops above behind a new clock gate.
+    always_ff @(posedge apb_pclk) begin
+        if (!reset_leaf_n) begin
+            status_captured_saturated <= 1'b0;
+        end else if (status_change) begin
+            status_captured_saturated <= status_word[3];
         end
     end
 
@@ -161,6 +173,7 @@
     logic busy_status;
     logic done;
     logic error;
+    logic saturated;
     logic core_reset;
 
     // Request write decode
@@ -221,6 +234,7 @@
             busy <= 1'b0;
             done <= 1'b0;
             error <= 1'b0;
+            saturated <= 1'b0;
             core_reset <= 1'b0;
             request_wload <= 1'b0;
         end else begin
@@ -228,14 +242,17 @@
                 busy <= 1'b1;
                 done <= 1'b0;
                 error <= 1'b0;
+                saturated <= 1'b0;
                 request_wload <= wdata_q[1];
             end else if (status_apply && !pending) begin
                 busy <= status_captured[0];
                 done <= status_captured[1];
                 error <= status_captured[2];
+                saturated <= status_captured_saturated;
             end else if (status_write) begin
                 done <= done & !wdata_q[1];
                 error <= error & !wdata_q[2];
+                saturated <= saturated & !wdata_q[5];
             end
 
             if (busy_sync && ready_sync) begin
@@ -323,7 +340,7 @@
                 read_data = ID_VALUE;
             end
             ADDRESS_STATUS: begin
-                read_data[4:0] = {ready_sync, core_reset, error, done, busy_status};
+                read_data[5:0] = {saturated, ready_sync, core_reset, error, done, busy_status};
             end
             ADDRESS_IRQ_ENABLE: begin
                 read_data[2:0] = irq_enable;
diff -ru a/rtl/dce_ctrl.sv b/rtl/dce_ctrl.sv
--- a/rtl/dce_ctrl.sv
+++ b/rtl/dce_ctrl.sv
@@ -37,7 +37,7 @@
     output logic                      core_ready,
     (* keep *) output logic           core_busy,
     output logic                      status_toggle,
-    (* keep *) output logic [2:0]     status_word,
+    (* keep *) output logic [3:0]     status_word,
 
     // Job parameters
     output logic [6:0]                job_strip_w,
@@ -59,7 +59,8 @@
     input  logic                      fill_done,
     input  logic                      offs_done,
     input  logic                      out_done,
-    input  logic                      wload_done
+    input  logic                      wload_done,
+    input  logic                      value_saturated
 );
 
     // Reset tree
@@ -157,8 +158,11 @@
     logic wload_seen;
     logic run_end;
     logic job_error;
+    logic job_saturated;
+    logic report_saturated;
 
     assign run_end = kind_wload ? wload_seen : (fill_seen & offs_seen & out_seen);
+    assign report_saturated = job_saturated & !job_error & !kind_wload & !job_raw;
 
     // Sequencing
     always_ff @(posedge clk) begin
@@ -168,7 +172,7 @@
             armed <= 1'b0;
             acknowledge <= 1'b0;
             status_toggle <= 1'b0;
-            status_word <= 3'b000;
+            status_word <= 4'b0000;
             core_busy <= 1'b0;
             loaded_blocks <= 3'd0;
             job_error <= 1'b0;
@@ -198,7 +202,7 @@
 
                 STATE_CAPTURE: begin
                     acknowledge <= 1'b1;
-                    status_word <= 3'b001;
+                    status_word <= 4'b0001;
                     status_toggle <= !status_toggle;
                     core_busy <= 1'b1;
                     spacing <= 6'd63;
@@ -224,7 +228,7 @@
 
                 STATE_FINISH: begin
                     if (spacing_done) begin
-                        status_word <= {job_error, 2'b10};
+                        status_word <= {report_saturated, job_error, 2'b10};
                         status_toggle <= !status_toggle;
                         core_busy <= 1'b0;
                         spacing <= 6'd63;
@@ -256,6 +260,17 @@
         end
     end
 
+    // Saturation during a job
+    // The flag clears at every request taken, not only at a job start, so a weight load or a
+    // refused START after a clamping job ends without it.
+    always_ff @(posedge clk) begin
+        if (!rst_leaf_n || take) begin
+            job_saturated <= 1'b0;
+        end else if (value_saturated) begin
+            job_saturated <= 1'b1;
+        end
+    end
+
     // Job registers
     // They load in the cycle after the take. The request level is still high then, and the APB
     // side changes none of them before it has seen the acknowledge.
diff -ru a/rtl/dce_requant.sv b/rtl/dce_requant.sv
--- a/rtl/dce_requant.sv
+++ b/rtl/dce_requant.sv
@@ -30,7 +30,10 @@
     output logic                          out_valid,
     input  logic                          out_ready,
     output logic [31:0]                   out_data,
-    output logic                          out_done
+    output logic                          out_done,
+
+    // Saturation flag to the controller
+    output logic                          value_saturated
 );
 
     localparam int QUEUE_DEPTH = 4;
@@ -281,6 +284,7 @@
     logic                   round_up;
     logic                   round_in_range;
     logic                   round_negative;
+    logic                   round_high_ones;
     logic [COLUMN_BITS-1:0] round_column;
     logic                   round_beat_end;
     logic                   round_job_last;
@@ -310,6 +314,11 @@
         end
     end
 
+    // This flop has no enable, so it joins no clock gate. Its input changes only with the product.
+    always_ff @(posedge clk) begin
+        round_high_ones <= &quotient[47:32];
+    end
+
     // Saturate, stage 5
     logic [7:0] result;
 
@@ -323,6 +332,25 @@
         end
     end
 
+    // Saturation flag
+    // The flag follows the rounded value rather than the clamp branch above. A quotient of -129
+    // that rounds up to -128 takes that branch but is not saturated.
+    logic quotient_low_max;
+    logic quotient_minus_129;
+    logic result_saturated;
+
+    assign quotient_low_max = (round_quotient[7:0] == 8'h7F);
+    assign quotient_minus_129 = round_high_ones && (round_quotient == 32'hFFFF_FF7F);
+    assign result_saturated = round_in_range ? (round_up && quotient_low_max) : !(quotient_minus_129 && round_up);
+
+    always_ff @(posedge clk) begin
+        if (!rst_leaf_n) begin
+            value_saturated <= 1'b0;
+        end else begin
+            value_saturated <= round_valid && result_saturated;
+        end
+    end
+
     // Beat assembly
     logic [COLUMNS-1:0][7:0] pack;
     logic [COLUMNS-1:0][7:0] pack_complete;
diff -ru a/rtl/terek_dce.sv b/rtl/terek_dce.sv
--- a/rtl/terek_dce.sv
+++ b/rtl/terek_dce.sv
@@ -75,7 +75,7 @@
     logic       core_ready;
     logic       core_busy;
     logic       status_toggle;
-    logic [2:0] status_word;
+    logic [3:0] status_word;
 
     // Job parameters
     logic [6:0]                job_strip_w;
@@ -98,6 +98,7 @@
     logic offs_done;
     logic out_done;
     logic wload_done;
+    logic value_saturated;
 
     // Fill and row progress
     logic [10:0]        rows_written;
@@ -201,7 +202,8 @@
         .fill_done       (fill_done),
         .offs_done       (offs_done),
         .out_done        (out_done),
-        .wload_done      (wload_done)
+        .wload_done      (wload_done),
+        .value_saturated (value_saturated)
     );
 
     // APB register file
@@ -407,7 +409,8 @@
         .out_valid       (out_valid),
         .out_ready       (out_ready),
         .out_data        (out_data),
-        .out_done        (out_done)
+        .out_done        (out_done),
+        .value_saturated (value_saturated)
     );
 
 endmodule
