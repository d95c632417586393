// Power activity wrapper

`timescale 1ns / 1ps

module power_top;

  doline_jd_tb bench ();

  real start_ns;
  real end_ns;
  string file_name;
  longint symbols = 0;
  bit window = 1'b0;

  // Add a bad case's statements, when one is given
`ifdef OWN_POWER_CASE
  `include "power_case.svh"
`endif

  // Count symbol transfers inside the window
  always @(posedge bench.core_clk) begin
    if (window && bench.sym_valid && bench.sym_ready) begin
      symbols <= symbols + 1;
    end
  end

  // Record the activity of the block between the two times, then stop
  // The SAIF writer of Verilator ignores $dumpoff, so the run ends with the window.
  initial begin
    if (!$value$plusargs("dump_start_ns=%f", start_ns) || !$value$plusargs("dump_end_ns=%f", end_ns)
        || !$value$plusargs("dump_file=%s", file_name)) begin
      $display("power_top: dump_start_ns, dump_end_ns and dump_file are needed");
      $fatal(1);
    end
    #(start_ns);
    $dumpfile(file_name);
    $dumpvars(0, bench.dut);
    window = 1'b1;
    $display("power_top: activity from %0.1f ns", $realtime);
    #(end_ns - start_ns);
    $display("power_top: activity to %0.1f ns, %0d symbols sent", $realtime, symbols);
    $finish;
  end

endmodule
