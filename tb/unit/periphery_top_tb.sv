// Periphery testbench at the top level

module periphery_top_tb;

  // Clocks
  logic core_clk;
  logic fe_clk;
  logic bus_clk;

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

  // Ports
  logic        core_rst_n;
  logic        fe_rst_n;
  logic        bus_rst_n;
  logic        smp_valid;
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic        smp_slot_mark;
  logic        smp_field_mark;
  logic        tap_valid;
  logic        tap_ready;
  logic [15:0] tap_re;
  logic [15:0] tap_im;
  logic [3:0]  tap_index;
  logic        sym_valid;
  logic        sym_ready;
  logic [15:0] sym_re;
  logic [15:0] sym_im;
  logic [3:0]  sym_code;
  logic [5:0]  sym_index;
  logic        bus_req;
  logic        bus_ack;
  logic        bus_we;
  logic [7:0]  bus_addr;
  logic [31:0] bus_wdata;
  logic [31:0] bus_rdata;
  logic [7:0]  scan_out;

  // Device under test
  doline_jd u_dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fe_clk         (fe_clk),
    .fe_rst_n       (fe_rst_n),
    .bus_clk        (bus_clk),
    .bus_rst_n      (bus_rst_n),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_slot_mark  (smp_slot_mark),
    .smp_field_mark (smp_field_mark),
    .tap_valid      (tap_valid),
    .tap_ready      (tap_ready),
    .tap_re         (tap_re),
    .tap_im         (tap_im),
    .tap_index      (tap_index),
    .sym_valid      (sym_valid),
    .sym_ready      (sym_ready),
    .sym_re         (sym_re),
    .sym_im         (sym_im),
    .sym_code       (sym_code),
    .sym_index      (sym_index),
    .bus_req        (bus_req),
    .bus_ack        (bus_ack),
    .bus_we         (bus_we),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_rdata      (bus_rdata),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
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

  // Slot kinds
  localparam int NORMAL = 0;
  localparam int FIELD_MARK_EXTRA = 1;
  localparam int TRUNCATED = 2;
  localparam int FIELD_MARK_MISSING = 3;

  int errors;
  int checks;

  task automatic check(input string what, input logic [31:0] actual, input logic [31:0] wanted);
    checks++;
    if (actual !== wanted) begin
      errors++;
      $display("ERROR %0t: %s is %h, expected %h", $time, what, actual, wanted);
    end
  endtask

  // Bus master, sampling at the falling edge
  logic bus_busy = 1'b0;

  task automatic bus_access(input logic write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int waited;
    while (bus_busy) begin
      @(posedge bus_clk);
    end
    bus_busy = 1'b1;
    @(posedge bus_clk);
    #1;
    bus_req = 1'b1;
    bus_we = write;
    bus_addr = address;
    bus_wdata = data;
    waited = 0;
    do begin
      @(negedge bus_clk);
      waited++;
      if (waited > 5000) begin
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
    bus_busy = 1'b0;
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

  // Descriptor of slot id, committed once the previous slots' events are in
  task automatic commit_slot(input int id, input int after_events);
    logic [31:0] status_value;
    wait (u_dut.u_core.events_seen >= after_events);
    do begin
      bus_read(STATUS, status_value);
    end while (status_value[0]);
    bus_write(DESC_CODES, {16'(~id), 16'(id + 1)});
    bus_write(DESC_SCRAMBLE, 32'(id * 3));
    bus_write(DESC_NOISE, 32'(id));
    bus_write(DESC_MIDAMBLE, 32'h1234_4321);
    bus_write(COMMIT, 32'h0);
  endtask

  // Tap set of slot id, tap l is id * 16 + l
  task automatic send_taps(input int id);
    for (int l = 0; l < 16; l++) begin
      @(posedge core_clk);
      #1;
      tap_valid = 1'b1;
      tap_index = 4'(l);
      tap_re = 16'(id * 16 + l);
      tap_im = ~16'(id * 16 + l);
      @(negedge core_clk);
      while (!tap_ready) begin
        @(negedge core_clk);
      end
    end
    @(posedge core_clk);
    #1;
    tap_valid = 1'b0;
  endtask

  // Descriptors and tap sets of consecutive slots
  task automatic commit_range(input int first, input int last, input int base);
    for (int k = first; k <= last; k++) begin
      commit_slot(k, base + k - first);
    end
  endtask

  task automatic taps_range(input int first, input int last);
    for (int k = first; k <= last; k++) begin
      send_taps(k);
    end
  endtask

  // Framing case: a bad slot, then a good one
  task automatic framing_case(input int kind, input int bad, input int base);
    fork
      commit_range(bad, bad + 1, base);
      taps_range(bad, bad + 1);
      begin
        send_slot(bad, kind, kind == TRUNCATED ? 300 : 100);
        send_slot(bad + 1, NORMAL, 0);
      end
    join
  endtask

  // Tap transfers of slot id with the given indices
  task automatic send_tap_indices(input int id, input int indices [$]);
    foreach (indices[k]) begin
      @(posedge core_clk);
      #1;
      tap_valid = 1'b1;
      tap_index = 4'(indices[k]);
      tap_re = 16'(id * 16 + indices[k]);
      tap_im = ~16'(id * 16 + indices[k]);
      @(negedge core_clk);
      while (!tap_ready) begin
        @(negedge core_clk);
      end
    end
    @(posedge core_clk);
    #1;
    tap_valid = 1'b0;
  endtask

  // Chips of slot id, one per fe_clk cycle
  task automatic send_slot(input int id, input int kind, input int where);
    int chips;
    logic [23:0] value;
    chips = (kind == TRUNCATED) ? where : 864;
    for (int n = 0; n < chips; n++) begin
      value = u_dut.u_core.chip_value(id, n);
      @(posedge fe_clk);
      #1;
      smp_valid = 1'b1;
      smp_i = value[11:0];
      smp_q = value[23:12];
      smp_slot_mark = (n == 0);
      smp_field_mark = (n == 0 || n == 496);
      if (kind == FIELD_MARK_EXTRA && n == where) begin
        smp_field_mark = 1'b1;
      end
      if (kind == FIELD_MARK_MISSING && n == 496) begin
        smp_field_mark = 1'b0;
      end
    end
    @(posedge fe_clk);
    #1;
    smp_valid = 1'b0;
    smp_slot_mark = 1'b0;
    smp_field_mark = 1'b0;
  endtask

  // Slot marks on consecutive chips, each a partial slot of one chip
  task automatic send_marks(input int count);
    for (int n = 0; n < count; n++) begin
      @(posedge fe_clk);
      #1;
      smp_valid = 1'b1;
      smp_slot_mark = 1'b1;
      smp_field_mark = 1'b1;
    end
  endtask

  // Idle fe_clk cycles between slots
  task automatic fe_idle(input int cycles);
    repeat (cycles) @(posedge fe_clk);
  endtask

  // Reset ports, held for a number of fe_clk cycles
  task automatic pulse_reset(input logic [2:0] which, input int fe_cycles);
    if (which[0]) core_rst_n = 1'b0;
    if (which[1]) fe_rst_n = 1'b0;
    if (which[2]) bus_rst_n = 1'b0;
    repeat (fe_cycles) @(posedge fe_clk);
    #2.7;
    core_rst_n = 1'b1;
    fe_rst_n = 1'b1;
    bus_rst_n = 1'b1;
  endtask

  // Enable and wait for ENABLED
  task automatic enable_block();
    logic [31:0] status_value;
    bus_write(CTRL, 1);
    do begin
      bus_read(STATUS, status_value);
    end while (!status_value[2]);
  endtask

  // Wait for the core model to go idle with nothing queued
  task automatic wait_idle();
    repeat (200) @(posedge core_clk);
    while (!u_dut.u_core.idle()) begin
      @(posedge core_clk);
    end
    repeat (200) @(posedge core_clk);
  endtask

  // Compare the processed slots with a list
  task automatic expect_processed(input string what, input int wanted [$]);
    string got;
    string list;
    got = u_dut.u_core.take_processed();
    list = "";
    foreach (wanted[k]) list = {list, $sformatf(" %0d", wanted[k])};
    checks++;
    if (got != list) begin
      errors++;
      $display("ERROR %0t: %s processed slots%s, expected%s", $time, what, got, list);
    end else begin
      $display("%s: processed slots%s", what, got);
    end
  endtask

  // Model errors so far
  task automatic expect_model_clean(input string what);
    check({what, " chip errors"}, u_dut.u_core.chip_errors, 0);
    check({what, " tap errors"}, u_dut.u_core.tap_errors, 0);
    check({what, " core protocol errors"}, u_dut.u_core.protocol_errors, 0);
  endtask

  // Counters as expected
  int done_count;
  int dropped_count;
  int unassigned_count;

  task automatic expect_counters(input string what);
    expect_register({what, " SLOTS_DONE"}, SLOTS_DONE, done_count);
    expect_register({what, " SLOTS_DROPPED"}, SLOTS_DROPPED, dropped_count);
    expect_register({what, " SLOTS_UNASSIGNED"}, SLOTS_UNASSIGNED, unassigned_count);
  endtask

  // Ports refuse transfers in reset
  always @(negedge core_clk) begin
    if (u_dut.core_reset_n !== 1'b1) begin
      if (tap_ready !== 1'b0 || sym_valid !== 1'b0) begin
        errors++;
        $display("ERROR %0t: tap_ready %b sym_valid %b in core reset", $time, tap_ready, sym_valid);
      end
    end
  end

  always @(negedge fe_clk) begin
    if (u_dut.fe_reset_n !== 1'b1 && u_dut.u_ingest.burst_write_enable !== 4'b0) begin
      errors++;
      $display("ERROR %0t: burst write in front-end reset", $time);
    end
    if (scan_out !== 8'h00) begin
      errors++;
      $display("ERROR %0t: scan_out %h", $time, scan_out);
    end
  end

  always @(negedge bus_clk) begin
    if (u_dut.bus_reset_n !== 1'b1 && bus_ack !== 1'b0) begin
      errors++;
      $display("ERROR %0t: bus_ack in bus reset", $time);
    end
  end

  // Held crossing data changes only with its toggle, and toggles keep their spacing
  logic [4:0]  event_previous;
  int          event_quiet;
  logic [17:0] status_previous;
  int          status_quiet;
  logic [94:0] descriptor_previous;

  always @(negedge fe_clk) begin
    logic [4:0] event_now;
    event_now = {u_dut.event_toggle, u_dut.event_dropped_held, u_dut.event_overrun_held, u_dut.event_framing_held, u_dut.event_pair_held};
    if (u_dut.fe_reset_n === 1'b1 && event_now !== event_previous) begin
      if (event_now[4] === event_previous[4]) begin
        errors++;
        $display("ERROR %0t: slot event flags changed without the toggle", $time);
      end
      if (event_quiet < 1) begin
        errors++;
        $display("ERROR %0t: slot event toggle changed in consecutive fe_clk cycles", $time);
      end
      event_quiet = 0;
    end else begin
      event_quiet++;
    end
    event_previous = event_now;
  end

  always @(negedge core_clk) begin
    logic [17:0] status_now;
    status_now = {u_dut.status_toggle, u_dut.status_done, u_dut.status_dropped, u_dut.status_unassigned, u_dut.status_busy,
                  u_dut.status_enabled, u_dut.status_overrun, u_dut.status_tap_error, u_dut.status_frame_error};
    if (u_dut.core_reset_n === 1'b1 && status_now !== status_previous) begin
      if (status_now[17] === status_previous[17]) begin
        errors++;
        $display("ERROR %0t: status changed without the toggle", $time);
      end
      if (status_quiet < 15) begin
        errors++;
        $display("ERROR %0t: status toggle changed after %0d quiet core_clk cycles", $time, status_quiet);
      end
      status_quiet = 0;
    end else begin
      status_quiet++;
    end
    status_previous = status_now;
  end

  always @(negedge bus_clk) begin
    logic [94:0] descriptor_now;
    descriptor_now = {u_dut.commit_toggle, u_dut.held_code_mask, u_dut.held_modulation_mask, u_dut.held_scramble,
                      u_dut.held_noise, u_dut.held_midamble_head, u_dut.held_midamble_tail};
    if (u_dut.bus_pairing_reset_n === 1'b1 && descriptor_now !== descriptor_previous && descriptor_now[94] === descriptor_previous[94]) begin
      errors++;
      $display("ERROR %0t: held descriptor changed without the commit toggle", $time);
    end
    descriptor_previous = descriptor_now;
  end

  // One normal slot with descriptor and taps, checked
  task automatic normal_slot(input int id, input string what);
    int events_before;
    int wanted [$];
    events_before = u_dut.u_core.events_seen;
    fork
      commit_slot(id, events_before);
      send_taps(id);
      begin
        fe_idle(100);
        send_slot(id, NORMAL, 0);
      end
    join
    wait_idle();
    wanted = '{id};
    expect_processed(what, wanted);
    done_count++;
  endtask

  // Partner reset sweeps
  localparam int SWEEP_RESET_CYCLES = 10;

  function automatic string port_name(input logic [2:0] ports);
    return ports[0] ? "core_rst_n" : "fe_rst_n";
  endfunction

  // Check a kept counter against its running count. Follow the register after
  // a miss, so that each case reports only its own.
  task automatic expect_count(input string what, input logic [7:0] address, inout int count);
    logic [31:0] value;
    bus_read(address, value);
    check(what, value, count);
    count = value;
  endtask

  task automatic expect_kept_counters(input string what);
    expect_count({what, " SLOTS_DONE"}, SLOTS_DONE, done_count);
    expect_count({what, " SLOTS_DROPPED"}, SLOTS_DROPPED, dropped_count);
    expect_count({what, " SLOTS_UNASSIGNED"}, SLOTS_UNASSIGNED, unassigned_count);
  endtask

  // Check the sticky bits that a partner reset leaves, clear them and restart
  task automatic restart_after_reset(input string what, input logic [31:0] sticky_bits);
    fe_idle(20);
    expect_register({what, " STATUS"}, STATUS, sticky_bits);
    bus_write(STATUS, sticky_bits);
    expect_register({what, " CTRL"}, CTRL, 0);
    enable_block();
  endtask

  // Finish an assigned slot, then reset a partner some core cycles after the
  // port takes the model's slot_done pulse, which stands for the last symbol
  task automatic done_then_reset(input int id, input logic [2:0] ports, input int delay);
    int events_before;
    events_before = u_dut.u_core.events_seen;
    fork
      commit_slot(id, events_before);
      send_taps(id);
      begin
        fe_idle(100);
        send_slot(id, NORMAL, 0);
      end
      begin
        wait (u_dut.u_core.slot_done);
        @(posedge core_clk);
        repeat (delay) @(posedge core_clk);
        #1.3;
        pulse_reset(ports, SWEEP_RESET_CYCLES);
      end
    join
  endtask

  // Cut a slot short with a new slot mark, then reset a partner some core
  // cycles after the ingest takes the mark
  task automatic drop_then_reset(input int id, input logic [2:0] ports, input int delay);
    fork
      begin
        send_slot(id, TRUNCATED, 300);
        send_marks(1);
        @(posedge fe_clk);
        #1;
        smp_valid = 1'b0;
        smp_slot_mark = 1'b0;
        smp_field_mark = 1'b0;
      end
      begin
        wait (u_dut.u_ingest.early_mark);
        repeat (delay) @(posedge core_clk);
        #1.3;
        pulse_reset(ports, SWEEP_RESET_CYCLES);
      end
    join
  endtask

  // Send a slot with no descriptor, then reset a partner some core cycles
  // after its last chip. Reached tells whether the core model had taken the
  // slot event when the reset was asserted.
  task automatic unassigned_then_reset(input int id, input logic [2:0] ports, input int delay, output logic reached);
    int events_before;
    events_before = u_dut.u_core.events_seen;
    fork
      send_slot(id, NORMAL, 0);
      begin
        wait (u_dut.u_ingest.last_chip);
        repeat (delay) @(posedge core_clk);
        #1.3;
        reached = u_dut.u_core.events_seen != events_before;
        pulse_reset(ports, SWEEP_RESET_CYCLES);
      end
    join
  endtask

  // Count core cycles from the last chip of an unassigned slot to its event at the core model
  task automatic measure_unassigned_arrival(input int id, output int arrival);
    int events_before;
    events_before = u_dut.u_core.events_seen;
    arrival = 0;
    fork
      send_slot(id, NORMAL, 0);
      begin
        wait (u_dut.u_ingest.last_chip);
        while (u_dut.u_core.events_seen == events_before) begin
          @(posedge core_clk);
          #1;
          arrival++;
        end
      end
    join
    wait_idle();
  endtask

  // Reset length in fe_clk cycles, the specification's minimum unless given
  int reset_cycles = 8;

  // Test sequence
  initial begin
    logic [31:0] value;
    int base;
    int wanted [$];

    if ($value$plusargs("reset_cycles=%d", reset_cycles)) begin
      $display("reset length %0d fe_clk cycles", reset_cycles);
    end
    errors = 0;
    checks = 0;
    done_count = 0;
    dropped_count = 0;
    unassigned_count = 0;
    core_rst_n = 1'b0;
    fe_rst_n = 1'b0;
    bus_rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_i = '0;
    smp_q = '0;
    smp_slot_mark = 1'b0;
    smp_field_mark = 1'b0;
    tap_valid = 1'b0;
    tap_re = '0;
    tap_im = '0;
    tap_index = '0;
    sym_ready = 1'b1;
    event_quiet = 0;
    status_quiet = 0;
    bus_req = 1'b0;
    bus_we = 1'b0;
    bus_addr = '0;
    bus_wdata = '0;

    // Reset, then enable
    $display("reset");
    pulse_reset(3'b111, 8);
    expect_register("ID", ID, 32'h4A44_0001);
    expect_register("STATUS after reset", STATUS, 0);
    enable_block();

    // Back-to-back slots
    $display("normal slots");
    base = u_dut.u_core.events_seen;
    fork
      for (int k = 1; k <= 4; k++) commit_slot(k, base + k - 1);
      for (int k = 1; k <= 4; k++) send_taps(k);
      for (int k = 1; k <= 4; k++) send_slot(k, NORMAL, 0);
    join
    wait_idle();
    expect_processed("normal slots", '{1, 2, 3, 4});
    done_count += 4;
    expect_counters("normal slots");
    expect_model_clean("normal slots");
    expect_register("STATUS after normal slots", STATUS, 32'h4);

    // Unassigned slot
    $display("unassigned slot");
    base = u_dut.u_core.events_seen;
    fork
      commit_slot(6, base + 1);
      send_taps(6);
      begin
        send_slot(5, NORMAL, 0);
        send_slot(6, NORMAL, 0);
      end
    join
    wait_idle();
    expect_processed("unassigned slot", '{6});
    done_count += 1;
    unassigned_count += 1;
    expect_counters("unassigned slot");

    // Framing errors drop the slot with its descriptor and taps, each case
    // with FRAME_ERROR checked on its own
    for (int kind = 1; kind <= 3; kind++) begin
      int bad;
      bad = 5 + 2 * kind;
      $display("framing error of kind %0d", kind);
      base = u_dut.u_core.events_seen;
      framing_case(kind, bad, base);
      wait_idle();
      wanted = '{bad + 1};
      expect_processed("framing error", wanted);
      done_count += 1;
      dropped_count += 1;
      expect_counters("framing error");
      expect_register("STATUS with FRAME_ERROR", STATUS, 32'h0404);
      bus_write(STATUS, 32'h0000_0400);
      expect_model_clean("framing error");
    end

    // Slot marks on consecutive chips, each partial slot dropped
    $display("slot marks on consecutive chips");
    base = u_dut.u_core.events_seen;
    fork
      commit_slot(33, base + 3);
      send_taps(33);
      begin
        fe_idle(200);
        send_marks(3);
        send_slot(33, NORMAL, 0);
      end
    join
    wait_idle();
    check("events of the partial slots", u_dut.u_core.events_seen, base + 4);
    expect_processed("after consecutive marks", '{33});
    done_count += 1;
    dropped_count += 3;
    expect_counters("consecutive marks");
    bus_write(STATUS, 32'h0000_0400);

    // Overrun while the core is slow, then pairing resumes
    $display("overrun");
    u_dut.u_core.processing_cycles = 9000;
    base = u_dut.u_core.events_seen;
    fork
      for (int k = 13; k <= 17; k++) commit_slot(k, base + k - 13);
      for (int k = 13; k <= 17; k++) send_taps(k);
      begin
        for (int k = 13; k <= 16; k++) send_slot(k, NORMAL, 0);
        while (!u_dut.u_core.idle()) @(posedge core_clk);
        send_slot(17, NORMAL, 0);
      end
    join
    wait_idle();
    u_dut.u_core.processing_cycles = 200;
    expect_processed("overrun", '{13, 14, 17});
    done_count += 3;
    dropped_count += 2;
    expect_counters("overrun");
    expect_register("STATUS with OVERRUN", STATUS, 32'h0104);
    bus_write(STATUS, 32'h0000_0100);
    expect_model_clean("overrun");

    // Disable in the middle of a slot, then restart
    $display("disable and restart");
    base = u_dut.u_core.events_seen;
    fork
      commit_slot(18, base);
      send_taps(18);
      send_slot(18, TRUNCATED, 400);
    join
    bus_write(CTRL, 0);
    send_slot(18, NORMAL, 0);
    fe_idle(200);
    check("events while disabled", u_dut.u_core.events_seen, base);
    expect_register("STATUS while disabled", STATUS, 32'h0);
    enable_block();
    normal_slot(19, "after restart");
    expect_counters("after restart");
    expect_model_clean("disable and restart");

    // Tap index errors: a wrong index is dropped until index 0, index 0 restarts
    $display("tap index errors");
    base = u_dut.u_core.events_seen;
    fork
      commit_slot(20, base);
      begin
        send_tap_indices(99, '{0, 1, 2, 5, 3});
        check("tap set held after wrong indices", u_dut.u_tap_input.tap_set_valid, 0);
        send_tap_indices(98, '{0, 1, 2});
        send_tap_indices(97, '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 15});
        check("tap set held after a skipped index 14", u_dut.u_tap_input.tap_set_valid, 0);
        send_tap_indices(20, '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15});
      end
      begin
        fe_idle(100);
        send_slot(20, NORMAL, 0);
      end
    join
    wait_idle();
    expect_processed("tap index errors", '{20});
    done_count++;
    expect_register("STATUS with TAP_ERROR", STATUS, 32'h0204);
    bus_write(STATUS, 32'h0000_0200);
    expect_model_clean("tap index errors");

    // Taps of the next slot wait in the register with tap_ready low
    $display("tap set waiting");
    base = u_dut.u_core.events_seen;
    send_taps(21);
    tap_valid = 1'b1;
    tap_index = 4'd0;
    repeat (10) begin
      @(negedge core_clk);
      check("tap_ready while a set waits", tap_ready, 0);
    end
    tap_valid = 1'b0;
    fork
      commit_slot(21, base);
      send_slot(21, NORMAL, 0);
    join
    wait_idle();
    expect_processed("tap set waiting", '{21});
    normal_slot(22, "after a waiting tap set");
    done_count += 1;
    expect_counters("tap sets");
    expect_model_clean("tap set waiting");

    // A partial tap set before a restart leaves no index error
    $display("partial tap set before a restart");
    send_tap_indices(96, '{0, 1, 2, 3, 4, 5});
    bus_write(CTRL, 0);
    repeat (100) @(posedge core_clk);
    expect_register("STATUS while disabled", STATUS, 32'h0);
    enable_block();
    normal_slot(23, "after a partial tap set");
    expect_register("STATUS after a partial tap set and restart", STATUS, 32'h4);
    expect_counters("after a partial tap set");

    // Each reset alone and all together, in several phases of a slot
    for (int which = 0; which < 4; which++) begin
      logic [2:0] ports;
      ports = (which == 3) ? 3'b111 : 3'(1 << which);
      for (int phase = 0; phase < 31; phase++) begin
        int id;
        id = 100 + which * 20 + phase;
        $display("reset %b at phase %0d", ports, phase);
        base = u_dut.u_core.events_seen;
        fork
          commit_slot(id, base);
          send_taps(id);
          begin
            if (phase == 0) begin
              send_slot(id, TRUNCATED, 400);
            end else begin
              send_slot(id, NORMAL, 0);
            end
          end
          begin
            // Phase 0 cuts the chips, phases 1 to 28 sweep the event crossing
            // core cycle by core cycle, phase 29 hits the processing and
            // phase 30 a tap set half transferred
            if (phase == 30) begin
              wait (u_dut.u_tap_input.expected == 4'd7);
            end else if (phase == 0) begin
              wait (u_dut.u_ingest.chip == 10'd399);
            end else if (phase < 29) begin
              wait (u_dut.u_ingest.last_chip);
              repeat (phase + 6) @(posedge core_clk);
            end else begin
              wait (u_dut.u_core.processing && u_dut.u_core.read_address > 100);
            end
            #1.3;
            pulse_reset(ports, reset_cycles);
          end
        join

        // Nothing phantom after the reset
        base = u_dut.u_core.events_seen;
        fe_idle(100);
        check("events after reset", u_dut.u_core.events_seen, base);
        void'(u_dut.u_core.take_processed());
        if (ports[2]) begin
          done_count = 0;
          dropped_count = 0;
          unassigned_count = 0;
          expect_register("STATUS after bus reset", STATUS, 32'h0);
        end else begin
          // Counters are kept, a slot event in flight may have reached them
          bus_read(SLOTS_DONE, value);
          check("SLOTS_DONE kept", value >= done_count, 1);
          done_count = value;
          bus_read(SLOTS_DROPPED, value);
          check("SLOTS_DROPPED kept", value >= dropped_count, 1);
          dropped_count = value;
          bus_read(SLOTS_UNASSIGNED, value);
          check("SLOTS_UNASSIGNED kept", value >= unassigned_count, 1);
          unassigned_count = value;
          expect_register("STATUS after partner reset", STATUS, 32'h0800);
          bus_write(STATUS, 32'h0000_1F00);
        end
        expect_register("CTRL after reset", CTRL, 0);
        enable_block();
        normal_slot(id + 1000, "recovery");
        expect_counters("after recovery");
        expect_model_clean("recovery");
      end
    end

    // Events before a partner reset are counted. The counters are kept, so
    // the expected counts carry on from case to case.
    for (int port = 0; port < 2; port++) begin
      logic [2:0] ports;
      ports = 3'(1 << port);

      // Sweep the reset over the status update of a finished slot
      for (int delay = 1; delay <= 24; delay++) begin
        int id;
        string what;
        id = 200 + 30 * port + delay;
        what = $sformatf("slot done, %s after %0d", port_name(ports), delay);
        $display("slot done, %s %0d core cycles after slot_done", port_name(ports), delay);
        done_then_reset(id, ports, delay);
        wanted = '{id};
        expect_processed(what, wanted);
        done_count++;

        restart_after_reset(what, 32'h0800);
        expect_kept_counters(what);
        expect_model_clean(what);
      end

      // Sweep the reset over the crossing of a dropped slot
      for (int delay = 8; delay <= 88; delay += 8) begin
        string what;
        what = $sformatf("slot dropped, %s after %0d", port_name(ports), delay);
        $display("slot dropped, %s %0d core cycles after the mark", port_name(ports), delay);
        drop_then_reset(300 + 20 * port + delay / 8, ports, delay);
        dropped_count++;

        // Expect FRAME_ERROR with RESET_SEEN, and the drop counted once
        restart_after_reset(what, 32'h0C00);
        expect_kept_counters(what);
      end
    end

    // Unassigned slot without a reset, timing its event at the core
    begin
      int arrival;
      $display("unassigned slot, event timing");
      measure_unassigned_arrival(399, arrival);
      unassigned_count++;
      expect_kept_counters("unassigned slot without reset");
      $display("unassigned slot event reaches the core %0d core cycles after its last chip", arrival);
    end

    // Sweep the reset over the event of an unassigned slot. Only a slot whose
    // event reached the core before the reset must be counted.
    for (int port = 0; port < 2; port++) begin
      logic [2:0] ports;
      string early;
      ports = 3'(1 << port);
      early = "";
      for (int delay = 10; delay <= 98; delay += 8) begin
        logic reached;
        string what;
        what = $sformatf("slot unassigned, %s after %0d", port_name(ports), delay);
        $display("slot unassigned, %s %0d core cycles after the last chip", port_name(ports), delay);
        unassigned_then_reset(400 + 20 * port + (delay - 10) / 8, ports, delay, reached);

        restart_after_reset(what, 32'h0800);
        if (reached) begin
          unassigned_count++;
        end else begin
          // Check the count is the old one or one more
          bus_read(SLOTS_UNASSIGNED, value);
          check({what, " SLOTS_UNASSIGNED within one"}, value == unassigned_count || value == unassigned_count + 1, 1);
          $display("%s: event not at the core before the reset, counted %0d", what, value - unassigned_count);
          early = {early, $sformatf(" %0d", delay)};
          unassigned_count = value;
        end
        expect_kept_counters(what);
      end
      $display("unassigned slot, %s: delays before the event reached the core:%s", port_name(ports), early);
    end

    // Tap and sample offered through a core reset are taken at release
    $display("access in the first cycle after reset");
    @(posedge core_clk);
    #1;
    tap_valid = 1'b1;
    tap_index = 4'd0;
    fork
      pulse_reset(3'b001, 8);
      begin
        wait (!u_dut.core_reset_n);
        wait (u_dut.core_reset_n);
        @(negedge core_clk);
        check("tap_ready in the first cycle after core reset", tap_ready, 0);
        @(negedge core_clk);
        check("tap_ready in the second cycle after core reset", tap_ready, 1);
        @(posedge core_clk);
        #1;
        tap_valid = 1'b0;
        repeat (4) @(posedge core_clk);
        check("tap taken and discarded while disabled", {u_dut.u_tap_input.expected, u_dut.u_tap_input.tap_set_valid}, 0);
      end
      begin
        wait (!u_dut.fe_reset_n);
        wait (u_dut.fe_reset_n);
        #1;
        smp_valid = 1'b1;
        smp_slot_mark = 1'b1;
        smp_field_mark = 1'b1;
        repeat (4) @(posedge fe_clk);
        #1;
        smp_valid = 1'b0;
        smp_slot_mark = 1'b0;
        smp_field_mark = 1'b0;
        check("ingest in a slot after a mark while disabled", u_dut.u_ingest.in_slot, 0);
      end
    join

    // Verdict
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS periphery_top_tb");
    end else begin
      $display("FAIL periphery_top_tb: %0d errors", errors);
    end
    $finish;
  end

  // Time-out
  initial begin
    #200ms;
    $display("FAIL periphery_top_tb: time-out");
    $finish;
  end

endmodule
