// Control and status registers

module jd_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pairing_rst_n,
  input  logic        scan_en,

  // control bus
  input  logic        bus_req,
  input  logic        bus_we,
  input  logic [7:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,

  // enable level to the core and front-end domains
  output logic        enable,

  // committed descriptor, held for the core domain
  output logic        commit_toggle,
  output logic [15:0] descriptor_code_mask,
  output logic [15:0] descriptor_modulation_mask,
  output logic [15:0] descriptor_scramble,
  output logic [15:0] descriptor_noise,
  output logic [14:0] descriptor_midamble_head,
  output logic [14:0] descriptor_midamble_tail,
  input  logic        taken_toggle,

  // status from the core domain, held and qualified by the toggle
  input  logic        status_toggle,
  input  logic [3:0]  status_done,
  input  logic [3:0]  status_dropped,
  input  logic [3:0]  status_unassigned,
  input  logic        status_busy,
  input  logic        status_enabled,
  input  logic        status_overrun,
  input  logic        status_tap_error,
  input  logic        status_frame_error
);

  // Register addresses
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_DESC_CODES = 8'h04;
  localparam logic [7:0] ADDRESS_DESC_SCRAMBLE = 8'h05;
  localparam logic [7:0] ADDRESS_DESC_NOISE = 8'h06;
  localparam logic [7:0] ADDRESS_DESC_MIDAMBLE = 8'h07;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h08;
  localparam logic [7:0] ADDRESS_SLOTS_DONE = 8'h10;
  localparam logic [7:0] ADDRESS_SLOTS_DROPPED = 8'h11;
  localparam logic [7:0] ADDRESS_SLOTS_UNASSIGNED = 8'h12;

  // Crossing ends
  logic taken_sync;
  logic taken_seen;
  logic status_sync;
  logic status_seen;
  logic partner_in_reset;

  jd_sync u_taken_sync (
    .clk      (clk),
    .rst_n    (pairing_rst_n),
    .async_in (taken_toggle),
    .sync_out (taken_sync)
  );

  // The status toggle and the held status come from registers that only the
  // bus reset clears, so a partner reset never changes them under this end.
  jd_sync u_status_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (status_toggle),
    .sync_out (status_sync)
  );

  // Sample the pairing reset as data only through a synchronizer
  jd_sync u_partner_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (~pairing_rst_n),
    .sync_out (partner_in_reset)
  );

  // Request and acknowledge
  logic        sample;
  logic        write_valid;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [31:0] read_value;

  assign sample = bus_req & ~bus_ack & ~partner_in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_ack <= 1'b0;
      write_valid <= 1'b0;
      bus_rdata <= '0;
    end else begin
      bus_ack <= sample;
      write_valid <= sample & bus_we;
      bus_rdata <= (sample & ~bus_we) ? read_value : '0;
    end
  end

  // Register groups, each clocked only when it loads
  logic request_clk;
  logic codes_clk;
  logic scramble_clk;
  logic noise_clk;
  logic midamble_clk;
  logic commit_clk;
  logic counter_clk;

  jd_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (sample | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    write_address <= bus_addr;
    write_data <= bus_wdata;
  end

  // Write strobes, applied at the edge that ends the acknowledge cycle
  logic write_ctrl;
  logic write_status;
  logic write_codes;
  logic write_scramble;
  logic write_noise;
  logic write_midamble;
  logic write_commit;

  assign write_ctrl = write_valid & (write_address == ADDRESS_CTRL);
  assign write_status = write_valid & (write_address == ADDRESS_STATUS);
  assign write_codes = write_valid & (write_address == ADDRESS_DESC_CODES);
  assign write_scramble = write_valid & (write_address == ADDRESS_DESC_SCRAMBLE);
  assign write_noise = write_valid & (write_address == ADDRESS_DESC_NOISE);
  assign write_midamble = write_valid & (write_address == ADDRESS_DESC_MIDAMBLE);
  assign write_commit = write_valid & (write_address == ADDRESS_COMMIT);

  // Descriptor registers
  logic [15:0] code_mask;
  logic [15:0] modulation_mask;
  logic [15:0] scramble;
  logic [15:0] noise;
  logic [14:0] midamble_head;
  logic [14:0] midamble_tail;

  jd_clock_gate u_codes_gate (
    .clk         (clk),
    .enable      (write_codes | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (codes_clk)
  );

  jd_clock_gate u_scramble_gate (
    .clk         (clk),
    .enable      (write_scramble | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (scramble_clk)
  );

  jd_clock_gate u_noise_gate (
    .clk         (clk),
    .enable      (write_noise | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (noise_clk)
  );

  jd_clock_gate u_midamble_gate (
    .clk         (clk),
    .enable      (write_midamble | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (midamble_clk)
  );

  always_ff @(posedge codes_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_mask <= '0;
      modulation_mask <= '0;
    end else begin
      code_mask <= write_data[15:0];
      modulation_mask <= write_data[31:16];
    end
  end

  always_ff @(posedge scramble_clk or negedge rst_n) begin
    if (!rst_n) begin
      scramble <= '0;
    end else begin
      scramble <= write_data[15:0];
    end
  end

  always_ff @(posedge noise_clk or negedge rst_n) begin
    if (!rst_n) begin
      noise <= '0;
    end else begin
      noise <= write_data[15:0];
    end
  end

  always_ff @(posedge midamble_clk or negedge rst_n) begin
    if (!rst_n) begin
      midamble_head <= '0;
      midamble_tail <= '0;
    end else begin
      midamble_head <= write_data[14:0];
      midamble_tail <= write_data[30:16];
    end
  end

  // Commit state, cleared by every reset port
  logic pending;
  logic commit_accept;
  logic taken;

  assign commit_accept = write_commit & ~pending;
  assign taken = taken_sync ^ taken_seen;

  always_ff @(posedge clk or negedge pairing_rst_n) begin
    if (!pairing_rst_n) begin
      enable <= 1'b0;
      pending <= 1'b0;
      taken_seen <= 1'b0;
      commit_toggle <= 1'b0;
    end else begin
      taken_seen <= taken_sync;
      if (write_ctrl) begin
        enable <= write_data[0];
      end
      if (commit_accept) begin
        pending <= 1'b1;
        commit_toggle <= ~commit_toggle;
      end else if (taken) begin
        pending <= 1'b0;
      end
    end
  end

  // Committed copy, held for the core domain
  jd_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (commit_accept | !pairing_rst_n),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk or negedge pairing_rst_n) begin
    if (!pairing_rst_n) begin
      descriptor_code_mask <= '0;
      descriptor_modulation_mask <= '0;
      descriptor_scramble <= '0;
      descriptor_noise <= '0;
      descriptor_midamble_head <= '0;
      descriptor_midamble_tail <= '0;
    end else begin
      descriptor_code_mask <= code_mask;
      descriptor_modulation_mask <= modulation_mask;
      descriptor_scramble <= scramble;
      descriptor_noise <= noise;
      descriptor_midamble_head <= midamble_head;
      descriptor_midamble_tail <= midamble_tail;
    end
  end

  // Status update from the core domain
  logic update;

  assign update = status_sync ^ status_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_seen <= 1'b0;
    end else begin
      status_seen <= status_sync;
    end
  end

  // Core state shown in STATUS, cleared by every reset port
  logic busy;
  logic enabled;

  always_ff @(posedge clk or negedge pairing_rst_n) begin
    if (!pairing_rst_n) begin
      busy <= 1'b0;
      enabled <= 1'b0;
    end else if (update) begin
      busy <= status_busy;
      enabled <= status_enabled;
    end
  end

  // Counters
  logic [31:0] slots_done;
  logic [31:0] slots_dropped;
  logic [31:0] slots_unassigned;

  jd_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (update | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      slots_done <= '0;
      slots_dropped <= '0;
      slots_unassigned <= '0;
    end else begin
      slots_done <= slots_done + 32'(status_done);
      slots_dropped <= slots_dropped + 32'(status_dropped);
      slots_unassigned <= slots_unassigned + 32'(status_unassigned);
    end
  end

  // Sticky status bits, setting wins over a clear in the same cycle
  logic [4:0] sticky;
  logic [4:0] sticky_set;
  logic [4:0] sticky_clear;

  assign sticky_set[0] = update & status_overrun;
  assign sticky_set[1] = update & status_tap_error;
  assign sticky_set[2] = update & status_frame_error;
  assign sticky_set[3] = partner_in_reset;
  assign sticky_set[4] = write_commit & pending;
  assign sticky_clear = write_status ? write_data[12:8] : 5'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // Read multiplexer
  always_comb begin
    case (bus_addr)
      ADDRESS_ID: read_value = jd_pkg::BLOCK_ID;
      ADDRESS_CTRL: read_value = {31'b0, enable};
      ADDRESS_STATUS: read_value = {19'b0, sticky, 5'b0, enabled, busy, pending};
      ADDRESS_DESC_CODES: read_value = {modulation_mask, code_mask};
      ADDRESS_DESC_SCRAMBLE: read_value = {16'b0, scramble};
      ADDRESS_DESC_NOISE: read_value = {16'b0, noise};
      ADDRESS_DESC_MIDAMBLE: read_value = {1'b0, midamble_tail, 1'b0, midamble_head};
      ADDRESS_SLOTS_DONE: read_value = slots_done;
      ADDRESS_SLOTS_DROPPED: read_value = slots_dropped;
      ADDRESS_SLOTS_UNASSIGNED: read_value = slots_unassigned;
      default: read_value = '0;
    endcase
  end

endmodule
