`timescale 1ns/1ps

// Top-level testbench with a value-change dump of the design between two times
module power_bench;

  terek_dce_tb u_bench ();

  initial begin
    real start_ns;
    real end_ns;
    string dump_file;
    if ($value$plusargs("dump_start_ns=%f", start_ns)) begin
      if (!$value$plusargs("dump_end_ns=%f", end_ns) || end_ns <= start_ns) begin
        $fatal(1, "power_bench: +dump_end_ns must follow +dump_start_ns");
      end
      if (!$value$plusargs("dump_file=%s", dump_file)) begin
        $fatal(1, "power_bench: +dump_file missing");
      end
      #(start_ns * 1ns);
      $dumpfile(dump_file);
      $dumpvars(0, u_bench.dut);
      $display("power_bench: dump from %.3f ns to %.3f ns", start_ns, end_ns);
    end
  end

endmodule
