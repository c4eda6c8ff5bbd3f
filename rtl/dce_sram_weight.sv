// Weight buffer, one fakeram7_64x256

module dce_sram_weight (
    input  logic         clk,
    input  logic         chip_enable,
    input  logic         write_enable,
    input  logic [5:0]   address,
    input  logic [255:0] write_data,
    output logic [255:0] read_data
);

    fakeram7_64x256 u_macro (
        .clk     (clk),
        .rd_out  (read_data),
        .we_in   (write_enable),
        .ce_in   (chip_enable),
        .addr_in (address),
        .wd_in   (write_data)
    );

endmodule
