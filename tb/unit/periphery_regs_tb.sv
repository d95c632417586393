// Register and control crossing testbench

module periphery_regs_tb;

  // Clocks and reset ports
  logic core_clk;
  logic fe_clk;
  logic bus_clk;
  logic core_rst_n;
  logic fe_rst_n;
  logic bus_rst_n;

  initial begin
    core_clk = 1'b0;
    forever #4.1667 core_clk = ~core_clk;
  end

  initial begin
    fe_clk = 1'b0;
    #3.1;
    forever #16.276 fe_clk = ~fe_clk;
  end

  initial begin
    bus_clk = 1'b0;
    #1.3;
    forever #8.138 bus_clk = ~bus_clk;
  end

  // Reset structure of the top level
  logic any_rst_n;
  logic core_reset_n;
  logic bus_reset_n;
  logic bus_pairing_reset_n;
  logic core_status_reset_n;

  assign any_rst_n = core_rst_n & fe_rst_n & bus_rst_n;

  jd_reset_sync u_core_reset_sync (.clk(core_clk), .async_rst_n(any_rst_n), .scan_mode(1'b0), .scan_rst_n(core_rst_n), .rst_n(core_reset_n));
  jd_reset_sync u_bus_reset_sync (.clk(bus_clk), .async_rst_n(bus_rst_n), .scan_mode(1'b0), .scan_rst_n(bus_rst_n), .rst_n(bus_reset_n));
  jd_reset_sync u_bus_pairing_reset_sync (.clk(bus_clk), .async_rst_n(any_rst_n), .scan_mode(1'b0), .scan_rst_n(bus_rst_n), .rst_n(bus_pairing_reset_n));
  jd_reset_sync u_core_status_reset_sync (.clk(core_clk), .async_rst_n(bus_rst_n), .scan_mode(1'b0), .scan_rst_n(bus_rst_n), .rst_n(core_status_reset_n));

  // Bus master signals
  logic        bus_req;
  logic        bus_we;
  logic [7:0]  bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic [31:0] bus_rdata;

  // Crossing signals
  logic        enable_level;
  logic        commit_toggle;
  logic [15:0] held_code_mask;
  logic [15:0] held_modulation_mask;
  logic [15:0] held_scramble;
  logic [15:0] held_noise;
  logic [14:0] held_midamble_head;
  logic [14:0] held_midamble_tail;
  logic        taken_toggle;
  logic        status_toggle;
  logic [3:0]  status_done;
  logic [3:0]  status_dropped;
  logic [3:0]  status_unassigned;
  logic        status_busy;
  logic        status_enabled;
  logic        status_overrun;
  logic        status_tap_error;
  logic        status_frame_error;

  // Core side
  logic        enable;
  logic        event_valid;
  logic        event_dropped;
  logic        event_pair;
  logic [1:0]  release_toggle;
  logic        descriptor_pending;
  logic [15:0] descriptor_code_mask;
  logic [15:0] descriptor_modulation_mask;
  logic [15:0] descriptor_scramble;
  logic [15:0] descriptor_noise;
  logic [14:0] descriptor_midamble_head;
  logic [14:0] descriptor_midamble_tail;
  logic        descriptor_take;
  logic        slot_done;
  logic        slot_dropped;
  logic        slot_unassigned;
  logic        busy;
  logic        tap_error;

  // Front-end event inputs, held by the front-end model
  logic        event_toggle;
  logic        event_dropped_held;
  logic        event_overrun_held;
  logic        event_framing_held;
  logic        event_pair_held;

  // Devices under test
  jd_regs u_regs (
    .clk                        (bus_clk),
    .rst_n                      (bus_reset_n),
    .pairing_rst_n              (bus_pairing_reset_n),
    .scan_en                    (1'b0),
    .bus_req                    (bus_req),
    .bus_we                     (bus_we),
    .bus_addr                   (bus_addr),
    .bus_wdata                  (bus_wdata),
    .bus_ack                    (bus_ack),
    .bus_rdata                  (bus_rdata),
    .enable                     (enable_level),
    .commit_toggle              (commit_toggle),
    .descriptor_code_mask       (held_code_mask),
    .descriptor_modulation_mask (held_modulation_mask),
    .descriptor_scramble        (held_scramble),
    .descriptor_noise           (held_noise),
    .descriptor_midamble_head   (held_midamble_head),
    .descriptor_midamble_tail   (held_midamble_tail),
    .taken_toggle               (taken_toggle),
    .status_toggle              (status_toggle),
    .status_done                (status_done),
    .status_dropped             (status_dropped),
    .status_unassigned          (status_unassigned),
    .status_busy                (status_busy),
    .status_enabled             (status_enabled),
    .status_overrun             (status_overrun),
    .status_tap_error           (status_tap_error),
    .status_frame_error         (status_frame_error)
  );

  jd_core_port u_core_port (
    .clk                        (core_clk),
    .rst_n                      (core_reset_n),
    .status_rst_n               (core_status_reset_n),
    .scan_en                    (1'b0),
    .enable_async               (enable_level),
    .enable                     (enable),
    .event_toggle               (event_toggle),
    .event_dropped_held         (event_dropped_held),
    .event_overrun_held         (event_overrun_held),
    .event_framing_held         (event_framing_held),
    .event_pair_held            (event_pair_held),
    .event_valid                (event_valid),
    .event_dropped              (event_dropped),
    .event_pair                 (event_pair),
    .release_valid              (1'b0),
    .release_pair               (1'b0),
    .release_toggle             (release_toggle),
    .commit_toggle              (commit_toggle),
    .held_code_mask             (held_code_mask),
    .held_modulation_mask       (held_modulation_mask),
    .held_scramble              (held_scramble),
    .held_noise                 (held_noise),
    .held_midamble_head         (held_midamble_head),
    .held_midamble_tail         (held_midamble_tail),
    .descriptor_pending         (descriptor_pending),
    .descriptor_code_mask       (descriptor_code_mask),
    .descriptor_modulation_mask (descriptor_modulation_mask),
    .descriptor_scramble        (descriptor_scramble),
    .descriptor_noise           (descriptor_noise),
    .descriptor_midamble_head   (descriptor_midamble_head),
    .descriptor_midamble_tail   (descriptor_midamble_tail),
    .descriptor_take            (descriptor_take),
    .taken_toggle               (taken_toggle),
    .slot_done                  (slot_done),
    .slot_dropped               (slot_dropped),
    .slot_unassigned            (slot_unassigned),
    .busy                       (busy),
    .tap_error                  (tap_error),
    .status_toggle              (status_toggle),
    .status_done                (status_done),
    .status_dropped             (status_dropped),
    .status_unassigned          (status_unassigned),
    .status_busy                (status_busy),
    .status_enabled             (status_enabled),
    .status_overrun             (status_overrun),
    .status_tap_error           (status_tap_error),
    .status_frame_error         (status_frame_error)
  );

  // Register addresses
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CTRL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] DESC_CODES = 8'h04;
  localparam logic [7:0] DESC_SCRAMBLE = 8'h05;
  localparam logic [7:0] DESC_NOISE = 8'h06;
  localparam logic [7:0] DESC_MIDAMBLE = 8'h07;
  localparam logic [7:0] COMMIT = 8'h08;
  localparam logic [7:0] SLOTS_DONE = 8'h10;
  localparam logic [7:0] SLOTS_DROPPED = 8'h11;
  localparam logic [7:0] SLOTS_UNASSIGNED = 8'h12;

  int errors;
  int checks;

  // Compare and count
  task automatic check(input string what, input logic [31:0] actual, input logic [31:0] wanted);
    checks++;
    if (actual !== wanted) begin
      errors++;
      $display("ERROR %0t: %s is %h, expected %h", $time, what, actual, wanted);
    end
  endtask

  // Bus master, inputs change 1 ns after an edge and outputs are sampled at
  // the falling edge, which keeps both simulators free of races
  task automatic bus_access(input logic write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int waited;
    bus_req = 1'b1;
    bus_we = write;
    bus_addr = address;
    bus_wdata = data;
    waited = 0;
    do begin
      @(negedge bus_clk);
      waited++;
      if (waited > 2000) begin
        $display("ERROR %0t: no acknowledge for address %h", $time, address);
        errors++;
        break;
      end
    end while (!bus_ack);
    read_data = bus_rdata;
    @(posedge bus_clk);
    #1;
    bus_req = 1'b0;
    bus_we = 1'b0;
    bus_addr = 8'hxx;
    bus_wdata = 32'hxxxx_xxxx;
  endtask

  task automatic bus_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bus_access(1'b1, address, data, unused);
  endtask

  task automatic bus_read(input logic [7:0] address, output logic [31:0] data);
    bus_access(1'b0, address, 32'h0, data);
  endtask

  task automatic expect_register(input string what, input logic [7:0] address, input logic [31:0] wanted);
    logic [31:0] value;
    bus_read(address, value);
    check(what, value, wanted);
  endtask

  // Acknowledge and read data rules, checked in every cycle
  logic bus_ack_previous;
  int   acknowledges;

  always @(negedge bus_clk) begin
    if (bus_reset_n !== 1'b1 && bus_ack !== 1'b0) begin
      errors++;
      $display("ERROR %0t: bus_ack high in reset", $time);
    end
    if (!bus_ack && bus_rdata !== 32'h0) begin
      errors++;
      $display("ERROR %0t: bus_rdata %h outside acknowledge", $time, bus_rdata);
    end
    if (bus_ack && bus_ack_previous) begin
      errors++;
      $display("ERROR %0t: bus_ack longer than one cycle", $time);
    end
    if (bus_ack) begin
      acknowledges++;
    end
    bus_ack_previous = bus_ack;
  end

  // No acknowledge once a partner reset has been asserted for three cycles
  int pairing_low_cycles;

  always @(negedge bus_clk) begin
    pairing_low_cycles = any_rst_n ? 0 : pairing_low_cycles + 1;
    if (pairing_low_cycles >= 3 && bus_ack !== 1'b0) begin
      errors++;
      $display("ERROR %0t: bus_ack high during a partner reset", $time);
    end
  end

  // Core model: takes a pending descriptor after a delay
  logic        auto_take;
  int          take_delay;
  int          takes;
  logic [95:0] taken_descriptor;

  always @(posedge core_clk) begin
    #1;
    descriptor_take = 1'b0;
    if (auto_take && descriptor_pending) begin
      repeat (take_delay) @(posedge core_clk);
      #1;
      if (descriptor_pending) begin
        descriptor_take = 1'b1;
        takes++;
        taken_descriptor = {descriptor_modulation_mask, descriptor_code_mask, descriptor_scramble, descriptor_noise,
                            1'b0, descriptor_midamble_tail, 1'b0, descriptor_midamble_head};
        @(posedge core_clk);
        #1;
        descriptor_take = 1'b0;
      end
    end
  end

  // Core model: status pulses on request
  int done_pulses;
  int dropped_pulses;
  int unassigned_pulses;
  int tap_error_pulses;

  task automatic core_pulses(input int done, input int dropped, input int unassigned, input int tap_errors, input int gap);
    int total;
    total = done + dropped + unassigned + tap_errors;
    for (int n = 0; n < total; n++) begin
      @(posedge core_clk);
      #1;
      if (n < done) begin
        slot_done = 1'b1;
        done_pulses++;
      end else if (n < done + dropped) begin
        slot_dropped = 1'b1;
        dropped_pulses++;
      end else if (n < done + dropped + unassigned) begin
        slot_unassigned = 1'b1;
        unassigned_pulses++;
      end else begin
        tap_error = 1'b1;
        tap_error_pulses++;
      end
      @(posedge core_clk);
      #1;
      if (n < done) begin
        slot_done = 1'b0;
      end else if (n < done + dropped) begin
        slot_dropped = 1'b0;
      end else if (n < done + dropped + unassigned) begin
        slot_unassigned = 1'b0;
      end else begin
        tap_error = 1'b0;
      end
      repeat (gap) @(posedge core_clk);
    end
  endtask

  // Setting wins over a clear in the same cycle
  int         set_clear_meets;
  logic [4:0] meeting;

  always @(negedge bus_clk) begin
    if (meeting != 0) begin
      check("sticky bit set while cleared", {27'b0, u_regs.sticky & meeting}, {27'b0, meeting});
    end
    meeting = u_regs.write_status ? (u_regs.sticky_set & u_regs.write_data[12:8]) : 5'b0;
    if (meeting != 0) begin
      set_clear_meets++;
    end
  end

  // A commit and a take never meet, because a commit waits for the take
  always @(negedge bus_clk) begin
    if (u_regs.write_commit && u_regs.taken && !u_regs.pending) begin
      errors++;
      $display("ERROR %0t: commit accepted in the cycle of a take", $time);
    end
  end

  // Counter reads return the old or the new value
  int          counter_update_reads;
  logic        counter_read_pending;
  logic [31:0] counter_old;
  logic [31:0] counter_new;

  always @(negedge bus_clk) begin
    if (counter_read_pending) begin
      if (bus_rdata !== counter_old && bus_rdata !== counter_new) begin
        errors++;
        $display("ERROR %0t: counter read %h during update from %h to %h", $time, bus_rdata, counter_old, counter_new);
      end
    end
    counter_read_pending = u_regs.sample && !bus_we && bus_addr == SLOTS_DONE && u_regs.update && u_regs.status_done != 0;
    if (counter_read_pending) begin
      counter_old = u_regs.slots_done;
      counter_new = u_regs.slots_done + 32'(u_regs.status_done);
      counter_update_reads++;
    end
  end

  // Reset one port for a number of fe_clk cycles
  task automatic pulse_reset(input int which, input int fe_cycles);
    if (which == 0) core_rst_n = 1'b0;
    if (which == 1) fe_rst_n = 1'b0;
    if (which == 2) bus_rst_n = 1'b0;
    repeat (fe_cycles) @(posedge fe_clk);
    #2.7;
    core_rst_n = 1'b1;
    fe_rst_n = 1'b1;
    bus_rst_n = 1'b1;
  endtask

  // Wait for the status path to settle
  task automatic settle();
    repeat (40) @(posedge core_clk);
    repeat (12) @(posedge bus_clk);
  endtask

  // Read and compare the three counters
  task automatic expect_counters(input string what, input int done, input int dropped, input int unassigned);
    expect_register({what, " SLOTS_DONE"}, SLOTS_DONE, done);
    expect_register({what, " SLOTS_DROPPED"}, SLOTS_DROPPED, dropped);
    expect_register({what, " SLOTS_UNASSIGNED"}, SLOTS_UNASSIGNED, unassigned);
  endtask

  // Write a descriptor and commit it
  task automatic commit_descriptor(input logic [95:0] descriptor);
    bus_write(DESC_CODES, descriptor[95:64]);
    bus_write(DESC_SCRAMBLE, {16'h0, descriptor[63:48]});
    bus_write(DESC_NOISE, {16'h0, descriptor[47:32]});
    bus_write(DESC_MIDAMBLE, descriptor[31:0]);
    bus_write(COMMIT, $urandom());
  endtask

  function automatic logic [95:0] random_descriptor();
    logic [95:0] value;
    value = {$urandom(), $urandom(), $urandom()};
    value[31] = 1'b0;
    value[15] = 1'b0;
    return value;
  endfunction

  function automatic logic [95:0] core_descriptor();
    return {descriptor_modulation_mask, descriptor_code_mask, descriptor_scramble, descriptor_noise,
            1'b0, descriptor_midamble_tail, 1'b0, descriptor_midamble_head};
  endfunction

  // Test sequence
  initial begin
    logic [31:0] value;
    logic [95:0] first;
    logic [95:0] second;
    int done_total;
    int dropped_total;
    int unassigned_total;
    int request_cycles;

    errors = 0;
    checks = 0;
    acknowledges = 0;
    set_clear_meets = 0;
    counter_update_reads = 0;
    takes = 0;
    done_pulses = 0;
    dropped_pulses = 0;
    unassigned_pulses = 0;
    tap_error_pulses = 0;
    auto_take = 1'b0;
    take_delay = 5;
    core_rst_n = 1'b0;
    fe_rst_n = 1'b0;
    bus_rst_n = 1'b0;
    bus_req = 1'b0;
    bus_we = 1'b0;
    bus_addr = '0;
    bus_wdata = '0;
    meeting = '0;
    counter_read_pending = 1'b0;
    bus_ack_previous = 1'b0;
    pairing_low_cycles = 0;
    descriptor_take = 1'b0;
    slot_done = 1'b0;
    slot_dropped = 1'b0;
    slot_unassigned = 1'b0;
    busy = 1'b0;
    tap_error = 1'b0;
    event_toggle = 1'b0;
    event_dropped_held = 1'b0;
    event_overrun_held = 1'b0;
    event_framing_held = 1'b0;
    event_pair_held = 1'b0;

    // Request held through reset, served right after it
    $display("reset and first access");
    repeat (3) @(posedge fe_clk);
    bus_req = 1'b1;
    bus_we = 1'b0;
    bus_addr = ID;
    repeat (8) @(posedge fe_clk);
    #2.7;
    core_rst_n = 1'b1;
    fe_rst_n = 1'b1;
    bus_rst_n = 1'b1;
    request_cycles = 0;
    do begin
      @(negedge bus_clk);
      request_cycles++;
    end while (!bus_ack);
    check("ID in the first access after reset", bus_rdata, 32'h4A44_0001);
    check("acknowledge within four cycles of release", (request_cycles == 3 || request_cycles == 4), 1);
    @(posedge bus_clk);
    #1 bus_req = 1'b0;

    // Reset values
    $display("reset values");
    expect_register("CTRL after reset", CTRL, 0);
    expect_register("STATUS after reset", STATUS, 0);
    expect_register("DESC_CODES after reset", DESC_CODES, 0);
    expect_register("DESC_SCRAMBLE after reset", DESC_SCRAMBLE, 0);
    expect_register("DESC_NOISE after reset", DESC_NOISE, 0);
    expect_register("DESC_MIDAMBLE after reset", DESC_MIDAMBLE, 0);
    expect_counters("after reset", 0, 0, 0);

    // Held request completes once every two cycles
    $display("back-to-back requests");
    acknowledges = 0;
    @(posedge bus_clk);
    #1;
    bus_req = 1'b1;
    bus_we = 1'b0;
    bus_addr = ID;
    repeat (20) @(posedge bus_clk);
    #1;
    bus_req = 1'b0;
    check("acknowledges in 20 cycles of a held request", acknowledges, 10);

    // Read and write every register, reserved bits read 0
    $display("register map");
    bus_write(DESC_CODES, 32'hA5C3_5A3C);
    bus_write(DESC_SCRAMBLE, 32'hFFFF_1234);
    bus_write(DESC_NOISE, 32'hFFFF_8765);
    bus_write(DESC_MIDAMBLE, 32'hFFFF_FFFF);
    bus_write(CTRL, 32'hFFFF_FFFE);
    expect_register("DESC_CODES", DESC_CODES, 32'hA5C3_5A3C);
    expect_register("DESC_SCRAMBLE", DESC_SCRAMBLE, 32'h0000_1234);
    expect_register("DESC_NOISE", DESC_NOISE, 32'h0000_8765);
    expect_register("DESC_MIDAMBLE", DESC_MIDAMBLE, 32'h7FFF_7FFF);
    expect_register("CTRL with bit 0 written 0", CTRL, 0);

    // Unlisted addresses read 0 and ignore writes
    for (int a = 0; a < 256; a++) begin
      if (!(a <= 2 || (a >= 4 && a <= 8) || (a >= 16 && a <= 18))) begin
        bus_write(a[7:0], 32'hFFFF_FFFF);
        expect_register($sformatf("unlisted address %h", a), a[7:0], 0);
      end
    end
    bus_write(ID, 32'h0);
    bus_write(SLOTS_DONE, 32'h1234);
    expect_register("ID after a write", ID, 32'h4A44_0001);
    expect_register("SLOTS_DONE after a write", SLOTS_DONE, 0);
    expect_register("COMMIT reads 0", COMMIT, 0);
    expect_register("DESC_CODES after unlisted writes", DESC_CODES, 32'hA5C3_5A3C);
    expect_register("STATUS after unlisted writes", STATUS, 0);

    // Enable reaches the core, ENABLED follows
    $display("enable");
    bus_write(CTRL, 1);
    expect_register("CTRL", CTRL, 1);
    repeat (6) @(posedge core_clk);
    check("core enable", enable, 1);
    settle();
    expect_register("STATUS.ENABLED", STATUS, 32'h4);

    // Commit and take
    $display("commit and take");
    first = random_descriptor();
    commit_descriptor(first);
    expect_register("STATUS.DESC_PENDING after commit", STATUS, 32'h5);
    repeat (8) @(posedge core_clk);
    check("core descriptor_pending", descriptor_pending, 1);
    check("core descriptor", core_descriptor() != first, 0);

    // Descriptor writes while pending leave the pending copy alone
    second = random_descriptor();
    bus_write(DESC_CODES, second[95:64]);
    bus_write(DESC_MIDAMBLE, second[31:0]);
    expect_register("DESC_CODES written while pending", DESC_CODES, second[95:64]);
    repeat (8) @(posedge core_clk);
    check("core descriptor after writes while pending", core_descriptor() != first, 0);

    // COMMIT while pending is rejected
    bus_write(COMMIT, 0);
    expect_register("STATUS after COMMIT while pending", STATUS, 32'h1005);
    repeat (8) @(posedge core_clk);
    check("core descriptor after rejected commit", core_descriptor() != first, 0);
    check("held copy after rejected commit", {held_modulation_mask, held_code_mask} != first[95:64], 0);

    // Take clears DESC_PENDING, next commit accepted
    auto_take = 1'b1;
    settle();
    check("takes", takes, 1);
    check("taken descriptor", taken_descriptor != first, 0);
    check("core descriptor_pending after take", descriptor_pending, 0);
    expect_register("STATUS after take", STATUS, 32'h1004);
    bus_write(STATUS, 32'h0000_1000);
    expect_register("STATUS after clearing COMMIT_REJECTED", STATUS, 32'h4);
    commit_descriptor(second);
    settle();
    check("takes after second commit", takes, 2);
    check("second taken descriptor", taken_descriptor != second, 0);
    expect_register("STATUS after second take", STATUS, 32'h4);

    // Counters and error flags through the status crossing
    $display("counters");
    core_pulses(3, 2, 4, 1, 0);
    core_pulses(5, 0, 0, 0, 20);
    settle();
    expect_counters("after pulses", 8, 2, 4);
    expect_register("STATUS.TAP_ERROR", STATUS, 32'h0204);
    bus_write(STATUS, 32'h0000_0200);
    expect_register("STATUS after clearing TAP_ERROR", STATUS, 32'h4);

    // Busy level
    busy = 1'b1;
    settle();
    expect_register("STATUS.BUSY", STATUS, 32'h6);
    busy = 1'b0;
    settle();
    expect_register("STATUS after busy falls", STATUS, 32'h4);

    // ENABLED falls after a write of 0 and rises again
    bus_write(CTRL, 0);
    settle();
    check("core enable after a write of 0", enable, 0);
    expect_register("STATUS after a write of 0 to CTRL", STATUS, 32'h0);
    bus_write(CTRL, 1);
    settle();
    expect_register("STATUS after enabling again", STATUS, 32'h4);

    // Clears that meet a setting tap error, and counter reads during updates
    $display("requests that meet");
    fork
      core_pulses(0, 0, 0, 400, 3);
      begin
        for (int n = 0; n < 400; n++) begin
          bus_write(STATUS, 32'h0000_0200);
          bus_read(SLOTS_DONE, value);
        end
      end
      core_pulses(600, 0, 0, 0, 1);
    join
    settle();
    check("clears that met a setting", set_clear_meets > 0, 1);
    check("counter reads that met an update", counter_update_reads > 0, 1);
    $display("clears that met a setting: %0d, counter reads during an update: %0d", set_clear_meets, counter_update_reads);
    done_total = 608;
    dropped_total = 2;
    unassigned_total = 4;
    expect_counters("after meeting traffic", done_total, dropped_total, unassigned_total);
    bus_write(STATUS, 32'h0000_1F00);

    // Each partner reset alone, in every phase of a commit crossing
    for (int which = 0; which < 2; which++) begin
      for (int offset = 0; offset < 24; offset++) begin
        logic [31:0] status_value;
        auto_take = 1'b0;
        bus_write(CTRL, 1);
        first = random_descriptor();
        commit_descriptor(first);
        repeat (offset) @(posedge core_clk);
        pulse_reset(which, 8);
        settle();
        check($sformatf("core descriptor_pending after reset %0d at %0d", which, offset), descriptor_pending, 0);
        bus_read(STATUS, status_value);
        check($sformatf("STATUS after reset %0d at %0d", which, offset), status_value, 32'h0800);
        expect_register("CTRL after partner reset", CTRL, 0);
        expect_register("DESC_CODES kept after partner reset", DESC_CODES, first[95:64]);
        expect_counters("kept after partner reset", done_total, dropped_total, unassigned_total);
        bus_write(STATUS, 32'h0000_0800);
        expect_register("STATUS after clearing RESET_SEEN", STATUS, 0);

        // The next commit and take work
        auto_take = 1'b1;
        bus_write(CTRL, 1);
        second = random_descriptor();
        commit_descriptor(second);
        settle();
        check("descriptor taken after partner reset", taken_descriptor != second, 0);
        expect_register("STATUS after commit following reset", STATUS, 32'h4);
      end
    end

    // A request held through a partner reset completes after it
    $display("request during partner reset");
    bus_write(CTRL, 1);
    fork
      pulse_reset(0, 8);
      begin
        repeat (4) @(posedge bus_clk);
        #1;
        bus_write(CTRL, 1);
        check("partner reset released before the acknowledge", any_rst_n, 1);
      end
    join
    settle();
    expect_register("CTRL written after partner reset", CTRL, 1);
    bus_write(STATUS, 32'h0000_1F00);

    // Partner reset in every phase of a take crossing and a status update
    $display("partner reset during take and update");
    for (int offset = 0; offset < 24; offset++) begin
      auto_take = 1'b1;
      take_delay = 0;
      bus_write(CTRL, 1);
      commit_descriptor(random_descriptor());
      wait (descriptor_take);
      fork
        core_pulses(1, 1, 1, 0, 0);
        begin
          repeat (offset) @(posedge core_clk);
          pulse_reset(offset % 2, 8);
        end
      join
      settle();
      done_total++;
      dropped_total++;
      unassigned_total++;

      // A pulse in flight may be lost by the reset, never doubled
      bus_read(SLOTS_DONE, value);
      checks++;
      if (value != done_total && value != done_total - 1) begin
        errors++;
        $display("ERROR %0t: SLOTS_DONE %0d after reset at %0d, expected %0d or one less", $time, value, offset, done_total);
      end
      done_total = value;
      bus_read(SLOTS_DROPPED, dropped_total);
      bus_read(SLOTS_UNASSIGNED, unassigned_total);
      expect_register("STATUS after reset during take", STATUS, 32'h0800);
      bus_write(STATUS, 32'h0000_1F00);
      commit_descriptor(random_descriptor());
      settle();
      expect_register("STATUS after commit following reset during take", STATUS, 32'h0);
    end
    take_delay = 5;

    // Bus reset clears everything and refuses requests while held
    $display("bus reset");
    bus_write(CTRL, 1);
    bus_write(DESC_NOISE, 32'h1111);
    fork
      pulse_reset(2, 8);
      begin
        #20;
        bus_req = 1'b1;
        bus_we = 1'b0;
        bus_addr = DESC_NOISE;
        do begin
          @(negedge bus_clk);
        end while (!bus_ack);
        check("first read after bus reset", bus_rdata, 0);
        @(posedge bus_clk);
        #1 bus_req = 1'b0;
      end
    join
    expect_register("CTRL after bus reset", CTRL, 0);
    expect_register("STATUS after bus reset", STATUS, 0);
    expect_counters("after bus reset", 0, 0, 0);

    // Verdict
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS periphery_regs_tb");
    end else begin
      $display("FAIL periphery_regs_tb: %0d errors", errors);
    end
    $finish;
  end

  // Time-out
  initial begin
    #20ms;
    $display("FAIL periphery_regs_tb: time-out");
    $finish;
  end

endmodule
