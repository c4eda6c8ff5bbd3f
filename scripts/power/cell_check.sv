`timescale 1ns/1ps

// Own sequential models against the kit's models, from random inputs
module cell_check;

  logic clk;
  logic d;
  logic scan_enable;
  logic scan_input;
  logic enable;
  wire  flop_own;
  wire  flop_kit;
  wire  gate_own;
  wire  gate_kit;
  wire  latch_own;
  wire  latch_kit;
  int   errors;
  int   compared;

  SDFHx1_ASAP7_75t_R own_flop (.QN(flop_own), .D(d), .SE(scan_enable), .SI(scan_input), .CLK(clk));
  SDFHx1_ASAP7_75t_KIT kit_flop (.QN(flop_kit), .D(d), .SE(scan_enable), .SI(scan_input), .CLK(clk));
  ICGx1_ASAP7_75t_R own_gate (.GCLK(gate_own), .ENA(enable), .SE(scan_enable), .CLK(clk));
  ICGx1_ASAP7_75t_KIT kit_gate (.GCLK(gate_kit), .ENA(enable), .SE(scan_enable), .CLK(clk));
  DLLx1_ASAP7_75t_R own_latch (.Q(latch_own), .D(d), .CLK(clk));
  DLLx1_ASAP7_75t_KIT kit_latch (.Q(latch_kit), .D(d), .CLK(clk));

  // Inputs change away from the clock edges, in both clock phases.
  initial begin
    errors = 0;
    compared = 0;
    clk = 1'b0;
    {d, scan_enable, scan_input, enable} = 4'b0000;
    for (int cycle = 0; cycle < 4000; cycle++) begin
      #1;
      {d, scan_enable, scan_input, enable} = 4'($urandom());
      #1;
      clk = 1'b1;
      #1;
      compare(cycle);
      if ($urandom_range(1)) begin
        {d, scan_enable, scan_input, enable} = 4'($urandom());
      end
      #1;
      compare(cycle);
      clk = 1'b0;
      #1;
      compare(cycle);
    end
    if (errors != 0 || compared == 0) begin
      $display("CELL CHECK FAIL: %0d mismatches in %0d comparisons", errors, compared);
    end else begin
      $display("CELL CHECK PASS: %0d comparisons", compared);
    end
    $finish;
  end

  task automatic compare(input int cycle);
    // the flop is unknown until its first edge
    if (cycle > 0) begin
      compared++;
      if (flop_own !== flop_kit || gate_own !== gate_kit || latch_own !== latch_kit) begin
        errors++;
        if (errors <= 10) begin
          $display("mismatch at %0t: SDFHx1 %b/%b ICGx1 %b/%b DLLx1 %b/%b (own/kit)", $time, flop_own,
                   flop_kit, gate_own, gate_kit, latch_own, latch_kit);
        end
      end
    end
  endtask

endmodule
