`timescale 1ns/1ps

// Offset-to-im2col latency with back-to-back beats whose two taps use disjoint banks
module latency_tb;

    localparam real ClockHalfNs = 0.421;
    localparam real ApbHalfNs = 2.5;
    localparam int StripRows = 8;
    localparam int Beats = 36;
    localparam int Taps = 2 * Beats;
    localparam int WatchdogCycles = 20000;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         fill_valid = 1'b0;
    logic         fill_ready;
    logic [127:0] fill_data = '0;
    logic         offs_valid = 1'b0;
    logic         offs_ready;
    logic [63:0]  offs_data = '0;
    logic         out_valid;
    logic         out_ready = 1'b1;
    logic [31:0]  out_data;
    logic         apb_pclk = 1'b0;
    logic         apb_presetn = 1'b0;
    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 1'b0;
    logic [11:0]  apb_paddr = '0;
    logic [31:0]  apb_pwdata = '0;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic         irq;
    logic [7:0]   scan_out;

    terek_dce dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .fill_valid  (fill_valid),
        .fill_ready  (fill_ready),
        .fill_data   (fill_data),
        .offs_valid  (offs_valid),
        .offs_ready  (offs_ready),
        .offs_data   (offs_data),
        .out_valid   (out_valid),
        .out_ready   (out_ready),
        .out_data    (out_data),
        .apb_pclk    (apb_pclk),
        .apb_presetn (apb_presetn),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .irq         (irq),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (8'h00),
        .scan_out    (scan_out)
    );

    always #(ClockHalfNs) clk = !clk;
    always #(ApbHalfNs) apb_pclk = !apb_pclk;

    // Failure exit
    task automatic fail(input string message);
        $display("LATENCY FAIL %s", message);
        $finish;
    endtask

    // APB access
    // Signals change and replies are sampled at falling edges of apb_pclk, clear of the rising
    // edges at which the register file samples.
    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
        int waits;
        @(negedge apb_pclk);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = data;
        @(negedge apb_pclk);
        apb_penable = 1'b1;
        waits = 0;
        while (!apb_pready) begin
            @(negedge apb_pclk);
            waits++;
            if (waits > 2000) begin
                fail($sformatf("APB access to 0x%03h never completed", address));
            end
        end
        if (apb_pslverr) begin
            fail($sformatf("APB access to 0x%03h ended with pslverr", address));
        end
        read_data = apb_prdata;
        @(negedge apb_pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        apb_access(1'b1, address, data, unused);
    endtask

    task automatic wait_status(input int bit_index);
        logic [31:0] status;
        int polls;
        polls = 0;
        do begin
            apb_access(1'b0, 12'h008, 32'h0, status);
            polls++;
            if (polls > 500) begin
                fail($sformatf("STATUS bit %0d never set", bit_index));
            end
        end while (!status[bit_index]);
    endtask

    // Streams
    logic [127:0] fill_beats [$];
    logic [63:0]  offset_beats [$];

    always @(posedge clk) begin
        if (fill_valid && fill_ready) begin
            void'(fill_beats.pop_front());
        end
        if (!fill_valid || fill_ready) begin
            if (fill_beats.size() > 0) begin
                fill_valid <= 1'b1;
                fill_data <= fill_beats[0];
            end else begin
                fill_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (offs_valid && offs_ready) begin
            void'(offset_beats.pop_front());
        end
        if (!offs_valid || offs_ready) begin
            if (offset_beats.size() > 0) begin
                offs_valid <= 1'b1;
                offs_data <= offset_beats[0];
            end else begin
                offs_valid <= 1'b0;
            end
        end
    end

    // Latency
    // Both events are sampled at the clock edge that completes them, so the figure is the number
    // of cycles from the offset handshake to the im2col write.
    longint cycle = 0;
    longint accept_cycle [$];
    int     written = 0;
    int     worst = 0;
    int     worst_first = 0;
    int     worst_second = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (offs_valid && offs_ready) begin
            accept_cycle.push_back(cycle);
            accept_cycle.push_back(cycle);
        end
        if (dut.u_rob.im2col_wr_valid && dut.u_rob.im2col_wr_ready) begin
            int latency;
            if (accept_cycle.size() == 0) begin
                fail("im2col write without an accepted tap");
            end
            latency = int'(cycle - accept_cycle.pop_front());
            if (latency > worst) begin
                worst = latency;
            end
            if (written % 2 == 0 && latency > worst_first) begin
                worst_first = latency;
            end
            if (written % 2 == 1 && latency > worst_second) begin
                worst_second = latency;
            end
            written++;
        end
    end

    // Streams of the weight load and the job
    // The weight load takes one block (18 beats) ahead of the job's fill. The job has STRIP_W 64,
    // STRIP_H 8, one batch of one output row, X0 0, Y0 0 and stride 1. The batch start rule needs
    // all eight rows, so the fill is complete before the first beat is taken, and no fill beat
    // competes for a bank. Tap 0 samples at x0 = 0 mod 4 and tap 1 at x0 = 2 mod 4, with every
    // neighbor inside the strip.
    task automatic build_streams();
        for (int i = 0; i < 18; i++) begin
            fill_beats.push_back({$urandom, $urandom, $urandom, $urandom});
        end
        for (int y = 0; y < StripRows; y++) begin
            for (int j = 0; j < 32; j++) begin
                fill_beats.push_back({$urandom, $urandom, $urandom, $urandom});
            end
        end
        for (int k = 0; k < 9; k++) begin
            for (int pair = 0; pair < 4; pair++) begin
                logic [63:0] beat;
                for (int t = 0; t < 2; t++) begin
                    int base_x;
                    int target_x;
                    int target_y;
                    logic [11:0] offset_x;
                    logic [11:0] offset_y;
                    base_x = 2 * pair + t + k % 3;
                    target_x = 8 + 8 * ((pair + k) % 6) + 2 * t;
                    target_y = 1 + (pair + t) % 5;
                    offset_x = 12'(16 * (target_x - base_x) + 5 + t);
                    offset_y = 12'(16 * (target_y - k / 3) + 9);
                    beat[32*t +: 32] = {8'd200, offset_y, offset_x};
                end
                offset_beats.push_back(beat);
            end
        end
    endtask

    initial begin
        build_streams();

        // Reset
        repeat (20) @(posedge clk);
        rst_n <= 1'b1;
        apb_presetn <= 1'b1;
        wait_status(4);

        // Weights for one block
        apb_write(12'h01C, 32'h0000_0001);
        apb_write(12'h004, 32'h0000_0002);
        wait_status(1);
        apb_write(12'h008, 32'h0000_0006);

        // Job
        apb_write(12'h010, {5'd0, 11'(StripRows), 9'd0, 7'd64});
        apb_write(12'h014, {5'd0, 11'd1, 12'd0, 4'd1});
        apb_write(12'h018, 32'h0000_0000);
        apb_write(12'h01C, 32'h0000_0001);
        for (int n = 0; n < 4; n++) begin
            apb_write(12'h080 + 12'(4 * n), 32'h0000_0001);
        end
        apb_write(12'h004, 32'h0000_0001);
    end

    // Finish
    initial begin
        while (written < Taps && cycle < WatchdogCycles) begin
            @(posedge clk);
        end
        if (written == 0) begin
            fail("no im2col write seen");
        end else if (written < Taps) begin
            fail($sformatf("only %0d of %0d taps written", written, Taps));
        end else begin
            $display("LATENCY taps %0d of %0d worst %0d first %0d second %0d", written, Taps, worst, worst_first, worst_second);
            $finish;
        end
    end

endmodule
