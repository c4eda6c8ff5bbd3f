// Im2col buffer, weight buffer and the output-stationary INT8 array of 8 rows by COLUMNS columns.
// A batch of 72 taps is read from the im2col buffer once per output-channel block, one tap a cycle,
// tap (r, k) going to the shift register of row r. Row r then presents one channel a cycle, so every
// row starts one cycle after the row above, and column c receives its weights one INT8 a cycle from
// weight word 9b + k, one cycle after column c - 1. Sums leave through a shared drain.

module dce_array #(
    parameter int COLUMNS = 4
) (
    input  logic                             clk,
    input  logic                             rst_leaf_n,

    // Job parameters
    input  logic [2:0]                       job_blocks,

    // Im2col write from the reorder buffer
    input  logic                             im2col_wr_valid,
    input  logic [63:0]                      im2col_wr_data,
    output logic                             im2col_wr_ready,

    // Weight load
    input  logic                             wload_start,
    input  logic                             wload_valid,
    input  logic [127:0]                     wload_data,

    // Drain to the requantizer
    output logic                             drain_valid,
    input  logic                             drain_ready,
    output logic [7:0][COLUMNS-1:0][31:0]    drain_sum
);

    localparam int ROWS = 8;
    localparam int BATCH_TAPS = 72;
    localparam int IM2COL_WORDS = 128;

    // Im2col buffer
    logic        write_fire;
    logic [6:0]  write_pointer;
    logic        read_active;
    logic [6:0]  read_pointer;
    logic [63:0] im2col_read_data;

    assign write_fire = im2col_wr_valid & im2col_wr_ready;

    dce_sram_im2col u_im2col (
        .clk           (clk),
        .read_enable   (read_active),
        .read_address  (read_pointer),
        .read_data     (im2col_read_data),
        .write_enable  (write_fire),
        .write_address (write_pointer),
        .write_data    (im2col_wr_data)
    );

    // Weight buffer
    logic         weight_read;
    logic         weight_write;
    logic [5:0]   weight_address;
    logic [127:0] weight_low_half;
    logic         wload_second_beat;
    logic [255:0] weight_read_data;

    assign weight_write = wload_valid & wload_second_beat;

    dce_sram_weight u_weight (
        .clk          (clk),
        .chip_enable  (weight_read | weight_write),
        .write_enable (weight_write),
        .address      (weight_address),
        .write_data   ({wload_data, weight_low_half}),
        .read_data    (weight_read_data)
    );

    // Weight load beats
    always_ff @(posedge clk) begin
        if (!rst_leaf_n || wload_start) begin
            wload_second_beat <= 1'b0;
        end else if (wload_valid) begin
            wload_second_beat <= !wload_second_beat;
        end
    end

    always_ff @(posedge clk) begin
        if (wload_valid && !wload_second_beat) begin
            weight_low_half <= wload_data;
        end
    end

    // Write side
    // A batch counts as ready once all 72 of its taps are in, so a started batch never waits for a
    // tap and the array needs no stall.
    logic [6:0] write_tap;
    logic       batch_written;
    logic [1:0] batches_ready;
    logic       batch_taken;
    logic       entry_freed;
    logic [7:0] occupancy;
    logic [7:0] occupancy_next;

    assign batch_written = write_fire && (write_tap == 7'(BATCH_TAPS - 1));

    always_ff @(posedge clk) begin
        if (!rst_leaf_n) begin
            write_pointer <= '0;
            write_tap <= '0;
        end else if (write_fire) begin
            write_pointer <= write_pointer + 7'd1;
            if (batch_written) begin
                write_tap <= '0;
            end else begin
                write_tap <= write_tap + 7'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_leaf_n) begin
            batches_ready <= '0;
        end else begin
            batches_ready <= batches_ready + {1'b0, batch_written} - {1'b0, batch_taken};
        end
    end

    // Space for the reorder buffer
    // Words of a batch are freed only as its last block reads them.
    assign occupancy_next = occupancy + {7'd0, write_fire} - {7'd0, entry_freed};

    always_ff @(posedge clk) begin
        if (!rst_leaf_n) begin
            occupancy <= '0;
            im2col_wr_ready <= 1'b0;
        end else begin
            occupancy <= occupancy_next;
            im2col_wr_ready <= (occupancy_next != 8'(IM2COL_WORDS));
        end
    end

    // Read sequencer
    // The registers describe the read on the macro pins in this cycle. Between batch-blocks they
    // hold the block, batch start and weight base of the next one.
    logic [2:0] read_row;
    logic [3:0] read_tap;
    logic [2:0] read_block;
    logic [5:0] block_weight_base;
    logic [6:0] batch_base;
    logic [1:0] outstanding;
    logic       block_is_last;
    logic       last_read;
    logic       next_is_new_batch;
    logic       start;
    logic [6:0] following_base;
    logic [5:0] following_weight_base;
    logic       drain_release;

    assign block_is_last = (read_block == job_blocks - 3'd1);
    assign last_read = read_active && (read_row == 3'd7) && (read_tap == 4'd8);
    assign following_base = block_is_last ? read_pointer + 7'd1 : batch_base;
    assign following_weight_base = block_is_last ? 6'd0 : block_weight_base + 6'd9;
    assign next_is_new_batch = read_active ? block_is_last : (read_block == 3'd0);
    assign entry_freed = read_active & block_is_last;

    // A batch-block starts when the array has room for its sums: the drain may hold one finished
    // batch-block and the accumulators one more.
    assign start = (!read_active || last_read)
                 && (outstanding < 2'd2)
                 && (!next_is_new_batch || (batches_ready != 2'd0));
    assign batch_taken = start & next_is_new_batch;
    assign drain_release = drain_valid & drain_ready;

    always_ff @(posedge clk) begin
        if (!rst_leaf_n) begin
            read_active <= 1'b0;
            read_block <= '0;
            block_weight_base <= '0;
            batch_base <= '0;
            outstanding <= '0;
            weight_read <= 1'b0;
        end else begin
            read_active <= (read_active && !last_read) || start;
            weight_read <= start || (read_active && !last_read && (read_row == 3'd7));
            outstanding <= outstanding + {1'b0, start} - {1'b0, drain_release};
            if (last_read) begin
                read_block <= block_is_last ? 3'd0 : read_block + 3'd1;
                block_weight_base <= following_weight_base;
                batch_base <= following_base;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            read_row <= '0;
            read_tap <= '0;
        end else if (read_active) begin
            read_row <= read_row + 3'd1;
            if (read_row == 3'd7) begin
                read_tap <= read_tap + 4'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_leaf_n) begin
            read_pointer <= '0;
        end else if (start) begin
            read_pointer <= read_active ? following_base : batch_base;
        end else if (read_active) begin
            read_pointer <= read_pointer + 7'd1;
        end
    end

    // The weight address is shared by the load and the reads, which never overlap.
    always_ff @(posedge clk) begin
        if (wload_start) begin
            weight_address <= '0;
        end else if (weight_write) begin
            weight_address <= weight_address + 6'd1;
        end else if (start) begin
            weight_address <= read_active ? following_weight_base : block_weight_base;
        end else if (read_active && read_row == 3'd7) begin
            weight_address <= weight_address + 6'd1;
        end
    end

    // Feed timing
    // Read data arrives in the cycle after the read, and the row or column loads at the end of it.
    logic [ROWS-1:0] row_load;
    logic            feed_first;
    logic            feed_last;

    always_ff @(posedge clk) begin
        if (!rst_leaf_n) begin
            row_load <= '0;
        end else begin
            for (int r = 0; r < ROWS; r++) begin
                row_load[r] <= read_active && (read_row == 3'(r));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (read_active) begin
            feed_first <= (read_tap == 4'd0);
            feed_last <= (read_tap == 4'd8);
        end
    end

    // Array wiring
    logic [7:0] activation_east [ROWS][COLUMNS+1];
    logic       valid_east [ROWS][COLUMNS+1];
    logic       first_east [ROWS][COLUMNS+1];
    logic       last_east [ROWS][COLUMNS+1];
    logic [7:0] weight_south [ROWS+1][COLUMNS];
    logic       drain_load [ROWS][COLUMNS];
    logic       row_zero_active;
    logic       drain_full;

    // Row feeders
    for (genvar r = 0; r < ROWS; r++) begin : g_row_feed
        logic [63:0] row_data;
        logic        row_active;
        logic [2:0]  row_channel;
        logic        row_first_tap;
        logic        row_last_tap;

        always_ff @(posedge clk) begin
            if (!rst_leaf_n) begin
                row_active <= 1'b0;
            end else begin
                row_active <= row_load[r] || (row_active && row_channel != 3'd7);
            end
        end

        always_ff @(posedge clk) begin
            if (row_load[r]) begin
                row_data <= im2col_read_data;
                row_channel <= '0;
                row_first_tap <= feed_first;
                row_last_tap <= feed_last;
            end else if (row_active) begin
                row_data <= row_data >> 8;
                row_channel <= row_channel + 3'd1;
            end
        end

        assign activation_east[r][0] = row_data[7:0];
        assign valid_east[r][0] = row_active;
        assign first_east[r][0] = row_first_tap && (row_channel == 3'd0);
        assign last_east[r][0] = row_last_tap && (row_channel == 3'd7);
    end

    assign row_zero_active = g_row_feed[0].row_active;

    // Column feeders
    // Column c runs exactly c cycles behind row 0, so its load and shift enables are row 0's, delayed.
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column_feed
        logic        column_load;
        logic        column_active;
        logic [63:0] column_data;

        if (c == 0) begin : g_first
            assign column_load = row_load[0];
            assign column_active = row_zero_active;
        end else begin : g_delayed
            always_ff @(posedge clk) begin
                if (!rst_leaf_n) begin
                    column_load <= 1'b0;
                    column_active <= 1'b0;
                end else begin
                    column_load <= g_column_feed[c-1].column_load;
                    column_active <= g_column_feed[c-1].column_active;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (column_load) begin
                column_data <= weight_read_data[64*c +: 64];
            end else if (column_active) begin
                column_data <= column_data >> 8;
            end
        end

        assign weight_south[0][c] = column_data[7:0];
    end

    // With three columns the top quarter of every weight word is unused.
    if (COLUMNS < 4) begin : g_spare_weights
        logic unused_weight_bytes;
        assign unused_weight_bytes = ^weight_read_data[255:64*COLUMNS];
    end

    // Processing elements
    for (genvar r = 0; r < ROWS; r++) begin : g_row
        for (genvar c = 0; c < COLUMNS; c++) begin : g_column
            dce_pe u_pe (
                .clk               (clk),
                .rst_leaf_n        (rst_leaf_n),
                .activation_in     (activation_east[r][c]),
                .operand_valid_in  (valid_east[r][c]),
                .operand_first_in  (first_east[r][c]),
                .operand_last_in   (last_east[r][c]),
                .weight_in         (weight_south[r][c]),
                .activation_out    (activation_east[r][c+1]),
                .operand_valid_out (valid_east[r][c+1]),
                .operand_first_out (first_east[r][c+1]),
                .operand_last_out  (last_east[r][c+1]),
                .weight_out        (weight_south[r+1][c]),
                .drain_free        (!drain_full),
                .drain_load        (drain_load[r][c]),
                .drain_sum         (drain_sum[r][c])
            );
        end
    end

    // Drain
    // The bottom-right element finishes last, so its move marks the whole drain as full.
    always_ff @(posedge clk) begin
        if (!rst_leaf_n) begin
            drain_full <= 1'b0;
        end else if (drain_load[ROWS-1][COLUMNS-1]) begin
            drain_full <= 1'b1;
        end else if (drain_release) begin
            drain_full <= 1'b0;
        end
    end

    assign drain_valid = drain_full;

endmodule
