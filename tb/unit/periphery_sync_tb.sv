// Synchronizer and clock gate testbench

module periphery_sync_tb;

  logic       clk;
  logic       rst_n;
  logic [2:0] async_in;
  logic [2:0] sync_out;
  logic       async_rst_n;
  logic       scan_mode;
  logic       scan_rst_n;
  logic       synced_rst_n;
  logic       gate_enable;
  logic       test_enable;
  logic       gated_clk;
  int         errors;
  int         gated_edges;

  // Devices under test
  jd_sync #(.WIDTH(3)) u_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (async_in),
    .sync_out (sync_out)
  );

  jd_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (async_rst_n),
    .scan_mode   (scan_mode),
    .scan_rst_n  (scan_rst_n),
    .rst_n       (synced_rst_n)
  );

  jd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Clock
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  // Compare one signal
  task automatic expect_value(input string what, input logic [2:0] actual, input logic [2:0] wanted);
    if (actual !== wanted) begin
      $display("ERROR %0t: %s is %b, expected %b", $time, what, actual, wanted);
      errors++;
    end
  endtask

  initial begin
    errors = 0;
    gated_edges = 0;
    rst_n = 1'b0;
    async_in = 3'b000;
    async_rst_n = 1'b0;
    scan_mode = 1'b0;
    scan_rst_n = 1'b1;
    gate_enable = 1'b0;
    test_enable = 1'b0;

    // Synchronizer delay of two edges
    $display("synchronizer");
    repeat (2) @(posedge clk);
    #1 rst_n = 1'b1;
    @(negedge clk);
    async_in = 3'b101;
    @(negedge clk);
    expect_value("sync_out after one edge", sync_out, 3'b000);
    @(negedge clk);
    expect_value("sync_out after two edges", sync_out, 3'b101);

    // Synchronizer reset clears at once
    #2 rst_n = 1'b0;
    #1 expect_value("sync_out in reset", sync_out, 3'b000);
    @(negedge clk);
    expect_value("sync_out held in reset", sync_out, 3'b000);
    rst_n = 1'b1;

    // Reset release after two edges
    $display("reset synchronizer");
    @(negedge clk);
    async_rst_n = 1'b1;
    expect_value("rst_n before release", {2'b00, synced_rst_n}, 3'b000);
    @(negedge clk);
    expect_value("rst_n after one edge", {2'b00, synced_rst_n}, 3'b000);
    @(negedge clk);
    expect_value("rst_n after two edges", {2'b00, synced_rst_n}, 3'b001);

    // Reset assertion without a clock edge
    #1 async_rst_n = 1'b0;
    #1 expect_value("rst_n at assertion", {2'b00, synced_rst_n}, 3'b000);

    // Scan mode bypass
    scan_mode = 1'b1;
    scan_rst_n = 1'b1;
    #1 expect_value("rst_n in scan mode", {2'b00, synced_rst_n}, 3'b001);
    scan_rst_n = 1'b0;
    #1 expect_value("rst_n in scan mode with reset", {2'b00, synced_rst_n}, 3'b000);
    scan_mode = 1'b0;
    async_rst_n = 1'b1;

    // Clock gate off, on, and forced by test enable
    $display("clock gate");
    @(negedge clk);
    gated_edges = 0;
    repeat (4) @(negedge clk);
    expect_value("gated edges while disabled", 3'(gated_edges), 3'd0);
    gate_enable = 1'b1;
    gated_edges = 0;
    repeat (4) @(negedge clk);
    expect_value("gated edges while enabled", 3'(gated_edges), 3'd4);
    gate_enable = 1'b0;
    test_enable = 1'b1;
    gated_edges = 0;
    repeat (4) @(negedge clk);
    expect_value("gated edges in test", 3'(gated_edges), 3'd4);

    // Enable that changes while the clock is high must not cut a pulse
    test_enable = 1'b0;
    @(posedge clk);
    #1 gate_enable = 1'b1;
    #1 expect_value("gated clock after late enable", {2'b00, gated_clk}, 3'b000);

    // Verdict
    if (errors == 0) begin
      $display("PASS periphery_sync_tb");
    end else begin
      $display("FAIL periphery_sync_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
