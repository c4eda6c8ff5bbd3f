`timescale 1ns/1ps

// Valid/ready source with selectable pacing
module tb_stream_source #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  output logic             valid,
  output logic [WIDTH-1:0] data,
  input  logic             ready
);

  localparam int PaceFull = 0;
  localparam int PaceInterval = 1;
  localparam int PaceRandom = 2;

  logic [WIDTH-1:0] beats[$];
  int pacing;
  int interval;
  int longest_gap;
  int gap;
  int sent;
  bit drop_pending;

  initial begin
    valid = 1'b0;
    data = '0;
    pacing = PaceFull;
    interval = 1;
    longest_gap = 6;
    gap = 0;
    sent = 0;
    drop_pending = 1'b0;
  end

  task automatic push(input logic [WIDTH-1:0] beat);
    beats.push_back(beat);
  endtask

  function automatic int pending();
    return beats.size();
  endfunction

  task automatic set_pacing(input int mode, input int cycles);
    pacing = mode;
    interval = (cycles < 1) ? 1 : cycles;
    gap = 0;
  endtask

  // Used only while the port cannot take a beat (core reset, or no job or weight load): the
  // beat on the port is withdrawn on the next edge and the beats pushed afterwards follow.
  task automatic drop();
    beats.delete();
    drop_pending = 1'b1;
  endtask

  always @(posedge clk) begin
    bit holding;
    if (drop_pending) begin
      drop_pending = 1'b0;
      gap = 0;
      valid <= 1'b0;
    end else begin
      if (valid && ready) begin
        void'(beats.pop_front());
        sent = sent + 1;
        if (pacing == PaceInterval) begin
          gap = interval - 1;
        end else if (pacing == PaceRandom && $urandom_range(1) == 1) begin
          gap = $urandom_range(longest_gap, 1);
        end
      end
      holding = valid && !ready;
      if (!holding) begin
        if (gap > 0) begin
          gap = gap - 1;
          valid <= 1'b0;
        end else if (beats.size() > 0) begin
          valid <= 1'b1;
          data <= beats[0];
        end else begin
          valid <= 1'b0;
        end
      end
    end
  end

endmodule
