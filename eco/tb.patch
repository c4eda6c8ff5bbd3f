--- a/tb/terek_dce_tb.sv
+++ b/tb/terek_dce_tb.sv
@@ -14,6 +14,7 @@
   localparam logic [11:0] AddressMode = 12'h01C;
   localparam logic [11:0] AddressQuant = 12'h080;
   localparam int QuantRegisters = 28;
+  localparam logic [31:0] Identity = 32'h7DCE_0002;
 
   localparam logic [31:0] Start = 32'h1;
   localparam logic [31:0] WeightLoad = 32'h2;
@@ -23,6 +24,7 @@
   localparam logic [31:0] Error = 32'h04;
   localparam logic [31:0] CoreReset = 32'h08;
   localparam logic [31:0] CoreReady = 32'h10;
+  localparam logic [31:0] Saturated = 32'h20;
 
   localparam int PaceFull = 0;
   localparam int PaceInterval = 1;
@@ -39,6 +41,7 @@
   localparam int MaxFillBeats = 16384;
   localparam int MaxOffsetBeats = 16384;
   localparam int MaxOutputBeats = 16384;
+  localparam int MaxJobs = 8;
 
   // ports
   logic         clk;
@@ -75,6 +78,7 @@
   logic [2:0] irq_enable_shadow;
   bit     apb_waits_allowed;
   string  test_name;
+  logic   saturated_shadow;
   int     watchdog_cycles;
   int     columns;
 
@@ -187,7 +191,14 @@
   logic [127:0] case_fill[0:MaxFillBeats-1];
   logic [63:0]  case_offsets[0:MaxOffsetBeats-1];
   logic [31:0]  case_outputs[0:MaxOutputBeats-1];
+  logic [43:0]  job_registers[0:MaxJobs*MaxRegisterWrites-1];
+  logic [31:0]  job_outputs[0:MaxOutputBeats-1];
+  logic [3:0]   job_flags[0:MaxJobs-1];
+  string        case_root;
   string        case_name;
+  int           case_jobs;
+  int           case_job;
+  logic         case_saturated;
   int           register_writes;
   int           weight_beats;
   int           fill_beats;
@@ -364,6 +375,9 @@
     if ({address[11:2], 2'b00} == AddressIrqEnable) begin
       irq_enable_shadow = value[2:0];
     end
+    if ({address[11:2], 2'b00} == AddressStatus && value[5]) begin
+      saturated_shadow = 1'b0;
+    end
     if (error !== 1'b0) begin
       fail($sformatf("write of %08h to 0x%03h completed with apb_pslverr %b", value, address, error));
     end
@@ -393,13 +407,20 @@
 
   // STATUS
   function automatic string status_text(input logic [31:0] status);
-    return $sformatf("%08h (BUSY %b, DONE %b, ERROR %b, CORE_RESET %b, CORE_READY %b)", status, status[0],
-                     status[1], status[2], status[3], status[4]);
+    return $sformatf("%08h (BUSY %b, DONE %b, ERROR %b, CORE_RESET %b, CORE_READY %b, SATURATED %b)", status,
+                     status[0], status[1], status[2], status[3], status[4], status[5]);
+  endfunction
+
+  // SATURATED as the APB side must hold it
+  // Accepting a request clears it with DONE and ERROR, the final status word of a job sets it
+  // with DONE, and W1C and an APB reset clear it. A core reset keeps it, as it keeps ERROR.
+  function automatic logic [31:0] saturated_bit();
+    return saturated_shadow ? Saturated : 32'h0;
   endfunction
 
   task automatic status_read(output logic [31:0] status);
     register_read(AddressStatus, status);
-    if (status[31:5] != 0 || (status[0] && status[1]) || (status[2] && !status[1])) begin
+    if (status[31:6] != 0 || (status[0] && status[1]) || (status[2] && !status[1]) || (status[5] && (status[0] || status[2]))) begin
       fail($sformatf("inconsistent STATUS %s", status_text(status)));
     end
   endtask
@@ -448,6 +469,9 @@
     if (error === 1'bx) begin
       fail("request write completed with unknown apb_pslverr");
     end
+    if (error === 1'b0 && (bits[0] ^ bits[1])) begin
+      saturated_shadow = 1'b0;
+    end
   endtask
 
   task automatic request_accepted(input logic [31:0] bits, input string what);
@@ -505,25 +529,29 @@
   // CORE_RESET must come with BUSY and ERROR clear, and DONE clear too unless the operation may
   // have ended just before the reset. Once CORE_READY is back, the core must not take a request
   // that was raised before the reset.
+  // With done_allowed, SATURATED must come with DONE exactly when the case's job clamps.
   task automatic core_reset_outcome(input bit done_allowed, input string what, output bit done_seen);
     logic [31:0] status;
     logic [31:0] allowed;
-    allowed = done_allowed ? (Done | CoreReset | CoreReady) : (CoreReset | CoreReady);
+    allowed = done_allowed ? (Done | CoreReset | CoreReady | (case_saturated ? Saturated : 32'h0))
+                           : (CoreReset | CoreReady);
     status_poll(CoreReset, CoreReset, 0, 40, {what, ": CORE_RESET"}, status);
-    if ((status & ~allowed) != 0) begin
-      fail($sformatf("%s: STATUS %s once CORE_RESET is set, expected BUSY%s and ERROR clear", what,
-                     status_text(status), done_allowed ? "" : ", DONE"));
+    if ((status & ~allowed) != 0 || status[5] != (status[1] && case_saturated)) begin
+      fail($sformatf("%s: STATUS %s once CORE_RESET is set, expected BUSY%s and ERROR clear, and SATURATED %s",
+                     what, status_text(status), done_allowed ? "" : ", DONE",
+                     done_allowed && case_saturated ? "with DONE" : "clear"));
     end
     irq_check(1'b1, {what, ": CORE_RESET interrupt"});
     status_poll(CoreReady, CoreReady, 2, 200, {what, ": CORE_READY after the reset"}, status);
     u_apb.wait_cycles(40);
     status_read(status);
-    if ((status & ~allowed) != 0 || (status & (CoreReset | CoreReady)) != (CoreReset | CoreReady)) begin
+    if ((status & ~allowed) != 0 || (status & (CoreReset | CoreReady)) != (CoreReset | CoreReady)
+        || status[5] != (status[1] && case_saturated)) begin
       fail($sformatf("%s: STATUS %s after the core is back, expected CORE_RESET and CORE_READY set and BUSY%s and ERROR clear",
                      what, status_text(status), done_allowed ? "" : ", DONE"));
     end
     done_seen = status[1];
-    register_write(AddressStatus, Done | Error | CoreReset);
+    register_write(AddressStatus, Done | Error | CoreReset | Saturated);
     status_check(CoreReady, {what, ": STATUS cleared"});
     irq_check(1'b0, {what, ": interrupt cleared"});
   endtask
@@ -587,7 +615,7 @@
 
   task automatic check_lines(input string file, input int expected);
     int lines;
-    lines = data_lines({"tests/cases/", case_name, "/", file});
+    lines = data_lines({case_root, case_name, "/", file});
     if (lines < 0) begin
       fail($sformatf("case %s: %s missing", case_name, file));
     end else if (lines != expected) begin
@@ -595,10 +623,38 @@
     end
   endtask
 
+  // The bench runs from the project root, and the cases of release 1.1 are generated into
+  // build/eco1 by make eco1, so that folder is tried first. From the patched copy itself, as
+  // tb/run_bench.sh runs it, the cases are in tests/cases. +cases=FOLDER names another one.
+  task automatic find_cases();
+    string roots[2] = '{"build/eco1/tests/cases/", "tests/cases/"};
+    if ($value$plusargs("cases=%s", case_root)) begin
+      case_root = {case_root, "/"};
+    end else begin
+      case_root = "";
+      foreach (roots[i]) begin
+        if (case_root == "" && data_lines({roots[i], "small/saturated.hex"}) > 0) begin
+          case_root = roots[i];
+        end
+      end
+      if (case_root == "") begin
+        fail("no case folder with saturated.hex in build/eco1/tests/cases or tests/cases");
+      end
+    end
+    $display("cases from %s", case_root);
+  endtask
+
+  // A case holds one or more jobs on the same weights and streams. Each job has its own
+  // register writes, output beats and SATURATED, in the order of saturated.hex.
   task automatic load_case(input string name);
     string folder;
-    folder = {"tests/cases/", name, "/"};
+    folder = {case_root, name, "/"};
     case_name = name;
+    case_jobs = data_lines({folder, "saturated.hex"});
+    if (case_jobs < 1 || case_jobs > MaxJobs) begin
+      fail($sformatf("case %s: saturated.hex missing or with %0d lines", name, case_jobs));
+    end
+    $readmemh({folder, "saturated.hex"}, job_flags, 0, case_jobs - 1);
     check_lines("counts.hex", 5);
     $readmemh({folder, "counts.hex"}, case_counts);
     register_writes = int'(case_counts[0]);
@@ -609,20 +665,38 @@
     if (register_writes < 4 || register_writes > MaxRegisterWrites || weight_beats < 18
         || weight_beats > MaxWeightBeats || weight_beats % 18 != 0 || fill_beats < 32
         || fill_beats > MaxFillBeats || offset_beats < 36 || offset_beats > MaxOffsetBeats
-        || output_beats < 8 || output_beats > MaxOutputBeats) begin
+        || output_beats < 8 || output_beats * case_jobs > MaxOutputBeats) begin
       fail($sformatf("case %s: counts out of range (%0d %0d %0d %0d %0d)", name, register_writes,
                      weight_beats, fill_beats, offset_beats, output_beats));
     end
-    check_lines("regs.hex", register_writes);
+    check_lines("regs.hex", register_writes * case_jobs);
     check_lines("weights.hex", weight_beats);
     check_lines("fill.hex", fill_beats);
     check_lines("offs.hex", offset_beats);
-    check_lines("out.hex", output_beats);
-    $readmemh({folder, "regs.hex"}, case_registers, 0, register_writes - 1);
+    check_lines("out.hex", output_beats * case_jobs);
+    $readmemh({folder, "regs.hex"}, job_registers, 0, register_writes * case_jobs - 1);
     $readmemh({folder, "weights.hex"}, case_weights, 0, weight_beats - 1);
     $readmemh({folder, "fill.hex"}, case_fill, 0, fill_beats - 1);
     $readmemh({folder, "offs.hex"}, case_offsets, 0, offset_beats - 1);
-    $readmemh({folder, "out.hex"}, case_outputs, 0, output_beats - 1);
+    $readmemh({folder, "out.hex"}, job_outputs, 0, output_beats * case_jobs - 1);
+    select_job(0);
+  endtask
+
+  task automatic select_job(input int job);
+    if (job >= case_jobs) begin
+      fail($sformatf("case %s has no job %0d", case_name, job));
+    end
+    case_job = job;
+    case_saturated = job_flags[job][0];
+    if (job_flags[job] > 1) begin
+      fail($sformatf("case %s: saturated.hex holds %h for job %0d", case_name, job_flags[job], job));
+    end
+    for (int i = 0; i < register_writes; i++) begin
+      case_registers[i] = job_registers[job * register_writes + i];
+    end
+    for (int i = 0; i < output_beats; i++) begin
+      case_outputs[i] = job_outputs[job * output_beats + i];
+    end
 
     case_strip = 32'h0;
     case_output = 32'h0;
@@ -639,7 +713,7 @@
     case_out_h = int'(case_output[26:16]);
     if (case_out_batches < 1 || case_out_h < 1 || offset_beats != case_out_h * case_out_batches * 36
         || weight_beats != 18 * int'(case_mode[2:0]) || fill_beats != 32 * int'(case_strip[26:16])) begin
-      fail($sformatf("case %s: regs.hex does not match counts.hex", name));
+      fail($sformatf("case %s: regs.hex does not match counts.hex", case_name));
     end
   endtask
 
@@ -689,7 +763,7 @@
     request_accepted(WeightLoad, "WLOAD");
     status_poll(Busy, 32'h0, 8, 20000, "weight load", status);
     if (status !== (Done | CoreReady)) begin
-      fail($sformatf("weight load ended with STATUS %s", status_text(status)));
+      fail($sformatf("weight load ended with STATUS %s, expected DONE alone", status_text(status)));
     end
     if (u_fill.sent - first != weight_beats) begin
       fail($sformatf("weight load took %0d fill beats, expected %0d", u_fill.sent - first, weight_beats));
@@ -701,15 +775,25 @@
     irq_follows(CoreReady, "interrupt after DONE was cleared");
   endtask
 
+  // With clear_done, DONE and SATURATED are cleared by separate W1C writes, in turns in either
+  // order, and each must leave the other bit set. SATURATED raises no interrupt.
+  bit clear_saturated_first;
+
   task automatic job_end(input bit clear_done);
     logic [31:0] status;
+    logic [31:0] expected;
     int polls;
     polls = 0;
+    expected = Done | CoreReady | (case_saturated ? Saturated : 32'h0);
     forever begin
       status_read(status);
-      if (status == (Done | CoreReady)) begin
+      if (status == expected) begin
         break;
       end
+      if (status[1]) begin
+        fail($sformatf("job %0d of case %s ended with STATUS %s, expected %08h", case_job, case_name,
+                       status_text(status), expected));
+      end
       if (status != (Busy | CoreReady)) begin
         fail($sformatf("job of case %s: STATUS %s while running", case_name, status_text(status)));
       end
@@ -726,15 +810,41 @@
       fail($sformatf("job of case %s: DONE with %0d fill and %0d offset beats not taken", case_name,
                      u_fill.pending(), u_offs.pending()));
     end
+    saturated_shadow = case_saturated;
     quiet_expected = 1'b1;
     irq_follows(status, "interrupt after the job");
     if (clear_done) begin
+      if (case_saturated && clear_saturated_first) begin
+        register_write(AddressStatus, Saturated);
+        status_check(Done | CoreReady, "SATURATED cleared after the job");
+        irq_follows(Done | CoreReady, "interrupt after SATURATED was cleared");
+      end
       register_write(AddressStatus, Done);
-      status_check(CoreReady, "DONE cleared after the job");
+      status_check(CoreReady | saturated_bit(), "DONE cleared after the job");
       irq_follows(CoreReady, "interrupt after DONE was cleared");
+      if (saturated_shadow) begin
+        register_write(AddressStatus, Saturated);
+        status_check(CoreReady, "SATURATED cleared after the job");
+      end
+      if (case_saturated) begin
+        clear_saturated_first = !clear_saturated_first;
+      end
     end
   endtask
 
+  // a job of the loaded case, with QUANT and MODE of that job written first
+  task automatic run_case_job(input int job, input int fill_mode, input int offs_mode, input int ready_mode,
+                              input bit clear_done);
+    select_job(job);
+    write_case_registers();
+    set_pacing(fill_mode, offs_mode, 1);
+    u_out.start_case($sformatf("%s job %0d", case_name, job), ready_mode);
+    queue_job_streams();
+    queue_job_outputs();
+    request_accepted(Start, "START");
+    job_end(clear_done);
+  endtask
+
   task automatic run_job(input int fill_mode, input int offs_mode, input int offs_interval, input int ready_mode);
     set_pacing(fill_mode, offs_mode, offs_interval);
     u_out.start_case(case_name, ready_mode);
@@ -750,7 +860,7 @@
     @(posedge apb_pclk);
     register_read(AddressId, value);
     columns = int'(value[11:8]);
-    if (value !== (32'h7DCE_0001 | (columns << 8)) || (columns != 3 && columns != 4)) begin
+    if (value !== (Identity | (columns << 8)) || (columns != 3 && columns != 4)) begin
       fail($sformatf("ID reads %08h", value));
     end
     status_poll(CoreReady, CoreReady, 2, 200, "core ready after reset", status);
@@ -849,7 +959,7 @@
     end
     register_write(AddressStrip | 12'h003, 32'h0123_4567);
     register_check(AddressStrip | 12'h002, 32'h0123_4567 & register_mask(AddressStrip), "byte address bits");
-    register_check(AddressId, 32'h7DCE_0001 | (columns << 8), "ID");
+    register_check(AddressId, Identity | (columns << 8), "ID");
     irq_check(1'b0, "register test");
   endtask
 
@@ -874,13 +984,57 @@
   endtask
 
   // stream pacing runs
+  // Before the raw case, a clamping job leaves SATURATED set, and the weight load that follows
+  // must end without it. The raw job's QUANT would clamp many values, which raw mode ignores.
   task automatic test_random_pacing(input string name);
     prologue();
+    if (name == "raw") begin
+      load_case("small");
+      write_case_registers();
+      weight_load();
+      run_case_job(1, PaceRandom, PaceRandom, ReadyRandom, 1'b0);
+      register_write(AddressStatus, Done);
+      status_check(CoreReady | Saturated, "SATURATED after W1C of DONE alone");
+    end
+
     load_case(name);
     write_case_registers();
     set_pacing(PaceRandom, PaceRandom, 1);
     weight_load();
     run_job(PaceRandom, PaceRandom, 1, ReadyRandom);
+    if (name == "extremes") begin
+      clamp_jobs();
+    end
+  endtask
+
+  // Requantized values next to the clamp
+  // Each job of cases clamp and alias is run with SATURATED still set from the job before, so
+  // the START must clear it, and a job that clamps nothing must end without it.
+  task automatic clamp_jobs();
+    int order[6] = '{1, 0, 2, 3, 4, 0};
+    load_case("clamp");
+    write_case_registers();
+    weight_load();
+    foreach (order[n]) begin
+      run_case_job(order[n], PaceRandom, PaceRandom, ReadyRandom, 1'b0);
+      register_write(AddressStatus, Done);
+      status_check(CoreReady | saturated_bit(), $sformatf("W1C of DONE after job %0d of case clamp", order[n]));
+      irq_check(1'b0, "after W1C of DONE");
+    end
+
+    // The quotient 2^32 - 128.5 rounds up to 2^32 - 128 and saturates, although its low 32
+    // bits read -129 (case alias, job 0). Job 1 clamps nothing.
+    load_case("alias");
+    write_case_registers();
+    weight_load();
+    for (int job = 0; job < 2; job++) begin
+      run_case_job(job, PaceRandom, PaceRandom, ReadyRandom, 1'b0);
+      register_write(AddressStatus, Done);
+      status_check(CoreReady | saturated_bit(), $sformatf("W1C of DONE after job %0d of case alias", job));
+    end
+    register_write(AddressStatus, Saturated);
+    status_check(CoreReady, "W1C of SATURATED");
+    $display("clamp and alias: %0d jobs, SATURATED as the model gives it", $size(order) + 2);
   endtask
 
   // The stalls must reach back to the offset port, which shows that the buffers between
@@ -994,6 +1148,8 @@
   task automatic made_job(input string name, input int strip_height, input int output_rows, input int x0,
                           input int y0);
     case_name = name;
+    case_job = 0;
+    case_saturated = 1'b0;
     made_x0 = x0;
     made_y0 = y0;
     made_strip_height = strip_height;
@@ -1264,13 +1420,13 @@
       end
       begin
         @(posedge apb_pclk);
-        register_check(AddressId, 32'h7DCE_0001 | (columns << 8), {what, ": ID during the core reset"});
+        register_check(AddressId, Identity | (columns << 8), {what, ": ID during the core reset"});
         status_poll(CoreReset, CoreReset, 0, 100, {what, ": CORE_RESET"}, status);
         saw_not_ready = !status[4];
         irq_check(1'b1, {what, ": CORE_RESET interrupt"});
         while (!core_release_due) begin
           status_read(status);
-          if (status[2:0] != 3'b000 || !status[3]) begin
+          if (status[2:0] != 3'b000 || !status[3] || status[5]) begin
             fail($sformatf("%s: STATUS %s during the core reset", what, status_text(status)));
           end
           if (!status[4]) begin
@@ -1519,9 +1675,10 @@
     prologue();
     register_write(AddressIrqEnable, 32'h7);
     load_case("small");
+    select_job(1);
     write_case_registers();
 
-    // reset while a job runs
+    // reset while a clamping job runs
     weight_load();
     set_pacing(PaceFull, PaceFull, 1);
     u_out.start_case(case_name, ReadyAlways);
@@ -1619,7 +1776,7 @@
     core_reset_pulse();
     core_reset_outcome(1'b0, "one-cycle core reset in a job", done_seen);
 
-    // normal job afterwards
+    // normal job afterwards, whose DONE and SATURATED a core reset keeps
     u_fill.set_pacing(PaceFull, 1);
     @(negedge clk);
     u_fill.drop();
@@ -1627,7 +1784,16 @@
     @(posedge apb_pclk);
     register_write(AddressIrqEnable, 32'h4);
     weight_load();
-    run_job(PaceFull, PaceFull, 1, ReadyRandom);
+    run_case_job(2, PaceFull, PaceFull, ReadyRandom, 1'b0);
+    core_reset_pulse();
+    status_poll(CoreReset, CoreReset, 0, 40, "core reset after a clamping job: CORE_RESET", status);
+    status_poll(CoreReady, CoreReady, 2, 200, "core reset after a clamping job: CORE_READY", status);
+    if (status !== (Done | CoreReset | CoreReady | Saturated)) begin
+      fail($sformatf("core reset after a clamping job: STATUS %s, expected DONE and SATURATED kept",
+                     status_text(status)));
+    end
+    register_write(AddressStatus, Done | CoreReset | Saturated);
+    status_check(CoreReady, "STATUS cleared after the core reset");
   endtask
 
   // APB reset
@@ -1639,6 +1805,7 @@
     @(negedge apb_pclk);
     apb_presetn = 1'b0;
     irq_enable_shadow = 3'h4;
+    saturated_shadow = 1'b0;
     repeat (3) @(negedge apb_pclk);
     apb_presetn = 1'b1;
     repeat (delay_cycles) @(negedge apb_pclk);
@@ -1704,6 +1871,7 @@
     status_check(CoreReady, "STATUS cleared after the START");
 
     load_case("small");
+    select_job(1);
     write_case_registers();
     register_write(AddressIrqEnable, 32'h7);
     weight_load();
@@ -1725,6 +1893,7 @@
         repeat (4) @(negedge apb_pclk);
         apb_presetn = 1'b1;
         irq_enable_shadow = 3'h4;
+        saturated_shadow = 1'b0;
         release_cycle = u_apb.cycle + 1;
       end
       begin
@@ -1744,7 +1913,7 @@
       fail("job ended before the register defaults were read");
     end
     status_check(Busy | CoreReady, "STATUS after the APB reset while the job runs");
-    register_check(AddressId, 32'h7DCE_0001 | (columns << 8), "ID after the APB reset");
+    register_check(AddressId, Identity | (columns << 8), "ID after the APB reset");
     register_check(AddressControl, 32'h0, "CTRL after the APB reset");
     for (int n = 0; n < 5 + QuantRegisters; n++) begin
       logic [11:0] address;
@@ -1786,18 +1955,32 @@
     end
 
     // DONE enabled after the reset, so the end of the job raises irq
+    // The job clamps its last value, and its final status word sets SATURATED although the
+    // APB reset came in the job.
     register_write(AddressIrqEnable, 32'h3);
     job_end(1'b0);
     irq_check(1'b1, "DONE interrupt");
     u_apb.wait_cycles(100);
-    status_check(Done | CoreReady, "STATUS after the job, with no operation from the refused requests");
+    status_check(Done | CoreReady | Saturated, "STATUS after the job, with no operation from the refused requests");
     register_write(AddressStatus, Done);
-    status_check(CoreReady, "DONE cleared");
+    status_check(CoreReady | Saturated, "DONE cleared");
     irq_check(1'b0, "DONE interrupt cleared");
+
+    // an APB reset clears SATURATED
+    @(negedge apb_pclk);
+    apb_presetn = 1'b0;
+    repeat (3) @(negedge apb_pclk);
+    apb_presetn = 1'b1;
+    irq_enable_shadow = 3'h4;
+    saturated_shadow = 1'b0;
+    u_apb.wait_cycles(2);
+    status_check(CoreReady, "STATUS after an APB reset with SATURATED set");
   endtask
 
   // START and STATUS across clock phases
   // Every other job has its registers overwritten while it runs, which must not change it.
+  // The jobs take turns at the three jobs of case small (no clamp, the last value clamped, the
+  // first value clamped), and SATURATED is never cleared before the next START.
   task automatic test_start_status();
     int phases;
     logic [31:0] status;
@@ -1809,6 +1992,10 @@
     set_pacing(PaceFull, PaceFull, 1);
     phases = 32;
     for (int phase = 0; phase < phases; phase++) begin
+      if (phase % 3 != case_job) begin
+        select_job(phase % 3);
+        write_case_registers();
+      end
       u_out.start_case(case_name, ReadyAlways);
       queue_job_streams();
       queue_job_outputs();
@@ -1840,27 +2027,37 @@
       end
       if (phase % 2 == 0) begin
         register_write(AddressStatus, Done);
-        status_check(CoreReady, "DONE cleared");
+        status_check(CoreReady | saturated_bit(), "DONE cleared");
         irq_check(1'b0, "DONE interrupt cleared");
       end
     end
 
     register_write(AddressIrqEnable, 32'h7);
-    register_write(AddressStatus, Done | Error);
+    register_write(AddressStatus, Done | Error | Saturated);
     status_check(CoreReady, "STATUS cleared after the phase sweep");
     back_to_back();
     toggle_resets();
   endtask
 
   // back-to-back operations
-  // Each START is written as soon as a STATUS read shows the previous DONE. MODE for the next
-  // operation is written while the current one runs, which the core has already captured.
+  // Each START is written as soon as a STATUS read shows the previous DONE. MODE and QUANT for
+  // the next operation are written while the current one runs, which the core has already
+  // captured. The jobs use the jobs of case small in the order given, so a clamping job is
+  // followed by a START that ends in ERROR, and by a job that clamps nothing.
   localparam int Operations = 8;
 
+  task automatic write_job_quant(input int job);
+    for (int i = 4; i < register_writes; i++) begin
+      register_write(job_registers[job * register_writes + i][43:32], job_registers[job * register_writes + i][31:0]);
+    end
+  endtask
+
   task automatic back_to_back();
     bit failing[Operations] = '{0, 1, 1, 0, 1, 0, 0, 1};
+    int jobs[Operations] = '{1, 0, 0, 2, 0, 1, 0, 0};
     logic [31:0] status;
     logic [31:0] expected;
+    logic saturated;
     int rises;
     int fill_before;
     int offs_before;
@@ -1870,9 +2067,13 @@
     rises = irq_rises;
     u_out.start_case(case_name, ReadyAlways);
     register_write(AddressMode, failing[0] ? (case_mode & 32'hFFFF_FFF8) : case_mode);
+    write_job_quant(jobs[0]);
     for (int n = 0; n < Operations; n++) begin
-      what = $sformatf("back-to-back operation %0d (%s)", n, failing[n] ? "BLOCKS 0" : "job");
+      what = $sformatf("back-to-back operation %0d (%s)", n, failing[n] ? "BLOCKS 0" : $sformatf("job %0d", jobs[n]));
+      saturated = 1'b0;
       if (!failing[n]) begin
+        select_job(jobs[n]);
+        saturated = case_saturated;
         queue_job_streams();
         queue_job_outputs();
       end
@@ -1881,6 +2082,7 @@
       request_accepted(Start, what);
       if (n + 1 < Operations) begin
         register_write(AddressMode, failing[n + 1] ? (case_mode & 32'hFFFF_FFF8) : case_mode);
+        write_job_quant(jobs[n + 1]);
       end
       polls = 0;
       forever begin
@@ -1893,7 +2095,7 @@
           fail($sformatf("%s: no DONE after %0d reads", what, polls));
         end
       end
-      expected = failing[n] ? (Done | Error | CoreReady) : (Done | CoreReady);
+      expected = failing[n] ? (Done | Error | CoreReady) : (Done | CoreReady | (saturated ? Saturated : 32'h0));
       if (status !== expected) begin
         fail($sformatf("%s: STATUS %s at its end, expected %08h", what, status_text(status), expected));
       end
@@ -1912,7 +2114,7 @@
     if (irq_rises - rises != Operations) begin
       fail($sformatf("%0d rises of irq for %0d back-to-back operations", irq_rises - rises, Operations));
     end
-    register_write(AddressStatus, Done | Error);
+    register_write(AddressStatus, Done | Error | Saturated);
     status_check(CoreReady, "STATUS cleared after the back-to-back operations");
     irq_check(1'b0, "interrupt cleared after the back-to-back operations");
   endtask
@@ -1934,6 +2136,8 @@
     logic [31:0] status;
     longint last_beat_cycle;
     int latency;
+    int latency_limit;
+    int measured;
     int with_done;
     int without_done;
     bit done_seen;
@@ -1962,18 +2166,39 @@
     core_reset_outcome(1'b0, "core reset in a job after five status changes", done_seen);
 
     // cycles from the last output beat to the first STATUS read with DONE
+    // The job clamps only its last value, so a DONE that the reset sweep lets through must
+    // come with SATURATED. Once the 64-cycle status spacing has passed, the final status word
+    // is taken at the third clk edge after the last output beat. With two clk cycles for the
+    // toggle and for this bench's sampling, it is read within eight apb_pclk cycles after that
+    // (two synchronizer stages, the status change, the capture, a read of two cycles that has
+    // just missed it and the next read). The output is held after START for longer than the
+    // job needs to send its first beat, and the hold grows by 7 cycles a job, so that the job
+    // ends move over 175 cycles against the spacing count.
+    select_job(1);
+    write_case_registers();
     weight_load();
-    start_small_job();
-    wait_until_outputs(output_beats, 20000);
-    last_beat_cycle = clock_cycle;
-    status_poll(Busy, 32'h0, 0, 200, "job end", status);
-    latency = int'(clock_cycle - last_beat_cycle);
-    if (status !== (Done | CoreReady)) begin
-      fail($sformatf("job ended with STATUS %s", status_text(status)));
+    latency = 0;
+    latency_limit = 5 + (8 * 5000 + 2 * clock_half_ps - 1) / (2 * clock_half_ps);
+    for (int hold = 0; hold < 26; hold++) begin
+      start_small_job();
+      u_out.hold(600 + 7 * hold);
+      wait_until_outputs(output_beats, 20000);
+      last_beat_cycle = clock_cycle;
+      status_poll(Busy, 32'h0, 0, 200, "job end", status);
+      measured = int'(clock_cycle - last_beat_cycle);
+      if (status !== (Done | CoreReady | Saturated)) begin
+        fail($sformatf("job ended with STATUS %s, expected DONE and SATURATED", status_text(status)));
+      end
+      if (measured > latency_limit) begin
+        fail($sformatf("DONE read %0d clk cycles after the last output beat, with the output held for %0d cycles after START, expected at most %0d",
+                       measured, 600 + 7 * hold, latency_limit));
+      end
+      latency = (measured > latency) ? measured : latency;
+      quiet_expected = 1'b1;
+      register_write(AddressStatus, Done | Saturated);
     end
-    quiet_expected = 1'b1;
-    register_write(AddressStatus, Done);
-    $display("status toggle: DONE read %0d clk cycles after the last output beat", latency);
+    $display("status toggle: DONE read at most %0d clk cycles after the last output beat (limit %0d)", latency,
+             latency_limit);
 
     with_done = 0;
     without_done = 0;
@@ -2136,9 +2361,37 @@
     end
 
     // a good job still runs
+    // It clamps, and a START that ends in ERROR for BLOCKS 0 and a weight load follow it, so
+    // neither of them may end with SATURATED.
+    select_job(1);
+    write_case_registers();
     queue_job_outputs();
     request_accepted(Start, "START of a good job");
-    job_end(1'b1);
+    job_end(1'b0);
+    register_write(AddressMode, case_mode & 32'hFFFF_FFF8);
+    after_clamp(Start, "START with BLOCKS 0 after a clamping job", Done | Error | CoreReady);
+    register_write(AddressMode, case_mode);
+    run_case_job(1, PaceFull, PaceFull, ReadyAlways, 1'b0);
+    after_clamp(WeightLoad, "WLOAD after a clamping job", Done | CoreReady);
+    run_case_job(0, PaceFull, PaceFull, ReadyAlways, 1'b1);
+  endtask
+
+  task automatic after_clamp(input logic [31:0] operation, input string what, input logic [31:0] expected);
+    logic [31:0] status;
+    if (!saturated_shadow) begin
+      fail($sformatf("%s: SATURATED not set before it", what));
+    end
+    if (operation == WeightLoad) begin
+      queue_weights();
+    end
+    request_accepted(operation, what);
+    status_poll(Busy, 32'h0, 2, 2000, what, status);
+    if (status !== expected) begin
+      fail($sformatf("%s: STATUS %s, expected %08h", what, status_text(status), expected));
+    end
+    quiet_expected = 1'b1;
+    register_write(AddressStatus, Done | Error);
+    status_check(CoreReady, {what, ": STATUS cleared"});
   endtask
 
   // watchdog
@@ -2173,6 +2426,11 @@
     measure_start_ns = 0.0;
     measure_end_ns = 0.0;
     irq_rise_cycle = -1;
+    saturated_shadow = 1'b0;
+    clear_saturated_first = 1'b0;
+    case_jobs = 0;
+    case_job = 0;
+    case_saturated = 1'b0;
     irq_rises = 0;
     irq_before = 1'b0;
     row_probe = 1'b0;
@@ -2198,6 +2456,7 @@
     join_none
 
     power_up_reset();
+    find_cases();
     case (test_name)
       "workload": test_workload();
       "quarter": test_quarter();
