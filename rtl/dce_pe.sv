// Processing element of the output-stationary array.
// Activations pass east and weights pass south, one register each. The product is registered and
// then added into the INT32 accumulator, which restarts on a batch's first product. After the last
// product the finished sum waits in the accumulator until the shared drain is free, and then moves
// into the drain register. No new batch reaches the element before that move.

module dce_pe (
    input  logic        clk,
    input  logic        rst_leaf_n,

    // Operands from the west and the north
    input  logic [7:0]  activation_in,
    input  logic        operand_valid_in,
    input  logic        operand_first_in,
    input  logic        operand_last_in,
    input  logic [7:0]  weight_in,

    // Operands to the east and the south
    output logic [7:0]  activation_out,
    output logic        operand_valid_out,
    output logic        operand_first_out,
    output logic        operand_last_out,
    output logic [7:0]  weight_out,

    // Drain
    input  logic        drain_free,
    output logic        drain_load,
    output logic [31:0] drain_sum
);

    // Operand registers
    logic [7:0] activation;
    logic [7:0] weight;
    logic       operand_valid;
    logic       operand_first;
    logic       operand_last;

    always_ff @(posedge clk) begin
        if (!rst_leaf_n) begin
            operand_valid <= 1'b0;
        end else begin
            operand_valid <= operand_valid_in;
        end
    end

    always_ff @(posedge clk) begin
        if (operand_valid_in) begin
            activation <= activation_in;
            weight <= weight_in;
            operand_first <= operand_first_in;
            operand_last <= operand_last_in;
        end
    end

    assign activation_out = activation;
    assign weight_out = weight;
    assign operand_valid_out = operand_valid;
    assign operand_first_out = operand_first;
    assign operand_last_out = operand_last;

    // Multiply
    logic signed [15:0] product;
    logic               product_valid;
    logic               product_first;
    logic               product_last;

    always_ff @(posedge clk) begin
        if (!rst_leaf_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= operand_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (operand_valid) begin
            product <= $signed(activation) * $signed(weight);
            product_first <= operand_first;
            product_last <= operand_last;
        end
    end

    // Accumulate
    logic signed [31:0] accumulator;
    logic signed [31:0] product_extended;

    assign product_extended = 32'(product);

    always_ff @(posedge clk) begin
        if (product_valid) begin
            if (product_first) begin
                accumulator <= product_extended;
            end else begin
                accumulator <= accumulator + product_extended;
            end
        end
    end

    // Finished sum to the drain
    logic finished;

    assign drain_load = finished & drain_free;

    always_ff @(posedge clk) begin
        if (!rst_leaf_n) begin
            finished <= 1'b0;
        end else if (product_valid && product_last) begin
            finished <= 1'b1;
        end else if (drain_free) begin
            finished <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (drain_load) begin
            drain_sum <= accumulator;
        end
    end

endmodule
