// The reorder buffer stores up to 16 samples under their tags and retires them in tap order.
// The interpolator writes up to two samples a cycle, and the head moves into the output register,
// one word a cycle, whenever that register is empty or the array takes its word.

module dce_rob (
    input  logic            clk,
    input  logic            rst_leaf_n,

    // Samples from the interpolator
    input  logic [1:0]       sample_valid,
    input  logic [1:0][3:0]  sample_rob_tag,
    input  logic [1:0][63:0] sample_data,

    // Im2col write port
    output logic             im2col_wr_valid,
    output logic [63:0]      im2col_wr_data,
    input  logic             im2col_wr_ready,

    // Tag freed
    output logic             rob_retire
);

    logic [63:0] entry_data [16];
    logic [15:0] entry_valid;
    logic [3:0]  head;

    // Sample writes
    logic [15:0] write_first;
    logic [15:0] write_second;

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            write_first[i] = sample_valid[0] & (sample_rob_tag[0] == 4'(i));
            write_second[i] = sample_valid[1] & (sample_rob_tag[1] == 4'(i));
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 16; i++) begin
            if (write_first[i]) begin
                entry_data[i] <= sample_data[0];
            end else if (write_second[i]) begin
                entry_data[i] <= sample_data[1];
            end
        end
    end

    // Retire
    assign rob_retire = entry_valid[head] & (!im2col_wr_valid | im2col_wr_ready);

    always_ff @(posedge clk) begin
        if (!rst_leaf_n) begin
            entry_valid <= '0;
            head <= '0;
            im2col_wr_valid <= 1'b0;
        end else begin
            for (int i = 0; i < 16; i++) begin
                if (write_first[i] || write_second[i]) begin
                    entry_valid[i] <= 1'b1;
                end else if (rob_retire && head == 4'(i)) begin
                    entry_valid[i] <= 1'b0;
                end
            end
            if (rob_retire) begin
                head <= head + 4'd1;
            end
            im2col_wr_valid <= rob_retire | (im2col_wr_valid & !im2col_wr_ready);
        end
    end

    always_ff @(posedge clk) begin
        if (rob_retire) begin
            im2col_wr_data <= entry_data[head];
        end
    end

endmodule
