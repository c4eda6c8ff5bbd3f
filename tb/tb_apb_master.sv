`timescale 1ns/1ps

// APB3 master and APB clock of the testbench
module tb_apb_master (
  input  longint      clock_cycle,
  output logic        apb_pclk,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  localparam int HalfPeriodPs = 2500;

  longint cycle;
  longint last_rise_ps;
  int     stretch_ps;
  int     wait_limit;
  int     first_rise_ps;

  // last access
  longint done_cycle;
  int     wait_states;
  bit     transfer_open;
  bit     drive_now;

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (APB cycle %0d, clk cycle %0d, %0t)", message, cycle, clock_cycle, $realtime);
    $finish;
    // $finish takes effect when this process yields
    wait (1'b0);
  endtask

  // clock
  // The low phase after a rising edge is lengthened by stretch_ps once, so a test can move
  // the APB clock against the core clock between transfers or while a request waits.
  initial begin
    real phase_ns;
    apb_pclk = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    cycle = 0;
    last_rise_ps = 0;
    stretch_ps = 0;
    wait_limit = 4000;
    done_cycle = 0;
    wait_states = 0;
    transfer_open = 1'b0;
    drive_now = 1'b0;
    if (!$value$plusargs("apb_phase_ns=%f", phase_ns)) begin
      phase_ns = 1.3;
    end
    first_rise_ps = $rtoi(phase_ns * 1000.0 + 0.5);
    #(first_rise_ps * 1ps);
    forever begin
      cycle = cycle + 1;
      last_rise_ps = longint'($realtime * 1000.0 + 0.5);
      apb_pclk = 1'b1;
      #(HalfPeriodPs * 1ps);
      apb_pclk = 1'b0;
      #((HalfPeriodPs + stretch_ps) * 1ps);
      stretch_ps = 0;
    end
  end

  // transfers
  // Every APB input is driven on a falling edge of apb_pclk and every response is sampled on
  // a rising edge, which keeps the bench free of races with the design's flops. A call made
  // right after a rising edge gets its setup phase sampled on the next one, so calls in a
  // row give back-to-back transfers. With drive_now set, the setup phase is driven at once,
  // for a caller that is itself on a falling edge.
  always @(negedge apb_pclk) begin
    if (!transfer_open) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  end

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                        input int stretch_after_access_ps, output logic [31:0] read_data,
                        output logic error);
    int waits;
    if (drive_now) begin
      drive_now = 1'b0;
    end else begin
      @(negedge apb_pclk);
    end
    transfer_open = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    @(posedge apb_pclk);
    if (stretch_after_access_ps > 0) begin
      stretch_ps = stretch_after_access_ps;
    end
    waits = 0;
    while (apb_pready !== 1'b1) begin
      waits = waits + 1;
      if (waits > wait_limit) begin
        fail($sformatf("%s of 0x%03h: apb_pready not seen in %0d cycles", write ? "write" : "read",
                       address, wait_limit));
      end
      @(posedge apb_pclk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    wait_states = waits;
    done_cycle = cycle;
    transfer_open = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge apb_pclk);
  endtask

  // phase against the core clock
  // Stretches the coming low phase so that the next rising edge of apb_pclk falls offset_ps
  // after a rising edge of clk. Call right after a rising edge of apb_pclk.
  task automatic align_to_clock(input int offset_ps, input int clock_half_ps);
    longint clock_period_ps;
    longint next_rise_ps;
    longint target_phase_ps;
    longint stretch;
    clock_period_ps = 2 * clock_half_ps;
    next_rise_ps = last_rise_ps + 2 * HalfPeriodPs;
    target_phase_ps = longint'(clock_half_ps) + longint'(offset_ps);
    stretch = (target_phase_ps - next_rise_ps) % clock_period_ps;
    if (stretch < 0) begin
      stretch = stretch + clock_period_ps;
    end
    stretch_ps = int'(stretch);
  endtask

endmodule
