// SRAM wrapper testbench

module periphery_sram_tb;

  logic [4:0] done;
  int         errors [5];

  // One check per wrapper
  periphery_sram_check #(.KIND(0), .ADDRESS_BITS(9), .WIDTH(64), .NAME("jd_sram_512x64")) u_check_512x64 (.done(done[0]), .errors(errors[0]));
  periphery_sram_check #(.KIND(1), .ADDRESS_BITS(9), .WIDTH(32), .NAME("jd_sram_512x32")) u_check_512x32 (.done(done[1]), .errors(errors[1]));
  periphery_sram_check #(.KIND(2), .ADDRESS_BITS(8), .WIDTH(32), .NAME("jd_sram_256x32")) u_check_256x32 (.done(done[2]), .errors(errors[2]));
  periphery_sram_check #(.KIND(3), .ADDRESS_BITS(8), .WIDTH(64), .NAME("jd_sram_256x64")) u_check_256x64 (.done(done[3]), .errors(errors[3]));
  periphery_sram_check #(.KIND(4), .ADDRESS_BITS(9), .WIDTH(32), .WRITE_PERIOD(32.552), .READ_PERIOD(8.333), .NAME("jd_sram_2p_512x32")) u_check_2p (.done(done[4]), .errors(errors[4]));

  // Verdict
  initial begin
    int total;
    wait (&done);
    total = errors[0] + errors[1] + errors[2] + errors[3] + errors[4];
    if (total == 0) begin
      $display("PASS periphery_sram_tb");
    end else begin
      $fatal(1, "FAIL periphery_sram_tb: %0d errors", total);
    end
    $finish;
  end

  // Time-out
  initial begin
    #5ms;
    $fatal(1, "FAIL periphery_sram_tb: time-out");
  end

endmodule
