// Crossbar and bilinear interpolator for the two sample slots of a bank read.
// Each slot takes its four neighbors out of the eight bank words, with neighbors outside the window
// forced to zero, and runs eight channel lanes through crossbar, row blend, column blend, mask product
// and rounding to INT8, with every sum exact. We keep multipliers out of the lanes to fit the clock:
// each blend adds pixels picked by the fraction bits, and the mask product is a radix-4 Booth sum whose
// digits are coded once per slot. The widths follow the worst-case bound of "Custom Optimization
// Algorithms for Efficient Hardware Implementation", Section 6.2.4 (Overflow errors).

module dce_interp (
    input  logic                 clk,
    input  logic                 rst_leaf_n,

    // SRAM read data, cycle 5
    input  logic [7:0][63:0]     bank_data,
    input  logic [1:0]           slot_valid,
    input  logic [1:0][3:0][2:0] slot_neighbor_bank,
    input  logic [1:0][3:0]      slot_neighbor_valid,
    input  logic [1:0][3:0]      slot_fraction_x,
    input  logic [1:0][3:0]      slot_fraction_y,
    input  logic [1:0][7:0]      slot_mask,
    input  logic [1:0][3:0]      slot_rob_tag,

    // Samples for the reorder buffer, cycle 10
    output logic [1:0]           sample_valid,
    output logic [1:0][3:0]      sample_rob_tag,
    output logic [1:0][63:0]     sample_data
);

    // Carry-save adder
    function automatic logic [23:0] save_sum(input logic [23:0] first,
                                             input logic [23:0] second,
                                             input logic [23:0] third);
        return first ^ second ^ third;
    endfunction

    function automatic logic [23:0] save_carry(input logic [23:0] first,
                                               input logic [23:0] second,
                                               input logic [23:0] third);
        return ((first & second) | (first & third) | (second & third)) << 1;
    endfunction

    // Blend of two sign-extended values
    // (16 - f) * near + f * far = near + sum over i of 2^i * (f[i] ? far : near). The five rows go
    // through three carry-save levels and one carry-propagate add.
    function automatic logic [23:0] blend(input logic [23:0] near,
                                          input logic [23:0] far,
                                          input logic [3:0]  fraction);
        logic [23:0] term [5];
        logic [23:0] level_one_sum;
        logic [23:0] level_one_carry;
        logic [23:0] level_two_sum;
        logic [23:0] level_two_carry;
        logic [23:0] level_three_sum;
        logic [23:0] level_three_carry;

        term[0] = near;
        for (int i = 0; i < 4; i++) begin
            term[i+1] = (fraction[i] ? far : near) << i;
        end

        level_one_sum = save_sum(term[0], term[1], term[2]);
        level_one_carry = save_carry(term[0], term[1], term[2]);
        level_two_sum = save_sum(level_one_sum, level_one_carry, term[3]);
        level_two_carry = save_carry(level_one_sum, level_one_carry, term[3]);
        level_three_sum = save_sum(level_two_sum, level_two_carry, term[4]);
        level_three_carry = save_carry(level_two_sum, level_two_carry, term[4]);

        return level_three_sum + level_three_carry;
    endfunction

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

        // Crossbar, cycle 5
        // Neighbors are (x0, y0), (x0+1, y0), (x0, y0+1) and (x0+1, y0+1), in that order.
        logic [3:0][7:0][7:0] neighbor_pixel;
        logic [3:0]           fraction_y_crossbar;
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
                fraction_y_crossbar <= slot_fraction_y[s];
                mask_crossbar <= slot_mask[s];
                tag_crossbar <= slot_rob_tag[s];
            end
        end

        // Mask digits
        // The mask is unsigned, so it is coded with two zero bits above it. The fifth digit is then
        // mask[7] alone and never negative.
        logic [10:0] mask_padded;
        logic [4:0] digit_negative;
        logic [4:0] digit_one;
        logic [4:0] digit_two;

        assign mask_padded = {2'b0, mask_crossbar, 1'b0};

        always_comb begin
            for (int k = 0; k < 5; k++) begin
                digit_negative[k] = mask_padded[2*k+2] & ~(mask_padded[2*k+1] & mask_padded[2*k]);
                digit_one[k] = mask_padded[2*k+1] ^ mask_padded[2*k];
                digit_two[k] = (mask_padded[2*k+2] & ~mask_padded[2*k+1] & ~mask_padded[2*k])
                             | (~mask_padded[2*k+2] & mask_padded[2*k+1] & mask_padded[2*k]);
            end
        end

        // Slot fields down the pipeline
        logic [4:0] negative_row;
        logic [4:0] one_row;
        logic [4:0] two_row;
        logic [3:0] tag_row;
        logic [4:0] negative_column;
        logic [4:0] one_column;
        logic [4:0] two_column;
        logic [3:0] tag_column;
        logic [3:0] tag_product;
        logic [3:0] tag_round;

        always_ff @(posedge clk) begin
            if (valid_crossbar) begin
                negative_row <= digit_negative;
                one_row <= digit_one;
                two_row <= digit_two;
                tag_row <= tag_crossbar;
            end
        end

        always_ff @(posedge clk) begin
            if (valid_row) begin
                negative_column <= negative_row;
                one_column <= one_row;
                two_column <= two_row;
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

        for (genvar i = 0; i < 8; i++) begin : g_lane

            // Fraction copies
            // Each lane keeps its own copy of the two fractions, so that no register drives the
            // blend selects of all eight lanes. The keep stops synthesis from merging them again.
            (* keep *) logic [3:0] fraction_x_lane;
            (* keep *) logic [3:0] fraction_y_lane;

            always_ff @(posedge clk) begin
                if (slot_valid[s]) begin
                    fraction_x_lane <= slot_fraction_x[s];
                end
            end

            always_ff @(posedge clk) begin
                if (valid_crossbar) begin
                    fraction_y_lane <= fraction_y_crossbar;
                end
            end

            // Row blend, cycle 6
            // A row blend lies within [-2048, 2032], so 12 bits.
            logic signed [11:0] row_upper;
            logic signed [11:0] row_lower;

            always_ff @(posedge clk) begin
                if (valid_crossbar) begin
                    row_upper <= 12'(blend(24'($signed(neighbor_pixel[0][i])), 24'($signed(neighbor_pixel[1][i])),
                                           fraction_x_lane));
                    row_lower <= 12'(blend(24'($signed(neighbor_pixel[2][i])), 24'($signed(neighbor_pixel[3][i])),
                                           fraction_x_lane));
                end
            end

            // Column blend, cycle 7
            // The four weights add to 256, so the sum lies in [-32768, 32512].
            logic signed [15:0] sum;

            always_ff @(posedge clk) begin
                if (valid_row) begin
                    sum <= 16'(blend(24'(row_upper), 24'(row_lower), fraction_y_lane));
                end
            end

            // Mask product, cycle 8
            // Row k is digit k times the sum at weight 4^k. A negative row is inverted, and its +1 sits
            // in the empty low bits of the next row. The product fits 24 bits, so every carry above bit
            // 23 is dropped. Only the top byte stays in carry-save form; the low 16 bits are added here
            // and kept as their carry out, the half bit and the sticky bit.
            logic [23:0] sum_extended;
            logic [23:0] booth_select [5];
            logic [23:0] booth_row [5];
            logic [23:0] product_one_sum;
            logic [23:0] product_one_carry;
            logic [23:0] product_two_sum;
            logic [23:0] product_two_carry;
            logic [23:0] product_sum;
            logic [23:0] product_carry;
            logic [16:0] low_total;

            assign sum_extended = 24'(sum);

            always_comb begin
                for (int k = 0; k < 5; k++) begin
                    booth_select[k] = ({24{one_column[k]}} & sum_extended)
                                    | ({24{two_column[k]}} & (sum_extended << 1));
                    booth_row[k] = (booth_select[k] ^ {24{negative_column[k]}}) << (2 * k);
                end
                for (int k = 1; k < 5; k++) begin
                    booth_row[k][2*k-2] = negative_column[k-1];
                end
            end

            assign product_one_sum = save_sum(booth_row[0], booth_row[1], booth_row[2]);
            assign product_one_carry = save_carry(booth_row[0], booth_row[1], booth_row[2]);
            assign product_two_sum = save_sum(product_one_sum, product_one_carry, booth_row[3]);
            assign product_two_carry = save_carry(product_one_sum, product_one_carry, booth_row[3]);
            assign product_sum = save_sum(product_two_sum, product_two_carry, booth_row[4]);
            assign product_carry = save_carry(product_two_sum, product_two_carry, booth_row[4]);
            assign low_total = {1'b0, product_sum[15:0]} + {1'b0, product_carry[15:0]};

            logic [7:0] high_sum;
            logic [7:0] high_carry;
            logic       low_carry;
            logic       half;
            logic       sticky;

            always_ff @(posedge clk) begin
                if (valid_column) begin
                    high_sum <= product_sum[23:16];
                    high_carry <= product_carry[23:16];
                    low_carry <= low_total[16];
                    half <= low_total[15];
                    sticky <= |low_total[14:0];
                end
            end

            // Round half to even, cycle 9
            logic signed [7:0] quotient;
            logic              round_up;
            logic [7:0]        rounded;

            assign quotient = high_sum + high_carry + {7'd0, low_carry};
            assign round_up = half & (sticky | quotient[0]);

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
