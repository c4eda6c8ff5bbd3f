`timescale 1ns/1ps

// Self-checking top-level testbench of terek_dce
module terek_dce_tb;

  // register map
  localparam logic [11:0] AddressId = 12'h000;
  localparam logic [11:0] AddressControl = 12'h004;
  localparam logic [11:0] AddressStatus = 12'h008;
  localparam logic [11:0] AddressIrqEnable = 12'h00C;
  localparam logic [11:0] AddressStrip = 12'h010;
  localparam logic [11:0] AddressOutput = 12'h014;
  localparam logic [11:0] AddressGeometry = 12'h018;
  localparam logic [11:0] AddressMode = 12'h01C;
  localparam logic [11:0] AddressQuant = 12'h080;
  localparam int QuantRegisters = 28;

  localparam logic [31:0] Start = 32'h1;
  localparam logic [31:0] WeightLoad = 32'h2;

  localparam logic [31:0] Busy = 32'h01;
  localparam logic [31:0] Done = 32'h02;
  localparam logic [31:0] Error = 32'h04;
  localparam logic [31:0] CoreReset = 32'h08;
  localparam logic [31:0] CoreReady = 32'h10;

  localparam int PaceFull = 0;
  localparam int PaceInterval = 1;
  localparam int PaceRandom = 2;
  localparam int ReadyAlways = 0;
  localparam int ReadyRandom = 1;
  localparam int ReadyStalls = 2;

  // edges after rst_n is sampled high until the logic behind the ports has left reset
  localparam int ReleaseEdges = 3;

  localparam int MaxRegisterWrites = 64;
  localparam int MaxWeightBeats = 256;
  localparam int MaxFillBeats = 16384;
  localparam int MaxOffsetBeats = 16384;
  localparam int MaxOutputBeats = 16384;

  // ports
  logic         clk;
  logic         rst_n;
  logic         fill_valid;
  logic         fill_ready;
  logic [127:0] fill_data;
  logic         offs_valid;
  logic         offs_ready;
  logic [63:0]  offs_data;
  logic         out_valid;
  logic         out_ready;
  logic [31:0]  out_data;
  logic         apb_pclk;
  logic         apb_presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  // bench state
  longint clock_cycle;
  int     clock_half_ps;
  logic   quiet_expected;
  logic [2:0] irq_enable_shadow;
  bit     apb_waits_allowed;
  string  test_name;
  int     watchdog_cycles;
  int     columns;

  // core clock
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.842;
    end
    clock_half_ps = $rtoi(period_ns * 500.0 + 0.5);
    clk = 1'b0;
    clock_cycle = 0;
    forever begin
      #(clock_half_ps * 1ps);
      clock_cycle = clock_cycle + 1;
      clk = 1'b1;
      #(clock_half_ps * 1ps);
      clk = 1'b0;
    end
  end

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

  tb_apb_master u_apb (
    .clock_cycle (clock_cycle),
    .apb_pclk    (apb_pclk),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  tb_stream_source #(.WIDTH(128)) u_fill (
    .clk   (clk),
    .valid (fill_valid),
    .data  (fill_data),
    .ready (fill_ready)
  );

  tb_stream_source #(.WIDTH(64)) u_offs (
    .clk   (clk),
    .valid (offs_valid),
    .data  (offs_data),
    .ready (offs_ready)
  );

  tb_stream_sink u_out (
    .clk         (clk),
    .clock_cycle (clock_cycle),
    .valid       (out_valid),
    .data        (out_data),
    .ready       (out_ready)
  );

  tb_port_checker u_checker (
    .clk            (clk),
    .rst_n          (rst_n),
    .clock_cycle    (clock_cycle),
    .quiet_expected (quiet_expected),
    .fill_ready     (fill_ready),
    .offs_valid     (offs_valid),
    .offs_ready     (offs_ready),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .scan_out       (scan_out),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq)
  );

  // case data
  logic [31:0]  case_counts[0:4];
  logic [43:0]  case_registers[0:MaxRegisterWrites-1];
  logic [127:0] case_weights[0:MaxWeightBeats-1];
  logic [127:0] case_fill[0:MaxFillBeats-1];
  logic [63:0]  case_offsets[0:MaxOffsetBeats-1];
  logic [31:0]  case_outputs[0:MaxOutputBeats-1];
  string        case_name;
  int           register_writes;
  int           weight_beats;
  int           fill_beats;
  int           offset_beats;
  int           output_beats;
  int           case_out_batches;
  int           case_out_h;
  logic [31:0]  case_strip;
  logic [31:0]  case_output;
  logic [31:0]  case_mode;

  // offset port monitor
  int     offsets_accepted;
  int     measure_first_beat;
  int     measure_last_beat;
  longint measure_start_cycle;
  longint measure_end_cycle;
  real    measure_start_ns;
  real    measure_end_ns;

  int     offsets_held;
  int     longest_offset_hold;

  always @(posedge clk) begin
    if (offs_valid && !offs_ready) begin
      offsets_held = offsets_held + 1;
      if (offsets_held > longest_offset_hold) begin
        longest_offset_hold = offsets_held;
      end
    end else begin
      offsets_held = 0;
    end
    if (offs_valid && offs_ready) begin
      offsets_accepted = offsets_accepted + 1;
      if (offsets_accepted == measure_first_beat) begin
        measure_start_cycle = clock_cycle;
        measure_start_ns = $realtime;
      end
      if (offsets_accepted == measure_last_beat) begin
        measure_end_cycle = clock_cycle;
        measure_end_ns = $realtime;
      end
    end
  end

  // first rise of irq
  longint irq_rise_cycle;

  always @(posedge apb_pclk) begin
    if (irq === 1'b1 && irq_rise_cycle < 0) begin
      irq_rise_cycle = u_apb.cycle;
    end
  end

  // rises of irq
  int   irq_rises;
  logic irq_before;

  always @(posedge apb_pclk) begin
    if (irq === 1'b1 && irq_before !== 1'b1) begin
      irq_rises = irq_rises + 1;
    end
    irq_before = irq;
  end

  // fill row against the last taps of each output row
  // While row_probe is set, the last offset beat of output row v must be accepted while the
  // fill stream offers the first beat of strip row T(v) + 32, the row that overwrites T(v). A
  // miss is reported once the job has ended, so that a wrong output beat is reported first.
  bit    row_probe;
  int    row_probe_top;
  int    row_probe_stride;
  int    row_probe_height;
  int    row_probe_beats;
  int    row_probe_fill;
  int    row_probe_offsets;
  int    row_probe_rows;
  string row_probe_miss;

  always @(posedge clk) begin
    int row;
    int overwriting;
    if (row_probe) begin
      if (offs_valid && offs_ready) begin
        row_probe_offsets = row_probe_offsets + 1;
        if (row_probe_offsets % row_probe_beats == 0) begin
          row = row_probe_offsets / row_probe_beats - 1;
          overwriting = row_probe_top + row_probe_stride * row + 32;
          if (overwriting < row_probe_height) begin
            if ((fill_valid !== 1'b1 || row_probe_fill != 32 * overwriting) && row_probe_miss == "") begin
              row_probe_miss = $sformatf("last tap of output row %0d accepted with %0d fill beats taken and fill_valid %b, expected the first beat of row %0d offered",
                                         row, row_probe_fill, fill_valid, overwriting);
            end
            row_probe_rows = row_probe_rows + 1;
          end
        end
      end
      if (fill_valid && fill_ready) begin
        row_probe_fill = row_probe_fill + 1;
      end
    end
  end

  // Call after the weight load, since weight beats use the fill port too.
  task automatic row_probe_arm(input int top, input int stride, input int height);
    row_probe_top = top;
    row_probe_stride = stride;
    row_probe_height = height;
    row_probe_beats = 36 * case_out_batches;
    row_probe_fill = 0;
    row_probe_offsets = 0;
    row_probe_rows = 0;
    row_probe_miss = "";
    @(negedge clk);
    row_probe = 1'b1;
  endtask

  task automatic row_probe_check();
    int expected_rows;
    row_probe = 1'b0;
    if (row_probe_miss != "") begin
      fail($sformatf("case %s: %s", case_name, row_probe_miss));
    end
    expected_rows = 0;
    for (int row = 0; row < case_out_h; row++) begin
      if (row_probe_top + row_probe_stride * row + 32 < row_probe_height) begin
        expected_rows = expected_rows + 1;
      end
    end
    $display("%s: the overwriting fill row was offered at the last tap of %0d output rows", case_name,
             row_probe_rows);
    if (expected_rows == 0 || row_probe_rows != expected_rows) begin
      fail($sformatf("case %s: overwriting fill row seen at %0d output rows, expected %0d", case_name,
                     row_probe_rows, expected_rows));
    end
  endtask

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (test %s, clk cycle %0d, APB cycle %0d, %0t)", message, test_name, clock_cycle,
             u_apb.cycle, $realtime);
    $finish;
    // $finish takes effect when this process yields
    wait (1'b0);
  endtask

  // registers
  function automatic logic [31:0] register_mask(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word == AddressIrqEnable) begin
      return 32'h0000_0007;
    end else if (word == AddressStrip) begin
      return 32'h07FF_007F;
    end else if (word == AddressOutput) begin
      return 32'h07FF_000F;
    end else if (word == AddressGeometry) begin
      return 32'h0001_FFFF;
    end else if (word == AddressMode) begin
      return 32'h0000_0107;
    end else if (word >= AddressQuant && word < AddressQuant + 4 * QuantRegisters) begin
      return 32'h001F_FFFF;
    end
    return 32'h0;
  endfunction

  function automatic int register_default(input logic [11:0] address);
    return ({address[11:2], 2'b00} == AddressIrqEnable) ? 32'h4 : 32'h0;
  endfunction

  task automatic register_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic error;
    u_apb.access(1'b1, address, value, 0, unused, error);
    if ({address[11:2], 2'b00} == AddressIrqEnable) begin
      irq_enable_shadow = value[2:0];
    end
    if (error !== 1'b0) begin
      fail($sformatf("write of %08h to 0x%03h completed with apb_pslverr %b", value, address, error));
    end
    if (u_apb.wait_states != 0 && !apb_waits_allowed) begin
      fail($sformatf("write to 0x%03h took %0d wait states", address, u_apb.wait_states));
    end
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] value);
    logic error;
    u_apb.access(1'b0, address, 32'h0, 0, value, error);
    if (error !== 1'b0) begin
      fail($sformatf("read of 0x%03h completed with apb_pslverr %b", address, error));
    end
    if (u_apb.wait_states != 0 && !apb_waits_allowed) begin
      fail($sformatf("read of 0x%03h took %0d wait states", address, u_apb.wait_states));
    end
  endtask

  task automatic register_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: 0x%03h reads %08h, expected %08h", what, address, value, expected));
    end
  endtask

  // STATUS
  function automatic string status_text(input logic [31:0] status);
    return $sformatf("%08h (BUSY %b, DONE %b, ERROR %b, CORE_RESET %b, CORE_READY %b)", status, status[0],
                     status[1], status[2], status[3], status[4]);
  endfunction

  task automatic status_read(output logic [31:0] status);
    register_read(AddressStatus, status);
    if (status[31:5] != 0 || (status[0] && status[1]) || (status[2] && !status[1])) begin
      fail($sformatf("inconsistent STATUS %s", status_text(status)));
    end
  endtask

  task automatic status_check(input logic [31:0] expected, input string what);
    logic [31:0] status;
    status_read(status);
    if (status !== expected) begin
      fail($sformatf("%s: STATUS %s, expected %08h", what, status_text(status), expected));
    end
  endtask

  task automatic status_poll(input logic [31:0] mask, input logic [31:0] value, input int gap_cycles,
                             input int poll_limit, input string what, output logic [31:0] status);
    int polls;
    polls = 0;
    forever begin
      status_read(status);
      if ((status & mask) == value) begin
        break;
      end
      polls = polls + 1;
      if (polls > poll_limit) begin
        fail($sformatf("%s: STATUS still %s after %0d reads", what, status_text(status), polls));
      end
      u_apb.wait_cycles(gap_cycles);
    end
  endtask

  // irq against a STATUS word that no longer changes
  task automatic irq_follows(input logic [31:0] status, input string what);
    irq_check(|(status[3:1] & irq_enable_shadow), what);
  endtask

  task automatic irq_check(input logic expected, input string what);
    u_apb.wait_cycles(2);
    if (irq !== expected) begin
      fail($sformatf("%s: irq is %b, expected %b", what, irq, expected));
    end
  endtask

  task automatic request(input logic [31:0] bits, input int stretch_ps, output logic error);
    logic [31:0] unused;
    quiet_expected = 1'b0;
    u_apb.access(1'b1, AddressControl, bits, stretch_ps, unused, error);
    if (error === 1'bx) begin
      fail("request write completed with unknown apb_pslverr");
    end
  endtask

  task automatic request_accepted(input logic [31:0] bits, input string what);
    logic error;
    request(bits, 0, error);
    if (error) begin
      fail($sformatf("%s refused with apb_pslverr 1", what));
    end
  endtask

  task automatic request_refused(input logic [31:0] bits, input string what);
    logic error;
    request(bits, 0, error);
    if (!error) begin
      fail($sformatf("%s completed with apb_pslverr 0, expected a refusal", what));
    end
  endtask

  task automatic request_refused_at_once(input logic [31:0] bits, input string what);
    request_refused(bits, what);
    if (u_apb.wait_states != 0) begin
      fail($sformatf("%s refused after %0d wait states, expected at once", what, u_apb.wait_states));
    end
  endtask

  // returns on the first access cycle of the next CTRL write
  task automatic wait_request_access();
    do begin
      @(posedge apb_pclk);
    end while (!(apb_psel && apb_penable && apb_pwrite && apb_paddr == AddressControl));
  endtask

  // core reset of one clk cycle
  // Exactly one clk edge samples rst_n low. No operation may run afterwards, so the ports must
  // stay quiet and the beats still queued are withdrawn.
  real pulse_ns;
  int  pulse_fill_sent;
  int  pulse_offs_sent;

  task automatic core_reset_pulse();
    @(negedge clk);
    pulse_ns = $realtime;
    pulse_fill_sent = u_fill.sent;
    pulse_offs_sent = u_offs.sent;
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    quiet_expected = 1'b1;
    u_fill.drop();
    u_offs.drop();
    u_out.drop();
  endtask

  // STATUS after a core reset
  // CORE_RESET must come with BUSY and ERROR clear, and DONE clear too unless the operation may
  // have ended just before the reset. Once CORE_READY is back, the core must not take a request
  // that was raised before the reset.
  task automatic core_reset_outcome(input bit done_allowed, input string what, output bit done_seen);
    logic [31:0] status;
    logic [31:0] allowed;
    allowed = done_allowed ? (Done | CoreReset | CoreReady) : (CoreReset | CoreReady);
    status_poll(CoreReset, CoreReset, 0, 40, {what, ": CORE_RESET"}, status);
    if ((status & ~allowed) != 0) begin
      fail($sformatf("%s: STATUS %s once CORE_RESET is set, expected BUSY%s and ERROR clear", what,
                     status_text(status), done_allowed ? "" : ", DONE"));
    end
    irq_check(1'b1, {what, ": CORE_RESET interrupt"});
    status_poll(CoreReady, CoreReady, 2, 200, {what, ": CORE_READY after the reset"}, status);
    u_apb.wait_cycles(40);
    status_read(status);
    if ((status & ~allowed) != 0 || (status & (CoreReset | CoreReady)) != (CoreReset | CoreReady)) begin
      fail($sformatf("%s: STATUS %s after the core is back, expected CORE_RESET and CORE_READY set and BUSY%s and ERROR clear",
                     what, status_text(status), done_allowed ? "" : ", DONE"));
    end
    done_seen = status[1];
    register_write(AddressStatus, Done | Error | CoreReset);
    status_check(CoreReady, {what, ": STATUS cleared"});
    irq_check(1'b0, {what, ": interrupt cleared"});
  endtask

  // waits in core clock cycles
  task automatic wait_until_offsets(input int count, input int limit);
    int waited;
    waited = 0;
    while (u_offs.sent < count) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("offset beat %0d not accepted in %0d cycles", count, limit));
      end
    end
  endtask

  task automatic wait_until_fill(input int count, input int limit);
    int waited;
    waited = 0;
    while (u_fill.sent < count) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("fill beat %0d not accepted in %0d cycles", count, limit));
      end
    end
  endtask

  task automatic wait_until_outputs(input int count, input int limit);
    int waited;
    waited = 0;
    while (u_out.received < count) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("output beat %0d not transferred in %0d cycles", count, limit));
      end
    end
  endtask

  // cases
  function automatic int data_lines(input string path);
    int handle;
    int lines;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return -1;
    end
    lines = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() > 0 && ((line[0] >= "0" && line[0] <= "9") || (line[0] >= "a" && line[0] <= "f")
                             || (line[0] >= "A" && line[0] <= "F"))) begin
        lines = lines + 1;
      end
    end
    $fclose(handle);
    return lines;
  endfunction

  task automatic check_lines(input string file, input int expected);
    int lines;
    lines = data_lines({"tests/cases/", case_name, "/", file});
    if (lines < 0) begin
      fail($sformatf("case %s: %s missing", case_name, file));
    end else if (lines != expected) begin
      fail($sformatf("case %s: %s has %0d lines, expected %0d", case_name, file, lines, expected));
    end
  endtask

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    check_lines("counts.hex", 5);
    $readmemh({folder, "counts.hex"}, case_counts);
    register_writes = int'(case_counts[0]);
    weight_beats = int'(case_counts[1]);
    fill_beats = int'(case_counts[2]);
    offset_beats = int'(case_counts[3]);
    output_beats = int'(case_counts[4]);
    if (register_writes < 4 || register_writes > MaxRegisterWrites || weight_beats < 18
        || weight_beats > MaxWeightBeats || weight_beats % 18 != 0 || fill_beats < 32
        || fill_beats > MaxFillBeats || offset_beats < 36 || offset_beats > MaxOffsetBeats
        || output_beats < 8 || output_beats > MaxOutputBeats) begin
      fail($sformatf("case %s: counts out of range (%0d %0d %0d %0d %0d)", name, register_writes,
                     weight_beats, fill_beats, offset_beats, output_beats));
    end
    check_lines("regs.hex", register_writes);
    check_lines("weights.hex", weight_beats);
    check_lines("fill.hex", fill_beats);
    check_lines("offs.hex", offset_beats);
    check_lines("out.hex", output_beats);
    $readmemh({folder, "regs.hex"}, case_registers, 0, register_writes - 1);
    $readmemh({folder, "weights.hex"}, case_weights, 0, weight_beats - 1);
    $readmemh({folder, "fill.hex"}, case_fill, 0, fill_beats - 1);
    $readmemh({folder, "offs.hex"}, case_offsets, 0, offset_beats - 1);
    $readmemh({folder, "out.hex"}, case_outputs, 0, output_beats - 1);

    case_strip = 32'h0;
    case_output = 32'h0;
    case_mode = 32'h0;
    for (int i = 0; i < register_writes; i++) begin
      case (case_registers[i][43:32])
        AddressStrip: case_strip = case_registers[i][31:0];
        AddressOutput: case_output = case_registers[i][31:0];
        AddressMode: case_mode = case_registers[i][31:0];
        default: ;
      endcase
    end
    case_out_batches = int'(case_output[3:0]);
    case_out_h = int'(case_output[26:16]);
    if (case_out_batches < 1 || case_out_h < 1 || offset_beats != case_out_h * case_out_batches * 36
        || weight_beats != 18 * int'(case_mode[2:0]) || fill_beats != 32 * int'(case_strip[26:16])) begin
      fail($sformatf("case %s: regs.hex does not match counts.hex", name));
    end
  endtask

  task automatic write_case_registers();
    logic [11:0] address;
    logic [31:0] value;
    for (int i = 0; i < register_writes; i++) begin
      address = case_registers[i][43:32];
      value = case_registers[i][31:0];
      register_write(address, value);
      register_check(address, value & register_mask(address), $sformatf("case %s register", case_name));
    end
  endtask

  task automatic queue_weights();
    for (int i = 0; i < weight_beats; i++) begin
      u_fill.push(case_weights[i]);
    end
  endtask

  task automatic queue_job_streams();
    for (int i = 0; i < fill_beats; i++) begin
      u_fill.push(case_fill[i]);
    end
    for (int i = 0; i < offset_beats; i++) begin
      u_offs.push(case_offsets[i]);
    end
  endtask

  task automatic queue_job_outputs();
    for (int i = 0; i < output_beats; i++) begin
      u_out.expect_beat(case_outputs[i]);
    end
  endtask

  task automatic set_pacing(input int fill_mode, input int offs_mode, input int offs_interval);
    u_fill.set_pacing(fill_mode, 1);
    u_offs.set_pacing(offs_mode, offs_interval);
  endtask

  // operations
  task automatic weight_load();
    logic [31:0] status;
    int first;
    first = u_fill.sent;
    queue_weights();
    request_accepted(WeightLoad, "WLOAD");
    status_poll(Busy, 32'h0, 8, 20000, "weight load", status);
    if (status !== (Done | CoreReady)) begin
      fail($sformatf("weight load ended with STATUS %s", status_text(status)));
    end
    if (u_fill.sent - first != weight_beats) begin
      fail($sformatf("weight load took %0d fill beats, expected %0d", u_fill.sent - first, weight_beats));
    end
    quiet_expected = 1'b1;
    irq_follows(status, "interrupt after the weight load");
    register_write(AddressStatus, Done);
    status_check(CoreReady, "DONE cleared after the weight load");
    irq_follows(CoreReady, "interrupt after DONE was cleared");
  endtask

  task automatic job_end(input bit clear_done);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      status_read(status);
      if (status == (Done | CoreReady)) begin
        break;
      end
      if (status != (Busy | CoreReady)) begin
        fail($sformatf("job of case %s: STATUS %s while running", case_name, status_text(status)));
      end
      polls = polls + 1;
      if (polls > 20000) begin
        fail($sformatf("job of case %s: no DONE after %0d reads", case_name, polls));
      end
      u_apb.wait_cycles(16);
    end
    if (u_out.outstanding() != 0) begin
      fail($sformatf("job of case %s: DONE with %0d output beats missing", case_name, u_out.outstanding()));
    end
    if (u_fill.pending() != 0 || u_offs.pending() != 0) begin
      fail($sformatf("job of case %s: DONE with %0d fill and %0d offset beats not taken", case_name,
                     u_fill.pending(), u_offs.pending()));
    end
    quiet_expected = 1'b1;
    irq_follows(status, "interrupt after the job");
    if (clear_done) begin
      register_write(AddressStatus, Done);
      status_check(CoreReady, "DONE cleared after the job");
      irq_follows(CoreReady, "interrupt after DONE was cleared");
    end
  endtask

  task automatic run_job(input int fill_mode, input int offs_mode, input int offs_interval, input int ready_mode);
    set_pacing(fill_mode, offs_mode, offs_interval);
    u_out.start_case(case_name, ready_mode);
    queue_job_streams();
    queue_job_outputs();
    request_accepted(Start, "START");
    job_end(1'b1);
  endtask

  task automatic prologue();
    logic [31:0] value;
    logic [31:0] status;
    @(posedge apb_pclk);
    register_read(AddressId, value);
    columns = int'(value[11:8]);
    if (value !== (32'h7DCE_0001 | (columns << 8)) || (columns != 3 && columns != 4)) begin
      fail($sformatf("ID reads %08h", value));
    end
    status_poll(CoreReady, CoreReady, 2, 200, "core ready after reset", status);
    if (status !== CoreReady) begin
      fail($sformatf("STATUS after reset %s", status_text(status)));
    end
    register_check(AddressIrqEnable, 32'h4, "IRQ_ENABLE default");
    irq_check(1'b0, "after reset");
  endtask

  // reset with both domains at power-up
  // The core leaves reset well before the APB domain, so the core-ready level has settled
  // before the APB side starts to watch it for a fall. Resets, like every other input, change
  // on falling edges.
  task automatic power_up_reset();
    fork
      begin
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (8) @(negedge apb_pclk);
        apb_presetn = 1'b1;
      end
    join
  endtask

  // workload and quarter load
  task automatic throughput_job(input int offs_interval);
    real taps_per_cycle;
    load_case("workload");
    write_case_registers();
    weight_load();
    set_pacing(PaceFull, (offs_interval > 1) ? PaceInterval : PaceFull, offs_interval);
    u_out.start_case(case_name, ReadyAlways);
    offsets_accepted = 0;
    measure_first_beat = case_out_batches * 36;
    measure_last_beat = offset_beats;
    measure_start_cycle = -1;
    measure_end_cycle = -1;
    queue_job_streams();
    queue_job_outputs();
    request_accepted(Start, "START");
    job_end(1'b1);
    if (measure_start_cycle < 0 || measure_end_cycle <= measure_start_cycle) begin
      fail("throughput window not seen");
    end
    taps_per_cycle = real'(2 * (measure_last_beat - measure_first_beat))
                     / real'(measure_end_cycle - measure_start_cycle);
    $display("steady state: rows 1 to %0d, %0d taps in %0d cycles", case_out_h - 1,
             2 * (measure_last_beat - measure_first_beat), measure_end_cycle - measure_start_cycle);
    if (offs_interval > 1) begin
      $display("quarter load: %.3f taps per cycle", taps_per_cycle);
    end else begin
      $display("FIGURE taps_per_cycle %.3f", taps_per_cycle);
    end
    $display("FIGURE window_start_ns %.3f", measure_start_ns);
    $display("FIGURE window_end_ns %.3f", measure_end_ns);
  endtask

  task automatic test_workload();
    prologue();
    throughput_job(1);
  endtask

  task automatic test_quarter();
    prologue();
    throughput_job(8);
  endtask

  // registers and idle
  task automatic register_test();
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] written[5 + QuantRegisters];
    logic [11:0] unmapped[6] = '{12'h020, 12'h040, 12'h07C, 12'h0F0, 12'h100, 12'hFFC};
    register_check(AddressControl, 32'h0, "CTRL");
    register_write(AddressControl, 32'h0);
    request_refused(Start | WeightLoad, "CTRL write with START and WLOAD");
    quiet_expected = 1'b1;
    status_check(CoreReady, "after a refused request");
    register_write(AddressStatus, 32'hFFFF_FFFF);
    status_check(CoreReady, "after W1C of nothing");
    for (int pass = 0; pass < 2; pass++) begin
      for (int n = 0; n < 5 + QuantRegisters; n++) begin
        address = (n < 5) ? AddressIrqEnable + 12'(4 * n) : AddressQuant + 12'(4 * (n - 5));
        value = (pass == 0) ? $urandom() : ~written[n];
        written[n] = value;
        register_write(address, value);
        register_check(address, value & register_mask(address), "register read back");
      end
    end
    for (int n = 0; n < 6; n++) begin
      register_write(unmapped[n], $urandom());
      register_check(unmapped[n], 32'h0, "unmapped address");
    end
    register_write(AddressStrip | 12'h003, 32'h0123_4567);
    register_check(AddressStrip | 12'h002, 32'h0123_4567 & register_mask(AddressStrip), "byte address bits");
    register_check(AddressId, 32'h7DCE_0001 | (columns << 8), "ID");
    irq_check(1'b0, "register test");
  endtask

  task automatic test_idle();
    real start_ns;
    prologue();
    register_test();
    register_write(AddressIrqEnable, 32'h7);
    load_case("workload");
    write_case_registers();
    set_pacing(PaceFull, PaceFull, 1);
    u_out.start_case(case_name, ReadyAlways);
    repeat (4) @(posedge clk);
    start_ns = $realtime;
    repeat (4000) @(posedge clk);
    $display("idle: 4000 cycles without traffic");
    $display("FIGURE window_start_ns %.3f", start_ns);
    $display("FIGURE window_end_ns %.3f", $realtime);
    @(posedge apb_pclk);
    status_check(CoreReady, "after idle");
    irq_check(1'b0, "after idle");
  endtask

  // stream pacing runs
  task automatic test_random_pacing(input string name);
    prologue();
    load_case(name);
    write_case_registers();
    set_pacing(PaceRandom, PaceRandom, 1);
    weight_load();
    run_job(PaceRandom, PaceRandom, 1, ReadyRandom);
  endtask

  // The stalls must reach back to the offset port, which shows that the buffers between
  // filled up.
  task automatic test_backpressure();
    prologue();
    load_case("workload");
    write_case_registers();
    weight_load();
    longest_offset_hold = 0;
    run_job(PaceFull, PaceFull, 1, ReadyStalls);
    $display("backpressure: offs_ready held low for up to %0d cycles", longest_offset_hold);
    if (longest_offset_hold < 100) begin
      fail("output stalls never held the offset port for 100 cycles");
    end

    // With the reorder buffer full, the last taps of a row wait in front of the window while
    // the fill row that replaces their top row is accepted but must not yet be written.
    made_case();
    write_case_registers();
    weight_load();
    run_job(PaceFull, PaceFull, 1, ReadyStalls);
  endtask

  // Bench-made jobs
  // Both run in raw mode with one block and stride 1. Their expected accumulators follow the
  // function of the specification, computed here from the pixels, taps and weights.
  localparam int MadeStripWidth = 64;
  localparam int MadeMaxHeight = 40;

  int          made_x0;
  int          made_y0;
  int          made_strip_height;
  logic [63:0] made_pixels[0:64*MadeMaxHeight-1];
  logic [31:0] made_taps[72];

  function automatic int made_window_top(input int row);
    return made_y0 + row - 12;
  endfunction

  // With replaced set, the top window row reads as the fill row that takes over its ring slot,
  // which is what a tap would see after an early overwrite.
  function automatic int made_pixel(input int x, input int y, input int row, input int channel, input bit replaced);
    logic [63:0] word;
    int top;
    int source;
    top = made_window_top(row);
    if (x < 0 || x >= MadeStripWidth || y < 0 || y >= made_strip_height || y < top || y > top + 31) begin
      return 0;
    end
    source = (replaced && y == top && y + 32 < made_strip_height) ? y + 32 : y;
    word = made_pixels[64 * source + x];
    return int'(signed'(word[8*channel +: 8]));
  endfunction

  // one channel of one tap: bilinear sum, mask, round half to even, saturate
  function automatic int made_sample(input int row, input int pixel, input int k, input logic [31:0] tap,
                                     input int channel, input bit replaced);
    int px;
    int py;
    int x0;
    int y0;
    int fx;
    int fy;
    int sum;
    int product;
    int quotient;
    int rest;
    px = 16 * (made_x0 + pixel + k % 3) + int'(signed'(tap[11:0]));
    py = 16 * (made_y0 + row + k / 3) + int'(signed'(tap[23:12]));
    x0 = px >>> 4;
    y0 = py >>> 4;
    fx = px - 16 * x0;
    fy = py - 16 * y0;
    sum = (16 - fx) * (16 - fy) * made_pixel(x0, y0, row, channel, replaced)
        + fx * (16 - fy) * made_pixel(x0 + 1, y0, row, channel, replaced)
        + (16 - fx) * fy * made_pixel(x0, y0 + 1, row, channel, replaced)
        + fx * fy * made_pixel(x0 + 1, y0 + 1, row, channel, replaced);
    product = sum * int'(tap[31:24]);
    quotient = product >>> 16;
    rest = product - quotient * 65536;
    if (rest > 32768 || (rest == 32768 && quotient % 2 != 0)) begin
      quotient = quotient + 1;
    end
    if (quotient > 127) begin
      quotient = 127;
    end else if (quotient < -128) begin
      quotient = -128;
    end
    return quotient;
  endfunction

  function automatic int made_weight(input int k, input int column, input int channel);
    int position;
    logic [127:0] beat;
    position = 8 * column + channel;
    beat = case_weights[2 * k + position / 16];
    return int'(signed'(beat[8 * (position % 16) +: 8]));
  endfunction

  function automatic logic [31:0] made_tap(input int row, input int pixel, input int k, input int x, input int fx,
                                           input int y, input int fy, input int mask);
    int base_x;
    int base_y;
    base_x = made_x0 + pixel + k % 3;
    base_y = made_y0 + row + k / 3;
    return {8'(mask), 12'(16 * (y - base_y) + fy), 12'(16 * (x - base_x) + fx)};
  endfunction

  // registers, weights and random pixels
  task automatic made_job(input string name, input int strip_height, input int output_rows, input int x0,
                          input int y0);
    case_name = name;
    made_x0 = x0;
    made_y0 = y0;
    made_strip_height = strip_height;
    case_strip = (strip_height << 16) | MadeStripWidth;
    case_output = (output_rows << 16) | 1;
    case_mode = 32'h101;
    case_out_batches = 1;
    case_out_h = output_rows;
    case_registers[0] = {AddressStrip, case_strip};
    case_registers[1] = {AddressOutput, case_output};
    case_registers[2] = {AddressGeometry, 16'h0000, 8'(y0), 8'(x0)};
    case_registers[3] = {AddressMode, case_mode};
    for (int c = 0; c < columns; c++) begin
      case_registers[4 + c] = {AddressQuant + 12'(4 * c), 32'($urandom())};
    end
    register_writes = 4 + columns;

    weight_beats = 18;
    for (int i = 0; i < weight_beats; i++) begin
      case_weights[i] = {$urandom(), $urandom(), $urandom(), $urandom()};
    end

    fill_beats = 32 * strip_height;
    for (int i = 0; i < 64 * strip_height; i++) begin
      made_pixels[i] = {$urandom(), $urandom()};
    end
    offset_beats = 0;
    output_beats = 0;
  endtask

  task automatic made_fill();
    for (int i = 0; i < fill_beats; i++) begin
      case_fill[i] = {made_pixels[2 * i + 1], made_pixels[2 * i]};
    end
  endtask

  // offset beats and raw accumulators of one output row from made_taps
  task automatic made_row(input int row);
    int accumulator;
    for (int t = 0; t < 72; t += 2) begin
      case_offsets[offset_beats] = {made_taps[t + 1], made_taps[t]};
      offset_beats = offset_beats + 1;
    end
    for (int pixel = 0; pixel < 8; pixel++) begin
      for (int c = 0; c < columns; c++) begin
        accumulator = 0;
        for (int k = 0; k < 9; k++) begin
          for (int i = 0; i < 8; i++) begin
            accumulator += made_sample(row, pixel, k, made_taps[8 * k + pixel], i, 1'b0) * made_weight(k, c, i);
          end
        end
        case_outputs[output_beats] = 32'(accumulator);
        output_beats = output_beats + 1;
      end
    end
  endtask

  // Bench-made job for the fill against the pick
  // The window of output row v starts 32 rows above it, so rows 0 to 31 are filled while the
  // early rows sample. Most samples sit at x0 = 1 (mod 4), which overlaps both bank pairs of
  // every fill beat and every other such sample, so fill beats wait out their 4 cycles and the
  // issue window fills up. From row 32 on, the last 16 taps of a row all read columns 0 and 1 of
  // the top window row, which the next fill row replaces once those taps have read it.
  localparam int StallStripHeight = 40;
  localparam int StallOutputRows = 40;

  task automatic made_case();
    int base_y;
    int x;
    int y;
    int fx;
    int fy;
    int mask;
    int low;
    int high;

    made_job("made fill stall", StallStripHeight, StallOutputRows, 2, -20);
    made_fill();
    for (int row = 0; row < StallOutputRows; row++) begin
      low = (made_window_top(row) > 0) ? made_window_top(row) : 0;
      high = row - 2;
      for (int k = 0; k < 9; k++) begin
        for (int pixel = 0; pixel < 8; pixel++) begin
          base_y = made_y0 + row + k / 3;
          fx = 0;
          fy = 0;
          mask = 255;
          if (row >= 32 && k >= 7) begin
            x = 0;
            y = made_window_top(row);
          end else begin
            case ($urandom_range(7))
              0: x = 2 * $urandom_range(31);
              1: x = 4 * $urandom_range(14) + 3;
              default: x = 4 * $urandom_range(14) + 1;
            endcase
            y = (high >= low) ? $urandom_range(high, low) : base_y;
            if ($urandom_range(3) == 0) begin
              fx = $urandom_range(15);
              fy = $urandom_range(15);
              mask = $urandom_range(255);
            end
          end
          made_taps[8 * k + pixel] = made_tap(row, pixel, k, x, fx, y, fy, mask);
        end
      end
      made_row(row);
    end
  endtask

  // Bench-made job for the top window row as the upper neighbor
  // T(v) = v, so strip row v + 32 takes over the ring slot of row v, the top row of output row
  // v, and is offered at full rate from the last tap of row v on. The last 16 taps of each row
  // (k = 7 and 8) take row v as their upper neighbor, with fy from 1 to 7 so that it carries at
  // least 9/16 of the weight, within columns 0 to 7, which the first four beats of row v + 32
  // overwrite. Rows 32 and up repeat the rows 32 above them with the sign bit of every channel
  // flipped, so a tap that reads the new row changes its sample by far more than rounding.
  //
  // Rows 0 and 3 put all 16 taps on columns 0 and 1, so the overwriting beat conflicts with each
  // of them and gets in early only through its 4-cycle hold. Rows 1, 2, 4 and 5 put a tap in
  // front of each top-row tap that reads row v + 31 alone, whose lower neighbor v + 32 lies
  // outside the window and reads zero. That tap uses banks of the other row class only, so it
  // blocks the next top-row tap while the banks of the overwriting beat stay idle, and a beat
  // that is allowed to write too early takes them. Rows 2 and 5 walk the pairs across columns
  // 6, 4, 2 and 0, the last pair at column 0.
  localparam int TopRowStripHeight = 38;
  localparam int TopRowOutputRows = 6;

  task automatic top_row_case();
    int top;
    int directed;
    int x;
    int y;
    int fx;
    int fy;
    bit changed;

    made_job("made top row", TopRowStripHeight, TopRowOutputRows, 0, 12);
    for (int i = 64 * 32; i < 64 * TopRowStripHeight; i++) begin
      made_pixels[i] = made_pixels[i - 64 * 32] ^ {8{8'h80}};
    end
    made_fill();

    for (int row = 0; row < TopRowOutputRows; row++) begin
      top = made_window_top(row);

      // k = 0 to 6 within 8 pixels, which keeps them below the top row
      for (int t = 0; t < 56; t++) begin
        made_taps[t] = {8'($urandom_range(255)), 12'($urandom_range(256) - 128), 12'($urandom_range(256) - 128)};
      end

      for (int k = 7; k < 9; k++) begin
        for (int pixel = 0; pixel < 8; pixel++) begin
          directed = 8 * (k - 7) + pixel;
          x = (row % 3 == 2) ? 2 * ((7 - directed / 2) % 4) : 0;
          fx = $urandom_range(15);
          if (row % 3 != 0 && directed % 2 == 0) begin
            y = top + 31;
            fy = $urandom_range(15, 1);
          end else begin
            y = top;
            fy = $urandom_range(7, 1);
          end
          made_taps[8 * k + pixel] = made_tap(row, pixel, k, x, fx, y, fy, $urandom_range(255, 128));

          // a top-row tap must see the overwrite in its sample, whatever the weights
          if (y == top) begin
            changed = 1'b0;
            for (int i = 0; i < 8; i++) begin
              if (made_sample(row, pixel, k, made_taps[8 * k + pixel], i, 1'b0)
                  != made_sample(row, pixel, k, made_taps[8 * k + pixel], i, 1'b1)) begin
                changed = 1'b1;
              end
            end
            if (!changed) begin
              fail($sformatf("case %s: tap %0d of output row %0d reads the same from rows %0d and %0d", case_name,
                             8 * k + pixel, row, top, top + 32));
            end
          end
        end
      end
      made_row(row);
    end
  endtask

  // +fillstall_job=NAME runs one job of the run alone (case, stall or top_row), to show which of
  // them catches a fault.
  task automatic test_fillstall();
    string only;
    int top;
    int stride;
    prologue();
    if (!$value$plusargs("fillstall_job=%s", only)) begin
      only = "";
    end
    if (only != "" && only != "case" && only != "stall" && only != "top_row") begin
      fail($sformatf("unknown fill stall job '%s'", only));
    end

    if (only == "" || only == "case") begin
      load_case("fillstall");
      write_case_registers();
      weight_load();

      // T(v) = Y0 + S v - 12
      for (int i = 0; i < register_writes; i++) begin
        if (case_registers[i][43:32] == AddressGeometry) begin
          top = int'(signed'(case_registers[i][15:8])) - 12;
          stride = case_registers[i][16] ? 2 : 1;
        end
      end
      row_probe_arm(top, stride, int'(case_strip[26:16]));
      run_job(PaceFull, PaceFull, 1, ReadyAlways);
      row_probe_check();
    end

    if (only == "" || only == "stall") begin
      made_case();
      write_case_registers();
      weight_load();
      run_job(PaceFull, PaceFull, 1, ReadyAlways);
    end

    if (only == "" || only == "top_row") begin
      top_row_case();
      write_case_registers();
      weight_load();
      row_probe_arm(made_window_top(0), 1, made_strip_height);
      run_job(PaceFull, PaceFull, 1, ReadyAlways);
      row_probe_check();
    end
  endtask

  // core reset
  // Holds rst_n low while the APB side keeps reading. The streams are reloaded in the reset
  // with the weights and the job, so that every port requests a transfer from the reset
  // through the first cycle after release. Returns right after an APB edge in that cycle.
  bit     core_release_due;
  bit     core_release_done;
  real    core_release_ns;
  real    core_recovery_ns;

  task automatic core_reset_mid_traffic(input int reset_cycles, input string what);
    logic [31:0] status;
    bit saw_not_ready;
    saw_not_ready = 1'b0;
    core_release_due = 1'b0;
    core_release_done = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    fork
      begin
        repeat (3) @(negedge clk);
        u_fill.drop();
        u_offs.drop();
        u_out.drop();
        queue_weights();
        queue_job_streams();
        queue_job_outputs();
        u_out.start_case(case_name, ReadyAlways);
        repeat (reset_cycles - 16) @(negedge clk);
        core_release_due = 1'b1;
        repeat (16) @(negedge clk);
        rst_n = 1'b1;
        core_release_ns = $realtime;
        repeat (ReleaseEdges + 1) @(posedge clk);
        core_release_done = 1'b1;
      end
      begin
        @(posedge apb_pclk);
        register_check(AddressId, 32'h7DCE_0001 | (columns << 8), {what, ": ID during the core reset"});
        status_poll(CoreReset, CoreReset, 0, 100, {what, ": CORE_RESET"}, status);
        saw_not_ready = !status[4];
        irq_check(1'b1, {what, ": CORE_RESET interrupt"});
        while (!core_release_due) begin
          status_read(status);
          if (status[2:0] != 3'b000 || !status[3]) begin
            fail($sformatf("%s: STATUS %s during the core reset", what, status_text(status)));
          end
          if (!status[4]) begin
            saw_not_ready = 1'b1;
          end
        end
        wait (core_release_done);
        @(posedge apb_pclk);
      end
    join
    if (!saw_not_ready) begin
      fail($sformatf("%s: CORE_READY never read 0 during the core reset", what));
    end
  endtask

  // The first request after release is normally refused, because core-ready has not yet
  // crossed. It must then have no effect, and a retry must be taken.
  task automatic reload_after_reset(input string what);
    logic [31:0] status;
    logic error;
    int attempts;
    int fill_before;
    real attempt_ns;
    bit ready_seen;
    fill_before = u_fill.sent;
    attempts = 0;
    ready_seen = 1'b0;
    forever begin
      attempt_ns = $realtime;
      request(WeightLoad, 0, error);
      if (!error) begin
        break;
      end
      if (ready_seen) begin
        fail($sformatf("%s: WLOAD refused after STATUS read CORE_READY 1 and BUSY 0", what));
      end
      status_read(status);
      if (status[2:0] != 3'b000 || u_fill.sent != fill_before) begin
        fail($sformatf("%s: refused WLOAD had an effect, STATUS %s", what, status_text(status)));
      end
      ready_seen = status[4];
      attempts = attempts + 1;
      if (attempts > 100) begin
        fail($sformatf("%s: WLOAD refused %0d times after the core reset", what, attempts));
      end
    end
    if (attempt_ns - core_release_ns > core_recovery_ns) begin
      core_recovery_ns = attempt_ns - core_release_ns;
    end
    $display("%s: WLOAD refused %0d times after release, taken when written %.1f ns after it", what, attempts,
             attempt_ns - core_release_ns);
    status_poll(Busy, 32'h0, 8, 2000, {what, ": reload"}, status);
    if (status !== (Done | CoreReset | CoreReady)) begin
      fail($sformatf("%s: reload ended with STATUS %s", what, status_text(status)));
    end
    if (u_fill.sent - fill_before != weight_beats) begin
      fail($sformatf("%s: reload took %0d fill beats", what, u_fill.sent - fill_before));
    end
    quiet_expected = 1'b1;
    irq_check(1'b1, {what, ": interrupt after reload"});
    register_write(AddressStatus, Done | Error | CoreReset);
    status_check(CoreReady, {what, ": STATUS cleared"});
    irq_check(1'b0, {what, ": interrupt cleared"});
    request_accepted(Start, {what, ": START after reload"});
    job_end(1'b1);
  endtask

  // One request written at a chosen offset from a core reset. rst_n falls on the first falling
  // clk edge at least offset_ps after the write's setup phase is sampled, so a negative offset
  // puts the write into the reset or after it.
  int sweep_refused;
  int sweep_dropped;
  int sweep_completed;

  task automatic sweep_point(input logic [31:0] operation, input int offset_ps, input int reset_cycles);
    logic [31:0] status;
    logic [31:0] unused;
    logic error;
    longint write_ps;
    longint fall_ps;
    longint delay_ps;
    int lead_cycles;
    longint done_cycle;
    int fill_at_release;
    int offs_at_release;
    bit must_complete;
    string what;

    @(negedge clk);
    u_fill.drop();
    u_offs.drop();
    queue_weights();
    for (int i = 0; i < offset_beats; i++) begin
      u_offs.push(case_offsets[i]);
    end
    @(posedge apb_pclk);
    irq_rise_cycle = -1;
    lead_cycles = (offset_ps < 0) ? 2 - offset_ps / 5000 : 2;
    write_ps = u_apb.last_rise_ps + (lead_cycles + 1) * 5000;
    fall_ps = write_ps + offset_ps;
    delay_ps = fall_ps - longint'($realtime * 1000.0 + 0.5);
    if (delay_ps <= 0) begin
      fail("core reset sweep: reset scheduled in the past");
    end
    what = $sformatf("%s written %0d ps before rst_n falls", (operation == Start) ? "START" : "WLOAD",
                     offset_ps);
    fork
      begin
        #(delay_ps * 1ps);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (reset_cycles) @(negedge clk);
        rst_n = 1'b1;
        @(posedge clk);
        fill_at_release = u_fill.sent;
        offs_at_release = u_offs.sent;
      end
      begin
        repeat (lead_cycles) @(posedge apb_pclk);
        quiet_expected = 1'b0;
        u_apb.access(1'b1, AddressControl, operation, 0, unused, error);
        done_cycle = u_apb.done_cycle;
      end
    join

    status_poll(CoreReset, CoreReset, 0, 100, {what, ": CORE_RESET"}, status);
    status_poll(CoreReady | Busy, CoreReady, 2, 2000, {what, ": recovery"}, status);
    must_complete = !error && irq_rise_cycle >= 0 && irq_rise_cycle < done_cycle;

    if (error) begin
      sweep_refused = sweep_refused + 1;
      if (status[2:0] != 3'b000) begin
        fail($sformatf("%s: refused, but STATUS %s", what, status_text(status)));
      end
    end else if (must_complete) begin
      sweep_completed = sweep_completed + 1;
      if (operation == WeightLoad) begin
        if (status !== (Done | CoreReset | CoreReady) || u_fill.sent - fill_at_release != weight_beats) begin
          fail($sformatf("%s: taken after the reset, but STATUS %s and %0d weight beats", what,
                         status_text(status), u_fill.sent - fill_at_release));
        end
      end else if (status !== (Done | Error | CoreReset | CoreReady)) begin
        fail($sformatf("%s: taken after the reset without weights, but STATUS %s", what, status_text(status)));
      end
    end else begin
      sweep_dropped = sweep_dropped + 1;
    end
    if (!must_complete && (u_fill.sent != fill_at_release || u_offs.sent != offs_at_release)) begin
      fail($sformatf("%s: %0d fill and %0d offset beats taken after release for a request that the reset ended",
                     what, u_fill.sent - fill_at_release, u_offs.sent - offs_at_release));
    end
    if (operation == Start && (u_fill.sent != fill_at_release || u_offs.sent != offs_at_release)) begin
      fail($sformatf("%s: stream beats taken by a job without weights", what));
    end
    irq_check(1'b1, {what, ": CORE_RESET interrupt"});
    quiet_expected = 1'b1;
    register_write(AddressStatus, Done | Error | CoreReset);
    status_check(CoreReady, {what, ": STATUS cleared"});
    irq_check(1'b0, {what, ": interrupt cleared"});
  endtask

  // one-cycle core reset against a waiting request
  // A request that the core had already taken is dropped, and its write may still complete
  // with apb_pslverr low when the acknowledge crossed before CORE_READY fell. The weight load is
  // paced and the job is long, so neither can end before the pulse and DONE must stay clear.
  int pulse_refused;
  int pulse_refused_taken;
  int pulse_dropped;
  int pulse_after_completion;

  task automatic pulse_point(input logic [31:0] operation, input int pulse_cycles, input int phase_ps);
    logic error;
    int beats_before;
    int beats_at_pulse;
    real complete_ns;
    longint complete_cycle;
    bit done_seen;
    logic [31:0] status;
    string what;

    what = $sformatf("%s with a one-cycle core reset %0d clk cycles into its access phase",
                     (operation == Start) ? "START" : "WLOAD", pulse_cycles);
    @(negedge clk);
    u_fill.drop();
    u_offs.drop();
    @(posedge apb_pclk);
    if (operation == Start) begin
      u_fill.set_pacing(PaceFull, 1);
      weight_load();
      u_out.start_case(case_name, ReadyAlways);
      queue_job_streams();
    end else begin
      u_fill.set_pacing(PaceInterval, 6);
      queue_weights();
    end
    beats_before = u_fill.sent + u_offs.sent;
    @(posedge apb_pclk);
    u_apb.align_to_clock(phase_ps, clock_half_ps);
    @(posedge apb_pclk);
    irq_rise_cycle = -1;
    u_apb.wait_limit = 100;
    fork
      begin
        request(operation, 0, error);
        complete_ns = $realtime;
        complete_cycle = u_apb.done_cycle;
      end
      begin
        wait_request_access();
        repeat (pulse_cycles) @(negedge clk);
        core_reset_pulse();
      end
    join
    u_apb.wait_limit = 4000;
    beats_at_pulse = pulse_fill_sent + pulse_offs_sent - beats_before;

    if (error) begin
      pulse_refused = pulse_refused + 1;
      if (beats_at_pulse > 0) begin
        pulse_refused_taken = pulse_refused_taken + 1;
      end
      status_read(status);
      if (!status[3] || status[2:0] != 3'b000) begin
        fail($sformatf("%s: write ended with apb_pslverr 1, then STATUS %s, expected CORE_RESET set and BUSY, DONE and ERROR clear",
                       what, status_text(status)));
      end
    end else if (complete_ns < pulse_ns) begin
      pulse_after_completion = pulse_after_completion + 1;
    end else begin
      pulse_dropped = pulse_dropped + 1;
      if (irq_rise_cycle >= 0 && irq_rise_cycle < complete_cycle) begin
        fail($sformatf("%s: write completed with apb_pslverr 0 after CORE_RESET had raised irq in APB cycle %0d",
                       what, irq_rise_cycle));
      end
    end
    core_reset_outcome(1'b0, what, done_seen);
  endtask

  task automatic test_core_reset();
    int period_ps;
    int reset_cycles;
    int latency;
    logic error;
    logic [31:0] status;
    bit done_seen;
    prologue();
    register_write(AddressIrqEnable, 32'h7);
    load_case("small");
    write_case_registers();

    // reset while a job runs
    weight_load();
    set_pacing(PaceFull, PaceFull, 1);
    u_out.start_case(case_name, ReadyAlways);
    queue_job_streams();
    queue_job_outputs();
    request_accepted(Start, "START");
    wait_until_offsets(offset_beats / 2, 20000);
    core_reset_mid_traffic(80, "core reset in a job");
    reload_after_reset("core reset in a job");

    // reset while weights load
    u_fill.set_pacing(PaceInterval, 6);
    queue_weights();
    request_accepted(WeightLoad, "WLOAD");
    wait_until_fill(u_fill.sent + weight_beats / 3, 2000);
    core_reset_mid_traffic(80, "core reset in a weight load");
    u_fill.set_pacing(PaceFull, 1);
    reload_after_reset("core reset in a weight load");

    // requests across both edges of a core reset
    register_write(AddressIrqEnable, 32'h4);
    period_ps = 2 * clock_half_ps;
    reset_cycles = 16;
    sweep_refused = 0;
    sweep_dropped = 0;
    sweep_completed = 0;
    // The sweep runs from 10 ns before rst_n falls until 15 ns after the first request was
    // taken in the resets above, so that both refusals and requests taken after release occur.
    for (int offset = -(reset_cycles * period_ps + $rtoi(core_recovery_ns * 1000.0) + 15000); offset <= 10000;
         offset += period_ps / 2) begin
      sweep_point(WeightLoad, offset, reset_cycles);
      sweep_point(Start, offset, reset_cycles);
    end
    $display("core reset sweep: %0d requests refused, %0d taken before the reset, %0d taken after it",
             sweep_refused, sweep_dropped, sweep_completed);
    if (sweep_refused == 0 || sweep_completed == 0) begin
      fail("core reset sweep did not reach both a refusal and a request taken after release");
    end

    // latency of an undisturbed request write
    @(negedge clk);
    u_fill.drop();
    u_offs.drop();
    @(posedge apb_pclk);
    u_fill.set_pacing(PaceInterval, 6);
    queue_weights();
    fork
      request(WeightLoad, 0, error);
      begin
        real access_ns;
        wait_request_access();
        access_ns = $realtime;
        wait (u_apb.transfer_open == 1'b0);
        latency = $rtoi(($realtime - access_ns) * 500.0 / clock_half_ps + 0.5);
      end
    join
    if (error) begin
      fail("paced WLOAD refused");
    end
    status_poll(Busy, 32'h0, 8, 2000, "paced weight load", status);
    if (status !== (Done | CoreReady)) begin
      fail($sformatf("paced weight load ended with STATUS %s", status_text(status)));
    end
    quiet_expected = 1'b1;
    register_write(AddressStatus, Done);
    $display("request write: completed %0d clk cycles after its first access cycle", latency);

    // one-cycle reset across a waiting request
    pulse_refused = 0;
    pulse_refused_taken = 0;
    pulse_dropped = 0;
    pulse_after_completion = 0;
    for (int cycles = 0; cycles <= latency + 4; cycles++) begin
      pulse_point(WeightLoad, cycles, (cycles * 173) % period_ps + 1);
      pulse_point(Start, cycles, (cycles * 173 + 421) % period_ps + 1);
    end
    $display("one-cycle core reset sweep: %0d writes ended with apb_pslverr 1 (%0d after beats were taken), %0d taken and dropped, %0d reset after completion",
             pulse_refused, pulse_refused_taken, pulse_dropped, pulse_after_completion);
    if (pulse_refused == pulse_refused_taken || pulse_refused_taken + pulse_dropped + pulse_after_completion == 0) begin
      fail("one-cycle core reset sweep did not reach pulses both before and after the core took the request");
    end

    // one-cycle reset in a running job
    u_fill.set_pacing(PaceFull, 1);
    weight_load();
    set_pacing(PaceFull, PaceFull, 1);
    u_out.start_case(case_name, ReadyAlways);
    queue_job_streams();
    queue_job_outputs();
    request_accepted(Start, "START");
    wait_until_offsets(u_offs.sent + offset_beats / 2, 20000);
    if (u_out.outstanding() == 0) begin
      fail("job ended before the one-cycle core reset");
    end
    core_reset_pulse();
    core_reset_outcome(1'b0, "one-cycle core reset in a job", done_seen);

    // normal job afterwards
    u_fill.set_pacing(PaceFull, 1);
    @(negedge clk);
    u_fill.drop();
    u_offs.drop();
    @(posedge apb_pclk);
    register_write(AddressIrqEnable, 32'h4);
    weight_load();
    run_job(PaceFull, PaceFull, 1, ReadyRandom);
  endtask

  // APB reset
  // An access is driven so that its setup phase is sampled with the first high apb_presetn,
  // or delay_cycles later. With no delay its access phase falls in the first cycle after the
  // release, while the second stage of the APB reset tree still holds the register file.
  task automatic access_after_release(input logic write, input logic [11:0] address, input logic [31:0] value,
                                      input int delay_cycles, output logic [31:0] read_data, output logic error);
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    irq_enable_shadow = 3'h4;
    repeat (3) @(negedge apb_pclk);
    apb_presetn = 1'b1;
    repeat (delay_cycles) @(negedge apb_pclk);
    if (address == AddressControl) begin
      quiet_expected = 1'b0;
    end
    u_apb.drive_now = 1'b1;
    u_apb.access(write, address, value, 0, read_data, error);
    if (error === 1'bx) begin
      fail($sformatf("access to 0x%03h after the APB reset completed with unknown apb_pslverr", address));
    end
  endtask

  task automatic write_after_release(input logic [11:0] address, input logic [31:0] value, input int delay_cycles);
    logic [31:0] unused;
    logic error;
    string what;
    what = $sformatf("write to 0x%03h with its setup phase %0d cycles after the APB reset", address, delay_cycles);
    access_after_release(1'b1, address, value, delay_cycles, unused, error);
    if (error) begin
      fail($sformatf("%s completed with apb_pslverr 1", what));
    end
    if (delay_cycles == 0 && u_apb.wait_states != 1) begin
      fail($sformatf("%s took %0d wait states, expected apb_pready low in its access cycle and then high",
                     what, u_apb.wait_states));
    end
    if (delay_cycles > 0 && u_apb.wait_states != 0) begin
      fail($sformatf("%s took %0d wait states, expected none", what, u_apb.wait_states));
    end
    if (address == AddressIrqEnable) begin
      irq_enable_shadow = value[2:0];
    end
    register_check(address, value & register_mask(address), {what, ", read back"});
  endtask

  task automatic test_apb_reset();
    logic [31:0] value;
    logic [31:0] status;
    logic error;
    longint release_cycle;
    prologue();

    // first access after the release
    for (int delay = 0; delay < 2; delay++) begin
      write_after_release(AddressIrqEnable, 32'h3, delay);
      write_after_release(AddressStrip, 32'h0123_4567, delay);
    end
    access_after_release(1'b1, AddressControl, Start, 0, value, error);
    if (error) begin
      fail("START with its access phase in the first cycle after the APB reset refused while the core is idle");
    end
    if (u_apb.wait_states == 0) begin
      fail("START with its access phase in the first cycle after the APB reset completed without a wait state");
    end
    // the APB reset cleared STRIP, so the job ends at once
    status_poll(Busy, 32'h0, 0, 200, "START written right after the APB reset", status);
    if (status !== (Done | Error | CoreReady)) begin
      fail($sformatf("START written right after the APB reset ended with STATUS %s, expected DONE and ERROR",
                     status_text(status)));
    end
    quiet_expected = 1'b1;
    register_write(AddressStatus, Done | Error);
    status_check(CoreReady, "STATUS cleared after the START");

    load_case("small");
    write_case_registers();
    register_write(AddressIrqEnable, 32'h7);
    weight_load();
    set_pacing(PaceFull, PaceFull, 1);
    u_out.start_case(case_name, ReadyAlways);
    queue_job_streams();
    queue_job_outputs();
    request_accepted(Start, "START");
    wait_until_outputs(2, 20000);
    @(negedge clk);
    u_out.hold(1500);

    // reset with a STATUS read waiting in it
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    apb_waits_allowed = 1'b1;
    fork
      begin
        repeat (4) @(negedge apb_pclk);
        apb_presetn = 1'b1;
        irq_enable_shadow = 3'h4;
        release_cycle = u_apb.cycle + 1;
      end
      begin
        @(posedge apb_pclk);
        register_read(AddressStatus, value);
      end
    join
    if (value !== (Busy | CoreReady) || u_apb.done_cycle < release_cycle) begin
      fail($sformatf("STATUS read in the APB reset while the job runs: %s, completed in APB cycle %0d, release in %0d",
                     status_text(value), u_apb.done_cycle, release_cycle));
    end
    apb_waits_allowed = 1'b0;
    irq_check(1'b0, "after the APB reset");

    // defaults while the job still runs
    if (u_out.outstanding() == 0) begin
      fail("job ended before the register defaults were read");
    end
    status_check(Busy | CoreReady, "STATUS after the APB reset while the job runs");
    register_check(AddressId, 32'h7DCE_0001 | (columns << 8), "ID after the APB reset");
    register_check(AddressControl, 32'h0, "CTRL after the APB reset");
    for (int n = 0; n < 5 + QuantRegisters; n++) begin
      logic [11:0] address;
      address = (n < 5) ? AddressIrqEnable + 12'(4 * n) : AddressQuant + 12'(4 * (n - 5));
      register_check(address, register_default(address), "default after the APB reset");
    end

    // requests while the job runs
    request_refused_at_once(Start, "START after the APB reset while the job runs");
    request_refused_at_once(WeightLoad, "WLOAD after the APB reset while the job runs");
    status_check(Busy | CoreReady, "STATUS after the refused requests");
    if (u_out.outstanding() == 0) begin
      fail("job ended before the requests after the APB reset were written");
    end

    // access whose setup phase is sampled with the first high apb_presetn
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (3) @(negedge apb_pclk);
    apb_presetn = 1'b1;
    apb_waits_allowed = 1'b1;
    u_apb.drive_now = 1'b1;
    register_write(AddressIrqEnable, 32'h3);
    apb_waits_allowed = 1'b0;
    register_check(AddressIrqEnable, 32'h3, "IRQ_ENABLE written in the first cycle after the APB reset");

    // START at that timing while the job runs
    access_after_release(1'b1, AddressControl, Start, 0, value, error);
    if (!error) begin
      fail("START with its access phase in the first cycle after the APB reset accepted while the job runs");
    end
    if (u_apb.wait_states != 1) begin
      fail($sformatf("START with its access phase in the first cycle after the APB reset refused after %0d wait states, expected 1",
                     u_apb.wait_states));
    end
    status_check(Busy | CoreReady, "STATUS after the refused START");
    if (u_out.outstanding() == 0) begin
      fail("job ended before the START after the last APB reset was written");
    end

    // DONE enabled after the reset, so the end of the job raises irq
    register_write(AddressIrqEnable, 32'h3);
    job_end(1'b0);
    irq_check(1'b1, "DONE interrupt");
    u_apb.wait_cycles(100);
    status_check(Done | CoreReady, "STATUS after the job, with no operation from the refused requests");
    register_write(AddressStatus, Done);
    status_check(CoreReady, "DONE cleared");
    irq_check(1'b0, "DONE interrupt cleared");
  endtask

  // START and STATUS across clock phases
  // Every other job has its registers overwritten while it runs, which must not change it.
  task automatic test_start_status();
    int phases;
    logic [31:0] status;
    prologue();
    register_write(AddressIrqEnable, 32'h3);
    load_case("small");
    write_case_registers();
    weight_load();
    set_pacing(PaceFull, PaceFull, 1);
    phases = 32;
    for (int phase = 0; phase < phases; phase++) begin
      u_out.start_case(case_name, ReadyAlways);
      queue_job_streams();
      queue_job_outputs();
      @(posedge apb_pclk);
      u_apb.align_to_clock(phase * 2 * clock_half_ps / phases + 1, clock_half_ps);
      @(posedge apb_pclk);
      request_accepted(Start, "START");
      status_read(status);
      if (status !== (Busy | CoreReady)) begin
        fail($sformatf("STATUS read right after START at phase %0d/%0d: %s", phase, phases, status_text(status)));
      end
      irq_check(1'b0, "DONE interrupt after START");
      request_refused(Start, "START while busy");
      request_refused(WeightLoad, "WLOAD while busy");
      status_check(Busy | CoreReady, "after refused requests");
      if (phase % 2 == 1) begin
        for (int i = 0; i < register_writes; i++) begin
          register_write(case_registers[i][43:32], ~case_registers[i][31:0]);
        end
        // A wider strip changes no sample of this case, but a one-pixel strip zeroes most of them.
        if (phase % 4 == 3) begin
          register_write(AddressStrip, {case_strip[31:7], 7'd1});
        end
      end
      job_end(1'b0);
      irq_check(1'b1, "DONE interrupt");
      if (phase % 2 == 1) begin
        write_case_registers();
      end
      if (phase % 2 == 0) begin
        register_write(AddressStatus, Done);
        status_check(CoreReady, "DONE cleared");
        irq_check(1'b0, "DONE interrupt cleared");
      end
    end

    register_write(AddressIrqEnable, 32'h7);
    register_write(AddressStatus, Done | Error);
    status_check(CoreReady, "STATUS cleared after the phase sweep");
    back_to_back();
    toggle_resets();
  endtask

  // back-to-back operations
  // Each START is written as soon as a STATUS read shows the previous DONE. MODE for the next
  // operation is written while the current one runs, which the core has already captured.
  localparam int Operations = 8;

  task automatic back_to_back();
    bit failing[Operations] = '{0, 1, 1, 0, 1, 0, 0, 1};
    logic [31:0] status;
    logic [31:0] expected;
    int rises;
    int fill_before;
    int offs_before;
    int polls;
    string what;

    rises = irq_rises;
    u_out.start_case(case_name, ReadyAlways);
    register_write(AddressMode, failing[0] ? (case_mode & 32'hFFFF_FFF8) : case_mode);
    for (int n = 0; n < Operations; n++) begin
      what = $sformatf("back-to-back operation %0d (%s)", n, failing[n] ? "BLOCKS 0" : "job");
      if (!failing[n]) begin
        queue_job_streams();
        queue_job_outputs();
      end
      fill_before = u_fill.sent;
      offs_before = u_offs.sent;
      request_accepted(Start, what);
      if (n + 1 < Operations) begin
        register_write(AddressMode, failing[n + 1] ? (case_mode & 32'hFFFF_FFF8) : case_mode);
      end
      polls = 0;
      forever begin
        status_read(status);
        if (!status[0]) begin
          break;
        end
        polls = polls + 1;
        if (polls > 20000) begin
          fail($sformatf("%s: no DONE after %0d reads", what, polls));
        end
      end
      expected = failing[n] ? (Done | Error | CoreReady) : (Done | CoreReady);
      if (status !== expected) begin
        fail($sformatf("%s: STATUS %s at its end, expected %08h", what, status_text(status), expected));
      end
      if (failing[n] && (u_fill.sent != fill_before || u_offs.sent != offs_before)) begin
        fail($sformatf("%s: stream beats taken by an operation that ended in ERROR", what));
      end
      if (!failing[n] && (u_out.outstanding() != 0 || u_fill.pending() != 0 || u_offs.pending() != 0)) begin
        fail($sformatf("%s: DONE with %0d output, %0d fill and %0d offset beats left", what, u_out.outstanding(),
                       u_fill.pending(), u_offs.pending()));
      end
    end
    quiet_expected = 1'b1;
    register_write(AddressMode, case_mode);
    irq_check(1'b1, "interrupt after the back-to-back operations");
    $display("back-to-back: %0d operations, %0d rises of irq", Operations, irq_rises - rises);
    if (irq_rises - rises != Operations) begin
      fail($sformatf("%0d rises of irq for %0d back-to-back operations", irq_rises - rises, Operations));
    end
    register_write(AddressStatus, Done | Error);
    status_check(CoreReady, "STATUS cleared after the back-to-back operations");
    irq_check(1'b0, "interrupt cleared after the back-to-back operations");
  endtask

  // core resets at both parities of the status toggle
  // Taking a request and ending an operation each flip the toggle, so a reset in a running job
  // always follows an odd number of flips since the last core reset. The sweep puts the reset
  // from the last output beat to past the cycle in which STATUS first reads DONE, so it also
  // lands after the final flip, an even count, before the APB side has taken the word in.
  task automatic start_small_job();
    set_pacing(PaceFull, PaceFull, 1);
    u_out.start_case(case_name, ReadyAlways);
    queue_job_streams();
    queue_job_outputs();
    request_accepted(Start, "START");
  endtask

  task automatic toggle_resets();
    logic [31:0] status;
    longint last_beat_cycle;
    int latency;
    int with_done;
    int without_done;
    bit done_seen;

    // the count starts at an idle reset
    core_reset_pulse();
    core_reset_outcome(1'b0, "core reset while idle", done_seen);

    // five flips: weight load, a START that ends at once in ERROR, a running job
    weight_load();
    register_write(AddressMode, case_mode & 32'hFFFF_FFF8);
    request_accepted(Start, "START with BLOCKS 0");
    status_poll(Busy, 32'h0, 0, 200, "START with BLOCKS 0", status);
    if (status !== (Done | Error | CoreReady)) begin
      fail($sformatf("START with BLOCKS 0 ended with STATUS %s, expected DONE and ERROR", status_text(status)));
    end
    quiet_expected = 1'b1;
    register_write(AddressMode, case_mode);
    register_write(AddressStatus, Done | Error);
    start_small_job();
    wait_until_offsets(u_offs.sent + offset_beats / 2, 20000);
    if (u_out.outstanding() == 0) begin
      fail("job ended before the core reset after five status changes");
    end
    core_reset_pulse();
    core_reset_outcome(1'b0, "core reset in a job after five status changes", done_seen);

    // cycles from the last output beat to the first STATUS read with DONE
    weight_load();
    start_small_job();
    wait_until_outputs(output_beats, 20000);
    last_beat_cycle = clock_cycle;
    status_poll(Busy, 32'h0, 0, 200, "job end", status);
    latency = int'(clock_cycle - last_beat_cycle);
    if (status !== (Done | CoreReady)) begin
      fail($sformatf("job ended with STATUS %s", status_text(status)));
    end
    quiet_expected = 1'b1;
    register_write(AddressStatus, Done);
    $display("status toggle: DONE read %0d clk cycles after the last output beat", latency);

    with_done = 0;
    without_done = 0;
    for (int cycles = 0; cycles <= latency + 4; cycles += 2) begin
      weight_load();
      start_small_job();
      wait_until_outputs(output_beats, 20000);
      repeat (cycles) @(negedge clk);
      core_reset_pulse();
      core_reset_outcome(1'b1, $sformatf("core reset %0d clk cycles after the last output beat", cycles), done_seen);
      if (done_seen) begin
        with_done = with_done + 1;
      end else begin
        without_done = without_done + 1;
      end
    end
    $display("status toggle: %0d resets at the job end left DONE set and %0d dropped the job", with_done,
             without_done);
  endtask

  // error endings across clock phases
  int fill_base;
  int offs_base;

  // Reads follow back to back, one every two APB cycles. idle_cycles shifts them by one cycle
  // in every other call, so that a word that is wrong for a single cycle is also read.
  task automatic error_point(input logic [31:0] operation, input int stretch_ps, input int idle_cycles,
                             input string what);
    logic [31:0] status;
    logic error;
    int polls;
    @(posedge apb_pclk);
    request(operation, stretch_ps, error);
    if (error) begin
      fail($sformatf("%s: refused", what));
    end
    u_apb.wait_cycles(idle_cycles);
    polls = 0;
    forever begin
      status_read(status);
      if (status == (Done | Error | CoreReady)) begin
        break;
      end
      if (status != (Busy | CoreReady)) begin
        fail($sformatf("%s: STATUS %s", what, status_text(status)));
      end
      polls = polls + 1;
      if (polls > 100) begin
        fail($sformatf("%s: no ERROR after %0d reads", what, polls));
      end
    end
    if (u_fill.sent != fill_base || u_offs.sent != offs_base || u_out.received != 0) begin
      fail($sformatf("%s: stream beats transferred by a job that ended in ERROR", what));
    end
    irq_check(1'b1, {what, ": ERROR interrupt"});
    quiet_expected = 1'b1;
    register_write(AddressStatus, Done | Error);
    status_check(CoreReady, {what, ": STATUS cleared"});
    irq_check(1'b0, {what, ": interrupt cleared"});
  endtask

  task automatic test_error_phase();
    int phases;
    int stretch;
    logic [31:0] bad_value;
    logic [11:0] bad_address;
    string bad_text;
    prologue();
    register_write(AddressIrqEnable, 32'h2);
    load_case("small");
    write_case_registers();
    set_pacing(PaceFull, PaceFull, 1);
    u_out.start_case(case_name, ReadyAlways);
    queue_job_streams();
    fill_base = u_fill.sent;
    offs_base = u_offs.sent;
    phases = 48;

    for (int phase = 0; phase < phases; phase++) begin
      stretch = phase * 5000 / phases + 37;
      error_point(Start, stretch, phase % 2, $sformatf("START before any weight load, stretch %0d ps", stretch));
    end

    register_write(AddressMode, case_mode & 32'hFFFF_FFF8);
    for (int phase = 0; phase < phases; phase += 3) begin
      stretch = phase * 5000 / phases + 37;
      error_point(WeightLoad, stretch, phase % 2, $sformatf("WLOAD with BLOCKS 0, stretch %0d ps", stretch));
    end
    register_write(AddressMode, case_mode);

    @(negedge clk);
    u_fill.drop();
    u_offs.drop();
    @(posedge apb_pclk);
    weight_load();
    @(negedge clk);
    queue_job_streams();
    fill_base = u_fill.sent;
    offs_base = u_offs.sent;

    for (int phase = 0; phase < phases; phase++) begin
      stretch = phase * 5000 / phases + 37;
      bad_address = AddressStrip;
      bad_value = case_strip;
      case (phase % 9)
        0: begin
          bad_value[6:0] = 7'd0;
          bad_text = "STRIP_W 0";
        end
        1: begin
          bad_value[6:0] = 7'd65;
          bad_text = "STRIP_W 65";
        end
        2: begin
          bad_value[26:16] = 11'd0;
          bad_text = "STRIP_H 0";
        end
        3: begin
          bad_address = AddressOutput;
          bad_value = case_output;
          bad_value[3:0] = 4'd0;
          bad_text = "OUT_BATCHES 0";
        end
        4: begin
          bad_address = AddressOutput;
          bad_value = case_output;
          bad_value[3:0] = 4'd9;
          bad_text = "OUT_BATCHES 9";
        end
        5: begin
          bad_address = AddressOutput;
          bad_value = case_output;
          bad_value[26:16] = 11'd0;
          bad_text = "OUT_H 0";
        end
        6: begin
          bad_address = AddressMode;
          bad_value = case_mode;
          bad_value[2:0] = 3'd0;
          bad_text = "BLOCKS 0";
        end
        7: begin
          bad_address = AddressMode;
          bad_value = case_mode;
          bad_value[2:0] = 3'(case_mode[2:0] + 1);
          bad_text = "BLOCKS above the loaded blocks";
        end
        default: begin
          bad_address = AddressMode;
          bad_value = case_mode;
          bad_value[2:0] = 3'd7;
          bad_text = "BLOCKS 7 with fewer loaded";
        end
      endcase
      register_write(bad_address, bad_value);
      error_point(Start, stretch, phase % 2, $sformatf("START with %s, stretch %0d ps", bad_text, stretch));
      register_write(AddressStrip, case_strip);
      register_write(AddressOutput, case_output);
      register_write(AddressMode, case_mode);
    end

    // a good job still runs
    queue_job_outputs();
    request_accepted(Start, "START of a good job");
    job_end(1'b1);
  endtask

  // watchdog
  task automatic watchdog();
    repeat (watchdog_cycles) @(posedge clk);
    fail($sformatf("watchdog after %0d cycles: fill beats taken %0d (%0d waiting), offset beats %0d (%0d waiting), output beats %0d (%0d expected)",
                   watchdog_cycles, u_fill.sent, u_fill.pending(), u_offs.sent, u_offs.pending(), u_out.received,
                   u_out.outstanding()));
  endtask

  // test sequence
  initial begin
    int seed;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    quiet_expected = 1'b1;
    irq_enable_shadow = 3'h4;
    apb_waits_allowed = 1'b0;
    columns = 0;
    core_release_ns = 0.0;
    core_recovery_ns = 0.0;
    offsets_accepted = 0;
    offsets_held = 0;
    longest_offset_hold = 0;
    measure_first_beat = -1;
    measure_last_beat = -1;
    measure_start_cycle = -1;
    measure_end_cycle = -1;
    measure_start_ns = 0.0;
    measure_end_ns = 0.0;
    irq_rise_cycle = -1;
    irq_rises = 0;
    irq_before = 1'b0;
    row_probe = 1'b0;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    // a few times the cycles that each run takes
    case (test_name)
      "workload", "idle", "apb_reset": watchdog_cycles = 20000;
      "fillstall": watchdog_cycles = 40000;
      "edges", "extremes", "raw": watchdog_cycles = 30000;
      "quarter": watchdog_cycles = 50000;
      "error_phase": watchdog_cycles = 80000;
      "start_status": watchdog_cycles = 200000;
      "backpressure": watchdog_cycles = 150000;
      default: watchdog_cycles = 300000;
    endcase
    fork
      watchdog();
    join_none

    power_up_reset();
    case (test_name)
      "workload": test_workload();
      "quarter": test_quarter();
      "idle": test_idle();
      "edges": test_random_pacing("edges");
      "extremes": test_random_pacing("extremes");
      "raw": test_random_pacing("raw");
      "backpressure": test_backpressure();
      "fillstall": test_fillstall();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "start_status": test_start_status();
      "error_phase": test_error_phase();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    if (u_checker.core_resets == 0 || u_checker.apb_resets == 0) begin
      fail("reset checks never armed");
    end
    $display("FIGURE cycles %0d", clock_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
