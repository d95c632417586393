// Core-domain processing

module jd_core
  import jd_pkg::*;
  import jd_core_pkg::*;
#(
  parameter int LANE_COUNT = LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,

  // slot events from the ingest
  input  logic         event_valid,
  input  logic         event_dropped,
  input  logic         event_pair,
  output logic         release_valid,
  output logic         release_pair,

  // descriptor
  input  logic         descriptor_pending,
  input  logic [15:0]  descriptor_code_mask,
  input  logic [15:0]  descriptor_modulation_mask,
  input  logic [15:0]  descriptor_scramble,
  input  logic [15:0]  descriptor_noise,
  input  logic [14:0]  descriptor_midamble_head,
  input  logic [14:0]  descriptor_midamble_tail,
  output logic         descriptor_take,

  // tap set
  input  logic         tap_set_valid,
  input  logic [255:0] tap_set_re,
  input  logic [255:0] tap_set_im,
  output logic         tap_set_take,

  // burst buffer read side
  output logic [3:0]   burst_read_enable,
  output logic [8:0]   burst_read_address,
  input  logic [127:0] burst_read_data,

  // symbols out
  output logic         sym_valid,
  input  logic         sym_ready,
  output logic [15:0]  sym_re,
  output logic [15:0]  sym_im,
  output logic [3:0]   sym_code,
  output logic [5:0]   sym_index,

  // status
  output logic         slot_done,
  output logic         slot_dropped,
  output logic         slot_unassigned,
  output logic         busy
);

  // Start logic on the free-running clock
  logic         slot_start;
  logic [94:0]  slot_descriptor;
  logic         taps_consumed;
  logic         release_request;
  logic         release_request_pair;
  logic         processing_done;
  logic         processing;
  logic         output_busy;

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

  // Unit clocks, each running only while its unit has work
  logic sequencer_clk;
  logic array_clk;
  logic response_clk;
  logic pivot_clk;
  logic slicer_clk;
  logic output_clk;
  logic processing_enable;
  logic output_start;
  logic response_active;
  logic pivot_active;
  logic pilot_active;

  assign processing_enable = processing | slot_start;

  jd_clock_gate u_sequencer_gate (
    .clk         (clk),
    .enable      (processing_enable | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  jd_clock_gate u_array_gate (
    .clk         (clk),
    .enable      (processing_enable | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (array_clk)
  );

  jd_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (processing & response_active | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  jd_clock_gate u_pivot_gate (
    .clk         (clk),
    .enable      (processing & pivot_active | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pivot_clk)
  );

  jd_clock_gate u_slicer_gate (
    .clk         (clk),
    .enable      (processing & pilot_active | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (slicer_clk)
  );

  jd_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_busy | output_start | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Sequencer
  logic [15:0]  code_mask;
  logic [15:0]  modulation_mask;
  logic [15:0]  scramble;
  logic [15:0]  noise;
  logic [14:0]  midamble_head;
  logic [14:0]  midamble_tail;
  lane_op_t     issue_op [LANE_COUNT];
  logic [LANE_COUNT-1:0] issue_valid;
  broadcast_t   issue_broadcast;
  logic         pair_mode;
  logic [LANE_COUNT-1:0] lane_idle;
  logic         pivot_busy;
  logic         response_write_ready;
  logic         output_read_grant;
  logic         writer_solution_blocked;
  logic [LANE_COUNT-1:0] writer_waiting;
  logic         tap_write;
  logic [3:0]   tap_index;
  logic [31:0]  tap_value;
  logic         correlation_start;
  logic         correlation_busy;
  logic         despread_pair;
  logic         despread_busy;
  logic         pilots_enable;
  logic         slicing;
  logic         window_write;
  logic [2:0]   window_slot;
  logic [4:0]   window_symbol;
  logic [15:0]  constant;
  logic         floor_clear;
  logic         pivot_floored;
  logic [8:0]   output_base;
  logic [5:0]   output_first_index;
  logic [2:0]   output_symbol_count;
  logic         output_read;
  logic [8:0]   output_read_address;
  logic         writer_valid;
  logic [3:0]   writer_target;
  logic         writer_solution_pending;
  logic [1:0]   writer_select;
  logic [8:0]   writer_address;
  logic [63:0]  writer_data;
  logic         response_write_valid;
  logic         response_write_solution;
  logic [8:0]   response_write_address;
  logic [63:0]  response_write_data;
  logic         slicer_write_valid;
  logic [8:0]   slicer_write_address;
  logic [63:0]  slicer_write_data;
  logic         mfsol_enable;
  logic         mfsol_write;
  logic [8:0]   mfsol_address;
  logic [63:0]  mfsol_write_data;
  logic [63:0]  mfsol_read_data;
  logic         factor_enable [2];
  logic         factor_write [2];
  logic [8:0]   factor_address [2];
  logic [31:0]  factor_write_data [2];
  logic [31:0]  factor_read_data [2];
  logic         taps_enable;
  logic         taps_write;
  logic [7:0]   taps_address;
  logic [31:0]  taps_write_data;
  logic [31:0]  taps_read_data;
  logic         pilots_port_enable;
  logic         pilots_write;
  logic [7:0]   pilots_address;
  logic [63:0]  pilots_write_data;
  logic [63:0]  pilots_read_data;
  logic [3:0]   burst_read_enable_next;
  logic [8:0]   burst_read_address_next;

  jd_sequencer #(
    .LANE_COUNT (LANE_COUNT)
  ) u_sequencer (
    .clk                     (sequencer_clk),
    .rst_n                   (rst_n),
    .slot_start              (slot_start),
    .slot_descriptor         (slot_descriptor),
    .tap_set_re              (tap_set_re),
    .tap_set_im              (tap_set_im),
    .taps_consumed           (taps_consumed),
    .release_request         (release_request),
    .release_request_pair    (release_request_pair),
    .processing_done         (processing_done),
    .code_mask               (code_mask),
    .modulation_mask         (modulation_mask),
    .scramble                (scramble),
    .noise                   (noise),
    .midamble_head           (midamble_head),
    .midamble_tail           (midamble_tail),
    .issue_op                (issue_op),
    .issue_valid             (issue_valid),
    .issue_broadcast         (issue_broadcast),
    .pair_mode               (pair_mode),
    .constant                (constant),
    .lane_idle               (lane_idle),
    .pivot_busy              (pivot_busy),
    .tap_write               (tap_write),
    .tap_index               (tap_index),
    .tap_value               (tap_value),
    .correlation_start       (correlation_start),
    .correlation_busy        (correlation_busy),
    .despread_pair           (despread_pair),
    .despread_busy           (despread_busy),
    .response_write_ready    (response_write_ready),
    .pilots_enable           (pilots_enable),
    .slicing                 (slicing),
    .window_write            (window_write),
    .window_slot             (window_slot),
    .window_symbol           (window_symbol),
    .floor_clear             (floor_clear),
    .floored                 (pivot_floored),
    .output_start            (output_start),
    .output_base             (output_base),
    .output_first_index      (output_first_index),
    .output_symbol_count     (output_symbol_count),
    .output_busy             (output_busy),
    .output_read             (output_read),
    .output_read_address     (output_read_address),
    .output_read_grant       (output_read_grant),
    .writer_valid            (writer_valid),
    .writer_target           (writer_target),
    .writer_solution_pending (writer_solution_pending),
    .writer_select           (writer_select),
    .writer_address          (writer_address),
    .writer_data             (writer_data),
    .writer_solution_blocked (writer_solution_blocked),
    .response_write_valid    (response_write_valid),
    .response_write_solution (response_write_solution),
    .response_write_address  (response_write_address),
    .response_write_data     (response_write_data),
    .slicer_write_valid      (slicer_write_valid),
    .slicer_write_address    (slicer_write_address),
    .slicer_write_data       (slicer_write_data),
    .burst_read_enable       (burst_read_enable_next),
    .burst_read_address      (burst_read_address_next),
    .mfsol_enable            (mfsol_enable),
    .mfsol_write             (mfsol_write),
    .mfsol_address           (mfsol_address),
    .mfsol_write_data        (mfsol_write_data),
    .mfsol_read_data         (mfsol_read_data),
    .factor_enable           (factor_enable),
    .factor_write            (factor_write),
    .factor_address          (factor_address),
    .factor_write_data       (factor_write_data),
    .factor0_read_data       (factor_read_data[0]),
    .factor1_read_data       (factor_read_data[1]),
    .taps_enable             (taps_enable),
    .taps_write              (taps_write),
    .taps_address            (taps_address),
    .taps_write_data         (taps_write_data),
    .taps_read_data          (taps_read_data),
    .pilots_enable_port      (pilots_port_enable),
    .pilots_write            (pilots_write),
    .pilots_address          (pilots_address),
    .pilots_write_data       (pilots_write_data),
    .response_active         (response_active),
    .pivot_active            (pivot_active),
    .pilot_active            (pilot_active)
  );

  // MAC array
  logic [383:0] h12_bank;
  logic [23:0]  pilot_chip;
  broadcast_t   remod_broadcast;
  logic [5:0]   pivot_index [LANE_COUNT];
  logic [15:0]  pivot_value [LANE_COUNT];
  logic [79:0]  accumulator [LANE_COUNT];
  logic [LANE_COUNT-1:0] wide_valid;
  tag_t         wide_tag [LANE_COUNT];
  logic [LANE_COUNT-1:0] solved_valid;
  logic [31:0]  solved_value [LANE_COUNT];
  tag_t         solved_tag [LANE_COUNT];
  logic [LANE_COUNT-1:0] chain_update;

  jd_mac_array #(
    .LANE_COUNT (LANE_COUNT)
  ) u_mac_array (
    .clk             (array_clk),
    .rst_n           (rst_n),
    .issue_op        (issue_op),
    .issue_valid     (issue_valid),
    .issue_broadcast (issue_broadcast),
    .pair_mode       (pair_mode),
    .constant        (constant),
    .burst_data      (burst_read_data),
    .mfsol_data      (mfsol_read_data),
    .factor0_data    (factor_read_data[0]),
    .factor1_data    (factor_read_data[1]),
    .taps_data       (taps_read_data),
    .pilots_data     (pilots_read_data),
    .h12_bank        (h12_bank),
    .pilot_chip      (pilot_chip),
    .remod_broadcast (remod_broadcast),
    .pivot_index     (pivot_index),
    .pivot_value     (pivot_value),
    .accumulator     (accumulator),
    .wide_valid      (wide_valid),
    .wide_tag        (wide_tag),
    .solved_valid    (solved_valid),
    .solved_value    (solved_value),
    .solved_tag      (solved_tag),
    .chain_update    (chain_update)
  );

  // Result write-back
  logic         chip_valid;
  logic [31:0]  chip_value;
  logic         chip_field;
  logic [8:0]   chip_word;
  logic         autocorrelation_write;
  logic [3:0]   autocorrelation_index;
  logic [79:0]  autocorrelation_value;
  logic         pivot_start;
  logic [39:0]  pivot_argument;
  logic [5:0]   pivot_target;
  logic         slice_valid;
  logic [63:0]  slice_value;
  logic [8:0]   slice_word;

  jd_result_writer #(
    .LANE_COUNT (LANE_COUNT)
  ) u_writer (
    .clk                   (array_clk),
    .rst_n                 (rst_n),
    .solved_valid          (solved_valid),
    .solved_value          (solved_value),
    .solved_tag            (solved_tag),
    .wide_valid            (wide_valid),
    .wide_tag              (wide_tag),
    .accumulator           (accumulator),
    .chip_valid            (chip_valid),
    .chip_value            (chip_value),
    .chip_field            (chip_field),
    .chip_word             (chip_word),
    .autocorrelation_write (autocorrelation_write),
    .autocorrelation_index (autocorrelation_index),
    .autocorrelation_value (autocorrelation_value),
    .pivot_start           (pivot_start),
    .pivot_argument        (pivot_argument),
    .pivot_index           (pivot_target),
    .slice_valid           (slice_valid),
    .slice_value           (slice_value),
    .slice_word            (slice_word),
    .write_valid           (writer_valid),
    .write_target          (writer_target),
    .solution_pending      (writer_solution_pending),
    .write_select          (writer_select),
    .write_address         (writer_address),
    .write_data            (writer_data),
    .solution_blocked      (writer_solution_blocked),
    .waiting               (writer_waiting)
  );

  // Idle lanes: nothing issued, delayed or in the lane, and no result waiting to be written
  logic [11:0] activity [LANE_COUNT];

  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_activity
    always_ff @(posedge array_clk or negedge rst_n) begin
      if (!rst_n) begin
        activity[lane] <= 12'd0;
      end else begin
        activity[lane] <= {activity[lane][10:0], issue_valid[lane]};
      end
    end

    assign lane_idle[lane] = (activity[lane] == 12'd0) && !issue_valid[lane] && !writer_waiting[lane];
  end

  // Pivot unit
  jd_pivot #(
    .LANE_COUNT (LANE_COUNT)
  ) u_pivot (
    .clk         (pivot_clk),
    .rst_n       (rst_n),
    .start       (pivot_start),
    .argument    (pivot_argument),
    .index       (pivot_target),
    .busy        (pivot_busy),
    .floor_clear (floor_clear),
    .floored     (pivot_floored),
    .read_index  (pivot_index),
    .read_value  (pivot_value)
  );

  // Response builder
  jd_response u_response (
    .clk                   (response_clk),
    .rst_n                 (rst_n),
    .scramble              (scramble),
    .code_mask             (code_mask),
    .noise                 (noise),
    .tap_write             (tap_write),
    .tap_index             (tap_index),
    .tap_value             (tap_value),
    .h12_bank              (h12_bank),
    .autocorrelation_write (autocorrelation_write),
    .autocorrelation_index (autocorrelation_index),
    .autocorrelation_value (autocorrelation_value),
    .correlation_start     (correlation_start),
    .correlation_busy      (correlation_busy),
    .chip_valid            (chip_valid),
    .chip_value            (chip_value),
    .chip_field            (chip_field),
    .chip_pair             (despread_pair),
    .chip_word             (chip_word),
    .despread_busy         (despread_busy),
    .write_ready           (response_write_ready),
    .write_valid           (response_write_valid),
    .write_solution        (response_write_solution),
    .write_address         (response_write_address),
    .write_data            (response_write_data)
  );

  // Register the solutions on their way to the slicer
  logic         slice_valid_q;
  logic [63:0]  slice_value_q;
  logic [8:0]   slice_word_q;

  always_ff @(posedge array_clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_valid_q <= 1'b0;
    end else begin
      slice_valid_q <= slice_valid & slicing;
    end
  end

  always_ff @(posedge array_clk) begin
    if (slice_valid) begin
      slice_value_q <= slice_value;
      slice_word_q <= slice_word;
    end
  end

  // Slicer and remodulator
  jd_slicer u_slicer (
    .clk             (slicer_clk),
    .rst_n           (rst_n),
    .modulation_mask (modulation_mask),
    .solution_valid  (slice_valid_q),
    .solution_value  (slice_value_q),
    .solution_word   (slice_word_q),
    .write_valid     (slicer_write_valid),
    .write_address   (slicer_write_address),
    .write_data      (slicer_write_data)
  );

  jd_remod u_remod (
    .clk             (slicer_clk),
    .scramble        (scramble),
    .code_mask       (code_mask),
    .modulation_mask (modulation_mask),
    .midamble_head   (midamble_head),
    .midamble_tail   (midamble_tail),
    .pilots_enable   (pilots_enable),
    .window_write    (window_write),
    .window_slot     (window_slot),
    .window_data     (pilots_read_data),
    .window_symbol   (window_symbol),
    .request         (remod_broadcast),
    .pilot_chip      (pilot_chip)
  );

  // Symbol output
  logic output_active;

  jd_output u_output (
    .clk          (output_clk),
    .rst_n        (rst_n),
    .start        (output_start),
    .base         (output_base),
    .first_index  (output_first_index),
    .symbol_count (output_symbol_count),
    .code_mask    (code_mask),
    .busy         (output_active),
    .read         (output_read),
    .read_grant   (output_read_grant),
    .read_address (output_read_address),
    .read_data    (mfsol_read_data),
    .sym_valid    (sym_valid),
    .sym_ready    (sym_ready),
    .sym_re       (sym_re),
    .sym_im       (sym_im),
    .sym_code     (sym_code),
    .sym_index    (sym_index)
  );

  assign output_busy = output_active;
  assign slot_done = processing_done;

  // Register every macro request after the arbitration, so the wrapper inputs start from flops.
  // The burst read request goes from these registers straight to the burst macro pins, since its
  // data takes a cycle more through the register after the bank select in the MAC array.
  logic         mfsol_enable_q;
  logic         mfsol_write_q;
  logic [8:0]   mfsol_address_q;
  logic [63:0]  mfsol_write_data_q;
  logic         factor_enable_q [2];
  logic         factor_write_q [2];
  logic [8:0]   factor_address_q [2];
  logic [31:0]  factor_write_data_q [2];
  logic         taps_enable_q;
  logic         taps_write_q;
  logic [7:0]   taps_address_q;
  logic [31:0]  taps_write_data_q;
  logic         pilots_enable_q;
  logic         pilots_write_q;
  logic [7:0]   pilots_address_q;
  logic [63:0]  pilots_write_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mfsol_enable_q <= 1'b0;
      factor_enable_q[0] <= 1'b0;
      factor_enable_q[1] <= 1'b0;
      taps_enable_q <= 1'b0;
      pilots_enable_q <= 1'b0;
      burst_read_enable <= 4'd0;
    end else begin
      mfsol_enable_q <= mfsol_enable;
      factor_enable_q[0] <= factor_enable[0];
      factor_enable_q[1] <= factor_enable[1];
      taps_enable_q <= taps_enable;
      pilots_enable_q <= pilots_port_enable;
      burst_read_enable <= burst_read_enable_next;
    end
  end

  always_ff @(posedge clk) begin
    mfsol_write_q <= mfsol_write;
    mfsol_address_q <= mfsol_address;
    mfsol_write_data_q <= mfsol_write_data;
    factor_write_q <= factor_write;
    factor_address_q <= factor_address;
    factor_write_data_q <= factor_write_data;
    taps_write_q <= taps_write;
    taps_address_q <= taps_address;
    taps_write_data_q <= taps_write_data;
    pilots_write_q <= pilots_write;
    pilots_address_q <= pilots_address;
    pilots_write_data_q <= pilots_write_data;
    burst_read_address <= burst_read_address_next;
  end

  // Core memories
  jd_sram_512x64 u_mfsol (
    .clk        (clk),
    .enable     (mfsol_enable_q),
    .write      (mfsol_write_q),
    .address    (mfsol_address_q),
    .write_data (mfsol_write_data_q),
    .read_data  (mfsol_read_data)
  );

  jd_sram_512x32 u_factor0 (
    .clk        (clk),
    .enable     (factor_enable_q[0]),
    .write      (factor_write_q[0]),
    .address    (factor_address_q[0]),
    .write_data (factor_write_data_q[0]),
    .read_data  (factor_read_data[0])
  );

  jd_sram_512x32 u_factor1 (
    .clk        (clk),
    .enable     (factor_enable_q[1]),
    .write      (factor_write_q[1]),
    .address    (factor_address_q[1]),
    .write_data (factor_write_data_q[1]),
    .read_data  (factor_read_data[1])
  );

  jd_sram_256x32 u_taps (
    .clk        (clk),
    .enable     (taps_enable_q),
    .write      (taps_write_q),
    .address    (taps_address_q),
    .write_data (taps_write_data_q),
    .read_data  (taps_read_data)
  );

  jd_sram_256x64 u_pilots (
    .clk        (clk),
    .enable     (pilots_enable_q),
    .write      (pilots_write_q),
    .address    (pilots_address_q),
    .write_data (pilots_write_data_q),
    .read_data  (pilots_read_data)
  );

endmodule
