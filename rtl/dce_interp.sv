// Crossbar and bilinear interpolator for the two sample slots of a bank read.
// Each slot takes its four neighbors out of the eight bank words, with neighbors outside the window
// forced to zero, and runs eight channel lanes through five stages: crossbar, row blend, column blend,
// mask product and rounding to INT8. Every sum is exact. The widths follow the worst-case bound of
// "Custom Optimization Algorithms for Efficient Hardware Implementation", Section 6.2.4 (Overflow errors).

module dce_interp (
    input  logic                 clk,
    input  logic                 rst_leaf_n,

    // Bank read, registered at cycle 5
    input  logic [7:0][63:0]     bank_data,
    input  logic [1:0]           slot_valid,
    input  logic [1:0][3:0][2:0] slot_neighbor_bank,
    input  logic [1:0][3:0]      slot_neighbor_valid,
    input  logic [1:0][3:0]      slot_fraction_x,
    input  logic [1:0][3:0]      slot_fraction_y,
    input  logic [1:0][7:0]      slot_mask,
    input  logic [1:0][3:0]      slot_rob_tag,

    // Samples for the reorder buffer, cycle 11
    output logic [1:0]           sample_valid,
    output logic [1:0][3:0]      sample_rob_tag,
    output logic [1:0][63:0]     sample_data
);

    for (genvar s = 0; s < 2; s++) begin : g_slot

        // Valid pipeline
        // Each stage's registers load only under the valid bit of the stage before, which is both
        // the clock-gate enable and the operand isolation of the lanes.
        logic valid_crossbar;
        logic valid_row;
        logic valid_column;
        logic valid_product;
        logic valid_round;

        always_ff @(posedge clk) begin
            if (!rst_leaf_n) begin
                valid_crossbar <= 1'b0;
                valid_row <= 1'b0;
                valid_column <= 1'b0;
                valid_product <= 1'b0;
                valid_round <= 1'b0;
            end else begin
                valid_crossbar <= slot_valid[s];
                valid_row <= valid_crossbar;
                valid_column <= valid_row;
                valid_product <= valid_column;
                valid_round <= valid_product;
            end
        end

        // Crossbar, cycle 6
        // Neighbors are (x0, y0), (x0+1, y0), (x0, y0+1) and (x0+1, y0+1), in that order.
        logic [3:0][7:0][7:0] neighbor_pixel;
        logic [4:0]           weight_left;
        logic [4:0]           weight_right;
        logic [4:0]           weight_upper;
        logic [4:0]           weight_lower;
        logic [7:0]           mask_crossbar;
        logic [3:0]           tag_crossbar;

        always_ff @(posedge clk) begin
            if (slot_valid[s]) begin
                for (int n = 0; n < 4; n++) begin
                    if (slot_neighbor_valid[s][n]) begin
                        neighbor_pixel[n] <= bank_data[slot_neighbor_bank[s][n]];
                    end else begin
                        neighbor_pixel[n] <= '0;
                    end
                end
                weight_left <= 5'd16 - {1'b0, slot_fraction_x[s]};
                weight_right <= {1'b0, slot_fraction_x[s]};
                weight_upper <= 5'd16 - {1'b0, slot_fraction_y[s]};
                weight_lower <= {1'b0, slot_fraction_y[s]};
                mask_crossbar <= slot_mask[s];
                tag_crossbar <= slot_rob_tag[s];
            end
        end

        // Slot fields down the pipeline
        logic [4:0] weight_upper_row;
        logic [4:0] weight_lower_row;
        logic [7:0] mask_row;
        logic [3:0] tag_row;
        logic [7:0] mask_column;
        logic [3:0] tag_column;
        logic [3:0] tag_product;
        logic [3:0] tag_round;

        always_ff @(posedge clk) begin
            if (valid_crossbar) begin
                weight_upper_row <= weight_upper;
                weight_lower_row <= weight_lower;
                mask_row <= mask_crossbar;
                tag_row <= tag_crossbar;
            end
        end

        always_ff @(posedge clk) begin
            if (valid_row) begin
                mask_column <= mask_row;
                tag_column <= tag_row;
            end
        end

        always_ff @(posedge clk) begin
            if (valid_column) begin
                tag_product <= tag_column;
            end
        end

        always_ff @(posedge clk) begin
            if (valid_product) begin
                tag_round <= tag_product;
            end
        end

        // Blend weights, sign-extended once per slot
        logic signed [11:0] left_extended;
        logic signed [11:0] right_extended;
        logic signed [15:0] upper_extended;
        logic signed [15:0] lower_extended;
        logic signed [23:0] mask_extended;

        assign left_extended = 12'($signed({1'b0, weight_left}));
        assign right_extended = 12'($signed({1'b0, weight_right}));
        assign upper_extended = 16'($signed({1'b0, weight_upper_row}));
        assign lower_extended = 16'($signed({1'b0, weight_lower_row}));
        assign mask_extended = 24'($signed({1'b0, mask_column}));

        for (genvar i = 0; i < 8; i++) begin : g_lane

            // Row blend, cycle 7
            // A row blend (16 - fx) * left + fx * right lies within [-2048, 2032], so 12 bits.
            logic signed [11:0] pixel_upper_left;
            logic signed [11:0] pixel_upper_right;
            logic signed [11:0] pixel_lower_left;
            logic signed [11:0] pixel_lower_right;
            logic signed [11:0] row_upper;
            logic signed [11:0] row_lower;

            assign pixel_upper_left = 12'($signed(neighbor_pixel[0][i]));
            assign pixel_upper_right = 12'($signed(neighbor_pixel[1][i]));
            assign pixel_lower_left = 12'($signed(neighbor_pixel[2][i]));
            assign pixel_lower_right = 12'($signed(neighbor_pixel[3][i]));

            always_ff @(posedge clk) begin
                if (valid_crossbar) begin
                    row_upper <= left_extended * pixel_upper_left + right_extended * pixel_upper_right;
                    row_lower <= left_extended * pixel_lower_left + right_extended * pixel_lower_right;
                end
            end

            // Column blend, cycle 8
            // The four weights add to 256, so the sum lies in [-32768, 32512].
            logic signed [15:0] blend;

            always_ff @(posedge clk) begin
                if (valid_row) begin
                    blend <= upper_extended * 16'(row_upper) + lower_extended * 16'(row_lower);
                end
            end

            // Mask product, cycle 9
            logic signed [23:0] product;

            always_ff @(posedge clk) begin
                if (valid_column) begin
                    product <= 24'(blend) * mask_extended;
                end
            end

            // Round half to even, cycle 10
            logic signed [7:0] quotient;
            logic              round_up;
            logic [7:0]        rounded;

            assign quotient = product[23:16];
            assign round_up = product[15] & ((|product[14:0]) | quotient[0]);

            always_comb begin
                if (round_up && quotient == 8'sd127) begin
                    rounded = 8'd127;
                end else begin
                    rounded = quotient + {7'd0, round_up};
                end
            end

            logic [7:0] sample;

            always_ff @(posedge clk) begin
                if (valid_product) begin
                    sample <= rounded;
                end
            end

            assign sample_data[s][8*i +: 8] = sample;
        end

        assign sample_valid[s] = valid_round;
        assign sample_rob_tag[s] = tag_round;
    end

endmodule
