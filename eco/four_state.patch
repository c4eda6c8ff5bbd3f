--- a/scripts/four_state.sh
+++ b/scripts/four_state.sh
@@ -96,19 +96,43 @@
 clk_period_ns=$(period_ns clk) || fail "no clk period in $sdc"
 pclk_period_ns=$(period_ns apb_pclk) || fail "no apb_pclk period in $sdc"
 
-# Reset and run lengths
-# rst_n is held for more than the 16 clk cycles that the integration notes ask for.
-core_reset_cycles=24
-apb_reset_cycles=6
+# Run lengths and input delays
 idle_cycles=400
 final_cycles=200
-plusargs=("+clk_period_ns=$clk_period_ns" "+pclk_period_ns=$pclk_period_ns" "+core_reset_cycles=$core_reset_cycles"
-    "+apb_reset_cycles=$apb_reset_cycles" "+idle_cycles=$idle_cycles" "+final_cycles=$final_cycles")
-least_clk_edges=$((2 * (core_reset_cycles + idle_cycles + final_cycles)))
+core_input_delay_ns=0.1
+apb_input_delay_ns=1.0
+plusargs=("+clk_period_ns=$clk_period_ns" "+pclk_period_ns=$pclk_period_ns" "+idle_cycles=$idle_cycles"
+    "+final_cycles=$final_cycles" "+core_input_delay_ns=$core_input_delay_ns" "+apb_input_delay_ns=$apb_input_delay_ns")
+
+# Reset cases
+# Every case resets each domain for one cycle of its own clock, the shortest reset that the
+# integration notes (Resets and CORE_READY) allow, and both resets are low together for a while. In
+# the power-up case both fall at time 0. In the others the rst_n pulse moves one clk cycle at a time
+# across the low time of apb_presetn, so rst_n is released first in the early cases and
+# apb_presetn in the last. Each domain sees its reset only at its own clock edges, so releasing
+# both at the same instant is no case of its own. It behaves as the neighbouring case with the
+# same edges.
+cases=("power_up 0 0 rst_n_first")
+while read -r core_start order; do
+    cases+=("${order}_$core_start $core_start 1 $order")
+done < <(awk -v clk="$clk_period_ns" -v pclk="$pclk_period_ns" -v core_delay="$core_input_delay_ns" \
+        -v apb_delay="$apb_input_delay_ns" 'BEGIN {
+            apb_fall = 0.5 * pclk + apb_delay
+            apb_rise = 1.5 * pclk + apb_delay
+            for (start = 1; (start - 0.5) * clk + core_delay < apb_rise; start++) {
+                core_rise = (start + 0.5) * clk + core_delay
+                if (core_rise <= apb_fall) continue
+                order = core_rise < apb_rise - 0.0005 ? "rst_n_first" : core_rise > apb_rise + 0.0005 ? "apb_presetn_first" : "together"
+                print start, order
+            }
+        }')
+orders=$(printf '%s\n' "${cases[@]}" | awk '{ print $4 }' | sort -u | xargs)
+[[ " $orders " == *" rst_n_first "* && " $orders " == *" apb_presetn_first "* ]] \
+    || fail "reset cases do not release in both orders ($orders)"
 
 mkdir -p "$build/cells"
 rm -f "$build"/cells/*.v "$build"/summary.txt
-echo "four_state: clk $clk_period_ns ns, apb_pclk $pclk_period_ns ns, netlist $netlist"
+echo "four_state: clk $clk_period_ns ns, apb_pclk $pclk_period_ns ns, ${#cases[@]} reset cases, netlist $netlist"
 
 # Cell models
 # The kit ships behavioral Verilog for the RVT cells only. Its LVT and SLVT cells are logically the
@@ -150,15 +174,16 @@
 grep -q 'mem\[addr_in\] <= wd_in;' "$bank_model" || fail "$bank_model: write not changed to a plain store"
 cell_models=("$build"/cells/*_R.v "$build"/cells/*_L.v "$build"/cells/*_SL.v)
 
-# One run: compile, simulate and read the results
-# Writes pass, fail or broken into the run's folder. Only a run that reaches its end marker with
-# every result read counts as pass or fail.
+# One design: compile, then simulate and read every reset case
+# Writes pass, fail or broken into the folder of each case and of the design. Only a case that
+# reaches its end marker with every result read counts as pass or fail. The design fails when a
+# case fails, and is broken when a case is.
 run_check() {
     local name=$1
     shift
     local folder=$build/$name
-    local run_start=$SECONDS
     mkdir -p "$folder"
+    rm -rf "$folder"/*/
     rm -f "$folder"/*.log "$folder"/bench.vvp "$folder"/verdict "$folder"/summary.txt
     echo broken > "$folder/verdict"
 
@@ -171,21 +196,51 @@
         return
     fi
 
-    timeout "$run_timeout" vvp -n "$folder/bench.vvp" "${plusargs[@]}" > "$folder/run.log" 2>&1
-    status=$?
+    local entry case_name core_start apb_start order verdicts=""
+    for entry in "${cases[@]}"; do
+        read -r case_name core_start apb_start order <<< "$entry"
+        run_case "$name" "$case_name" "$core_start" "$apb_start" "$order"
+        verdicts+=" $(verdict_of "$name/$case_name")"
+    done
+    cat "$folder"/*/summary.txt > "$folder/summary.txt"
+
+    if [[ "$verdicts" == *broken* ]]; then
+        echo broken > "$folder/verdict"
+    elif [[ "$verdicts" == *fail* ]]; then
+        echo fail > "$folder/verdict"
+    else
+        echo pass > "$folder/verdict"
+    fi
+}
+
+run_case() {
+    local name=$1
+    local case_name=$2
+    local core_start=$3
+    local apb_start=$4
+    local order=$5
+    local folder=$build/$name/$case_name
+    local run_start=$SECONDS
+    local label="$name $case_name"
+    mkdir -p "$folder"
+    echo broken > "$folder/verdict"
+
+    timeout "$run_timeout" vvp -n "$build/$name/bench.vvp" "${plusargs[@]}" "+core_reset_start=$core_start" \
+        "+apb_reset_start=$apb_start" > "$folder/run.log" 2>&1
+    local status=$?
     if [ "$status" -eq 124 ]; then
         log_tail "$folder/run.log"
-        echo "four_state: $name: simulation timed out after $run_timeout s" | tee "$folder/summary.txt"
+        echo "four_state: $label: simulation timed out after $run_timeout s" | tee "$folder/summary.txt"
         return
     fi
     if [ "$status" -ne 0 ]; then
         log_tail "$folder/run.log"
-        echo "four_state: $name: simulation stopped with status $status" | tee "$folder/summary.txt"
+        echo "four_state: $label: simulation stopped with status $status" | tee "$folder/summary.txt"
         return
     fi
 
     local verdict
-    verdict=$(awk -v least_edges="$least_clk_edges" '
+    verdict=$(awk -v least_edges="$((2 * (core_start + 1 + idle_cycles + final_cycles)))" -v order="$order" '
         BEGIN {
             expected = "fill_ready offs_ready out_valid apb_pready apb_pslverr irq"
             outputs = split(expected, names, " ")
@@ -205,9 +260,14 @@
             data[$3] = $5 " of " $7 " bits unknown in " $9 " of " $11 " samples"
             next
         }
+        /^four_state: reset rst_n low from [0-9]+\.[0-9]+ to [0-9]+\.[0-9]+ ns, sampled low by [0-9]+ clk edges$/ {
+            core_from = $6; core_to = $8; core_edges = $13; core_lines++; next
+        }
+        /^four_state: reset apb_presetn low from [0-9]+\.[0-9]+ to [0-9]+\.[0-9]+ ns, sampled low by [0-9]+ apb_pclk edges$/ {
+            apb_from = $6; apb_to = $8; apb_edges = $13; apb_lines++; next
+        }
         /^four_state: edges clk [0-9]+ apb_pclk [0-9]+$/ { clk_edges = $4; edge_lines++; next }
-        /^four_state: apb (read|write) 0x[0-9a-f]+ data 0x[0-9a-fxz]+ pslverr [01xz]$/ { accesses++; next }
-        /^four_state: rst_n released at / { next }
+        /^four_state: apb (read|write) 0x[0-9a-f]+ data 0x[0-9a-fxzXZ]+ pslverr [01xz]$/ { accesses++; next }
         /^four_state: (unknown |access to |ID reads )/ { problems++; next }
         /^FOUR STATE PASS$/ { marker = "pass"; markers++; next }
         /^FOUR STATE FAIL/ { marker = "fail"; markers++; next }
@@ -222,31 +282,46 @@
             if (accesses != 5) { print "broken " accesses + 0 " of 5 APB accesses completed"; exit }
             if (marker == "pass" && (total > 0 || problems > 0)) { print "broken PASS marker with failures"; exit }
             if (marker == "fail" && total == 0 && problems == 0) { print "broken FAIL marker without a failure"; exit }
-            printf "%s %d unknown control samples%s; out_data %s; apb_prdata %s; scan_out %s; %d bank model warnings\n",
-                marker, total, (failing == "" ? "" : " on" failing), data["out_data"], data["apb_prdata"], data["scan_out"], bank_warnings
+
+            # The resets as applied
+            if (core_lines != 1 || apb_lines != 1) { print "broken no single record of each reset"; exit }
+            if (core_edges != 1 || apb_edges != 1) {
+                print "broken resets sampled low by " core_edges " clk and " apb_edges " apb_pclk edges, not one"; exit
+            }
+            both_low = (core_to < apb_to ? core_to : apb_to) - (core_from > apb_from ? core_from : apb_from)
+            if (both_low <= 0) { print "broken resets not low together"; exit }
+            lead = apb_to - core_to
+            seen = lead > 0.0005 ? "rst_n_first" : lead < -0.0005 ? "apb_presetn_first" : "together"
+            if (seen != order) { print "broken resets released as " seen ", not " order; exit }
+            if (seen == "together") released = "both released at " core_to " ns"
+            else if (seen == "rst_n_first") released = "rst_n released " sprintf("%.3f", lead) " ns ahead"
+            else released = "apb_presetn released " sprintf("%.3f", -lead) " ns ahead"
+
+            printf "%s %s, both low for %.3f ns; %d unknown control samples%s; out_data %s; apb_prdata %s; scan_out %s; %d bank model warnings\n",
+                marker, released, both_low, total, (failing == "" ? "" : " on" failing), data["out_data"], data["apb_prdata"],
+                data["scan_out"], bank_warnings
         }' "$folder/run.log")
     case $verdict in
         pass*|fail*)
             ;;
         *)
             log_tail "$folder/run.log"
-            echo "four_state: $name: ${verdict:-no result read}" | tee "$folder/summary.txt"
+            echo "four_state: $label: ${verdict:-no result read}" | tee "$folder/summary.txt"
             return
             ;;
     esac
-    grep '^four_state: unknown' "$folder/run.log"
+    grep -m 3 '^four_state: unknown' "$folder/run.log"
     local result=${verdict%% *}
     echo "$result" > "$folder/verdict"
-    echo "four_state: $name: ${result^^}, ${verdict#* } ($((SECONDS - run_start)) s)" | tee "$folder/summary.txt"
+    echo "four_state: $label: ${result^^}, ${verdict#* } ($((SECONDS - run_start)) s)" | tee "$folder/summary.txt"
 }
 
-# Register behind each failing output of a netlist run
+# Register behind each output that fails in a case of a netlist run
 trace_failures() {
     local name=$1
     local netlist_file=$2
     local ports
-    [ -f "$build/$name/run.log" ] || return
-    ports=$(awk '/^four_state: output / && $5 > 0 { print $3 }' "$build/$name/run.log")
+    ports=$(cat "$build/$name"/*/run.log 2>/dev/null | awk '/^four_state: output / && $5 > 0 { print $3 }' | sort -u)
     if [ -n "$ports" ]; then
         # shellcheck disable=SC2086
         python3 -B scripts/four_state/trace_driver.py "$netlist_file" $ports | tee -a "$build/$name/summary.txt"
@@ -298,11 +373,15 @@
 run_check mutant_netlist "${cell_models[@]}" "${macro_models[@]}" "$bank_model" "$mutant_netlist"
 trace_failures mutant_netlist "$mutant_netlist"
 
-# A mutant is caught when its run fails on out_valid, not when it breaks.
+# A mutant is caught when every case fails on out_valid, not when one breaks.
 caught() {
-    [ "$(verdict_of "$1")" = fail ] \
-        && awk '$1 == "four_state:" && $2 == "output" && $3 == "out_valid" && $5 > 0 { found = 1 } END { exit !found }' \
-            "$build/$1/run.log"
+    local entry
+    [ "$(verdict_of "$1")" = fail ] || return 1
+    for entry in "${cases[@]}"; do
+        [ "$(verdict_of "$1/${entry%% *}")" = fail ] || return 1
+        awk '$1 == "four_state:" && $2 == "output" && $3 == "out_valid" && $5 > 0 { found = 1 } END { exit !found }' \
+            "$build/$1/${entry%% *}/run.log" || return 1
+    done
 }
 
 {
--- a/scripts/four_state/four_state_bench.sv
+++ b/scripts/four_state/four_state_bench.sv
@@ -16,7 +16,9 @@
     // Settings, from plusargs
     real clk_period_ns;
     real pclk_period_ns;
+    int  core_reset_start;
     int  core_reset_cycles;
+    int  apb_reset_start;
     int  apb_reset_cycles;
     int  idle_cycles;
     int  final_cycles;
@@ -30,20 +32,26 @@
     initial begin
         clk_period_ns = 0.842;
         pclk_period_ns = 5.0;
-        core_reset_cycles = 24;
-        apb_reset_cycles = 6;
+        core_reset_start = 0;
+        core_reset_cycles = 1;
+        apb_reset_start = 0;
+        apb_reset_cycles = 1;
         idle_cycles = 400;
         final_cycles = 200;
         seed = 1;
         void'($value$plusargs("clk_period_ns=%f", clk_period_ns));
         void'($value$plusargs("pclk_period_ns=%f", pclk_period_ns));
+        void'($value$plusargs("core_reset_start=%d", core_reset_start));
         void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
+        void'($value$plusargs("apb_reset_start=%d", apb_reset_start));
         void'($value$plusargs("apb_reset_cycles=%d", apb_reset_cycles));
         void'($value$plusargs("idle_cycles=%d", idle_cycles));
         void'($value$plusargs("final_cycles=%d", final_cycles));
         void'($value$plusargs("seed=%d", seed));
         core_input_delay_ns = 0.1;
         apb_input_delay_ns = 1.0;
+        void'($value$plusargs("core_input_delay_ns=%f", core_input_delay_ns));
+        void'($value$plusargs("apb_input_delay_ns=%f", apb_input_delay_ns));
         sample_lead_ns = 0.001;
     end
 
@@ -142,8 +150,12 @@
     // Progress
     bit    core_released;
     bit    apb_released;
+    real   core_reset_ns;
+    real   apb_reset_ns;
     real   core_release_ns;
     real   apb_release_ns;
+    int    core_low_edges;
+    int    apb_low_edges;
     string phase;
     int    clk_edges;
     int    pclk_edges;
@@ -151,7 +163,9 @@
     initial begin
         core_released = 1'b0;
         apb_released = 1'b0;
-        phase = "both resets";
+        core_low_edges = 0;
+        apb_low_edges = 0;
+        phase = "resets";
         clk_edges = 0;
         pclk_edges = 0;
     end
@@ -242,6 +256,9 @@
         forever begin
             #(clk_period_ns / 2.0 - sample_lead_ns);
             sample(clk ? "clk falling edge" : "clk rising edge");
+            if (!clk && rst_n === 1'b0) begin
+                core_low_edges++;
+            end
             #(sample_lead_ns);
             clk = !clk;
             clk_edges++;
@@ -254,6 +271,9 @@
         forever begin
             #(pclk_period_ns / 2.0 - sample_lead_ns);
             sample(apb_pclk ? "apb_pclk falling edge" : "apb_pclk rising edge");
+            if (!apb_pclk && apb_presetn === 1'b0) begin
+                apb_low_edges++;
+            end
             if (!apb_pclk) begin
                 sampled_pready = apb_pready;
                 sampled_pslverr = apb_pslverr;
@@ -265,18 +285,16 @@
         end
     end
 
-    // Test inputs stay low throughout. Every other input is unknown while its domain is in reset.
+    // Test inputs stay low throughout. Every other input is unknown until its domain leaves reset.
     initial begin
         scan_en = 1'b0;
         test_mode = 1'b0;
         scan_in = 'x;
-        rst_n = 1'b0;
         fill_valid = 1'bx;
         fill_data = 'x;
         offs_valid = 1'bx;
         offs_data = 'x;
         out_ready = 1'bx;
-        apb_presetn = 1'b0;
         apb_psel = 1'bx;
         apb_penable = 1'bx;
         apb_pwrite = 1'bx;
@@ -285,7 +303,16 @@
     end
 
     // Core domain: reset, then idle streams with changing data
+    // A reset that starts after some cycles is high until then, and the domain runs from its
+    // power-up state.
     initial begin
+        if (core_reset_start > 0) begin
+            rst_n = 1'b1;
+            repeat (core_reset_start) @(posedge clk);
+            #(core_input_delay_ns);
+        end
+        rst_n = 1'b0;
+        core_reset_ns = $realtime;
         repeat (core_reset_cycles) @(posedge clk);
         #(core_input_delay_ns);
         rst_n = 1'b1;
@@ -313,6 +340,13 @@
 
     initial begin
         apb_busy = 1'b0;
+        if (apb_reset_start > 0) begin
+            apb_presetn = 1'b1;
+            repeat (apb_reset_start) @(posedge apb_pclk);
+            #(apb_input_delay_ns);
+        end
+        apb_presetn = 1'b0;
+        apb_reset_ns = $realtime;
         repeat (apb_reset_cycles) @(posedge apb_pclk);
         #(apb_input_delay_ns);
         apb_presetn = 1'b1;
@@ -390,8 +424,10 @@
 
     initial begin
         wait (core_released && apb_released);
-        $display("four_state: rst_n released at %0.3f ns after %0d clk cycles, apb_presetn at %0.3f ns after %0d apb_pclk cycles",
-                 core_release_ns, core_reset_cycles, apb_release_ns, apb_reset_cycles);
+        $display("four_state: reset rst_n low from %0.3f to %0.3f ns, sampled low by %0d clk edges",
+                 core_reset_ns, core_release_ns, core_low_edges);
+        $display("four_state: reset apb_presetn low from %0.3f to %0.3f ns, sampled low by %0d apb_pclk edges",
+                 apb_reset_ns, apb_release_ns, apb_low_edges);
         phase = "idle";
         repeat (idle_cycles) @(posedge clk);
 
@@ -402,9 +438,9 @@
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
 
