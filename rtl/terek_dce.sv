// Terek-DCE, the modulated deformable-convolution engine: top level

module terek_dce #(
    // Three columns come nearest the planned 50,000 cells (70.8k synthesized, against 76.4k with four)
    parameter int COLUMNS = 3
) (
    // Core clock and reset
    input  logic         clk,
    input  logic         rst_n,

    // Fill stream
    input  logic         fill_valid,
    output logic         fill_ready,
    input  logic [127:0] fill_data,

    // Offset stream
    input  logic         offs_valid,
    output logic         offs_ready,
    input  logic [63:0]  offs_data,

    // Output stream
    output logic         out_valid,
    input  logic         out_ready,
    output logic [31:0]  out_data,

    // APB
    input  logic         apb_pclk,
    input  logic         apb_presetn,
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,
    output logic         irq,

    // Test
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    localparam int CHANNELS = 28;

    // Scan chains are stitched after synthesis
    assign scan_out = '0;

    logic unused_test;
    assign unused_test = ^{scan_en, test_mode, scan_in};

    // Resets
    logic rst_stage1_n;
    logic rst_leaf_n;

    // APB to core
    logic                      request_level;
    logic                      request_wload;
    logic [6:0]                cfg_strip_w;
    logic [10:0]               cfg_strip_h;
    logic [3:0]                cfg_out_batches;
    logic [10:0]               cfg_out_h;
    logic [7:0]                cfg_x0;
    logic [7:0]                cfg_y0;
    logic                      cfg_stride2;
    logic [2:0]                cfg_blocks;
    logic                      cfg_raw;
    logic [CHANNELS-1:0][15:0] cfg_scale;
    logic [CHANNELS-1:0][4:0]  cfg_shift;

    // Core to APB
    logic       acknowledge;
    logic       core_ready;
    logic       core_busy;
    logic       status_toggle;
    logic [2:0] status_word;

    // Job parameters
    logic [6:0]                job_strip_w;
    logic [10:0]               job_strip_h;
    logic [3:0]                job_out_batches;
    logic [10:0]               job_out_h;
    logic [7:0]                job_x0;
    logic [7:0]                job_y0;
    logic                      job_stride2;
    logic [2:0]                job_blocks;
    logic                      job_raw;
    logic [CHANNELS-1:0][15:0] job_scale;
    logic [CHANNELS-1:0][4:0]  job_shift;
    logic                      job_start;
    logic                      wload_start;
    logic [2:0]                wload_blocks;

    // Unit progress
    logic fill_done;
    logic offs_done;
    logic out_done;
    logic wload_done;

    // Fill and row progress
    logic [10:0]        rows_written;
    logic signed [13:0] accept_row_end;
    logic signed [13:0] issue_row_end;
    logic               fill_request;
    logic [7:0]         fill_banks;
    logic               fill_grant;

    // Issue window entries
    logic            entry_valid;
    logic            entry_accept;
    logic [1:0][7:0] entry_banks;
    logic [1:0][3:0] entry_neighbor_valid;
    logic [1:0][3:0] entry_column;
    logic [1:0][3:0] entry_column_next;
    logic [1:0][1:0] entry_column_class;
    logic [1:0]      entry_row_class;
    logic [1:0][3:0] entry_row_even;
    logic [1:0][3:0] entry_row_odd;
    logic [1:0][3:0] entry_fraction_x;
    logic [1:0][3:0] entry_fraction_y;
    logic [1:0][7:0] entry_mask;
    logic            entry_row_parity;

    // Bank pins and read data
    logic [7:0]       bank_read;
    logic [7:0][7:0]  bank_address;
    logic [7:0][63:0] bank_data;

    // Bank-read stage
    logic [1:0]           slot_valid;
    logic [1:0][3:0][2:0] slot_neighbor_bank;
    logic [1:0][3:0]      slot_neighbor_valid;
    logic [1:0][3:0]      slot_fraction_x;
    logic [1:0][3:0]      slot_fraction_y;
    logic [1:0][7:0]      slot_mask;
    logic [1:0][3:0]      slot_rob_tag;
    logic [1:0]           slot_row_parity;

    // Samples
    logic [1:0]       sample_valid;
    logic [1:0][3:0]  sample_rob_tag;
    logic [1:0][63:0] sample_data;
    logic             rob_retire;

    // Im2col write
    logic        im2col_wr_valid;
    logic [63:0] im2col_wr_data;
    logic        im2col_wr_ready;

    // Weight load
    logic         wload_valid;
    logic [127:0] wload_data;

    // Drain
    logic                          drain_valid;
    logic                          drain_ready;
    logic [7:0][COLUMNS-1:0][31:0] drain_sum;

    // Control
    dce_ctrl #(
        .CHANNELS (CHANNELS)
    ) u_ctrl (
        .clk             (clk),
        .rst_n           (rst_n),
        .rst_stage1_n    (rst_stage1_n),
        .rst_leaf_n      (rst_leaf_n),
        .request_level   (request_level),
        .request_wload   (request_wload),
        .cfg_strip_w     (cfg_strip_w),
        .cfg_strip_h     (cfg_strip_h),
        .cfg_out_batches (cfg_out_batches),
        .cfg_out_h       (cfg_out_h),
        .cfg_x0          (cfg_x0),
        .cfg_y0          (cfg_y0),
        .cfg_stride2     (cfg_stride2),
        .cfg_blocks      (cfg_blocks),
        .cfg_raw         (cfg_raw),
        .cfg_scale       (cfg_scale),
        .cfg_shift       (cfg_shift),
        .acknowledge     (acknowledge),
        .core_ready      (core_ready),
        .core_busy       (core_busy),
        .status_toggle   (status_toggle),
        .status_word     (status_word),
        .job_strip_w     (job_strip_w),
        .job_strip_h     (job_strip_h),
        .job_out_batches (job_out_batches),
        .job_out_h       (job_out_h),
        .job_x0          (job_x0),
        .job_y0          (job_y0),
        .job_stride2     (job_stride2),
        .job_blocks      (job_blocks),
        .job_raw         (job_raw),
        .job_scale       (job_scale),
        .job_shift       (job_shift),
        .job_start       (job_start),
        .wload_start     (wload_start),
        .wload_blocks    (wload_blocks),
        .fill_done       (fill_done),
        .offs_done       (offs_done),
        .out_done        (out_done),
        .wload_done      (wload_done)
    );

    // APB register file
    dce_apb #(
        .COLUMNS  (COLUMNS),
        .CHANNELS (CHANNELS)
    ) u_apb (
        .apb_pclk        (apb_pclk),
        .apb_presetn     (apb_presetn),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .irq             (irq),
        .request_level   (request_level),
        .request_wload   (request_wload),
        .cfg_strip_w     (cfg_strip_w),
        .cfg_strip_h     (cfg_strip_h),
        .cfg_out_batches (cfg_out_batches),
        .cfg_out_h       (cfg_out_h),
        .cfg_x0          (cfg_x0),
        .cfg_y0          (cfg_y0),
        .cfg_stride2     (cfg_stride2),
        .cfg_blocks      (cfg_blocks),
        .cfg_raw         (cfg_raw),
        .cfg_scale       (cfg_scale),
        .cfg_shift       (cfg_shift),
        .acknowledge     (acknowledge),
        .core_ready      (core_ready),
        .core_busy       (core_busy),
        .status_toggle   (status_toggle),
        .status_word     (status_word)
    );

    // Offset ingest and address generation
    dce_addrgen u_addrgen (
        .clk                  (clk),
        .rst_leaf_n           (rst_leaf_n),
        .port_enable          (rst_stage1_n),
        .job_start            (job_start),
        .job_strip_w          (job_strip_w),
        .job_strip_h          (job_strip_h),
        .job_out_batches      (job_out_batches),
        .job_out_h            (job_out_h),
        .job_x0               (job_x0),
        .job_y0               (job_y0),
        .job_stride2          (job_stride2),
        .offs_valid           (offs_valid),
        .offs_ready           (offs_ready),
        .offs_data            (offs_data),
        .offs_done            (offs_done),
        .rows_written         (rows_written),
        .accept_row_end       (accept_row_end),
        .issue_row_end        (issue_row_end),
        .entry_valid          (entry_valid),
        .entry_accept         (entry_accept),
        .entry_banks          (entry_banks),
        .entry_neighbor_valid (entry_neighbor_valid),
        .entry_column         (entry_column),
        .entry_column_next    (entry_column_next),
        .entry_column_class   (entry_column_class),
        .entry_row_class      (entry_row_class),
        .entry_row_even       (entry_row_even),
        .entry_row_odd        (entry_row_odd),
        .entry_fraction_x     (entry_fraction_x),
        .entry_fraction_y     (entry_fraction_y),
        .entry_mask           (entry_mask),
        .entry_row_parity     (entry_row_parity),
        .issued_valid         (slot_valid),
        .issued_row_parity    (slot_row_parity)
    );

    // Issue window and pick
    dce_arbiter u_arbiter (
        .clk                  (clk),
        .rst_leaf_n           (rst_leaf_n),
        .entry_valid          (entry_valid),
        .entry_accept         (entry_accept),
        .entry_banks          (entry_banks),
        .entry_neighbor_valid (entry_neighbor_valid),
        .entry_column         (entry_column),
        .entry_column_next    (entry_column_next),
        .entry_column_class   (entry_column_class),
        .entry_row_class      (entry_row_class),
        .entry_row_even       (entry_row_even),
        .entry_row_odd        (entry_row_odd),
        .entry_fraction_x     (entry_fraction_x),
        .entry_fraction_y     (entry_fraction_y),
        .entry_mask           (entry_mask),
        .entry_row_parity     (entry_row_parity),
        .rob_retire           (rob_retire),
        .fill_request         (fill_request),
        .fill_banks           (fill_banks),
        .fill_grant           (fill_grant),
        .bank_read            (bank_read),
        .bank_address         (bank_address),
        .slot_valid           (slot_valid),
        .slot_neighbor_bank   (slot_neighbor_bank),
        .slot_neighbor_valid  (slot_neighbor_valid),
        .slot_fraction_x      (slot_fraction_x),
        .slot_fraction_y      (slot_fraction_y),
        .slot_mask            (slot_mask),
        .slot_rob_tag         (slot_rob_tag),
        .slot_row_parity      (slot_row_parity)
    );

    // Reorder buffer
    dce_rob u_rob (
        .clk             (clk),
        .rst_leaf_n      (rst_leaf_n),
        .sample_valid    (sample_valid),
        .sample_rob_tag  (sample_rob_tag),
        .sample_data     (sample_data),
        .im2col_wr_valid (im2col_wr_valid),
        .im2col_wr_data  (im2col_wr_data),
        .im2col_wr_ready (im2col_wr_ready),
        .rob_retire      (rob_retire)
    );

    // Feature banks and fill
    dce_featbuf u_featbuf (
        .clk            (clk),
        .rst_leaf_n     (rst_leaf_n),
        .port_enable    (rst_stage1_n),
        .job_start      (job_start),
        .job_strip_h    (job_strip_h),
        .wload_start    (wload_start),
        .wload_blocks   (wload_blocks),
        .fill_done      (fill_done),
        .wload_done     (wload_done),
        .fill_valid     (fill_valid),
        .fill_ready     (fill_ready),
        .fill_data      (fill_data),
        .accept_row_end (accept_row_end),
        .issue_row_end  (issue_row_end),
        .rows_written   (rows_written),
        .wload_valid    (wload_valid),
        .wload_data     (wload_data),
        .fill_request   (fill_request),
        .fill_banks     (fill_banks),
        .fill_grant     (fill_grant),
        .bank_read      (bank_read),
        .bank_address   (bank_address),
        .bank_data      (bank_data)
    );

    // Crossbar, bilinear and mask
    dce_interp u_interp (
        .clk                 (clk),
        .rst_leaf_n          (rst_leaf_n),
        .bank_data           (bank_data),
        .slot_valid          (slot_valid),
        .slot_neighbor_bank  (slot_neighbor_bank),
        .slot_neighbor_valid (slot_neighbor_valid),
        .slot_fraction_x     (slot_fraction_x),
        .slot_fraction_y     (slot_fraction_y),
        .slot_mask           (slot_mask),
        .slot_rob_tag        (slot_rob_tag),
        .sample_valid        (sample_valid),
        .sample_rob_tag      (sample_rob_tag),
        .sample_data         (sample_data)
    );

    // Im2col buffer, weight buffer and systolic array
    dce_array #(
        .COLUMNS (COLUMNS)
    ) u_array (
        .clk             (clk),
        .rst_leaf_n      (rst_leaf_n),
        .job_blocks      (job_blocks),
        .im2col_wr_valid (im2col_wr_valid),
        .im2col_wr_data  (im2col_wr_data),
        .im2col_wr_ready (im2col_wr_ready),
        .wload_start     (wload_start),
        .wload_valid     (wload_valid),
        .wload_data      (wload_data),
        .drain_valid     (drain_valid),
        .drain_ready     (drain_ready),
        .drain_sum       (drain_sum)
    );

    // Requantization and output port
    dce_requant #(
        .COLUMNS  (COLUMNS),
        .CHANNELS (CHANNELS)
    ) u_requant (
        .clk             (clk),
        .rst_leaf_n      (rst_leaf_n),
        .port_enable     (rst_stage1_n),
        .job_raw         (job_raw),
        .job_blocks      (job_blocks),
        .job_out_batches (job_out_batches),
        .job_out_h       (job_out_h),
        .job_scale       (job_scale),
        .job_shift       (job_shift),
        .drain_valid     (drain_valid),
        .drain_ready     (drain_ready),
        .drain_sum       (drain_sum),
        .out_valid       (out_valid),
        .out_ready       (out_ready),
        .out_data        (out_data),
        .out_done        (out_done)
    );

endmodule
