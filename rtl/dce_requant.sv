// Requantizer and output port.
// We take one accumulator a cycle from the drain, pixel by pixel and column by column, multiply it by
// its channel's scale in two stages, then shift, round half to even and saturate it to INT8. The bytes
// of a pixel form one beat, or in raw mode every accumulator is a beat of its own. A beat is reserved
// in the four-entry output queue before its first accumulator is taken, so backpressure holds the
// drain and no beat is ever dropped.

module dce_requant #(
    parameter int COLUMNS = 4,
    parameter int CHANNELS = 28
) (
    input  logic                          clk,
    input  logic                          rst_leaf_n,
    input  logic                          port_enable,

    // Job parameters
    input  logic                          job_raw,
    input  logic [2:0]                    job_blocks,
    input  logic [3:0]                    job_out_batches,
    input  logic [10:0]                   job_out_h,
    input  logic [CHANNELS-1:0][15:0]     job_scale,
    input  logic [CHANNELS-1:0][4:0]      job_shift,

    // Drain from the array
    input  logic                          drain_valid,
    output logic                          drain_ready,
    input  logic [7:0][COLUMNS-1:0][31:0] drain_sum,

    // Output stream
    output logic                          out_valid,
    input  logic                          out_ready,
    output logic [31:0]                   out_data,
    output logic                          out_done
);

    localparam int QUEUE_DEPTH = 4;
    localparam int COLUMN_BITS = $clog2(COLUMNS);

    // Output queue occupancy
    logic       pop;
    logic [2:0] reserved;
    logic       queue_room;

    assign queue_room = (reserved < 3'(QUEUE_DEPTH));

    // Element order
    logic [2:0]             element_row;
    logic [COLUMN_BITS-1:0] element_column;
    logic [2:0]             block;
    logic [4:0]             block_channel_base;
    logic [4:0]             channel;
    logic [5:0]             element_index;
    logic [2:0]             batch;
    logic [10:0]            output_row;
    logic                   column_last;
    logic                   element_last;
    logic                   block_last;
    logic                   batch_last;
    logic                   output_row_last;
    logic                   beat_start;
    logic                   issue;
    logic                   reserve;

    assign column_last = (element_column == COLUMN_BITS'(COLUMNS - 1));
    assign element_last = column_last && (element_row == 3'd7);
    assign block_last = (block == job_blocks - 3'd1);
    assign batch_last = ({1'b0, batch} == job_out_batches - 4'd1);
    assign output_row_last = (output_row == job_out_h - 11'd1);
    assign beat_start = job_raw || (element_column == '0);

    // The later bytes of a beat need no room of their own, since its first byte reserved it.
    assign issue = drain_valid && (!beat_start || queue_room);
    assign reserve = issue && beat_start;
    assign drain_ready = issue && element_last;

    // The channel (block_channel_base + element_column) and the pixel-major element index
    // (element_row * COLUMNS + element_column) are kept as registers of their own, so the select
    // multiplexers below start from flops rather than from an adder.
    always_ff @(posedge clk) begin
        if (!rst_leaf_n) begin
            element_row <= '0;
            element_column <= '0;
            element_index <= '0;
            block <= '0;
            block_channel_base <= '0;
            channel <= '0;
            batch <= '0;
            output_row <= '0;
        end else if (issue) begin
            if (column_last) begin
                element_column <= '0;
                element_row <= element_row + 3'd1;
                channel <= block_channel_base;
            end else begin
                element_column <= element_column + 1'b1;
                channel <= channel + 5'd1;
            end
            if (element_last) begin
                element_index <= '0;
            end else begin
                element_index <= element_index + 6'd1;
            end
            if (element_last) begin
                if (block_last) begin
                    block <= '0;
                    block_channel_base <= '0;
                    channel <= '0;
                    if (batch_last) begin
                        batch <= '0;
                        if (output_row_last) begin
                            output_row <= '0;
                        end else begin
                            output_row <= output_row + 11'd1;
                        end
                    end else begin
                        batch <= batch + 3'd1;
                    end
                end else begin
                    block <= block + 3'd1;
                    block_channel_base <= block_channel_base + 5'(COLUMNS);
                    channel <= block_channel_base + 5'(COLUMNS);
                end
            end
        end
    end

    // Operand select, stage 1
    // Raw mode runs the accumulator through with scale 1 and shift 0.
    logic                   select_valid;
    logic signed [31:0]     select_accumulator;
    logic [15:0]            select_scale;
    logic [4:0]             select_shift;
    logic [COLUMN_BITS-1:0] select_column;
    logic                   select_beat_end;
    logic                   select_job_last;

    // The drain is indexed as one vector, pixel-major.
    logic [8*COLUMNS*32-1:0] drain_flat;

    assign drain_flat = drain_sum;

    always_ff @(posedge clk) begin
        if (!rst_leaf_n) begin
            select_valid <= 1'b0;
        end else begin
            select_valid <= issue;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            select_accumulator <= drain_flat[32*element_index +: 32];
            select_scale <= job_raw ? 16'd1 : job_scale[channel];
            select_shift <= job_raw ? 5'd0 : job_shift[channel];
            select_column <= element_column;
            select_beat_end <= job_raw || column_last;
            select_job_last <= element_last && block_last && batch_last && output_row_last;
        end
    end

    // Carry-save product, stage 2
    // The sixteen shifted copies of the accumulator go through six rows of full adders into a sum
    // word and a carry word, so this stage has no carry chain. |acc| * scale stays below 2^47, so
    // 48 bits hold the product and the carries out of bit 47 can be dropped.
    function automatic logic [47:0] save_sum(input logic [47:0] first,
                                             input logic [47:0] second,
                                             input logic [47:0] third);
        return first ^ second ^ third;
    endfunction

    function automatic logic [47:0] save_carry(input logic [47:0] first,
                                               input logic [47:0] second,
                                               input logic [47:0] third);
        return ((first & second) | (first & third) | (second & third)) << 1;
    endfunction

    logic [47:0] accumulator_extended;
    logic [47:0] level_one [16];
    logic [47:0] level_two [11];
    logic [47:0] level_three [8];
    logic [47:0] level_four [6];
    logic [47:0] level_five [4];
    logic [47:0] level_six [3];
    logic [47:0] level_seven [2];

    assign accumulator_extended = 48'(select_accumulator);

    always_comb begin
        for (int j = 0; j < 16; j++) begin
            level_one[j] = select_scale[j] ? accumulator_extended << j : '0;
        end
        for (int g = 0; g < 5; g++) begin
            level_two[2*g] = save_sum(level_one[3*g], level_one[3*g+1], level_one[3*g+2]);
            level_two[2*g+1] = save_carry(level_one[3*g], level_one[3*g+1], level_one[3*g+2]);
        end
        level_two[10] = level_one[15];
        for (int g = 0; g < 3; g++) begin
            level_three[2*g] = save_sum(level_two[3*g], level_two[3*g+1], level_two[3*g+2]);
            level_three[2*g+1] = save_carry(level_two[3*g], level_two[3*g+1], level_two[3*g+2]);
        end
        level_three[6] = level_two[9];
        level_three[7] = level_two[10];
        for (int g = 0; g < 2; g++) begin
            level_four[2*g] = save_sum(level_three[3*g], level_three[3*g+1], level_three[3*g+2]);
            level_four[2*g+1] = save_carry(level_three[3*g], level_three[3*g+1], level_three[3*g+2]);
        end
        level_four[4] = level_three[6];
        level_four[5] = level_three[7];
        for (int g = 0; g < 2; g++) begin
            level_five[2*g] = save_sum(level_four[3*g], level_four[3*g+1], level_four[3*g+2]);
            level_five[2*g+1] = save_carry(level_four[3*g], level_four[3*g+1], level_four[3*g+2]);
        end
        level_six[0] = save_sum(level_five[0], level_five[1], level_five[2]);
        level_six[1] = save_carry(level_five[0], level_five[1], level_five[2]);
        level_six[2] = level_five[3];
        level_seven[0] = save_sum(level_six[0], level_six[1], level_six[2]);
        level_seven[1] = save_carry(level_six[0], level_six[1], level_six[2]);
    end

    logic                   partial_valid;
    logic [47:0]            partial_sum;
    logic [47:0]            partial_carry;
    logic [4:0]             partial_shift;
    logic [COLUMN_BITS-1:0] partial_column;
    logic                   partial_beat_end;
    logic                   partial_job_last;

    always_ff @(posedge clk) begin
        if (!rst_leaf_n) begin
            partial_valid <= 1'b0;
        end else begin
            partial_valid <= select_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (select_valid) begin
            partial_sum <= level_seven[0];
            partial_carry <= level_seven[1];
            partial_shift <= select_shift;
            partial_column <= select_column;
            partial_beat_end <= select_beat_end;
            partial_job_last <= select_job_last;
        end
    end

    // Product, stage 3
    logic                   product_valid;
    logic [47:0]            product;
    logic [4:0]             product_shift;
    logic [COLUMN_BITS-1:0] product_column;
    logic                   product_beat_end;
    logic                   product_job_last;

    always_ff @(posedge clk) begin
        if (!rst_leaf_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= partial_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (partial_valid) begin
            product <= partial_sum + partial_carry;
            product_shift <= partial_shift;
            product_column <= partial_column;
            product_beat_end <= partial_beat_end;
            product_job_last <= partial_job_last;
        end
    end

    // Shift and round, stage 4
    // The extra low bit of the shifted value is the half bit, and the sticky bits lie below it.
    logic signed [48:0]     shifted;
    logic [47:0]            sticky_mask;
    logic                   sticky;
    logic [47:0]            quotient;
    logic                   round_valid;
    logic [31:0]            round_quotient;
    logic                   round_up;
    logic                   round_in_range;
    logic                   round_negative;
    logic [COLUMN_BITS-1:0] round_column;
    logic                   round_beat_end;
    logic                   round_job_last;

    assign shifted = $signed({product, 1'b0}) >>> product_shift;
    assign quotient = shifted[48:1];
    assign sticky_mask = ~({48{1'b1}} << product_shift) >> 1;
    assign sticky = |(product & sticky_mask);

    always_ff @(posedge clk) begin
        if (!rst_leaf_n) begin
            round_valid <= 1'b0;
        end else begin
            round_valid <= product_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (product_valid) begin
            round_quotient <= quotient[31:0];
            round_up <= shifted[0] && (sticky || quotient[0]);
            round_in_range <= (&quotient[47:7]) || !(|quotient[47:7]);
            round_negative <= quotient[47];
            round_column <= product_column;
            round_beat_end <= product_beat_end;
            round_job_last <= product_job_last;
        end
    end

    // Saturate, stage 5
    logic [7:0] result;

    always_comb begin
        if (!round_in_range) begin
            result = round_negative ? 8'h80 : 8'h7F;
        end else if (round_up && round_quotient[7:0] == 8'h7F) begin
            result = 8'h7F;
        end else begin
            result = round_quotient[7:0] + {7'd0, round_up};
        end
    end

    // Beat assembly
    logic [COLUMNS-1:0][7:0] pack;
    logic [COLUMNS-1:0][7:0] pack_complete;
    logic [31:0]             beat;
    logic                    push;

    always_comb begin
        pack_complete = pack;
        pack_complete[round_column] = result;
    end

    always_ff @(posedge clk) begin
        if (round_valid) begin
            pack[round_column] <= result;
        end
    end

    assign beat = job_raw ? round_quotient : 32'(pack_complete);
    assign push = round_valid && round_beat_end;

    // Output queue
    logic [31:0] queue_data [QUEUE_DEPTH];
    logic        queue_last [QUEUE_DEPTH];
    logic [1:0]  queue_write;
    logic [1:0]  queue_read;
    logic [2:0]  queue_count;

    always_ff @(posedge clk) begin
        if (push) begin
            queue_data[queue_write] <= beat;
            queue_last[queue_write] <= round_job_last;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_leaf_n) begin
            queue_write <= '0;
            queue_read <= '0;
            queue_count <= '0;
            reserved <= '0;
            out_done <= 1'b0;
        end else begin
            queue_write <= queue_write + {1'b0, push};
            queue_read <= queue_read + {1'b0, pop};
            queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
            reserved <= reserved + {2'd0, reserve} - {2'd0, pop};
            out_done <= pop && queue_last[queue_read];
        end
    end

    // Head register
    // out_data leaves a register that holds the head entry. Both of its next values come from flops,
    // so out_ready only selects between them: the head as it is, or the entry behind it, and in
    // either case the new beat when it is written into that place in this cycle.
    logic [1:0]  read_following;
    logic [31:0] head_data;
    logic [31:0] head_kept;
    logic [31:0] head_following;

    assign read_following = queue_read + 2'd1;
    assign head_kept = (push && queue_count == 3'd0) ? beat : head_data;
    assign head_following = (push && queue_write == read_following) ? beat : queue_data[read_following];

    always_ff @(posedge clk) begin
        head_data <= pop ? head_following : head_kept;
    end

    // Port
    assign out_valid = (queue_count != 3'd0) && port_enable;
    assign out_data = head_data;
    assign pop = out_valid && out_ready;

endmodule
