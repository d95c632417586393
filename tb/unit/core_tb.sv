// Core bench against the reference model

module core_tb #(
  parameter int LANE_COUNT = jd_pkg::LANES
);

  import jd_pkg::*;

  // Sequencer steps
  localparam int STEP_CORRELATION = 3;
  localparam int STEP_FIRST_FACTOR = 4;
  localparam int STEP_ITERATION = 5;
  localparam int STEP_FILTER = 7;
  localparam int STEP_SUBSTITUTION = 8;
  localparam int STEP_LEAST_SQUARES = 10;
  localparam int STEP_LEAST_SQUARES_FACTOR = 11;
  localparam int STEP_SEGMENT_TAPS = 13;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.1667 clk = ~clk;

  // Case files
  string case_dir;
  string dump_dir;
  int    slot_number;
  int    errors = 0;
  int    checks = 0;

  logic [23:0]  chips [864 * 8];
  logic [31:0]  taps [16 * 8];
  logic [31:0]  desc [6 * 8];
  logic [31:0]  count [1];

  // Core ports
  logic         event_valid = 1'b0;
  logic         event_dropped = 1'b0;
  logic         event_pair = 1'b0;
  logic         release_valid;
  logic         release_pair;
  logic         descriptor_pending = 1'b0;
  logic [15:0]  descriptor_code_mask;
  logic [15:0]  descriptor_modulation_mask;
  logic [15:0]  descriptor_scramble;
  logic [15:0]  descriptor_noise;
  logic [14:0]  descriptor_midamble_head;
  logic [14:0]  descriptor_midamble_tail;
  logic         descriptor_take;
  logic         tap_set_valid = 1'b0;
  logic [255:0] tap_set_re;
  logic [255:0] tap_set_im;
  logic         tap_set_take;
  logic [3:0]   burst_read_enable;
  logic [8:0]   burst_read_address;
  logic [127:0] burst_read_data;
  logic         sym_valid;
  logic         sym_ready;
  logic [15:0]  sym_re;
  logic [15:0]  sym_im;
  logic [3:0]   sym_code;
  logic [5:0]   sym_index;
  logic         slot_done;
  logic         slot_dropped;
  logic         slot_unassigned;
  logic         busy;

  jd_core #(
    .LANE_COUNT (LANE_COUNT)
  ) dut (
    .clk                        (clk),
    .rst_n                      (rst_n),
    .scan_en                    (1'b0),
    .enable                     (1'b1),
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
    .tap_set_re                 (tap_set_re),
    .tap_set_im                 (tap_set_im),
    .tap_set_take               (tap_set_take),
    .burst_read_enable          (burst_read_enable),
    .burst_read_address         (burst_read_address),
    .burst_read_data            (burst_read_data),
    .sym_valid                  (sym_valid),
    .sym_ready                  (sym_ready),
    .sym_re                     (sym_re),
    .sym_im                     (sym_im),
    .sym_code                   (sym_code),
    .sym_index                  (sym_index),
    .slot_done                  (slot_done),
    .slot_dropped               (slot_dropped),
    .slot_unassigned            (slot_unassigned),
    .busy                       (busy)
  );

  // Burst buffer read side: chip n of pair P in macro 2P + n%2 at n/2, two-cycle latency
  logic [31:0]  burst [4][512];
  logic [127:0] burst_pipe [2];

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      burst_pipe[0][32 * m +: 32] <= burst_read_enable[m] ? burst[m][burst_read_address] : burst_pipe[0][32 * m +: 32];
    end
    burst_pipe[1] <= burst_pipe[0];
  end

  assign burst_read_data = burst_pipe[1];

  // Reference dumps
  logic [31:0] ref_d [256];
  logic [31:0] ref_b [256];
  logic [31:0] ref_l [256];
  logic [31:0] ref_c [256];
  logic [15:0] ref_p [16];
  logic [31:0] ref_f1 [352];
  logic [31:0] ref_f2 [352];

  function automatic int triangle(int i);
    return i * (i - 1) / 2;
  endfunction

  function automatic int d_word(int i, int j);
    int offset = 0;
    for (int c = 0; c < j; c++) begin
      offset += 8 - c / 2;
    end
    return 48 + offset + (i - (j & ~1)) / 2;
  endfunction

  task automatic compare(string name, int index, logic [39:0] expected, logic [39:0] actual);
    checks++;
    if (expected !== actual) begin
      errors++;
      if (errors < 40) begin
        $display("MISMATCH %s[%0d]: expected %h, got %h", name, index, expected, actual);
      end
    end
  endtask

  function automatic logic [31:0] half(logic [63:0] word, int upper);
    return upper ? word[63:32] : word[31:0];
  endfunction

  task automatic check_correlation(string prefix);
    $readmemh({dump_dir, "/", prefix, "_D.hex"}, ref_d);
    $readmemh({dump_dir, "/", prefix, "_B.hex"}, ref_b);
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        if (i >= j) begin
          compare({prefix, " D"}, 16 * i + j, 40'(ref_d[16 * i + j]), 40'(half(dut.u_pilots.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[d_word(i, j)], i & 1)));
        end
        compare({prefix, " B"}, 16 * i + j, 40'(ref_b[16 * i + j]), 40'(half(dut.u_pilots.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[128 + 8 * j + i / 2], i & 1)));
      end
    end
  endtask

  function automatic logic [31:0] factor_word(int macro, int address);
    return macro ? dut.u_factor1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address]
                 : dut.u_factor0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
  endfunction

  task automatic check_factor(string name, int macro, int first, int with_c);
    int l_base = first ? 384 : 256;
    int bank = 32 * macro + (first ? 0 : 16);
    $readmemh({dump_dir, "/", name, "_L.hex"}, ref_l);
    $readmemh({dump_dir, "/", name, "_p.hex"}, ref_p);
    if (with_c) begin
      $readmemh({dump_dir, "/", name, "_C.hex"}, ref_c);
    end
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < i; j++) begin
        compare({name, " L"}, 16 * i + j, 40'(ref_l[16 * i + j]), 40'(factor_word(macro, l_base + triangle(i) + j)));
      end
      if (with_c) begin
        for (int j = 0; j < 16; j++) begin
          compare({name, " C"}, 16 * i + j, 40'(ref_c[16 * i + j]), 40'(factor_word(macro, 16 * i + j)));
        end
      end
      if (!(first && macro == 1)) begin
        compare({name, " p"}, i, 40'(ref_p[i]), 40'(dut.u_pivot.pivots[bank + i]));
      end
    end
  endtask

  task automatic check_solution(string name);
    $readmemh({dump_dir, "/p1_f1_", name, ".hex"}, ref_f1);
    $readmemh({dump_dir, "/p1_f2_", name, ".hex"}, ref_f2);
    for (int r = 0; r < 352; r++) begin
      compare({"f1 ", name}, r, 40'(ref_f1[r]), 40'(dut.u_mfsol.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[r][31:0]));
      compare({"f2 ", name}, r, 40'(ref_f2[r]), 40'(dut.u_mfsol.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[r][63:32]));
    end
  endtask

  // Pilot value of a stored level nibble
  function automatic logic [31:0] pilot_value(logic [3:0] level, int k);
    int scale;
    int re;
    int im;
    logic [31:0] masks;
    masks = desc[6 * slot_number + 1];
    if (!masks[k]) begin
      return 32'd0;
    end
    scale = masks[16 + k] ? P_16 : P_QPSK;
    re = scale * (level[0] ? 3 : 1) * (level[1] ? -1 : 1);
    im = scale * (level[2] ? 3 : 1) * (level[3] ? -1 : 1);
    return {16'(im), 16'(re)};
  endfunction

  task automatic check_pilots();
    logic [63:0] word;
    $readmemh({dump_dir, "/pilots_f1.hex"}, ref_f1);
    $readmemh({dump_dir, "/pilots_f2.hex"}, ref_f2);
    for (int s = 0; s < 22; s++) begin
      for (int k = 0; k < 16; k++) begin
        word = dut.u_pilots.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[s];
        compare("f1 pilot", 16 * s + k, 40'(ref_f1[16 * s + k]), 40'(pilot_value(word[4 * k +: 4], k)));
        word = dut.u_pilots.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[22 + s];
        compare("f2 pilot", 16 * s + k, 40'(ref_f2[16 * s + k]), 40'(pilot_value(word[4 * k +: 4], k)));
      end
    end
  endtask

  task automatic check_segment_solution(string name, int count, int base);
    $readmemh({dump_dir, "/", name, ".hex"}, ref_f1);
    for (int r = 0; r < count; r++) begin
      compare(name, r, 40'(ref_f1[r]), 40'(dut.u_mfsol.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[base + r][31:0]));
    end
  endtask

  task automatic check_least_squares(string prefix);
    $readmemh({dump_dir, "/", prefix, "_A.hex"}, ref_d);
    $readmemh({dump_dir, "/", prefix, "_v.hex"}, ref_f1);
    for (int a = 0; a < 16; a++) begin
      for (int b = 0; b <= a; b++) begin
        compare({prefix, " A"}, 16 * a + b, 40'(ref_d[16 * a + b]), 40'(dut.u_pilots.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[48 + a * (a + 1) / 2 + b][31:0]));
      end
      compare({prefix, " v"}, a, 40'(ref_f1[a]), 40'(dut.u_mfsol.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[496 + a][31:0]));
    end
  endtask

  task automatic check_taps(string prefix, int segment);
    $readmemh({dump_dir, "/", prefix, "_taps.hex"}, ref_f1);
    for (int l = 0; l < 16; l++) begin
      compare({prefix, " taps"}, l, 40'(ref_f1[l]), 40'(dut.u_taps.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[16 + 16 * segment + l]));
    end
  endtask

  task automatic report(string what);
    $display("[%0t] %-28s checks %0d, errors %0d", $time, what, checks, errors);
  endtask

  // Check each step as the sequencer leaves it
  int iteration_seen = 0;
  logic backward_seen = 1'b0;
  longint cycle = 0;
  longint slot_start_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int slots;
  int slots_done = 0;
  bit checking = 1'b1;
  int tap_sets_sent = 0;

  // Descriptor and taps of slot p of the run
  task automatic present_slot(int p);
    int s = slot_number + p;
    {descriptor_modulation_mask, descriptor_code_mask} = desc[6 * s + 1];
    descriptor_scramble = desc[6 * s + 2][15:0];
    descriptor_noise = desc[6 * s + 3][15:0];
    descriptor_midamble_head = desc[6 * s + 4][14:0];
    descriptor_midamble_tail = desc[6 * s + 4][30:16];
  endtask

  task automatic present_taps(int p);
    int s = slot_number + p;
    for (int l = 0; l < 16; l++) begin
      tap_set_re[16 * l +: 16] = taps[16 * s + l][15:0];
      tap_set_im[16 * l +: 16] = taps[16 * s + l][31:16];
    end
  endtask

  initial begin
    if (!$value$plusargs("slots=%d", slots)) slots = 1;
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "tests/cases/full16";
    if (!$value$plusargs("dump=%s", dump_dir)) dump_dir = "build/model/full16/slot0";
    if (!$value$plusargs("slot=%d", slot_number)) slot_number = 0;
    $readmemh({case_dir, "/chips.hex"}, chips);
    $readmemh({case_dir, "/taps.hex"}, taps);
    $readmemh({case_dir, "/desc.hex"}, desc);
    $display("core_tb: case %s slot %0d, dumps %s", case_dir, slot_number, dump_dir);

    // Load slot p of the run into bank pair p
    for (int p = 0; p < slots; p++) begin
      for (int n = 0; n < 864; n++) begin
        burst[2 * p + n % 2][n / 2] = {8'd0, chips[864 * (slot_number + p) + n]};
      end
    end
    present_taps(0);

    $readmemh({case_dir, "/expect.hex"}, expected);
    for (int p = 0; p < slot_number; p++) begin
      if (desc[6 * p] != 0) begin
        expected_next += desc[6 * p + 5];
      end
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // Descriptor and slot event of each slot, then the first tap set
    for (int p = 0; p < slots; p++) begin
      present_slot(p);
      descriptor_pending = 1'b1;
      event_valid = 1'b1;
      event_pair = 1'(p);
      @(negedge clk);
      event_valid = 1'b0;
      descriptor_pending = 1'b0;
      repeat (3) @(negedge clk);
    end
    tap_set_valid = 1'b1;
    slot_start_cycle = cycle;
  end

  // Next tap set once the core has taken one, changed only after the taking edge
  always @(posedge clk) begin
    if (rst_n && tap_set_take) begin
      @(negedge clk);
      tap_sets_sent++;
      if (tap_sets_sent < slots) begin
        present_taps(tap_sets_sent);
      end else begin
        tap_set_valid = 1'b0;
      end
    end
  end

  // Release of each bank pair
  always @(posedge clk) begin
    if (rst_n && release_valid) begin
      $display("[%0d] release of bank pair %0d", cycle, release_pair);
    end
  end


  // Optional back-pressure on the symbol port: ready low in a given percentage of cycles
  int backpressure = 0;

  initial begin
    if (!$value$plusargs("backpressure=%d", backpressure)) backpressure = 0;
  end

  // Optional hold of sym_ready low for a number of cycles, from the output start of a pass-2 segment
  int     hold = 0;
  int     hold_segment = 0;
  longint hold_start = -1;
  bit     holding = 1'b0;

  initial begin
    if (!$value$plusargs("hold=%d", hold)) hold = 0;
    if (!$value$plusargs("hold_segment=%d", hold_segment)) hold_segment = 0;
  end

  always @(posedge clk) begin
    if (rst_n && hold > 0 && hold_start < 0 && slots_done == 0 && dut.u_sequencer.output_start
        && dut.u_sequencer.second_pass && int'(dut.u_sequencer.solve_segment) == hold_segment) begin
      hold_start = cycle;
      holding = 1'b1;
      $display("core_tb: sym_ready held low from cycle %0d, output of segment %0d, stage A at segment %0d step %s",
               cycle - slot_start_cycle, hold_segment, dut.u_sequencer.segment, dut.u_sequencer.step.name());
    end
    if (holding && cycle >= hold_start + hold) begin
      holding = 1'b0;
      $display("core_tb: sym_ready released at cycle %0d, stage A at segment %0d step %s, %0d symbols sent",
               cycle - slot_start_cycle, dut.u_sequencer.segment, dut.u_sequencer.step.name(), symbols_seen);
    end
  end

  always @(negedge clk) begin
    sym_ready <= ($urandom_range(99) >= backpressure) && !holding;
  end

  // Step checks
  always @(posedge clk) begin
    if (rst_n && checking && dut.u_sequencer.step_done) begin
      automatic int second = dut.u_sequencer.second_pass;
      automatic int segment = dut.u_sequencer.segment;
      automatic int macro = dut.u_sequencer.segment_macro;
      automatic int length = dut.u_sequencer.segment_length;
      automatic string prefix = $sformatf("s%0d", segment);
      case (int'(dut.u_sequencer.step))
        STEP_CORRELATION: begin
          repeat (4) @(posedge clk);
          check_correlation(second ? prefix : "p1");
          report(second ? {prefix, " correlation blocks"} : "pass 1 correlation blocks");
        end
        STEP_FIRST_FACTOR: begin
          repeat (4) @(posedge clk);
          if (second) begin
            check_factor({prefix, "_first"}, macro, 1, 0);
            report({prefix, " first block row"});
          end else begin
            check_factor("p1_row0", 0, 1, 0);
            check_factor("p1_row0", 1, 1, 0);
            report("pass 1 first block row");
          end
        end
        STEP_ITERATION: begin
          repeat (4) @(posedge clk);
          if (second) begin
            check_factor({prefix, "_row1"}, macro, 0, 1);
            report({prefix, " factor step"});
          end else begin
            iteration_seen++;
            check_factor($sformatf("p1_row%0d", iteration_seen), iteration_seen % 2, 0, 1);
            report($sformatf("pass 1 factor step %0d", iteration_seen));
          end
        end
        STEP_FILTER: begin
          repeat (4) @(posedge clk);
          if (second) begin
            check_segment_solution({prefix, "_y"}, 16 * length, 256 * (segment % 2));
            report({prefix, " matched filter"});
          end else begin
            check_solution("y");
            report("pass 1 matched filter");
          end
        end
        STEP_SUBSTITUTION: begin
          repeat (4) @(posedge clk);
          begin
            check_solution("d");
            report("pass 1 back substitution");
            check_pilots();
            report("pass 1 pilots");
          end
        end
        STEP_LEAST_SQUARES: begin
          repeat (4) @(posedge clk);
          check_least_squares(prefix);
          report({prefix, " least squares"});
        end
        STEP_LEAST_SQUARES_FACTOR: begin
          repeat (4) @(posedge clk);
          check_factor({prefix, "_ls"}, macro, 1, 0);
          report({prefix, " least-squares factor"});
        end
        STEP_SEGMENT_TAPS: begin
          repeat (4) @(posedge clk);
          check_taps(prefix, segment);
          report({prefix, " taps"});
        end
        default: begin
        end
      endcase
    end
    if (rst_n && checking && dut.u_sequencer.second_pass && int'(dut.u_sequencer.solve_state) == 1 && dut.u_sequencer.substitution_done) begin
      automatic int solved = dut.u_sequencer.solve_segment;
      repeat (4) @(posedge clk);
      check_segment_solution($sformatf("s%0d_d", solved), 16 * ((solved % 4 == 1 || solved % 4 == 2) ? 5 : 6), 256 * (solved % 2));
      report($sformatf("s%0d substitution", solved));
    end
    if (rst_n && checking && int'(dut.u_sequencer.step) == STEP_SUBSTITUTION && !dut.u_sequencer.second_pass && dut.u_sequencer.substitution_backward && !backward_seen) begin
      backward_seen = 1'b1;
      repeat (20) @(posedge clk);
      check_solution("z");
      report("pass 1 forward substitution");
    end
  end

  // Print each step of the sequencer with its start cycle, for the step table
  bit print_steps;

  initial print_steps = $test$plusargs("steps");

  always @(posedge clk) begin
    if (rst_n && print_steps && dut.u_sequencer.step_start) begin
      $display("core_tb: step %s pass %0d segment %0d at cycle %0d", dut.u_sequencer.step.name(),
               dut.u_sequencer.second_pass + 1, dut.u_sequencer.segment, cycle - slot_start_cycle);
    end
  end

  // Symbols against the expected list
  logic [43:0] expected [4096];
  int          expected_next = 0;
  int          symbols_seen = 0;
  longint      pass1_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && sym_valid && sym_ready) begin
      checks++;
      symbols_seen++;
      if ({sym_code, sym_index, sym_re, sym_im} !== expected[expected_next]) begin
        errors++;
        if (errors < 40) begin
          $display("MISMATCH symbol %0d (code %0d, index %0d) at cycle %0d: expected %h, got %h", symbols_seen - 1, sym_code, sym_index,
                   cycle - slot_start_cycle, expected[expected_next], {sym_code, sym_index, sym_re, sym_im});
        end
      end
      expected_next++;
    end
    if (rst_n && int'(dut.u_sequencer.step) == STEP_SUBSTITUTION && !dut.u_sequencer.second_pass && dut.u_sequencer.step_done) begin
      pass1_cycles = cycle - slot_start_cycle;
    end
  end

  // Substitution recurrence
  // A solve is the cycle in which a lane's solved value leaves Scale 2 for its register file.
  // The dependent term reads that register as the last term of the next unknown on the lane,
  // and its update is that term's Accumulate cycle. A dependent term with an idle Accumulate
  // cycle in front of it has waited for the solve. It must accumulate within 5 cycles of the
  // solve, and its unknown must be solved within 5, which is the recurrence as the chapter
  // Core schedule counts it. The other dependent terms are paced by the term count and are
  // only reported. Each dependent term, and the first read on a partner lane after the
  // partner's solve, must multiply the new value. A stale operand also fails the result
  // comparison, where it reaches a checked dump or symbol.
  localparam int RECURRENCE_LIMIT = 5;

  longint dependent_terms [LANE_COUNT];
  longint waiting_terms [LANE_COUNT];
  longint partner_terms [LANE_COUNT];
  longint accumulate_largest [LANE_COUNT];
  longint solve_largest [LANE_COUNT];
  longint paced_largest [LANE_COUNT];
  longint partner_smallest [LANE_COUNT];
  string  accumulate_where [LANE_COUNT];
  string  solve_where [LANE_COUNT];

  for (genvar l = 0; l < LANE_COUNT; l++) begin : g_recurrence
    logic        awaiting = 1'b0;
    logic [4:0]  awaiting_address;
    logic        awaiting_back;
    logic [8:0]  awaiting_word;
    logic        solve_seen;
    longint      solve_cycle;
    logic [23:0] solve_value;
    int          unknown_terms = 0;
    logic        next_solve_due = 1'b0;
    longint      dependent_solve_cycle;
    string       dependent_where;
    longint      previous_accumulate = -10;
    logic [31:0] partner_awaiting = '0;
    longint      partner_cycle [32];
    logic [23:0] partner_value [32];
    logic [4:0]  address;
    logic [23:0] b_delay [2];
    logic [23:0] b_used;
    longint      distance;
    logic        waited;
    logic [9:0]  issued = '0;
    logic        at_accumulate;
    logic        at_scale;

    initial begin
      dependent_terms[l] = 0;
      waiting_terms[l] = 0;
      partner_terms[l] = 0;
      accumulate_largest[l] = -1;
      solve_largest[l] = -1;
      paced_largest[l] = -1;
      partner_smallest[l] = -1;
    end

    always @(posedge clk) begin
      if (rst_n) begin
        // Follow the substitution job's own operations from issue, eight cycles to Accumulate
        // and ten to Scale 2, so that the least-squares solve on the same modes is left out
        at_accumulate = issued[7];
        at_scale = issued[9];
        issued <= {issued[8:0], dut.issue_valid[l] && dut.u_sequencer.substitution_valid[l]
                  && (l == 0 || (int'(dut.u_sequencer.step) == STEP_SUBSTITUTION && !dut.u_sequencer.second_pass) || dut.u_sequencer.last_pair)
                  && (dut.issue_op[l].mac || dut.issue_op[l].first || dut.issue_op[l].last)};
        if (at_accumulate && !dut.u_mac_array.g_lane[l].u_lane.p_valid) begin
          errors++;
          if (errors < 40) begin
            $display("RECURRENCE lane %0d at cycle %0d: no operation at Accumulate where the bench expects one", l, cycle - slot_start_cycle);
          end
        end

        // Operand B that the Multiply 1 stage used, two cycles ahead of Accumulate
        b_used = b_delay[1];
        b_delay[1] = b_delay[0];
        b_delay[0] = dut.u_mac_array.g_lane[l].u_lane.b_word;

        // Solve at Scale 2
        if (at_scale && dut.u_mac_array.g_lane[l].u_lane.solved_to_regfile) begin
          if (next_solve_due) begin
            next_solve_due = 1'b0;
            distance = cycle - dependent_solve_cycle;
            if (distance > solve_largest[l]) begin
              solve_largest[l] = distance;
              solve_where[l] = dependent_where;
            end
            if (distance > RECURRENCE_LIMIT) begin
              errors++;
              if (errors < 40) begin
                $display("RECURRENCE %s: next unknown solved %0d cycles after the solve", dependent_where, distance);
              end
            end
          end
          if (awaiting && !solve_seen && dut.u_mac_array.g_lane[l].u_lane.solved_address == awaiting_address) begin
            solve_seen = 1'b1;
            solve_cycle = cycle;
            solve_value = {dut.u_mac_array.g_lane[l].u_lane.solved_value[31:20], dut.u_mac_array.g_lane[l].u_lane.solved_value[15:4]};
          end
        end

        // Partner's solve, copied into this lane's file in two-bus substitution
        if (l == 2 || l == 3) begin
          if (dut.u_mac_array.pair_mode_q && g_recurrence[l % 2].issued[9] && dut.u_mac_array.g_lane[l % 2].u_lane.solved_to_regfile) begin
            address = dut.u_mac_array.g_lane[l % 2].u_lane.solved_address;
            partner_awaiting[address] = 1'b1;
            partner_cycle[address] = cycle;
            partner_value[address] = {dut.u_mac_array.g_lane[l % 2].u_lane.solved_value[31:20], dut.u_mac_array.g_lane[l % 2].u_lane.solved_value[15:4]};
          end
        end

        // Terms at Accumulate
        if (at_accumulate && dut.u_mac_array.g_lane[l].u_lane.p_valid) begin
          if (dut.u_mac_array.g_lane[l].u_lane.p_op.mac) begin
            unknown_terms++;
          end

          address = dut.u_mac_array.g_lane[l].u_lane.p_op.b_address;
          if (partner_awaiting[address] && dut.u_mac_array.g_lane[l].u_lane.p_op.mac) begin
            partner_awaiting[address] = 1'b0;
            partner_terms[l]++;
            distance = cycle - partner_cycle[address];
            if (partner_smallest[l] < 0 || distance < partner_smallest[l]) begin
              partner_smallest[l] = distance;
            end
            if (b_used !== partner_value[address]) begin
              errors++;
              if (errors < 40) begin
                $display("RECURRENCE lane %0d at cycle %0d: operand %h is not the partner's solved value %h",
                         l, cycle - slot_start_cycle, b_used, partner_value[address]);
              end
            end
          end

          if (awaiting && dut.u_mac_array.g_lane[l].u_lane.p_op.mac
              && dut.u_mac_array.g_lane[l].u_lane.p_op.b_address == awaiting_address) begin
            awaiting = 1'b0;
            dependent_terms[l]++;
            waited = (cycle > previous_accumulate + 1);
            dependent_where = $sformatf("pass %0d segment %0d %s substitution, lane %0d, unknown at word %0d",
                                        dut.u_sequencer.second_pass + 1, dut.u_sequencer.second_pass ? int'(dut.u_sequencer.solve_segment) : 0,
                                        awaiting_back ? "back" : "forward", l, awaiting_word);
            if (!solve_seen) begin
              errors++;
              if (errors < 40) begin
                $display("RECURRENCE %s: term accumulated at cycle %0d before the solve", dependent_where, cycle - slot_start_cycle);
              end
            end else begin
              distance = cycle - solve_cycle;
              if (b_used !== solve_value) begin
                errors++;
                if (errors < 40) begin
                  $display("RECURRENCE %s: operand %h is not the solved value %h", dependent_where, b_used, solve_value);
                end
              end
              if (!waited) begin
                if (distance > paced_largest[l]) begin
                  paced_largest[l] = distance;
                end
              end else begin
                waiting_terms[l]++;
                if (distance > accumulate_largest[l]) begin
                  accumulate_largest[l] = distance;
                  accumulate_where[l] = dependent_where;
                end
                if (distance > RECURRENCE_LIMIT) begin
                  errors++;
                  if (errors < 40) begin
                    $display("RECURRENCE %s: term accumulated %0d cycles after the solve", dependent_where, distance);
                  end
                end
                next_solve_due = 1'b1;
                dependent_solve_cycle = solve_cycle;
              end
            end
          end

          // Each final opens the next unknown, whose terms are counted from here
          if (dut.u_mac_array.g_lane[l].u_lane.p_op.last) begin
            if (awaiting && unknown_terms != 0) begin
              errors++;
              if (errors < 40) begin
                $display("RECURRENCE lane %0d: unknown at word %0d has terms but none reads the unknown solved before it",
                         l, dut.u_mac_array.g_lane[l].u_lane.p_op.tag.address);
              end
            end
            awaiting = 1'b1;
            awaiting_address = dut.u_mac_array.g_lane[l].u_lane.p_op.write_address;
            awaiting_back = (dut.u_mac_array.g_lane[l].u_lane.p_op.mode == jd_core_pkg::MODE_BACK);
            awaiting_word = dut.u_mac_array.g_lane[l].u_lane.p_op.tag.address;
            solve_seen = 1'b0;
            unknown_terms = 0;
          end

          previous_accumulate = cycle;
        end
      end
    end
  end

  task automatic report_recurrence();
    longint dependent = 0;
    longint waiting = 0;
    longint partner = 0;
    longint accumulate_most = -1;
    longint solve_most = -1;
    longint paced_most = -1;
    longint partner_least = -1;
    string  accumulate_at = "none";
    string  solve_at = "none";
    for (int l = 0; l < LANE_COUNT; l++) begin
      dependent += dependent_terms[l];
      waiting += waiting_terms[l];
      partner += partner_terms[l];
      if (accumulate_largest[l] > accumulate_most) begin
        accumulate_most = accumulate_largest[l];
        accumulate_at = accumulate_where[l];
      end
      if (solve_largest[l] > solve_most) begin
        solve_most = solve_largest[l];
        solve_at = solve_where[l];
      end
      if (paced_largest[l] > paced_most) begin
        paced_most = paced_largest[l];
      end
      if (partner_smallest[l] >= 0 && (partner_least < 0 || partner_smallest[l] < partner_least)) begin
        partner_least = partner_smallest[l];
      end
    end
    $display("core_tb: recurrence: %0d dependent terms, %0d of them wait for the solve", dependent, waiting);
    $display("core_tb: recurrence: solve to accumulate at most %0d cycles (%s)", accumulate_most, accumulate_at);
    $display("core_tb: recurrence: solve to next solve at most %0d cycles (%s)", solve_most, solve_at);
    $display("core_tb: recurrence: paced terms at most %0d cycles after the solve, partner-lane terms at least %0d cycles after it (%0d terms)",
             paced_most, partner_least, partner);
    if (waiting == 0 || accumulate_most < 0 || solve_most < 0) begin
      errors++;
      $display("RECURRENCE no dependent term that waits for its solve was measured");
    end
  endtask

  // Every symbol of the run must have arrived
  task automatic check_symbol_count();
    int count = 0;
    for (int p = slot_number; p < slot_number + slots; p++) begin
      if (desc[6 * p] != 0) begin
        count += desc[6 * p + 5];
      end
    end
    checks++;
    if (symbols_seen != count) begin
      errors++;
      $display("MISMATCH symbol count: expected %0d, got %0d", count, symbols_seen);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && slot_done) begin
      slots_done++;
      checking = 1'b0;
      $display("core_tb: slot %0d done: pass 1 took %0d cycles, the slot %0d cycles from the first start, %0d symbols so far",
               slots_done - 1, pass1_cycles, cycle - slot_start_cycle, symbols_seen);
    end
    if (rst_n && slots_done == slots) begin
      repeat (10) @(posedge clk);
      report_recurrence();
      check_symbol_count();
      $display("core_tb: %s, %0d checks, %0d errors", (errors == 0) ? "PASS" : "FAIL", checks, errors);
      $finish;
    end
  end

  initial begin
    #20ms;
    $display("core_tb: FAIL, time-out at step %0d", dut.u_sequencer.step);
    $finish;
  end

endmodule
