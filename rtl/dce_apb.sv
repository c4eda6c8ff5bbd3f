// APB3 register file on apb_pclk, with the APB end of every crossing to the core.
// Plain accesses take no wait state. A START or WLOAD write raises the request level and holds
// pready low until the core acknowledges it, or completes with pslverr when the core leaves the
// ready state meanwhile. STATUS follows the core's status word, which we capture whole when its
// toggle changes.

module dce_apb #(
    parameter int COLUMNS  = 4,
    parameter int CHANNELS = 28
) (
    input  logic                      apb_pclk,
    input  logic                      apb_presetn,
    input  logic                      apb_psel,
    input  logic                      apb_penable,
    input  logic                      apb_pwrite,
    input  logic [11:0]               apb_paddr,
    input  logic [31:0]               apb_pwdata,
    output logic [31:0]               apb_prdata,
    output logic                      apb_pready,
    output logic                      apb_pslverr,
    output logic                      irq,

    // Request to the core
    output logic                      request_level,
    output logic                      request_wload,
    output logic [6:0]                cfg_strip_w,
    output logic [10:0]               cfg_strip_h,
    output logic [3:0]                cfg_out_batches,
    output logic [10:0]               cfg_out_h,
    output logic [7:0]                cfg_x0,
    output logic [7:0]                cfg_y0,
    output logic                      cfg_stride2,
    output logic [2:0]                cfg_blocks,
    output logic                      cfg_raw,
    output logic [CHANNELS-1:0][15:0] cfg_scale,
    output logic [CHANNELS-1:0][4:0]  cfg_shift,

    // Replies from the core, asynchronous
    input  logic                      acknowledge,
    input  logic                      core_ready,
    input  logic                      core_busy,
    input  logic                      status_toggle,
    input  logic [2:0]                status_word
);

    localparam logic [31:0] ID_VALUE = 32'h7DCE_0001 + (32'(COLUMNS) << 8);

    // Word addresses
    localparam logic [9:0] ADDRESS_ID         = 10'h000;
    localparam logic [9:0] ADDRESS_CTRL       = 10'h001;
    localparam logic [9:0] ADDRESS_STATUS     = 10'h002;
    localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h003;
    localparam logic [9:0] ADDRESS_STRIP      = 10'h004;
    localparam logic [9:0] ADDRESS_OUTPUT     = 10'h005;
    localparam logic [9:0] ADDRESS_GEOMETRY   = 10'h006;
    localparam logic [9:0] ADDRESS_MODE       = 10'h007;

    // Reset tree
    // One leaf stage is enough for this domain's few hundred flops at 5 ns. The active flag is a
    // second port register that is low while either stage is, so the request level drops one
    // cycle ahead of the job registers and the core never captures them as they reset.
    logic reset_port_n;
    logic reset_leaf_n;
    logic active;

    always_ff @(posedge apb_pclk) begin
        reset_port_n <= apb_presetn;
        reset_leaf_n <= reset_port_n;
        active <= apb_presetn & reset_port_n;
    end

    // Port registers
    logic        select_q;
    logic        enable_q;
    logic        write_q;
    logic [9:0]  address_q;
    logic [26:0] wdata_q;
    logic        ready_q;

    always_ff @(posedge apb_pclk) begin
        select_q <= apb_psel;
        enable_q <= apb_penable;
        write_q <= apb_pwrite;
        address_q <= apb_paddr[11:2];
        wdata_q <= apb_pwdata[26:0];
        ready_q <= apb_pready;
    end

    // Byte lanes and data bits that no register holds
    logic unused_port_bits;
    assign unused_port_bits = ^{apb_paddr[1:0], apb_pwdata[31:27]};

    // Access phase
    // The port registers hold the setup phase during the first access cycle. Later cycles of a
    // held access show pready low in the previous cycle, and that also covers an access that
    // waited through an APB reset.
    logic access;

    assign access = select_q & (!enable_q | !ready_q);

    // Synchronizers from the core
    logic ready_sync;
    logic busy_sync;
    logic acknowledge_sync;
    logic toggle_sync;

    dce_sync #(
        .RESET (1'b0),
        .WIDTH (4)
    ) u_core_sync (
        .clk      (apb_pclk),
        .rst_n    (reset_leaf_n),
        .data_in  ({core_ready, core_busy, acknowledge, status_toggle}),
        .data_out ({ready_sync, busy_sync, acknowledge_sync, toggle_sync})
    );

    // Status change detection
    // The toggle is seen one cycle later than the other two levels. A core reset clears the
    // ready level no later than it resets the toggle, so we always see the ready level fall
    // first and drop the change that the reset makes.
    logic ready_previous;
    logic toggle_delayed;
    logic toggle_seen;
    logic ready_fall;
    logic status_change;

    always_ff @(posedge apb_pclk) begin
        ready_previous <= ready_sync;
        toggle_delayed <= toggle_sync;
        toggle_seen <= toggle_delayed;
    end

    assign ready_fall = ready_previous & !ready_sync;
    assign status_change = ready_sync & (toggle_delayed != toggle_seen);

    logic [2:0] status_captured;
    logic       status_apply;

    always_ff @(posedge apb_pclk) begin
        if (status_change) begin
            status_captured <= status_word;
        end
    end

    always_ff @(posedge apb_pclk) begin
        if (!reset_leaf_n) begin
            status_apply <= 1'b0;
        end else begin
            status_apply <= status_change;
        end
    end

    // Request pending
    logic pending;

    // Status bits
    // The busy level from the core sets BUSY again after an APB reset, and BUSY then clears with
    // the final status word of the running operation. The level is read only while core-ready is
    // high, because the two can leave their synchronizers a cycle apart after a core reset.
    logic busy;
    logic busy_status;
    logic done;
    logic error;
    logic core_reset;

    // Request write decode
    logic ctrl_write;
    logic request_bits;
    logic refuse;
    logic accept;

    assign ctrl_write = access & write_q & (address_q == ADDRESS_CTRL);
    assign request_bits = wdata_q[0] | wdata_q[1];
    assign busy_status = busy | (busy_sync & ready_sync);
    assign refuse = (wdata_q[0] & wdata_q[1]) | busy_status | !ready_sync;
    assign accept = active & !pending & ctrl_write & request_bits & !refuse;

    // Ready and error
    logic ready_value;
    logic error_value;

    assign ready_value = pending ? (!ready_sync | (request_level & acknowledge_sync)) : !accept;
    assign error_value = pending ? !ready_sync : (ctrl_write & request_bits & refuse);

    assign apb_pready = active & ready_value;
    assign apb_pslverr = active & error_value;

    // Four-phase handshake
    // A new request level rises only once the acknowledge of the previous one has fallen.
    always_ff @(posedge apb_pclk) begin
        if (!active) begin
            pending <= 1'b0;
            request_level <= 1'b0;
        end else if (!pending) begin
            if (accept) begin
                pending <= 1'b1;
                request_level <= !acknowledge_sync;
            end
        end else if (!ready_sync || (request_level && acknowledge_sync)) begin
            pending <= 1'b0;
            request_level <= 1'b0;
        end else if (!acknowledge_sync) begin
            request_level <= 1'b1;
        end
    end

    // Plain writes
    logic write_done;

    assign write_done = access & write_q & apb_pready & !pending;

    // Status update
    // A captured word that arrives while a request is outstanding belongs to an earlier
    // operation and is dropped. A hardware set wins over a write-one-to-clear in the same cycle.
    logic status_write;

    assign status_write = write_done & (address_q == ADDRESS_STATUS);

    always_ff @(posedge apb_pclk) begin
        if (!reset_leaf_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            error <= 1'b0;
            core_reset <= 1'b0;
            request_wload <= 1'b0;
        end else begin
            if (accept) begin
                busy <= 1'b1;
                done <= 1'b0;
                error <= 1'b0;
                request_wload <= wdata_q[1];
            end else if (status_apply && !pending) begin
                busy <= status_captured[0];
                done <= status_captured[1];
                error <= status_captured[2];
            end else if (status_write) begin
                done <= done & !wdata_q[1];
                error <= error & !wdata_q[2];
            end

            if (busy_sync && ready_sync) begin
                busy <= 1'b1;
            end

            if (ready_fall) begin
                busy <= 1'b0;
                core_reset <= 1'b1;
            end else if (status_write && wdata_q[3]) begin
                core_reset <= 1'b0;
            end
        end
    end

    // Job registers
    logic [2:0] irq_enable;

    always_ff @(posedge apb_pclk) begin
        if (!reset_leaf_n) begin
            irq_enable <= 3'b100;
            cfg_strip_w <= '0;
            cfg_strip_h <= '0;
            cfg_out_batches <= '0;
            cfg_out_h <= '0;
            cfg_x0 <= '0;
            cfg_y0 <= '0;
            cfg_stride2 <= 1'b0;
            cfg_blocks <= '0;
            cfg_raw <= 1'b0;
        end else if (write_done) begin
            case (address_q)
                ADDRESS_IRQ_ENABLE: begin
                    irq_enable <= wdata_q[2:0];
                end
                ADDRESS_STRIP: begin
                    cfg_strip_w <= wdata_q[6:0];
                    cfg_strip_h <= wdata_q[26:16];
                end
                ADDRESS_OUTPUT: begin
                    cfg_out_batches <= wdata_q[3:0];
                    cfg_out_h <= wdata_q[26:16];
                end
                ADDRESS_GEOMETRY: begin
                    cfg_x0 <= wdata_q[7:0];
                    cfg_y0 <= wdata_q[15:8];
                    cfg_stride2 <= wdata_q[16];
                end
                ADDRESS_MODE: begin
                    cfg_blocks <= wdata_q[2:0];
                    cfg_raw <= wdata_q[8];
                end
                default: begin
                end
            endcase
        end
    end

    // Quantization table
    logic       quant_select;
    logic [4:0] quant_index;

    assign quant_select = (address_q[9:5] == 5'b00001) & (address_q[4:0] < 5'(CHANNELS));
    assign quant_index = address_q[4:0];

    always_ff @(posedge apb_pclk) begin
        for (int n = 0; n < CHANNELS; n++) begin
            if (!reset_leaf_n) begin
                cfg_scale[n] <= '0;
                cfg_shift[n] <= '0;
            end else if (write_done && quant_select && quant_index == 5'(n)) begin
                cfg_scale[n] <= wdata_q[15:0];
                cfg_shift[n] <= wdata_q[20:16];
            end
        end
    end

    // Read data
    logic [31:0] read_data;

    always_comb begin
        read_data = '0;
        case (address_q)
            ADDRESS_ID: begin
                read_data = ID_VALUE;
            end
            ADDRESS_STATUS: begin
                read_data[4:0] = {ready_sync, core_reset, error, done, busy_status};
            end
            ADDRESS_IRQ_ENABLE: begin
                read_data[2:0] = irq_enable;
            end
            ADDRESS_STRIP: begin
                read_data[6:0] = cfg_strip_w;
                read_data[26:16] = cfg_strip_h;
            end
            ADDRESS_OUTPUT: begin
                read_data[3:0] = cfg_out_batches;
                read_data[26:16] = cfg_out_h;
            end
            ADDRESS_GEOMETRY: begin
                read_data[16:0] = {cfg_stride2, cfg_y0, cfg_x0};
            end
            ADDRESS_MODE: begin
                read_data[2:0] = cfg_blocks;
                read_data[8] = cfg_raw;
            end
            default: begin
                if (quant_select) begin
                    read_data[20:0] = {cfg_shift[quant_index], cfg_scale[quant_index]};
                end
            end
        endcase
    end

    assign apb_prdata = (active & access & !write_q) ? read_data : '0;

    // Interrupt
    logic irq_q;

    always_ff @(posedge apb_pclk) begin
        if (!reset_leaf_n) begin
            irq_q <= 1'b0;
        end else begin
            irq_q <= |({core_reset, error, done} & irq_enable);
        end
    end

    assign irq = active & irq_q;

endmodule
