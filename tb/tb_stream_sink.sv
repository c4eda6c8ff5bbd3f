`timescale 1ns/1ps

// Output stream sink with ready patterns and beat comparison
module tb_stream_sink (
  input  logic        clk,
  input  longint      clock_cycle,
  input  logic        valid,
  input  logic [31:0] data,
  output logic        ready
);

  localparam int ReadyAlways = 0;
  localparam int ReadyRandom = 1;
  localparam int ReadyStalls = 2;

  logic [31:0] expected[$];
  string label;
  int pattern;
  int received;
  int stall_left;
  int run_left;
  int hold_left;
  int shortest_stall;
  int longest_stall;

  initial begin
    ready = 1'b0;
    label = "output";
    pattern = ReadyAlways;
    received = 0;
    stall_left = 0;
    run_left = 0;
    hold_left = 0;
    shortest_stall = 200;
    longest_stall = 600;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (clk cycle %0d, %0t)", message, clock_cycle, $realtime);
    $finish;
    // $finish takes effect when this process yields
    wait (1'b0);
  endtask

  task automatic expect_beat(input logic [31:0] beat);
    expected.push_back(beat);
  endtask

  function automatic int outstanding();
    return expected.size();
  endfunction

  task automatic start_case(input string name, input int mode);
    label = name;
    pattern = mode;
    received = 0;
    stall_left = 0;
    run_left = 0;
  endtask

  // Beats of a job that a core reset dropped are no longer expected. Call only while
  // out_valid is held low by the reset.
  task automatic drop();
    expected.delete();
  endtask

  task automatic hold(input int cycles);
    hold_left = cycles;
  endtask

  // compare
  always @(posedge clk) begin
    if (valid && ready) begin
      if (expected.size() == 0) begin
        fail($sformatf("%s: beat %0d transferred with none expected (out_data %08h)", label, received,
                       data));
      end else if (data !== expected[0]) begin
        fail($sformatf("%s: beat %0d mismatch, expected %08h, got %08h", label, received, expected[0],
                       data));
      end
      void'(expected.pop_front());
      received = received + 1;
    end
  end

  // ready pattern
  always @(posedge clk) begin
    if (hold_left > 0) begin
      hold_left = hold_left - 1;
      ready <= 1'b0;
    end else if (pattern == ReadyRandom) begin
      ready <= ($urandom_range(99) < 60);
    end else if (pattern == ReadyStalls) begin
      if (stall_left > 0) begin
        stall_left = stall_left - 1;
        ready <= 1'b0;
      end else if (run_left > 0) begin
        run_left = run_left - 1;
        ready <= 1'b1;
      end else begin
        stall_left = $urandom_range(longest_stall, shortest_stall);
        run_left = $urandom_range(40, 4);
        ready <= 1'b0;
      end
    end else begin
      ready <= 1'b1;
    end
  end

endmodule
