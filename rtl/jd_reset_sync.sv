// Reset synchronizer

module jd_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  input  logic scan_rst_n,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Bypass in test mode so that the tester controls the reset.
  assign rst_n = scan_mode ? scan_rst_n : second_stage;

endmodule
