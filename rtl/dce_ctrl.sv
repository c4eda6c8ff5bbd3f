// Core-side controller: core reset tree, request handshake, job registers and job sequencing.
// A START or weight-load request arrives as a level from the APB domain. We take it only after
// seeing the level low since our own reset, capture every job register in that cycle, check the
// job, run it until every unit reports the end, and report the outcome through a status word
// that is held stable while its toggle crosses back. A busy level crosses beside the toggle, so
// the APB side knows of a running operation even after its own reset.

module dce_ctrl #(
    parameter int CHANNELS = 28
) (
    input  logic                      clk,
    input  logic                      rst_n,

    // Reset tree
    output logic                      rst_stage1_n,
    output logic                      rst_leaf_n,

    // Request from the APB domain
    input  logic                      request_level,
    input  logic                      request_wload,
    input  logic [6:0]                cfg_strip_w,
    input  logic [10:0]               cfg_strip_h,
    input  logic [3:0]                cfg_out_batches,
    input  logic [10:0]               cfg_out_h,
    input  logic [7:0]                cfg_x0,
    input  logic [7:0]                cfg_y0,
    input  logic                      cfg_stride2,
    input  logic [2:0]                cfg_blocks,
    input  logic                      cfg_raw,
    input  logic [CHANNELS-1:0][15:0] cfg_scale,
    input  logic [CHANNELS-1:0][4:0]  cfg_shift,

    // Replies to the APB domain
    // core_busy always equals status_word[0]. Both carry a keep, so synthesis cannot merge the two
    // flops, because each feeds a crossing of its own scheme.
    output logic                      acknowledge,
    output logic                      core_ready,
    (* keep *) output logic           core_busy,
    output logic                      status_toggle,
    (* keep *) output logic [2:0]     status_word,

    // Job parameters
    output logic [6:0]                job_strip_w,
    output logic [10:0]               job_strip_h,
    output logic [3:0]                job_out_batches,
    output logic [10:0]               job_out_h,
    output logic [7:0]                job_x0,
    output logic [7:0]                job_y0,
    output logic                      job_stride2,
    output logic [2:0]                job_blocks,
    output logic                      job_raw,
    output logic [CHANNELS-1:0][15:0] job_scale,
    output logic [CHANNELS-1:0][4:0]  job_shift,
    output logic                      job_start,
    output logic                      wload_start,
    output logic [2:0]                wload_blocks,

    // Unit progress
    input  logic                      fill_done,
    input  logic                      offs_done,
    input  logic                      out_done,
    input  logic                      wload_done
);

    // Reset tree
    logic reset_port_n;
    logic reset_stage2_n;

    always_ff @(posedge clk) begin
        reset_port_n <= rst_n;
        reset_stage2_n <= reset_port_n;
        rst_leaf_n <= reset_stage2_n;
    end

    // The port gate is a second port register that stays low until the leaf stage has released, so
    // a short rst_n pulse can never open the ports over logic that is about to be reset.
    always_ff @(posedge clk) begin
        rst_stage1_n <= rst_n & reset_port_n & reset_stage2_n;
    end

    // Core ready
    // The level stays low for 64 cycles after release. The APB domain then samples the fall even
    // for a one-cycle reset, and sees it ahead of the status toggle change that the reset makes.
    logic [5:0] ready_count;

    always_ff @(posedge clk) begin
        if (!rst_stage1_n) begin
            ready_count <= '0;
            core_ready <= 1'b0;
        end else if (ready_count != 6'd63) begin
            ready_count <= ready_count + 6'd1;
        end else begin
            core_ready <= 1'b1;
        end
    end

    // Request synchronizer
    logic request_sync;

    dce_sync #(
        .RESET (1'b0),
        .WIDTH (1)
    ) u_request_sync (
        .clk      (clk),
        .rst_n    (rst_leaf_n),
        .data_in  (request_level),
        .data_out (request_sync)
    );

    // Controller states
    typedef enum logic [2:0] {
        STATE_IDLE,
        STATE_CAPTURE,
        STATE_CHECK,
        STATE_RUN,
        STATE_FINISH
    } state_t;

    state_t state;

    // Status spacing
    // Two status changes, or a status change and an acknowledge, are at least 64 cycles apart. The
    // APB domain then always sees them one at a time and in the order in which they happened.
    logic [5:0] spacing;
    logic       spacing_done;

    assign spacing_done = (spacing == '0);

    // Request take
    logic armed;
    logic take;

    assign take = (state == STATE_IDLE) & request_sync & armed & spacing_done;

    // Job checks
    logic [2:0] loaded_blocks;
    logic       kind_wload;
    logic       blocks_valid;
    logic       job_valid;
    logic       check_error;

    assign blocks_valid = (job_blocks != 3'd0);
    assign job_valid = (job_strip_w != 7'd0)
                     & (job_strip_w <= 7'd64)
                     & (job_strip_h != 11'd0)
                     & (job_out_batches != 4'd0)
                     & (job_out_batches <= 4'd8)
                     & (job_out_h != 11'd0)
                     & blocks_valid
                     & (job_blocks <= loaded_blocks);
    assign check_error = kind_wload ? !blocks_valid : !job_valid;

    // End of a job or a weight load
    logic fill_seen;
    logic offs_seen;
    logic out_seen;
    logic wload_seen;
    logic run_end;
    logic job_error;

    assign run_end = kind_wload ? wload_seen : (fill_seen & offs_seen & out_seen);

    // Sequencing
    always_ff @(posedge clk) begin
        if (!rst_stage1_n) begin
            state <= STATE_IDLE;
            spacing <= '0;
            armed <= 1'b0;
            acknowledge <= 1'b0;
            status_toggle <= 1'b0;
            status_word <= 3'b000;
            core_busy <= 1'b0;
            loaded_blocks <= 3'd0;
            job_error <= 1'b0;
            job_start <= 1'b0;
            wload_start <= 1'b0;
        end else begin
            job_start <= 1'b0;
            wload_start <= 1'b0;

            if (!spacing_done) begin
                spacing <= spacing - 6'd1;
            end

            // Four-phase handshake
            if (!request_sync) begin
                armed <= 1'b1;
                acknowledge <= 1'b0;
            end

            case (state)
                STATE_IDLE: begin
                    if (take) begin
                        armed <= 1'b0;
                        state <= STATE_CAPTURE;
                    end
                end

                STATE_CAPTURE: begin
                    acknowledge <= 1'b1;
                    status_word <= 3'b001;
                    status_toggle <= !status_toggle;
                    core_busy <= 1'b1;
                    spacing <= 6'd63;
                    state <= STATE_CHECK;
                end

                STATE_CHECK: begin
                    job_error <= check_error;
                    if (check_error) begin
                        state <= STATE_FINISH;
                    end else begin
                        job_start <= !kind_wload;
                        wload_start <= kind_wload;
                        state <= STATE_RUN;
                    end
                end

                STATE_RUN: begin
                    if (run_end) begin
                        state <= STATE_FINISH;
                    end
                end

                STATE_FINISH: begin
                    if (spacing_done) begin
                        status_word <= {job_error, 2'b10};
                        status_toggle <= !status_toggle;
                        core_busy <= 1'b0;
                        spacing <= 6'd63;
                        if (kind_wload && !job_error) begin
                            loaded_blocks <= job_blocks;
                        end
                        state <= STATE_IDLE;
                    end
                end

                default: begin
                end
            endcase
        end
    end

    // Unit progress, collected during a run
    always_ff @(posedge clk) begin
        if (!rst_leaf_n || state != STATE_RUN) begin
            fill_seen <= 1'b0;
            offs_seen <= 1'b0;
            out_seen <= 1'b0;
            wload_seen <= 1'b0;
        end else begin
            fill_seen <= fill_seen | fill_done;
            offs_seen <= offs_seen | offs_done;
            out_seen <= out_seen | out_done;
            wload_seen <= wload_seen | wload_done;
        end
    end

    // Job registers
    // They load in the cycle after the take. The request level is still high then, and the APB
    // side changes none of them before it has seen the acknowledge.
    logic capture;

    always_ff @(posedge clk) begin
        if (!rst_leaf_n) begin
            capture <= 1'b0;
        end else begin
            capture <= take;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_leaf_n) begin
            kind_wload <= 1'b0;
            job_strip_w <= '0;
            job_strip_h <= '0;
            job_out_batches <= '0;
            job_out_h <= '0;
            job_x0 <= '0;
            job_y0 <= '0;
            job_stride2 <= 1'b0;
            job_blocks <= '0;
            job_raw <= 1'b0;
        end else if (capture) begin
            kind_wload <= request_wload;
            job_strip_w <= cfg_strip_w;
            job_strip_h <= cfg_strip_h;
            job_out_batches <= cfg_out_batches;
            job_out_h <= cfg_out_h;
            job_x0 <= cfg_x0;
            job_y0 <= cfg_y0;
            job_stride2 <= cfg_stride2;
            job_blocks <= cfg_blocks;
            job_raw <= cfg_raw;
        end
    end

    // Quantization table, data only
    always_ff @(posedge clk) begin
        if (capture) begin
            job_scale <= cfg_scale;
            job_shift <= cfg_shift;
        end
    end

    assign wload_blocks = job_blocks;

endmodule
