// Address generation turns each offset beat (two taps) into window entries. The position counters
// give every tap its base pixel, and over two cycles we add the Q7.4 offsets, split off the
// fractions and form the bank selects, word addresses and in-bounds flags of the four neighbors.
// offs_ready admits a beat only with two tap tokens and a credit in the three-beat queue in front
// of the window, so an accepted beat never stalls on its way there.

module dce_addrgen (
    input  logic               clk,
    input  logic               rst_leaf_n,
    input  logic               port_enable,

    // Job parameters
    input  logic               job_start,
    input  logic [6:0]         job_strip_w,
    input  logic [10:0]        job_strip_h,
    input  logic [3:0]         job_out_batches,
    input  logic [10:0]        job_out_h,
    input  logic [7:0]         job_x0,
    input  logic [7:0]         job_y0,
    input  logic               job_stride2,

    // Offset stream
    input  logic               offs_valid,
    output logic               offs_ready,
    input  logic [63:0]        offs_data,
    output logic               offs_done,

    // Fill progress
    input  logic [10:0]        rows_written,
    output logic signed [13:0] accept_row_end,
    output logic signed [13:0] issue_row_end,

    // Entries for the issue window, tap 0 older
    output logic               entry_valid,
    input  logic               entry_accept,
    output logic [1:0][7:0]    entry_banks,
    output logic [1:0][3:0]    entry_neighbor_valid,
    output logic [1:0][3:0]    entry_column,
    output logic [1:0][3:0]    entry_column_next,
    output logic [1:0][1:0]    entry_column_class,
    output logic [1:0]         entry_row_class,
    output logic [1:0][3:0]    entry_row_even,
    output logic [1:0][3:0]    entry_row_odd,
    output logic [1:0][3:0]    entry_fraction_x,
    output logic [1:0][3:0]    entry_fraction_y,
    output logic [1:0][7:0]    entry_mask,
    output logic               entry_row_parity,

    // Taps at the bank-read stage
    input  logic [1:0]         issued_valid,
    input  logic [1:0]         issued_row_parity
);

    localparam int QueueDepth = 3;
    localparam logic signed [13:0] RowEndOpen = 14'sh1fff;

    typedef struct packed {
        logic [7:0] banks;
        logic [3:0] neighbor_valid;
        logic [3:0] column;
        logic [3:0] column_next;
        logic [1:0] column_class;
        logic       row_class;
        logic [3:0] row_even;
        logic [3:0] row_odd;
        logic [3:0] fraction_x;
        logic [3:0] fraction_y;
        logic [7:0] mask;
    } tap_t;

    // Port handshake
    logic ready;
    logic fire;

    assign offs_ready = ready & port_enable;
    assign fire = offs_valid & offs_ready;

    // Position of the next beat
    // row_end is T(v) + 32 for the row of the next beat, so its low five bits are the ring slot of
    // the window's first row.
    logic [1:0]         pair;
    logic [1:0]         kernel_x;
    logic [1:0]         kernel_y;
    logic [2:0]         batch;
    logic [10:0]        row;
    logic signed [13:0] row_end;
    logic               offs_active;

    logic last_pair;
    logic last_kernel;
    logic last_batch;
    logic last_row;
    logic row_complete;
    logic at_row_start;

    assign last_pair = (pair == 2'd3);
    assign last_kernel = (kernel_x == 2'd2) & (kernel_y == 2'd2);
    assign last_batch = ({1'b0, batch} == job_out_batches - 4'd1);
    assign last_row = (row == job_out_h - 11'd1);
    assign row_complete = last_pair & last_kernel & last_batch;
    assign at_row_start = (pair == 2'd0) & (kernel_x == 2'd0) & (kernel_y == 2'd0) & (batch == 3'd0);

    logic signed [13:0] stride;

    assign stride = job_stride2 ? 14'sd2 : 14'sd1;

    // Position after this beat
    // Every next value comes from registers alone, so the late handshake only selects it. The row
    // sums are registered one cycle ahead, which the bubble after a row's last beat allows.
    logic [1:0]         pair_following;
    logic [1:0]         kernel_x_following;
    logic [1:0]         kernel_y_following;
    logic [2:0]         batch_following;
    logic [10:0]        row_following;
    logic signed [13:0] row_end_following;

    assign pair_following = pair + 2'd1;
    assign kernel_x_following = (kernel_x == 2'd2) ? 2'd0 : kernel_x + 2'd1;
    assign kernel_y_following = last_kernel ? 2'd0 : ((kernel_x == 2'd2) ? kernel_y + 2'd1 : kernel_y);
    assign batch_following = last_batch ? 3'd0 : batch + 3'd1;

    always_ff @(posedge clk) begin
        row_following <= row + 11'd1;
        row_end_following <= row_end + stride;
    end

    always_ff @(posedge clk) begin
        if (!rst_leaf_n) begin
            pair <= '0;
            kernel_x <= '0;
            kernel_y <= '0;
            batch <= '0;
            row <= '0;
            row_end <= '0;
            offs_active <= 1'b0;
            offs_done <= 1'b0;
        end else if (job_start) begin
            pair <= '0;
            kernel_x <= '0;
            kernel_y <= '0;
            batch <= '0;
            row <= '0;
            row_end <= 14'(signed'(job_y0)) + 14'sd20;
            offs_active <= 1'b1;
            offs_done <= 1'b0;
        end else if (fire) begin
            pair <= pair_following;
            if (last_pair) begin
                kernel_x <= kernel_x_following;
                kernel_y <= kernel_y_following;
            end
            if (last_pair && last_kernel) begin
                batch <= batch_following;
            end
            if (row_complete) begin
                row <= row_following;
                row_end <= row_end_following;
            end
            if (row_complete && last_row) begin
                offs_active <= 1'b0;
                offs_done <= 1'b1;
            end
        end
    end

    assign accept_row_end = offs_active ? row_end : RowEndOpen;

    // Row bounds
    // Window-relative rows bound_low .. bound_high-1 lie inside both the window and the strip. They
    // follow row_end two cycles late and are sampled at stage 1, so the first beat of a row, which
    // comes at least two cycles after row_end moves, always sees its own row.
    logic [5:0]         bound_low;
    logic [5:0]         bound_high;
    logic signed [14:0] strip_end;
    logic signed [14:0] strip_room;
    logic signed [13:0] window_start;

    always_ff @(posedge clk) begin
        strip_end <= 15'(job_strip_h) + 15'sd32;
        strip_room <= strip_end - 15'(row_end);
        window_start <= row_end;
    end

    always_ff @(posedge clk) begin
        if (window_start >= 14'sd32) begin
            bound_low <= 6'd0;
        end else if (window_start <= 14'sd0) begin
            bound_low <= 6'd32;
        end else begin
            bound_low <= 6'd32 - window_start[5:0];
        end

        if (strip_room >= 15'sd32) begin
            bound_high <= 6'd32;
        end else if (strip_room <= 15'sd0) begin
            bound_high <= 6'd0;
        end else begin
            bound_high <= strip_room[5:0];
        end
    end

    // Base pixels of the beat
    logic [5:0]        pixel;
    logic [6:0]        pixel_offset;
    logic signed [9:0] column_base_even;
    logic signed [9:0] column_base_odd;
    logic [3:0]        row_base;
    logic [4:0]        slot_base;

    assign pixel = {batch, pair, 1'b0};
    assign pixel_offset = job_stride2 ? {pixel, 1'b0} : {1'b0, pixel};
    assign column_base_even = 10'(signed'(job_x0)) + 10'(pixel_offset) + 10'(kernel_x);
    assign column_base_odd = column_base_even + 10'(stride);
    assign row_base = 4'd12 + 4'(kernel_y);
    assign slot_base = row_end[4:0] + 5'(row_base);

    // Port register, cycle 0
    logic                     port_valid;
    logic [63:0]              port_beat;
    logic signed [9:0]        port_column_base [2];
    logic [3:0]               port_row_base;
    logic [4:0]               port_slot_base;
    logic                     port_parity;

    always_ff @(posedge clk) begin
        if (!rst_leaf_n) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= fire;
        end
    end

    always_ff @(posedge clk) begin
        if (fire) begin
            port_beat <= offs_data;
            port_column_base[0] <= column_base_even;
            port_column_base[1] <= column_base_odd;
            port_row_base <= row_base;
            port_slot_base <= slot_base;
            port_parity <= row[0];
        end
    end

    // Offset add, cycle 1
    logic                   stage1_valid;
    logic signed [9:0]      stage1_column [2];
    logic signed [8:0]      stage1_row [2];
    logic [1:0][4:0]        stage1_slot;
    logic [1:0][3:0]        stage1_fraction_x;
    logic [1:0][3:0]        stage1_fraction_y;
    logic [1:0][7:0]        stage1_mask;
    logic signed [6:0]      stage1_first_low;
    logic signed [6:0]      stage1_first_high;
    logic signed [6:0]      stage1_second_low;
    logic signed [6:0]      stage1_second_high;
    logic                   stage1_parity;

    always_ff @(posedge clk) begin
        if (!rst_leaf_n) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= port_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (port_valid) begin
            for (int t = 0; t < 2; t++) begin
                stage1_column[t] <= port_column_base[t] + 10'(signed'(port_beat[32*t+4 +: 8]));
                stage1_row[t] <= 9'(signed'(port_beat[32*t+16 +: 8])) + 9'(port_row_base);
                stage1_slot[t] <= port_slot_base + port_beat[32*t+16 +: 5];
                stage1_fraction_x[t] <= port_beat[32*t +: 4];
                stage1_fraction_y[t] <= port_beat[32*t+12 +: 4];
                stage1_mask[t] <= port_beat[32*t+24 +: 8];
            end
            stage1_first_low <= 7'(bound_low);
            stage1_first_high <= 7'(bound_high);
            stage1_second_low <= 7'(bound_low) - 7'sd1;
            stage1_second_high <= 7'(bound_high) - 7'sd1;
            stage1_parity <= port_parity;
        end
    end

    // Neighbors, banks and words, cycle 2
    // Neighbor n is (x0, y0), (x0+1, y0), (x0, y0+1), (x0+1, y0+1) for n = 0..3. A bank of row
    // class r and column class c reads word {row word of r, column word of c}.
    logic signed [9:0] strip_width;
    logic signed [9:0] strip_last_column;
    tap_t [1:0]        tap;

    assign strip_width = 10'(job_strip_w);
    assign strip_last_column = strip_width - 10'sd1;

    always_comb begin
        for (int t = 0; t < 2; t++) begin
            tap_t              built;
            logic signed [9:0] column;
            logic signed [8:0] window_row;
            logic [4:0]        slot;
            logic              first_column_ok;
            logic              second_column_ok;
            logic              first_row_ok;
            logic              second_row_ok;
            logic [1:0]        class_left;
            logic [1:0]        class_right;
            logic              class_upper;
            logic [3:0]        neighbor_valid;
            logic [7:0]        banks;

            column = stage1_column[t];
            window_row = stage1_row[t];
            slot = stage1_slot[t];

            first_column_ok = (column >= 10'sd0) && (column < strip_width);
            second_column_ok = (column >= -10'sd1) && (column < strip_last_column);
            first_row_ok = (window_row >= 9'(stage1_first_low)) && (window_row < 9'(stage1_first_high));
            second_row_ok = (window_row >= 9'(stage1_second_low)) && (window_row < 9'(stage1_second_high));

            class_left = column[1:0];
            class_right = class_left + 2'd1;
            class_upper = slot[0];

            neighbor_valid[0] = first_column_ok & first_row_ok;
            neighbor_valid[1] = second_column_ok & first_row_ok;
            neighbor_valid[2] = first_column_ok & second_row_ok;
            neighbor_valid[3] = second_column_ok & second_row_ok;

            banks = '0;
            banks[{class_upper, class_left}] = neighbor_valid[0];
            banks[{class_upper, class_right}] = neighbor_valid[1];
            banks[{!class_upper, class_left}] = neighbor_valid[2];
            banks[{!class_upper, class_right}] = neighbor_valid[3];

            built.banks = banks;
            built.neighbor_valid = neighbor_valid;
            built.column = column[5:2];
            built.column_next = column[5:2] + 4'd1;
            built.column_class = class_left;
            built.row_class = class_upper;
            built.row_even = slot[4:1] + 4'(class_upper);
            built.row_odd = slot[4:1];
            built.fraction_x = stage1_fraction_x[t];
            built.fraction_y = stage1_fraction_y[t];
            built.mask = stage1_mask[t];
            tap[t] = built;
        end
    end

    logic       stage2_valid;
    tap_t [1:0] stage2_tap;
    logic       stage2_parity;

    always_ff @(posedge clk) begin
        if (!rst_leaf_n) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (stage1_valid) begin
            stage2_tap <= tap;
            stage2_parity <= stage1_parity;
        end
    end

    // Window queue
    // Stage 2 is written into the queue slot under the write pointer whenever it is valid, and the
    // pointer moves only when the beat did not go straight into the window.
    tap_t [1:0] queue_tap [QueueDepth];
    logic       queue_parity [QueueDepth];
    logic [1:0] queue_count;
    logic [1:0] queue_read;
    logic [1:0] queue_write;
    logic       queue_empty;
    logic       enter;
    logic       push;
    logic       pop;
    tap_t [1:0] head_tap;

    assign queue_empty = (queue_count == 2'd0);
    assign entry_valid = !queue_empty | stage2_valid;
    assign enter = entry_valid & entry_accept;
    assign push = stage2_valid & !(queue_empty & enter);
    assign pop = !queue_empty & enter;

    always_ff @(posedge clk) begin
        for (int i = 0; i < QueueDepth; i++) begin
            if (stage2_valid && queue_write == 2'(i)) begin
                queue_tap[i] <= stage2_tap;
                queue_parity[i] <= stage2_parity;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_leaf_n) begin
            queue_count <= '0;
            queue_read <= '0;
            queue_write <= '0;
        end else begin
            queue_count <= queue_count + 2'(push) - 2'(pop);
            if (push) begin
                queue_write <= (queue_write == 2'(QueueDepth - 1)) ? 2'd0 : queue_write + 2'd1;
            end
            if (pop) begin
                queue_read <= (queue_read == 2'(QueueDepth - 1)) ? 2'd0 : queue_read + 2'd1;
            end
        end
    end

    always_comb begin
        if (queue_empty) begin
            head_tap = stage2_tap;
            entry_row_parity = stage2_parity;
        end else begin
            head_tap = queue_tap[queue_read];
            entry_row_parity = queue_parity[queue_read];
        end
    end

    always_comb begin
        for (int t = 0; t < 2; t++) begin
            tap_t head;
            head = head_tap[t];
            entry_banks[t] = head.banks;
            entry_neighbor_valid[t] = head.neighbor_valid;
            entry_column[t] = head.column;
            entry_column_next[t] = head.column_next;
            entry_column_class[t] = head.column_class;
            entry_row_class[t] = head.row_class;
            entry_row_even[t] = head.row_even;
            entry_row_odd[t] = head.row_odd;
            entry_fraction_x[t] = head.fraction_x;
            entry_fraction_y[t] = head.fraction_y;
            entry_mask[t] = head.mask;
        end
    end

    // Admission
    // A beat takes two tap tokens, with one token gained a cycle and at most two held, and one
    // credit for the beats between the port and the window. After the last beat of an output row
    // the port stays closed for a cycle so that row_end and the sums taken from it settle.
    logic [1:0] tokens;
    logic [1:0] inflight;
    logic [1:0] inflight_idle;
    logic [1:0] inflight_taken;
    logic       rows_available;
    logic       ready_idle;
    logic       ready_taken;

    assign inflight_idle = inflight - 2'(enter);
    assign inflight_taken = inflight_idle + 2'd1;
    assign rows_available = (signed'(15'(rows_written)) >= 15'(row_end)) | (rows_written >= job_strip_h);

    assign ready_idle = offs_active & !job_start & (inflight_idle < 2'(QueueDepth)) & (!at_row_start | rows_available);
    assign ready_taken = offs_active & !job_start & (inflight_taken < 2'(QueueDepth)) & (tokens == 2'd2) & !row_complete;

    always_ff @(posedge clk) begin
        if (!rst_leaf_n) begin
            tokens <= '0;
            inflight <= '0;
            ready <= 1'b0;
        end else if (fire) begin
            tokens <= tokens - 2'd1;
            inflight <= inflight_taken;
            ready <= ready_taken;
        end else begin
            if (tokens != 2'd2) begin
                tokens <= tokens + 2'd1;
            end
            inflight <= inflight_idle;
            ready <= ready_idle;
        end
    end

    // Issue progress
    // Taps issue out of order only inside the four-entry window, so the taps still to issue span
    // at most two output rows, and the row parity tells them apart. issued_left counts down the
    // taps of the oldest row that has not fully issued.
    logic [10:0]        issue_row;
    logic [10:0]        issue_row_following;
    logic signed [13:0] issue_end;
    logic signed [13:0] issue_end_following;
    logic               issue_parity;
    logic               issue_active;
    logic [9:0]         issued_left;
    logic [9:0]         issued_following;
    logic [9:0]         row_taps;
    logic [1:0]         issued_same;
    logic [1:0]         issued_other;
    logic [9:0]         row_taps_start;
    logic               row_issued;

    assign row_taps_start = {job_out_batches, 6'd0} + {3'd0, job_out_batches, 3'd0};

    // Taps per output row (72 a batch), registered so that the row-end compare starts from a flop
    always_ff @(posedge clk) begin
        row_taps <= row_taps_start;
    end

    always_comb begin
        issued_same = '0;
        issued_other = '0;
        for (int s = 0; s < 2; s++) begin
            if (issued_valid[s] && issued_row_parity[s] == issue_parity) begin
                issued_same = issued_same + 2'd1;
            end
            if (issued_valid[s] && issued_row_parity[s] != issue_parity) begin
                issued_other = issued_other + 2'd1;
            end
        end
    end

    assign row_issued = issue_active & (issued_same != 2'd0) & (issued_left == 10'(issued_same));

    // Next row and window end, a cycle ahead as for the position counters, so the row step only
    // selects them
    always_ff @(posedge clk) begin
        issue_row_following <= issue_row + 11'd1;
        issue_end_following <= issue_end + stride;
    end

    always_ff @(posedge clk) begin
        if (!rst_leaf_n) begin
            issue_row <= '0;
            issue_end <= '0;
            issue_parity <= 1'b0;
            issue_active <= 1'b0;
            issued_left <= '0;
            issued_following <= '0;
        end else if (job_start) begin
            issue_row <= '0;
            issue_end <= 14'(signed'(job_y0)) + 14'sd20;
            issue_parity <= 1'b0;
            issue_active <= 1'b1;
            issued_left <= row_taps_start;
            issued_following <= '0;
        end else if (row_issued) begin
            issue_row <= issue_row_following;
            issue_end <= issue_end_following;
            issue_parity <= !issue_parity;
            issued_left <= row_taps - issued_following - 10'(issued_other);
            issued_following <= '0;
            if (issue_row == job_out_h - 11'd1) begin
                issue_active <= 1'b0;
            end
        end else begin
            issued_left <= issued_left - 10'(issued_same);
            issued_following <= issued_following + 10'(issued_other);
        end
    end

    assign issue_row_end = issue_active ? issue_end : RowEndOpen;

endmodule
