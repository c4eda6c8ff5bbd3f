// Simulation model of the kit macro fakeram7_64x256, written from its Liberty view

module fakeram7_64x256 (
    input  logic         clk,
    output logic [255:0] rd_out,
    input  logic         we_in,
    input  logic         ce_in,
    input  logic [5:0]   addr_in,
    input  logic [255:0] wd_in
);

    logic [255:0] memory [64];

    // Single port
    // A write leaves rd_out holding the word of the last read.
    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end else begin
                rd_out <= memory[addr_in];
            end
        end
    end

endmodule
