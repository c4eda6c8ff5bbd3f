// Scan shift through every chain of a terek_dce netlist

`timescale 1ns/1ps

module scan_shift_bench;

    localparam int CHAINS = 8;
    localparam int EXTRA = 256;
    localparam int MAXIMUM_LENGTH = 4096;
    localparam int SHOWN = 5;

    // Shift mode clocks: clk and apb_pclk in phase at 10 ns
    logic clock = 1'b0;

    always #5 clock = ~clock;

    logic [7:0] scan_in = '0;
    wire  [7:0] scan_out;

    wire         fill_ready;
    wire         offs_ready;
    wire         out_valid;
    wire  [31:0] out_data;
    wire  [31:0] apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire         irq;

    terek_dce dut (
        .clk         (clock),
        .rst_n       (1'b0),
        .fill_valid  (1'b0),
        .fill_ready  (fill_ready),
        .fill_data   (128'd0),
        .offs_valid  (1'b0),
        .offs_ready  (offs_ready),
        .offs_data   (64'd0),
        .out_valid   (out_valid),
        .out_ready   (1'b0),
        .out_data    (out_data),
        .apb_pclk    (clock),
        .apb_presetn (1'b0),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   (12'd0),
        .apb_pwdata  (32'd0),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .irq         (irq),
        .scan_en     (1'b1),
        .test_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Chain lengths and output polarity, from the netlist trace
    int length [CHAINS];
    bit invert [CHAINS];
    int longest;
    bit ok;

    initial begin
        ok = 1'b1;
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int value;
            value = 0;
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
                $display("scan_shift: no length for chain %0d", chain);
                ok = 1'b0;
            end
            length[chain] = value;
            value = 0;
            if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
                $display("scan_shift: no polarity for chain %0d", chain);
                ok = 1'b0;
            end
            invert[chain] = value[0];
            if (length[chain] < 1 || length[chain] > MAXIMUM_LENGTH) begin
                $display("scan_shift: chain %0d length %0d is out of range", chain, length[chain]);
                ok = 1'b0;
            end
            if (length[chain] > longest) begin
                longest = length[chain];
            end
        end
        if (!ok) begin
            $display("SCAN SHIFT FAIL");
            $finish;
        end
    end

    // Patterns
    // Each chain gets its own pseudo-random stream, so a chain one flop longer or shorter than
    // its trace, or two chains crossed, mismatches in about half of the checked cycles.
    bit pattern [CHAINS][MAXIMUM_LENGTH + EXTRA + 1];

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            logic [31:0] state;
            state = 32'h1234_5678 + 32'h9e37_79b9 * (chain + 1);
            for (int index = 0; index <= MAXIMUM_LENGTH + EXTRA; index++) begin
                state ^= state << 13;
                state ^= state >> 17;
                state ^= state << 5;
                pattern[chain][index] = state[0];
            end
        end
    end

    // Shift
    // Inputs change and outputs are read in the low phase. After `edges` rising edges a chain of
    // length L shows the bit that went in before edge edges - L, inverted once for each inversion.
    int checked [CHAINS];
    int mismatches [CHAINS];
    int unknowns [CHAINS];

    initial begin
        int total;
        int failed;
        #1;
        total = longest + EXTRA;
        for (int chain = 0; chain < CHAINS; chain++) begin
            scan_in[chain] = pattern[chain][0];
            checked[chain] = 0;
            mismatches[chain] = 0;
            unknowns[chain] = 0;
        end
        for (int edges = 1; edges <= total; edges++) begin
            @(negedge clock);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (edges >= length[chain]) begin
                    logic expected;
                    expected = pattern[chain][edges - length[chain]] ^ invert[chain];
                    checked[chain]++;
                    if ($isunknown(scan_out[chain])) begin
                        unknowns[chain]++;
                        if (unknowns[chain] <= SHOWN) begin
                            $display("scan_shift: chain %0d after %0d edges: scan_out is %b", chain, edges, scan_out[chain]);
                        end
                    end else if (scan_out[chain] !== expected) begin
                        mismatches[chain]++;
                        if (mismatches[chain] <= SHOWN) begin
                            $display("scan_shift: chain %0d after %0d edges: scan_out %b, expected %b", chain, edges,
                                scan_out[chain], expected);
                        end
                    end
                end
                scan_in[chain] = pattern[chain][edges];
            end
        end

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan_shift: chain %0d length %0d %0s: %0d bits checked, %0d mismatches, %0d unknown", chain,
                length[chain], invert[chain] ? "inverting" : "non-inverting", checked[chain], mismatches[chain],
                unknowns[chain]);
            if (checked[chain] <= EXTRA || mismatches[chain] > 0 || unknowns[chain] > 0) begin
                failed++;
            end
        end
        $display("SCAN SHIFT %s", failed == 0 ? "PASS" : "FAIL");
        $finish;
    end

endmodule
