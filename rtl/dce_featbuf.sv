// The feature buffer holds the eight banks as a ring of 32 strip rows and writes them from the fill
// stream. Fill beats enter a port register and then wait in two alternating buffers, and during a
// job the older one takes the two banks that the pick leaves idle, while during a weight load the
// beats pass on to the array. A row from 32 on is accepted and written only once the taps whose
// window still holds its ring slot are past the port and past the bank read.

module dce_featbuf (
    input  logic               clk,
    input  logic               rst_leaf_n,
    input  logic               port_enable,

    // Job and weight-load control
    input  logic               job_start,
    input  logic [10:0]        job_strip_h,
    input  logic               wload_start,
    input  logic [2:0]         wload_blocks,
    output logic               fill_done,
    output logic               wload_done,

    // Fill stream
    input  logic               fill_valid,
    output logic               fill_ready,
    input  logic [127:0]       fill_data,

    // Row progress
    input  logic signed [13:0] accept_row_end,
    input  logic signed [13:0] issue_row_end,
    output logic [10:0]        rows_written,

    // Weight beats for the array
    output logic               wload_valid,
    output logic [127:0]       wload_data,

    // Fill arbitration
    output logic               fill_request,
    output logic [7:0]         fill_banks,
    input  logic               fill_grant,

    // Bank pins from the pick, and the words read
    input  logic [7:0]         bank_read,
    input  logic [7:0][7:0]    bank_address,
    output logic [7:0][63:0]   bank_data
);

    // Port handshake
    logic ready;

    assign fill_ready = ready & port_enable;

    // Port position
    logic        port_job;
    logic        port_load;
    logic [4:0]  port_column;
    logic [10:0] port_row;
    logic [6:0]  load_left;
    logic [10:0] strip_last_row;
    logic        job_busy;
    logic        load_busy;
    logic        last_column;
    logic        last_row;
    logic        last_fill;

    // Beat buffers
    logic [1:0]   buffer_valid;
    logic [127:0] buffer_data [2];
    logic [7:0]   buffer_banks [2];
    logic [7:0]   buffer_word [2];
    logic [10:0]  buffer_row [2];
    logic [1:0]   buffer_row_last;
    logic [1:0]   buffer_weight;
    logic [1:0]   buffer_writable;
    logic         write_select;
    logic         read_select;

    // Port register
    // fill_valid and fill_data reach nothing but this register, because the port's input budget
    // leaves too little of the cycle for the buffer and counter enables. The data register loads in
    // every ready cycle, with or without a beat, so its enable comes from flops alone. A ready cycle
    // always empties the register (see Port ready), so such a load overwrites nothing.
    logic         port_full;
    logic [127:0] port_data;
    logic         drain;

    always_ff @(posedge clk) begin
        if (fill_ready) begin
            port_data <= fill_data;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_leaf_n) begin
            port_full <= 1'b0;
        end else if (fill_ready) begin
            port_full <= fill_valid;
        end else if (drain) begin
            port_full <= 1'b0;
        end
    end

    assign drain = port_full & !buffer_valid[write_select];

    // Pixels 2j and 2j+1 sit in column classes 0 and 1 for even j, 2 and 3 for odd j.
    logic [3:0] column_pair;

    assign column_pair = port_column[0] ? 4'b1100 : 4'b0011;

    // Buffer load
    // The position counters name the beat in the port register, so its banks, word and row come
    // straight from them.
    always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            if (drain && write_select == 1'(b)) begin
                buffer_data[b] <= port_data;
                buffer_banks[b] <= port_row[0] ? {column_pair, 4'b0000} : {4'b0000, column_pair};
                buffer_word[b] <= {port_row[4:1], port_column[4:1]};
                buffer_row[b] <= port_row;
                buffer_row_last[b] <= last_column;
                buffer_weight[b] <= port_load;
            end
        end
    end

    // Overwrite test
    // A waiting beat's row is tested against the issue progress every cycle and the result kept
    // in a flag, so the fill request comes straight from flops. The flag never falls while the
    // beat waits, because issue_row_end only grows during a job.
    logic       port_writable;
    logic [1:0] row_writable;

    assign port_writable = (port_row < 11'd32) | (signed'(14'(port_row)) < issue_row_end);

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            row_writable[b] = (buffer_row[b] < 11'd32) | (signed'(14'(buffer_row[b])) < issue_row_end);
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            if (drain && write_select == 1'(b)) begin
                buffer_writable[b] <= port_writable;
            end else begin
                buffer_writable[b] <= buffer_writable[b] | row_writable[b];
            end
        end
    end

    // Head beat
    logic         head_valid;
    logic         head_weight;
    logic [127:0] head_data;
    logic         pop;

    // The beat data leave through copies of read_select, one for each bank and one for each half
    // of the weight beat, so that no register drives the select of all 256 data multiplexers.
    (* keep *) logic [7:0] read_select_bank;
    (* keep *) logic [1:0] read_select_load;
    logic [7:0][63:0]      bank_write_data;

    assign head_valid = buffer_valid[read_select];
    assign head_weight = buffer_weight[read_select];
    for (genvar h = 0; h < 2; h++) begin : g_load_half
        assign head_data[64*h +: 64] = buffer_data[read_select_load[h]][64*h +: 64];
    end
    for (genvar i = 0; i < 8; i++) begin : g_bank_data
        assign bank_write_data[i] = buffer_data[read_select_bank[i]][64*(i%2) +: 64];
    end

    assign fill_request = head_valid & !head_weight & buffer_writable[read_select];
    assign fill_banks = buffer_banks[read_select];
    assign wload_valid = head_valid & head_weight;
    assign wload_data = head_data;
    assign pop = fill_grant | wload_valid;

    always_ff @(posedge clk) begin
        if (!rst_leaf_n) begin
            buffer_valid <= '0;
            write_select <= 1'b0;
            read_select <= 1'b0;
            read_select_bank <= '0;
            read_select_load <= '0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (drain && write_select == 1'(b)) begin
                    buffer_valid[b] <= 1'b1;
                end else if (pop && read_select == 1'(b)) begin
                    buffer_valid[b] <= 1'b0;
                end
            end
            if (drain) begin
                write_select <= !write_select;
            end
            if (pop) begin
                read_select <= !read_select;
                read_select_bank <= ~read_select_bank;
                read_select_load <= ~read_select_load;
            end
        end
    end

    // Port sequencing
    // The counters name the beat in the port register, or the next beat to come when it is empty,
    // and they advance as that beat moves on to a buffer. The row sum is registered a cycle ahead,
    // which is safe because a row takes 32 beats.
    logic [4:0]  port_column_following;
    logic [10:0] port_row_following;

    assign port_column_following = port_column + 5'd1;
    assign last_fill = last_row & last_column;

    always_ff @(posedge clk) begin
        port_row_following <= port_row + 11'd1;
        strip_last_row <= job_strip_h - 11'd1;
    end

    always_ff @(posedge clk) begin
        if (!rst_leaf_n) begin
            port_job <= 1'b0;
            port_load <= 1'b0;
            port_column <= '0;
            port_row <= '0;
            last_column <= 1'b0;
            last_row <= 1'b0;
            load_left <= '0;
        end else if (job_start) begin
            port_job <= (job_strip_h != 11'd0);
            port_column <= '0;
            port_row <= '0;
            last_column <= 1'b0;
            last_row <= (job_strip_h == 11'd1);
        end else if (wload_start) begin
            port_load <= (wload_blocks != 3'd0);
            load_left <= {wload_blocks, 4'd0} + {3'd0, wload_blocks, 1'b0};
        end else if (drain) begin
            if (port_job) begin
                port_column <= port_column_following;
                last_column <= (port_column_following == 5'd31);
                if (last_column) begin
                    port_row <= port_row_following;
                    last_row <= (port_row_following == strip_last_row);
                end
                if (last_fill) begin
                    port_job <= 1'b0;
                end
            end
            if (port_load) begin
                load_left <= load_left - 7'd1;
                if (load_left == 7'd1) begin
                    port_load <= 1'b0;
                end
            end
        end
    end

    // Port ready
    // fill_valid reaches only the port register, so ready is set without knowing whether the current
    // cycle takes a beat. It assumes that a beat is taken whenever ready is high, and it judges the
    // beat that would come next, which lies up to two beats past the counters (one in the port
    // register and one at the port). A source that offers a beat in every ready cycle sees the exact
    // rules. Otherwise ready may stay low for a cycle at the end of a row, a job or a weight load.
    // A ready cycle must end with the port register empty, so at most one buffer may hold a beat.
    logic [1:0] beats_ahead;
    logic [1:0] held;
    logic       column_end;
    logic       row_open_same;
    logic       row_open_following;
    logic       next_open;

    assign beats_ahead = 2'(port_full) + 2'(ready);
    assign held = 2'(buffer_valid[0]) + 2'(buffer_valid[1]) - 2'(pop) + 2'(drain);
    assign column_end = (port_column[4:1] == 4'b1111);
    assign row_open_same = (port_row < 11'd32) | (signed'(14'(port_row)) < accept_row_end);
    assign row_open_following = (port_row_following < 11'd32) | (signed'(14'(port_row_following)) < accept_row_end);

    always_comb begin
        case (beats_ahead)
            2'd0: begin
                next_open = (port_job & row_open_same) | port_load;
            end
            2'd1: begin
                next_open = (port_job & !last_fill & (last_column ? row_open_following : row_open_same))
                          | (port_load & (load_left > 7'd1));
            end
            default: begin
                next_open = (port_job & !(last_row & column_end) & (column_end ? row_open_following : row_open_same))
                          | (port_load & (load_left > 7'd2));
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_leaf_n) begin
            ready <= 1'b0;
        end else if (job_start || wload_start) begin
            ready <= 1'b0;
        end else begin
            ready <= (held <= 2'd1) & next_open;
        end
    end

    // Rows written and completion
    // The grant comes late in the cycle, so the incremented count is registered a cycle ahead. A
    // row takes 32 grants.
    logic [10:0] rows_written_following;

    always_ff @(posedge clk) begin
        rows_written_following <= rows_written + 11'd1;
    end

    always_ff @(posedge clk) begin
        if (!rst_leaf_n) begin
            rows_written <= '0;
            job_busy <= 1'b0;
            load_busy <= 1'b0;
            fill_done <= 1'b0;
            wload_done <= 1'b0;
        end else if (job_start) begin
            rows_written <= '0;
            job_busy <= 1'b1;
            fill_done <= 1'b0;
            wload_done <= 1'b0;
        end else if (wload_start) begin
            load_busy <= 1'b1;
            fill_done <= 1'b0;
            wload_done <= 1'b0;
        end else begin
            if (fill_grant && buffer_row_last[read_select]) begin
                rows_written <= rows_written_following;
            end
            if (job_busy && !port_job && buffer_valid == 2'b00) begin
                job_busy <= 1'b0;
                fill_done <= 1'b1;
            end
            if (load_busy && !port_load && buffer_valid == 2'b00) begin
                load_busy <= 1'b0;
                wload_done <= 1'b1;
            end
        end
    end

    // Banks
    // Column classes 0 and 2 take the even pixel of a beat, 1 and 3 the odd one, so the write data
    // needs no steering.
    logic [7:0] fill_write;

    assign fill_write = fill_grant ? fill_banks : 8'b0;

    for (genvar i = 0; i < 8; i++) begin : g_bank
        logic       enable;
        logic [7:0] address;

        assign enable = bank_read[i] | fill_write[i];
        assign address = bank_read[i] ? bank_address[i] : buffer_word[read_select_bank[i]];

        dce_sram_bank u_bank (
            .clk          (clk),
            .enable       (enable),
            .write_enable (fill_write[i]),
            .address      (address),
            .write_data   (bank_write_data[i]),
            .read_data    (bank_data[i])
        );
    end

endmodule
