`timescale 1ns/1ps

// Cycle checks on the ports of terek_dce
module tb_port_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      clock_cycle,
  input  logic        quiet_expected,
  input  logic        fill_ready,
  input  logic        offs_valid,
  input  logic        offs_ready,
  input  logic        out_valid,
  input  logic        out_ready,
  input  logic [31:0] out_data,
  input  logic [7:0]  scan_out,
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr,
  input  logic        irq
);

  // Reset tree of the core: port register, second stage, leaf stage. Logic behind a port
  // first leaves reset on the fourth edge that samples rst_n high.
  localparam int ReleaseEdges = 3;

  int          core_release_age;
  bit          core_reset_acted;
  bit          out_hold;
  logic [31:0] out_held_data;
  int          apb_release_age;
  bit          apb_reset_acted;
  int          core_resets;
  int          apb_resets;

  initial begin
    core_release_age = 1000;
    core_reset_acted = 1'b0;
    out_hold = 1'b0;
    out_held_data = '0;
    apb_release_age = 1000;
    apb_reset_acted = 1'b0;
    core_resets = 0;
    apb_resets = 0;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (clk cycle %0d, %0t)", message, clock_cycle, $realtime);
    $finish;
    // $finish takes effect when this process yields
    wait (1'b0);
  endtask

  // core ports
  // Each edge sees the outputs that the previous edge set, so the checks use the reset
  // state as it was sampled one edge earlier.
  always @(posedge clk) begin
    if (core_reset_acted) begin
      if ($isunknown({fill_ready, offs_ready, out_valid, scan_out})) begin
        fail("unknown value on fill_ready, offs_ready, out_valid or scan_out");
      end
      if (out_valid && $isunknown(out_data)) begin
        fail("unknown value on out_data while out_valid is high");
      end
    end

    if (core_reset_acted && core_release_age <= ReleaseEdges) begin
      if (fill_ready || offs_ready || out_valid) begin
        fail($sformatf("core reset: fill_ready %b, offs_ready %b, out_valid %b while the logic behind is in reset (%s)",
                       fill_ready, offs_ready, out_valid,
                       (core_release_age == 0) ? "rst_n low" : $sformatf("%0d edges after release", core_release_age)));
      end
    end

    if (core_reset_acted && quiet_expected) begin
      if (fill_ready || offs_ready || out_valid) begin
        fail($sformatf("fill_ready %b, offs_ready %b, out_valid %b outside any job or weight load",
                       fill_ready, offs_ready, out_valid));
      end
    end

    if (out_hold) begin
      if (!out_valid) begin
        fail("out_valid fell before its beat was transferred");
      end else if (out_data !== out_held_data) begin
        fail($sformatf("out_data changed from %08h to %08h while out_ready was low", out_held_data, out_data));
      end
    end
    out_hold = out_valid && !out_ready && rst_n;
    out_held_data = out_data;

    if (!rst_n) begin
      if (core_release_age != 0) begin
        core_resets = core_resets + 1;
      end
      core_release_age = 0;
      core_reset_acted = 1'b1;
    end else if (core_release_age < 1000) begin
      core_release_age = core_release_age + 1;
    end
  end

  // offset pacing
  // At most n div 2 + 1 beats in any n consecutive cycles, checked over the last 64 beats.
  longint offset_beat_cycles[$];

  always @(posedge clk) begin
    if (rst_n && offs_valid && offs_ready) begin
      foreach (offset_beat_cycles[j]) begin
        longint span;
        int beats;
        span = clock_cycle - offset_beat_cycles[j] + 1;
        beats = offset_beat_cycles.size() - j + 1;
        if (beats > span / 2 + 1) begin
          fail($sformatf("offset port took %0d beats in %0d cycles", beats, span));
        end
      end
      offset_beat_cycles.push_back(clock_cycle);
      if (offset_beat_cycles.size() > 64) begin
        void'(offset_beat_cycles.pop_front());
      end
    end
  end

  // APB ports
  always @(posedge apb_pclk) begin
    if (apb_reset_acted) begin
      if ($isunknown({apb_pready, apb_pslverr, irq, apb_prdata})) begin
        fail("unknown value on apb_pready, apb_pslverr, irq or apb_prdata");
      end
    end

    // The register file may take apb_presetn straight or through a register, so only edges
    // that both designs hold in reset are judged: this one and the one before sample it low.
    if (apb_reset_acted && apb_release_age == 0 && !apb_presetn) begin
      if (apb_pready || apb_prdata != 32'h0 || irq) begin
        fail($sformatf("APB reset: apb_pready %b, apb_prdata %08h, irq %b while apb_presetn is low",
                       apb_pready, apb_prdata, irq));
      end
    end

    if (!apb_presetn) begin
      if (apb_release_age != 0) begin
        apb_resets = apb_resets + 1;
      end
      apb_release_age = 0;
      apb_reset_acted = 1'b1;
    end else if (apb_release_age < 1000) begin
      apb_release_age = apb_release_age + 1;
    end
  end

endmodule
