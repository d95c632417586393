// Slot control testbench

module periphery_slot_control_tb;

  logic         clk;
  logic         rst_n;
  logic         enable;
  logic         event_valid;
  logic         event_dropped;
  logic         event_pair;
  logic         release_valid;
  logic         release_pair;
  logic         descriptor_pending;
  logic [15:0]  descriptor_code_mask;
  logic [15:0]  descriptor_modulation_mask;
  logic [15:0]  descriptor_scramble;
  logic [15:0]  descriptor_noise;
  logic [14:0]  descriptor_midamble_head;
  logic [14:0]  descriptor_midamble_tail;
  logic         descriptor_take;
  logic         tap_set_valid;
  logic         tap_set_take;
  logic         slot_start;
  logic [94:0]  slot_descriptor;
  logic         taps_consumed;
  logic         release_request;
  logic         release_request_pair;
  logic         processing_done;
  logic         output_busy;
  logic         processing;
  logic         slot_dropped;
  logic         slot_unassigned;
  logic         busy;

  int           errors;
  int           releases [2];
  int           unassigned_count;
  int           dropped_count;
  int           start_count;
  logic [1:0]   held;
  logic         descriptor_taken;
  logic         tap_set_taken;

  // Device under test
  jd_slot_control u_slot_control (
    .clk                        (clk),
    .rst_n                      (rst_n),
    .enable                     (enable),
    .event_valid                (event_valid),
    .event_dropped              (event_dropped),
    .event_pair                 (event_pair),
    .release_valid              (release_valid),
    .release_pair               (release_pair),
    .descriptor_pending         (descriptor_pending),
    .descriptor_code_mask       (descriptor_code_mask),
    .descriptor_modulation_mask (descriptor_modulation_mask),
    .descriptor_scramble        (descriptor_scramble),
    .descriptor_noise           (descriptor_noise),
    .descriptor_midamble_head   (descriptor_midamble_head),
    .descriptor_midamble_tail   (descriptor_midamble_tail),
    .descriptor_take            (descriptor_take),
    .tap_set_valid              (tap_set_valid),
    .tap_set_take               (tap_set_take),
    .slot_start                 (slot_start),
    .slot_descriptor            (slot_descriptor),
    .taps_consumed              (taps_consumed),
    .release_request            (release_request),
    .release_request_pair       (release_request_pair),
    .processing_done            (processing_done),
    .output_busy                (output_busy),
    .processing                 (processing),
    .slot_dropped               (slot_dropped),
    .slot_unassigned            (slot_unassigned),
    .busy                       (busy)
  );

  // Core clock
  initial begin
    clk = 1'b0;
    forever #4.167 clk = ~clk;
  end

  // Time-out
  initial begin
    #200000;
    $display("FAIL periphery_slot_control_tb: time-out at %0t", $time);
    $finish;
  end

  // Track the bank pairs at each edge. An event holds its pair until a
  // release frees it, so a release of a free pair is an error at once.
  always @(posedge clk) begin
    if (rst_n) begin
      if (event_valid && !event_dropped) begin
        if (held[event_pair]) begin
          $display("ERROR %0t: event in pair %0d, which is still held", $time, event_pair);
          errors++;
        end
        held[event_pair] = 1'b1;
      end
      if (release_valid) begin
        if (release_pair === 1'bx || !held[release_pair]) begin
          $display("ERROR %0t: release of pair %b, which is not owed", $time, release_pair);
          errors++;
        end else begin
          held[release_pair] = 1'b0;
          releases[release_pair]++;
        end
      end
      if (release_valid === 1'bx) begin
        $display("ERROR %0t: release_valid is unknown", $time);
        errors++;
      end
      if (slot_unassigned) begin
        unassigned_count++;
      end
      if (slot_dropped) begin
        dropped_count++;
      end
      if (slot_start) begin
        start_count++;
      end
    end
  end

  // Advance one cycle, taking the descriptor and tap set as the block does
  task automatic next_cycle();
    @(posedge clk);
    descriptor_taken = descriptor_take;
    tap_set_taken = tap_set_take;
    @(negedge clk);
    if (descriptor_taken) begin
      descriptor_pending = 1'b0;
    end
    if (tap_set_taken) begin
      tap_set_valid = 1'b0;
    end
  endtask

  // Drive one complete slot event
  task automatic slot_event(input logic pair);
    event_valid = 1'b1;
    event_dropped = 1'b0;
    event_pair = pair;
    next_cycle();
    event_valid = 1'b0;
  endtask

  // Compare one bit
  task automatic expect_bit(input string what, input logic actual, input logic wanted);
    if (actual !== wanted) begin
      $display("ERROR %0t: %s is %b, expected %b", $time, what, actual, wanted);
      errors++;
    end
  endtask

  // Check the release port inside the current cycle
  task automatic expect_release(input string what, input logic valid, input logic pair);
    #1;
    if (release_valid !== valid || (valid && release_pair !== pair)) begin
      if (valid) begin
        $display("ERROR %0t: %s gives release %b on pair %b, expected a release on pair %b",
                 $time, what, release_valid, release_pair, pair);
      end else begin
        $display("ERROR %0t: %s gives a release on pair %b, expected none", $time, what, release_pair);
      end
      errors++;
    end
  endtask

  // Reset the block and the counts
  task automatic begin_case(input string name);
    $display("%s", name);
    rst_n = 1'b0;
    enable = 1'b1;
    event_valid = 1'b0;
    event_dropped = 1'b0;
    event_pair = 1'b0;
    descriptor_pending = 1'b0;
    tap_set_valid = 1'b0;
    taps_consumed = 1'b0;
    release_request = 1'b0;
    release_request_pair = 1'b0;
    processing_done = 1'b0;
    output_busy = 1'b0;
    repeat (2) next_cycle();
    rst_n = 1'b1;
    next_cycle();
    releases[0] = 0;
    releases[1] = 0;
    unassigned_count = 0;
    dropped_count = 0;
    start_count = 0;
    held = 2'b00;
  endtask

  // Let owed releases drain, then compare the counts
  task automatic end_case(input int pair0, input int pair1, input int unassigned, input int dropped,
                          input int starts);
    repeat (8) next_cycle();
    $display("  releases pair 0 %0d, pair 1 %0d, unassigned %0d, dropped %0d, starts %0d",
             releases[0], releases[1], unassigned_count, dropped_count, start_count);
    if (releases[0] != pair0 || releases[1] != pair1) begin
      $display("ERROR %0t: releases pair 0 %0d, pair 1 %0d, expected %0d and %0d",
               $time, releases[0], releases[1], pair0, pair1);
      errors++;
    end
    if (unassigned_count != unassigned) begin
      $display("ERROR %0t: %0d unassigned pulses, expected %0d", $time, unassigned_count, unassigned);
      errors++;
    end
    if (dropped_count != dropped) begin
      $display("ERROR %0t: %0d dropped pulses, expected %0d", $time, dropped_count, dropped);
      errors++;
    end
    if (start_count != starts) begin
      $display("ERROR %0t: %0d slot starts, expected %0d", $time, start_count, starts);
      errors++;
    end
    for (int pair = 0; pair < 2; pair++) begin
      if (held[pair]) begin
        $display("ERROR %0t: pair %0d never released", $time, pair);
        errors++;
      end
    end
    expect_bit("busy at the end", busy, 1'b0);
    expect_bit("release_valid at the end", release_valid, 1'b0);
  endtask

  // Start slot A in pair 0 with its taps in
  task automatic start_slot_in_pair0();
    descriptor_pending = 1'b1;
    tap_set_valid = 1'b1;
    next_cycle();
    slot_event(1'b0);
    expect_bit("slot_start for slot A", slot_start, 1'b1);
    expect_bit("pair of slot A", slot_descriptor[94], 1'b0);
    next_cycle();
    expect_bit("processing of slot A", processing, 1'b1);
    taps_consumed = 1'b1;
    output_busy = 1'b1;
    next_cycle();
    taps_consumed = 1'b0;
    expect_bit("tap set of slot A taken", tap_set_valid, 1'b0);
  endtask

  // Finish slot A after its symbols drain
  task automatic finish_slot();
    repeat (2) next_cycle();
    output_busy = 1'b0;
    processing_done = 1'b1;
    next_cycle();
    processing_done = 1'b0;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    errors = 0;
    rst_n = 1'b0;
    descriptor_code_mask = 16'h00ff;
    descriptor_modulation_mask = 16'h000f;
    descriptor_scramble = 16'h1234;
    descriptor_noise = 16'h0100;
    descriptor_midamble_head = 15'h0015;
    descriptor_midamble_tail = 15'h0150;
    @(negedge clk);

    // Disable meets the event of slot B
    begin_case("case 1: enable falls in the cycle of slot B's event");
    descriptor_pending = 1'b1;
    next_cycle();
    slot_event(1'b0);
    expect_bit("busy with slot A queued", busy, 1'b1);
    repeat (3) next_cycle();
    enable = 1'b0;
    slot_event(1'b1);
    end_case(1, 1, 0, 0, 0);

    // Disable one cycle ahead of the event
    begin_case("case 2a: slot B's event one cycle after enable falls");
    descriptor_pending = 1'b1;
    next_cycle();
    slot_event(1'b0);
    repeat (3) next_cycle();
    enable = 1'b0;
    expect_release("flush of slot A alone", 1'b1, 1'b0);
    next_cycle();
    slot_event(1'b1);
    end_case(1, 1, 0, 0, 0);

    // Disable one cycle after the event
    begin_case("case 2b: slot B's event one cycle before enable falls");
    descriptor_pending = 1'b1;
    next_cycle();
    slot_event(1'b0);
    repeat (3) next_cycle();
    slot_event(1'b1);
    enable = 1'b0;
    next_cycle();
    end_case(1, 1, 1, 0, 0);

    // Disable with two slots queued
    begin_case("case 3: enable falls with two slots queued");
    descriptor_pending = 1'b1;
    next_cycle();
    slot_event(1'b0);
    descriptor_pending = 1'b1;
    next_cycle();
    slot_event(1'b1);
    repeat (3) next_cycle();
    expect_bit("busy with two slots queued", busy, 1'b1);
    enable = 1'b0;
    expect_release("first flush", 1'b1, 1'b0);
    next_cycle();
    expect_release("second flush", 1'b1, 1'b1);
    next_cycle();
    end_case(1, 1, 0, 0, 0);

    // Reuse pair 0 in the cycle after its flush
    begin_case("case 3b: slot C's event meets the second flush");
    descriptor_pending = 1'b1;
    next_cycle();
    slot_event(1'b0);
    descriptor_pending = 1'b1;
    next_cycle();
    slot_event(1'b1);
    repeat (3) next_cycle();
    enable = 1'b0;
    next_cycle();
    slot_event(1'b0);
    end_case(2, 1, 0, 0, 0);

    // Queue slot B behind slot A, then release pair 0 while A still runs.
    // The flush of B waits for A to finish and then meets slot C's event.
    begin_case("case 4a: slot A finishes, the flush of slot B meets slot C's event");
    start_slot_in_pair0();
    descriptor_pending = 1'b1;
    next_cycle();
    slot_event(1'b1);
    release_request = 1'b1;
    release_request_pair = 1'b0;
    expect_release("release request of slot A alone", 1'b1, 1'b0);
    next_cycle();
    release_request = 1'b0;
    enable = 1'b0;
    expect_release("flush of slot B while slot A runs", 1'b0, 1'b0);
    next_cycle();
    expect_bit("busy while slot A runs", busy, 1'b1);
    finish_slot();
    event_valid = 1'b1;
    event_pair = 1'b0;
    #1;
    expect_bit("release as the flush of slot B meets slot C's event", release_valid, 1'b1);
    next_cycle();
    event_valid = 1'b0;
    end_case(2, 1, 0, 0, 1);

    // Release request meets an event after the disable
    begin_case("case 4b: release request of slot A meets slot B's event after enable falls");
    start_slot_in_pair0();
    enable = 1'b0;
    next_cycle();
    release_request = 1'b1;
    release_request_pair = 1'b0;
    slot_event(1'b1);
    release_request = 1'b0;
    finish_slot();
    end_case(1, 1, 0, 0, 1);

    // Release request meets an unassigned event
    begin_case("case 4c: release request of slot A meets unassigned slot B");
    start_slot_in_pair0();
    release_request = 1'b1;
    release_request_pair = 1'b0;
    slot_event(1'b1);
    release_request = 1'b0;
    finish_slot();
    end_case(1, 1, 1, 0, 1);

    // Single releases leave in the cycle of their event
    begin_case("case 5: unassigned and dropped events alone");
    event_valid = 1'b1;
    event_pair = 1'b1;
    expect_release("unassigned event in pair 1", 1'b1, 1'b1);
    expect_bit("slot_unassigned for pair 1", slot_unassigned, 1'b1);
    next_cycle();
    event_valid = 1'b0;
    expect_release("cycle after the event in pair 1", 1'b0, 1'b0);
    next_cycle();
    event_valid = 1'b1;
    event_pair = 1'b0;
    expect_release("unassigned event in pair 0", 1'b1, 1'b0);
    next_cycle();
    event_valid = 1'b0;
    expect_release("cycle after the event in pair 0", 1'b0, 1'b0);
    next_cycle();
    event_valid = 1'b1;
    event_dropped = 1'b1;
    expect_release("dropped event", 1'b0, 1'b0);
    expect_bit("slot_dropped", slot_dropped, 1'b1);
    next_cycle();
    event_valid = 1'b0;
    event_dropped = 1'b0;
    end_case(1, 1, 2, 1, 0);

    // Verdict
    if (errors == 0) begin
      $display("PASS periphery_slot_control_tb");
    end else begin
      $display("FAIL periphery_slot_control_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
