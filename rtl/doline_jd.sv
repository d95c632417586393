// Doline-JD joint detector

module doline_jd (
  // clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic        bus_clk,
  input  logic        bus_rst_n,

  // samples in
  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        smp_slot_mark,
  input  logic        smp_field_mark,

  // taps in
  input  logic        tap_valid,
  output logic        tap_ready,
  input  logic [15:0] tap_re,
  input  logic [15:0] tap_im,
  input  logic [3:0]  tap_index,

  // symbols out
  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [15:0] sym_re,
  output logic [15:0] sym_im,
  output logic [3:0]  sym_code,
  output logic [5:0]  sym_index,

  // control bus
  input  logic        bus_req,
  output logic        bus_ack,
  input  logic        bus_we,
  input  logic [7:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic [31:0] bus_rdata,

  // test
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Reset synchronizers
  // Any reset port clears the core and front-end domains and the commit state
  // of the bus domain, because the slot, its banks, taps and descriptor belong together.
  logic any_rst_n;
  logic core_reset_n;
  logic fe_reset_n;
  logic bus_reset_n;
  logic bus_pairing_reset_n;
  logic core_status_reset_n;
  logic fe_status_reset_n;

  assign any_rst_n = core_rst_n & fe_rst_n & bus_rst_n;

  jd_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (any_rst_n),
    .scan_mode   (scan_mode),
    .scan_rst_n  (core_rst_n),
    .rst_n       (core_reset_n)
  );

  jd_reset_sync u_fe_reset_sync (
    .clk         (fe_clk),
    .async_rst_n (any_rst_n),
    .scan_mode   (scan_mode),
    .scan_rst_n  (fe_rst_n),
    .rst_n       (fe_reset_n)
  );

  jd_reset_sync u_bus_reset_sync (
    .clk         (bus_clk),
    .async_rst_n (bus_rst_n),
    .scan_mode   (scan_mode),
    .scan_rst_n  (bus_rst_n),
    .rst_n       (bus_reset_n)
  );

  jd_reset_sync u_bus_pairing_reset_sync (
    .clk         (bus_clk),
    .async_rst_n (any_rst_n),
    .scan_mode   (scan_mode),
    .scan_rst_n  (bus_rst_n),
    .rst_n       (bus_pairing_reset_n)
  );

  // The slot event and status paths of the core and front-end domains keep
  // the bus reset only, like the counters and sticky bits that they feed.
  jd_reset_sync u_core_status_reset_sync (
    .clk         (core_clk),
    .async_rst_n (bus_rst_n),
    .scan_mode   (scan_mode),
    .scan_rst_n  (bus_rst_n),
    .rst_n       (core_status_reset_n)
  );

  jd_reset_sync u_fe_status_reset_sync (
    .clk         (fe_clk),
    .async_rst_n (bus_rst_n),
    .scan_mode   (scan_mode),
    .scan_rst_n  (bus_rst_n),
    .rst_n       (fe_status_reset_n)
  );

  // Front-end to core
  logic [3:0]   burst_write_enable;
  logic [8:0]   burst_write_address;
  logic [31:0]  burst_write_data;
  logic         event_toggle;
  logic         event_dropped_held;
  logic         event_overrun_held;
  logic         event_framing_held;
  logic         event_pair_held;
  logic [1:0]   release_toggle;

  // Bus to core
  logic         enable_level;
  logic         commit_toggle;
  logic [15:0]  held_code_mask;
  logic [15:0]  held_modulation_mask;
  logic [15:0]  held_scramble;
  logic [15:0]  held_noise;
  logic [14:0]  held_midamble_head;
  logic [14:0]  held_midamble_tail;
  logic         taken_toggle;
  logic         status_toggle;
  logic [3:0]   status_done;
  logic [3:0]   status_dropped;
  logic [3:0]   status_unassigned;
  logic         status_busy;
  logic         status_enabled;
  logic         status_overrun;
  logic         status_tap_error;
  logic         status_frame_error;

  // Core boundary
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
  logic [255:0] tap_set_re;
  logic [255:0] tap_set_im;
  logic         tap_set_take;
  logic         tap_error;
  logic [3:0]   burst_read_enable;
  logic [8:0]   burst_read_address;
  logic [127:0] burst_read_data;
  logic         slot_done;
  logic         slot_dropped;
  logic         slot_unassigned;
  logic         busy;

  // Sample ingest
  jd_ingest u_ingest (
    .clk                 (fe_clk),
    .rst_n               (fe_reset_n),
    .status_rst_n        (fe_status_reset_n),
    .enable              (enable_level),
    .smp_valid           (smp_valid),
    .smp_i               (smp_i),
    .smp_q               (smp_q),
    .smp_slot_mark       (smp_slot_mark),
    .smp_field_mark      (smp_field_mark),
    .burst_write_enable  (burst_write_enable),
    .burst_write_address (burst_write_address),
    .burst_write_data    (burst_write_data),
    .event_toggle        (event_toggle),
    .event_dropped       (event_dropped_held),
    .event_overrun       (event_overrun_held),
    .event_framing       (event_framing_held),
    .event_pair          (event_pair_held),
    .release_toggle      (release_toggle)
  );

  // Burst buffer, macro 2P + n%2 holds chip n of pair P
  jd_sram_2p_512x32 u_burst0 (
    .write_clk     (fe_clk),
    .write_enable  (burst_write_enable[0]),
    .write_address (burst_write_address),
    .write_data    (burst_write_data),
    .read_clk      (core_clk),
    .read_enable   (burst_read_enable[0]),
    .read_address  (burst_read_address),
    .read_data     (burst_read_data[31:0])
  );

  jd_sram_2p_512x32 u_burst1 (
    .write_clk     (fe_clk),
    .write_enable  (burst_write_enable[1]),
    .write_address (burst_write_address),
    .write_data    (burst_write_data),
    .read_clk      (core_clk),
    .read_enable   (burst_read_enable[1]),
    .read_address  (burst_read_address),
    .read_data     (burst_read_data[63:32])
  );

  jd_sram_2p_512x32 u_burst2 (
    .write_clk     (fe_clk),
    .write_enable  (burst_write_enable[2]),
    .write_address (burst_write_address),
    .write_data    (burst_write_data),
    .read_clk      (core_clk),
    .read_enable   (burst_read_enable[2]),
    .read_address  (burst_read_address),
    .read_data     (burst_read_data[95:64])
  );

  jd_sram_2p_512x32 u_burst3 (
    .write_clk     (fe_clk),
    .write_enable  (burst_write_enable[3]),
    .write_address (burst_write_address),
    .write_data    (burst_write_data),
    .read_clk      (core_clk),
    .read_enable   (burst_read_enable[3]),
    .read_address  (burst_read_address),
    .read_data     (burst_read_data[127:96])
  );

  // Control registers
  jd_regs u_regs (
    .clk                        (bus_clk),
    .rst_n                      (bus_reset_n),
    .pairing_rst_n              (bus_pairing_reset_n),
    .scan_en                    (scan_en),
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

  // Core ends of the crossings
  jd_core_port u_core_port (
    .clk                        (core_clk),
    .rst_n                      (core_reset_n),
    .status_rst_n               (core_status_reset_n),
    .scan_en                    (scan_en),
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
    .release_valid              (release_valid),
    .release_pair               (release_pair),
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

  // Tap port
  jd_tap_input u_tap_input (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .enable        (enable),
    .tap_valid     (tap_valid),
    .tap_ready     (tap_ready),
    .tap_re        (tap_re),
    .tap_im        (tap_im),
    .tap_index     (tap_index),
    .tap_set_valid (tap_set_valid),
    .tap_set_re    (tap_set_re),
    .tap_set_im    (tap_set_im),
    .tap_set_take  (tap_set_take),
    .tap_error     (tap_error)
  );

  // Processing core
  jd_core u_core (
    .clk                        (core_clk),
    .rst_n                      (core_reset_n),
    .scan_en                    (scan_en),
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

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
