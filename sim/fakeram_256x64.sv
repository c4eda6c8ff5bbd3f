// Simulation model of the kit macro fakeram_256x64, written from its Liberty view

module fakeram_256x64 (
    input  logic        clk,
    output logic [63:0] rd_out,
    input  logic        we_in,
    input  logic        ce_in,
    input  logic [7:0]  addr_in,
    input  logic [63:0] wd_in
);

    logic [63:0] memory [256];

    // Single port
    // Every enabled cycle reads, and a write returns the old word. The output is unknown after a
    // cycle without ce_in, so that no design can rely on it holding.
    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
