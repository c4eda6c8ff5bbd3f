// Four-state check of the control outputs of terek_dce after reset, for the RTL or a netlist

`timescale 1ns/1ps

module four_state_bench;

    localparam int CONTROLS = 6;
    localparam int SHOWN = 10;

    // Addresses
    localparam logic [11:0] ADDRESS_ID         = 12'h000;
    localparam logic [11:0] ADDRESS_CTRL       = 12'h004;
    localparam logic [11:0] ADDRESS_STATUS     = 12'h008;
    localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h00C;

    // Settings, from plusargs
    real clk_period_ns;
    real pclk_period_ns;
    int  core_reset_cycles;
    int  apb_reset_cycles;
    int  idle_cycles;
    int  final_cycles;
    int  seed;

    // Inputs settle this long after the clock edge, and outputs are sampled this long before one.
    real core_input_delay_ns;
    real apb_input_delay_ns;
    real sample_lead_ns;

    initial begin
        clk_period_ns = 0.842;
        pclk_period_ns = 5.0;
        core_reset_cycles = 24;
        apb_reset_cycles = 6;
        idle_cycles = 400;
        final_cycles = 200;
        seed = 1;
        void'($value$plusargs("clk_period_ns=%f", clk_period_ns));
        void'($value$plusargs("pclk_period_ns=%f", pclk_period_ns));
        void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
        void'($value$plusargs("apb_reset_cycles=%d", apb_reset_cycles));
        void'($value$plusargs("idle_cycles=%d", idle_cycles));
        void'($value$plusargs("final_cycles=%d", final_cycles));
        void'($value$plusargs("seed=%d", seed));
        core_input_delay_ns = 0.1;
        apb_input_delay_ns = 1.0;
        sample_lead_ns = 0.001;
    end

    // Design under test
    logic         clk;
    logic         rst_n;
    logic         fill_valid;
    logic [127:0] fill_data;
    logic         offs_valid;
    logic [63:0]  offs_data;
    logic         out_ready;
    logic         apb_pclk;
    logic         apb_presetn;
    logic         apb_psel;
    logic         apb_penable;
    logic         apb_pwrite;
    logic [11:0]  apb_paddr;
    logic [31:0]  apb_pwdata;
    logic         scan_en;
    logic         test_mode;
    logic [7:0]   scan_in;

    wire          fill_ready;
    wire          offs_ready;
    wire          out_valid;
    wire  [31:0]  out_data;
    wire  [31:0]  apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;
    wire          irq;
    wire  [7:0]   scan_out;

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
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Control outputs, with the domain whose reset release starts their check
    localparam int DOMAIN_CORE = 0;
    localparam int DOMAIN_APB = 1;

    string control_name [CONTROLS];
    int    control_domain [CONTROLS];
    int    unknown_count [CONTROLS];
    real   last_unknown_ns [CONTROLS];
    int    shown_count;

    wire [CONTROLS-1:0] control_value;

    assign control_value = {irq, apb_pslverr, apb_pready, out_valid, offs_ready, fill_ready};

    initial begin
        control_name[0] = "fill_ready";
        control_name[1] = "offs_ready";
        control_name[2] = "out_valid";
        control_name[3] = "apb_pready";
        control_name[4] = "apb_pslverr";
        control_name[5] = "irq";
        control_domain[0] = DOMAIN_CORE;
        control_domain[1] = DOMAIN_CORE;
        control_domain[2] = DOMAIN_CORE;
        control_domain[3] = DOMAIN_APB;
        control_domain[4] = DOMAIN_APB;
        control_domain[5] = DOMAIN_APB;
        for (int index = 0; index < CONTROLS; index++) begin
            unknown_count[index] = 0;
            last_unknown_ns[index] = -1.0;
        end
        shown_count = 0;
    end

    // Progress
    bit    core_released;
    bit    apb_released;
    real   core_release_ns;
    real   apb_release_ns;
    string phase;
    int    clk_edges;
    int    pclk_edges;

    initial begin
        core_released = 1'b0;
        apb_released = 1'b0;
        phase = "both resets";
        clk_edges = 0;
        pclk_edges = 0;
    end

    // Data outputs, counted but not judged
    // scan_out carries the state of each chain's last flop, which in functional use is often a data
    // register without reset, so it is counted with the data outputs.
    logic [31:0] out_data_unknown_bits;
    logic [31:0] prdata_unknown_bits;
    logic [7:0]  scan_out_unknown_bits;
    int          out_data_unknown_samples;
    int          prdata_unknown_samples;
    int          scan_out_unknown_samples;
    int          data_samples;

    initial begin
        out_data_unknown_bits = '0;
        prdata_unknown_bits = '0;
        scan_out_unknown_bits = '0;
        out_data_unknown_samples = 0;
        prdata_unknown_samples = 0;
        scan_out_unknown_samples = 0;
        data_samples = 0;
    end

    // Port values seen just before the last apb_pclk rising edge
    logic        sampled_pready;
    logic        sampled_pslverr;
    logic [31:0] sampled_prdata;

    // Sample before every clock edge
    // A control output is judged once the reset of its domain has been released. The read data
    // of an access is judged in the cycle that completes it, in the APB task below.
    task automatic sample(input string edge_name);
        bit judged;
        for (int index = 0; index < CONTROLS; index++) begin
            if ($isunknown(control_value[index])) begin
                last_unknown_ns[index] = $realtime;
                case (control_domain[index])
                    DOMAIN_CORE: judged = core_released;
                    DOMAIN_APB: judged = apb_released;
                    default: judged = core_released && apb_released;
                endcase
                if (judged) begin
                    unknown_count[index]++;
                    if (shown_count < SHOWN) begin
                        $display("four_state: unknown %s = %b at %0.3f ns, before %s, phase %s",
                                 control_name[index], control_value[index], $realtime, edge_name, phase);
                        shown_count++;
                    end
                end
            end
        end

        if (core_released && apb_released) begin
            data_samples++;
            if ($isunknown(out_data)) begin
                out_data_unknown_samples++;
                for (int bit_index = 0; bit_index < 32; bit_index++) begin
                    if ($isunknown(out_data[bit_index])) begin
                        out_data_unknown_bits[bit_index] = 1'b1;
                    end
                end
            end
            if ($isunknown(scan_out)) begin
                scan_out_unknown_samples++;
                for (int bit_index = 0; bit_index < 8; bit_index++) begin
                    if ($isunknown(scan_out[bit_index])) begin
                        scan_out_unknown_bits[bit_index] = 1'b1;
                    end
                end
            end
            if ($isunknown(apb_prdata)) begin
                prdata_unknown_samples++;
                for (int bit_index = 0; bit_index < 32; bit_index++) begin
                    if ($isunknown(apb_prdata[bit_index])) begin
                        prdata_unknown_bits[bit_index] = 1'b1;
                    end
                end
            end
        end
    endtask

    // Clocks
    initial begin
        clk = 1'b0;
        #(sample_lead_ns);
        forever begin
            #(clk_period_ns / 2.0 - sample_lead_ns);
            sample(clk ? "clk falling edge" : "clk rising edge");
            #(sample_lead_ns);
            clk = !clk;
            clk_edges++;
        end
    end

    initial begin
        apb_pclk = 1'b0;
        #(sample_lead_ns);
        forever begin
            #(pclk_period_ns / 2.0 - sample_lead_ns);
            sample(apb_pclk ? "apb_pclk falling edge" : "apb_pclk rising edge");
            if (!apb_pclk) begin
                sampled_pready = apb_pready;
                sampled_pslverr = apb_pslverr;
                sampled_prdata = apb_prdata;
            end
            #(sample_lead_ns);
            apb_pclk = !apb_pclk;
            pclk_edges++;
        end
    end

    // Test inputs stay low throughout. Every other input is unknown while its domain is in reset.
    initial begin
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 'x;
        rst_n = 1'b0;
        fill_valid = 1'bx;
        fill_data = 'x;
        offs_valid = 1'bx;
        offs_data = 'x;
        out_ready = 1'bx;
        apb_presetn = 1'b0;
        apb_psel = 1'bx;
        apb_penable = 1'bx;
        apb_pwrite = 1'bx;
        apb_paddr = 'x;
        apb_pwdata = 'x;
    end

    // Core domain: reset, then idle streams with changing data
    initial begin
        repeat (core_reset_cycles) @(posedge clk);
        #(core_input_delay_ns);
        rst_n = 1'b1;
        core_released = 1'b1;
        core_release_ns = $realtime;
        if (!apb_released) begin
            phase = "APB reset";
        end
        forever begin
            fill_valid = 1'b0;
            offs_valid = 1'b0;
            out_ready = 1'b1;
            fill_data = {$random(seed), $random(seed), $random(seed), $random(seed)};
            offs_data = {$random(seed), $random(seed)};
            if (apb_released) begin
                scan_in = 8'($random(seed));
            end
            @(posedge clk);
            #(core_input_delay_ns);
        end
    end

    // APB domain: reset, then idle with changing address and data until the accesses
    bit apb_busy;

    initial begin
        apb_busy = 1'b0;
        repeat (apb_reset_cycles) @(posedge apb_pclk);
        #(apb_input_delay_ns);
        apb_presetn = 1'b1;
        apb_released = 1'b1;
        apb_release_ns = $realtime;
        if (!core_released) begin
            phase = "core reset";
        end
        forever begin
            if (!apb_busy) begin
                apb_psel = 1'b0;
                apb_penable = 1'b0;
                apb_pwrite = 1'($random(seed));
                apb_paddr = 12'($random(seed));
                apb_pwdata = $random(seed);
            end
            @(posedge apb_pclk);
            #(apb_input_delay_ns);
        end
    end

    // APB access
    // The completing cycle is found from the values sampled before the edge, so that the bench
    // never races the design on the edge itself.
    int access_errors;

    initial begin
        access_errors = 0;
    end

    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_value);
        int waited;
        bit completed;

        apb_busy = 1'b1;
        @(posedge apb_pclk);
        #(apb_input_delay_ns);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = write ? data : 32'($random(seed));
        @(posedge apb_pclk);
        #(apb_input_delay_ns);
        apb_penable = 1'b1;
        completed = 1'b0;
        for (waited = 0; waited < 16 && !completed; waited++) begin
            @(posedge apb_pclk);
            completed = (sampled_pready === 1'b1);
        end
        read_value = sampled_prdata;
        #(apb_input_delay_ns);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_busy = 1'b0;

        if (!completed) begin
            $display("four_state: access to 0x%03h did not complete in 16 cycles (pready %b)", address, sampled_pready);
            access_errors++;
        end else if (write) begin
            $display("four_state: apb write 0x%03h data 0x%08h pslverr %b", address, data, sampled_pslverr);
        end else begin
            $display("four_state: apb read 0x%03h data 0x%08h pslverr %b", address, read_value, sampled_pslverr);
            if ($isunknown(read_value)) begin
                $display("four_state: unknown read data of 0x%03h in the cycle that completes it", address);
                access_errors++;
            end
        end
    endtask

    // Sequence
    logic [31:0] access_data;
    int          control_unknown_total;

    initial begin
        wait (core_released && apb_released);
        $display("four_state: rst_n released at %0.3f ns after %0d clk cycles, apb_presetn at %0.3f ns after %0d apb_pclk cycles",
                 core_release_ns, core_reset_cycles, apb_release_ns, apb_reset_cycles);
        phase = "idle";
        repeat (idle_cycles) @(posedge clk);

        phase = "APB accesses";
        apb_access(1'b0, ADDRESS_STATUS, '0, access_data);
        apb_access(1'b1, ADDRESS_IRQ_ENABLE, 32'h0000_0007, access_data);
        apb_access(1'b1, ADDRESS_CTRL, 32'h0000_0000, access_data);
        apb_access(1'b0, ADDRESS_STATUS, '0, access_data);
        apb_access(1'b0, ADDRESS_ID, '0, access_data);

        // The ID read shows that the accesses reached the register file.
        if ((access_data & 32'hFFFF_00FF) !== 32'h7DCE_0001) begin
            $display("four_state: ID reads 0x%08h, not 0x7DCE..01", access_data);
            access_errors++;
        end

        phase = "after APB accesses";
        repeat (final_cycles) @(posedge clk);
        report();
        $finish;
    end

    // Results
    task automatic report();
        control_unknown_total = 0;
        for (int index = 0; index < CONTROLS; index++) begin
            control_unknown_total += unknown_count[index];
            if (last_unknown_ns[index] < 0.0) begin
                $display("four_state: output %s unknown_samples %0d last_unknown_ns never", control_name[index],
                         unknown_count[index]);
            end else begin
                $display("four_state: output %s unknown_samples %0d last_unknown_ns %0.3f", control_name[index],
                         unknown_count[index], last_unknown_ns[index]);
            end
        end
        $display("four_state: data out_data unknown_bits %0d of 32 unknown_samples %0d of %0d",
                 $countones(out_data_unknown_bits), out_data_unknown_samples, data_samples);
        $display("four_state: data apb_prdata unknown_bits %0d of 32 unknown_samples %0d of %0d",
                 $countones(prdata_unknown_bits), prdata_unknown_samples, data_samples);
        $display("four_state: data scan_out unknown_bits %0d of 8 unknown_samples %0d of %0d",
                 $countones(scan_out_unknown_bits), scan_out_unknown_samples, data_samples);
        $display("four_state: edges clk %0d apb_pclk %0d", clk_edges, pclk_edges);
        if (control_unknown_total == 0 && access_errors == 0) begin
            $display("FOUR STATE PASS");
        end else begin
            $display("FOUR STATE FAIL: %0d unknown samples on control outputs, %0d access errors",
                     control_unknown_total, access_errors);
        end
    endtask

    // Time limit
    initial begin
        #100000;
        $display("FOUR STATE FAIL: bench time limit reached in phase %s", phase);
        $finish;
    end

endmodule
