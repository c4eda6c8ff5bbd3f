--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -24,9 +24,31 @@
 set_timing_derate -early 0.95 -net_delay
 set_timing_derate -late 1.05 -net_delay
 
-# The SRAM macros have a typical view only, so they carry a wider derate.
-set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x256}]
-set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x256}]
+# The SRAM macros have a typical view only. At SS and FF their delays and checks are scaled by the
+# kit's own corner ratios with 10% OCV on top (specification, Memories, from scripts/macro_derates.py).
+# Sign-off names the corner in SIGNOFF_CORNER. A session without it, such as the flow's, takes the
+# slow values for the late side and setup and the fast values for the early side and hold, because
+# the flow times setup at SS and hold at FF.
+set macro_derates {
+    SS   {early 0.90 late 1.80 setup 1.90 hold 1.90}
+    TT   {early 0.90 late 1.10 setup 1.10 hold 1.10}
+    FF   {early 0.50 late 1.10 setup 1.20 hold 1.15}
+    flow {early 0.50 late 1.80 setup 1.90 hold 1.15}
+}
+if {[info exists ::SIGNOFF_CORNER]} {
+    set macro_corner $::SIGNOFF_CORNER
+} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
+    set macro_corner $::env(SIGNOFF_CORNER)
+} else {
+    set macro_corner flow
+}
+set macro_derate [dict get $macro_derates $macro_corner]
+
+# OpenSTA scales setup by the late check derate and hold by the early one.
+set_timing_derate -early [dict get $macro_derate early] -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x256}]
+set_timing_derate -late [dict get $macro_derate late] -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x256}]
+set_timing_derate -late [dict get $macro_derate setup] -cell_check [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x256}]
+set_timing_derate -early [dict get $macro_derate hold] -cell_check [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x256}]
 
 # Drivers and loads
 set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -13,8 +13,8 @@
 }
 
 # Test controls
-# Shift mode selects the scan inputs of every flop and opens every clock gate through its test enable.
-set_case_analysis 1 [get_ports scan_en]
+# scan_en stays free, so that its own paths to every scan flop and clock gate are timed against its
+# shift budget. The functional paths are then timed at the shift clock as well.
 set_case_analysis 1 [get_ports test_mode]
 
 # On-chip variation
@@ -23,9 +23,31 @@
 set_timing_derate -early 0.95 -net_delay
 set_timing_derate -late 1.05 -net_delay
 
-# The SRAM macros have a typical view only, so they carry a wider derate.
-set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x256}]
-set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x256}]
+# The SRAM macros have a typical view only. At SS and FF their delays and checks are scaled by the
+# kit's own corner ratios with 10% OCV on top (specification, Memories, from scripts/macro_derates.py).
+# Sign-off names the corner in SIGNOFF_CORNER. A session without it, such as the flow's, takes the
+# slow values for the late side and setup and the fast values for the early side and hold, because
+# the flow times setup at SS and hold at FF.
+set macro_derates {
+    SS   {early 0.90 late 1.80 setup 1.90 hold 1.90}
+    TT   {early 0.90 late 1.10 setup 1.10 hold 1.10}
+    FF   {early 0.50 late 1.10 setup 1.20 hold 1.15}
+    flow {early 0.50 late 1.80 setup 1.90 hold 1.15}
+}
+if {[info exists ::SIGNOFF_CORNER]} {
+    set macro_corner $::SIGNOFF_CORNER
+} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
+    set macro_corner $::env(SIGNOFF_CORNER)
+} else {
+    set macro_corner flow
+}
+set macro_derate [dict get $macro_derates $macro_corner]
+
+# OpenSTA scales setup by the late check derate and hold by the early one.
+set_timing_derate -early [dict get $macro_derate early] -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x256}]
+set_timing_derate -late [dict get $macro_derate late] -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x256}]
+set_timing_derate -late [dict get $macro_derate setup] -cell_check [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x256}]
+set_timing_derate -early [dict get $macro_derate hold] -cell_check [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x256}]
 
 # Drivers and loads
 set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
@@ -37,7 +59,7 @@
 set apb_clock [at_mean_arrival apb_pclk]
 
 # Core clock ports
-set core_inputs [get_ports {rst_n fill_valid fill_data[*] offs_valid offs_data[*] out_ready scan_in[*]}]
+set core_inputs [get_ports {rst_n fill_valid fill_data[*] offs_valid offs_data[*] out_ready scan_en scan_in[*]}]
 set core_outputs [get_ports {fill_ready offs_ready out_valid out_data[*] scan_out[*]}]
 set_input_delay {*}$core_clock -max 3000 $core_inputs
 set_input_delay {*}$core_clock -min 0 $core_inputs
