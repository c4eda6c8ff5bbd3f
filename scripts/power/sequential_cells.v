// Zero-delay models of the ASAP7 sequential cells for Verilator

`timescale 1ns/1ps

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end
endmodule

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK) begin
    QN <= ~D;
  end
endmodule

module DFFHQx4_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;

  always @(posedge CLK) begin
    Q <= D;
  end
endmodule

// The enable latch is open while CLK is low, so an enable that changes after a rising edge
// reaches GCLK only on the next one.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;

  always @(*) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;
endmodule

module DLLx1_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;

  always @(*) begin
    if (!CLK) begin
      Q = D;
    end
  end
endmodule
