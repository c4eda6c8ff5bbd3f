// Two-flop synchronizer for a level from another clock domain

module dce_sync #(
    parameter bit RESET = 1'b0,
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    logic [WIDTH-1:0] stage1;
    logic [WIDTH-1:0] stage2;

    // The first stage drives only the second, so it has time to settle.
    if (RESET) begin : g_reset
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                stage1 <= '0;
                stage2 <= '0;
            end else begin
                stage1 <= data_in;
                stage2 <= stage1;
            end
        end
    end else begin : g_plain
        always_ff @(posedge clk) begin
            stage1 <= data_in;
            stage2 <= stage1;
        end

        logic unused_reset;
        assign unused_reset = rst_n;
    end

    assign data_out = stage2;

endmodule
