// Im2col buffer, one fakeregfile_128x64 with both ports on the core clock

module dce_sram_im2col (
    input  logic        clk,
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data,
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data
);

    // Whole-word writes, so every mask bit is set.
    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .rdata_out (read_data),
        .wen_in    (write_enable),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}})
    );

endmodule
