// Simulation model of the kit macro fakeregfile_128x64, written from its Liberty view

module fakeregfile_128x64 (
    input  logic        rclk,
    input  logic        wclk,
    output logic [63:0] rdata_out,
    input  logic        wen_in,
    input  logic        ren_in,
    input  logic [6:0]  raddr_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);

    logic [63:0] memory [128];

    // Masked write
    always_ff @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Registered read
    // A read and a write of one address on a shared clock edge return the old word.
    always_ff @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= memory[raddr_in];
        end
    end

endmodule
