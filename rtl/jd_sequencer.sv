// Pass sequencer

module jd_sequencer
  import jd_pkg::*;
  import jd_core_pkg::*;
#(
  parameter int LANE_COUNT = LANES
) (
  input  logic         clk,
  input  logic         rst_n,

  // slot
  input  logic         slot_start,
  input  logic [94:0]  slot_descriptor,
  input  logic [255:0] tap_set_re,
  input  logic [255:0] tap_set_im,
  output logic         taps_consumed,
  output logic         release_request,
  output logic         release_request_pair,
  output logic         processing_done,
  output logic [15:0]  code_mask,
  output logic [15:0]  modulation_mask,
  output logic [15:0]  scramble,
  output logic [15:0]  noise,
  output logic [14:0]  midamble_head,
  output logic [14:0]  midamble_tail,

  // MAC array
  output lane_op_t     issue_op [LANE_COUNT],
  output logic [LANE_COUNT-1:0] issue_valid,
  output broadcast_t   issue_broadcast,
  output logic         pair_mode,
  output logic [15:0]  constant,
  input  logic [LANE_COUNT-1:0] lane_idle,
  input  logic         pivot_busy,

  // response builder
  output logic         tap_write,
  output logic [3:0]   tap_index,
  output logic [31:0]  tap_value,
  output logic         correlation_start,
  input  logic         correlation_busy,
  output logic         despread_pair,
  input  logic         despread_busy,
  output logic         response_write_ready,

  // remodulator, slicer and pivot floor
  output logic         pilots_enable,
  output logic         slicing,
  output logic         window_write,
  output logic [2:0]   window_slot,
  output logic [4:0]   window_symbol,
  output logic         floor_clear,
  input  logic         floored,

  // output
  output logic         output_start,
  output logic [8:0]   output_base,
  output logic [5:0]   output_first_index,
  output logic [2:0]   output_symbol_count,
  input  logic         output_busy,
  input  logic         output_read,
  input  logic [8:0]   output_read_address,
  output logic         output_read_grant,

  // result writers
  input  logic         writer_valid,
  input  logic [3:0]   writer_target,
  input  logic         writer_solution_pending,
  input  logic [1:0]   writer_select,
  input  logic [8:0]   writer_address,
  input  logic [63:0]  writer_data,
  output logic         writer_solution_blocked,
  input  logic         response_write_valid,
  input  logic         response_write_solution,
  input  logic [8:0]   response_write_address,
  input  logic [63:0]  response_write_data,
  input  logic         slicer_write_valid,
  input  logic [8:0]   slicer_write_address,
  input  logic [63:0]  slicer_write_data,

  // macro ports
  output logic [3:0]   burst_read_enable,
  output logic [8:0]   burst_read_address,
  output logic         mfsol_enable,
  output logic         mfsol_write,
  output logic [8:0]   mfsol_address,
  output logic [63:0]  mfsol_write_data,
  input  logic [63:0]  mfsol_read_data,
  output logic         factor_enable [2],
  output logic         factor_write [2],
  output logic [8:0]   factor_address [2],
  output logic [31:0]  factor_write_data [2],
  input  logic [31:0]  factor0_read_data,
  input  logic [31:0]  factor1_read_data,
  output logic         taps_enable,
  output logic         taps_write,
  output logic [7:0]   taps_address,
  output logic [31:0]  taps_write_data,
  input  logic [31:0]  taps_read_data,
  output logic         pilots_enable_port,
  output logic         pilots_write,
  output logic [7:0]   pilots_address,
  output logic [63:0]  pilots_write_data,

  // unit clock enables
  output logic         response_active,
  output logic         pivot_active,
  output logic         pilot_active
);

  localparam int STAGE_LANES = LANE_COUNT - 1;

  typedef enum logic [4:0] {
    IDLE,
    LOAD_TAPS,
    AUTOCORRELATION,
    CORRELATION,
    FIRST_FACTOR,
    ITERATION,
    COPY,
    FILTER,
    SUBSTITUTION,
    SEGMENT_WINDOW,
    SEGMENT_LEAST_SQUARES,
    SEGMENT_LEAST_SQUARES_FACTOR,
    SEGMENT_LEAST_SQUARES_SOLVE,
    SEGMENT_TAPS,
    SEGMENT_HANDOFF,
    FINAL_WAIT,
    RELEASE,
    FINISH,
    LAST_COPY
  } step_t;

  typedef enum logic [1:0] {
    B_IDLE,
    B_SUBSTITUTION,
    B_OUTPUT
  } solve_state_t;

  step_t        step;
  logic         step_start;
  logic [8:0]   counter;
  logic [2:0]   iteration;
  logic         bank_pair;
  logic         kept_macro;
  logic         second_pass;

  // The kept pass-1 row lands in factor macro 1 after an odd number of steps
  assign kept_macro = P1_STEPS[0];

  // Slot descriptor
  always_ff @(posedge clk) begin
    if (slot_start) begin
      {bank_pair, midamble_tail, midamble_head, noise, scramble, modulation_mask, code_mask} <= slot_descriptor;
    end
  end

  // Pass 2 segments: field 1 segments 0 to 3, then field 2
  function automatic logic [4:0] segment_first(input logic [2:0] index);
    case (index[1:0])
      2'd0: return 5'd0;
      2'd1: return 5'd6;
      2'd2: return 5'd11;
      default: return 5'd16;
    endcase
  endfunction

  function automatic logic [4:0] segment_symbols(input logic [2:0] index);
    return (index[1:0] == 2'd1 || index[1:0] == 2'd2) ? 5'd5 : 5'd6;
  endfunction

  // Stage A builds segment a while stage B solves and sends segment b
  logic [2:0]   segment;
  logic         segment_field;
  logic [4:0]   segment_start;
  logic [4:0]   segment_length;
  logic         segment_macro;
  logic [8:0]   segment_buffer;
  solve_state_t solve_state;
  logic         solve_start;
  logic [2:0]   solve_segment;
  logic         solve_macro;
  logic [4:0]   solve_length;
  logic [8:0]   solve_buffer;

  assign segment_field = segment[2];
  assign segment_macro = segment[0];
  assign segment_start = segment_first(segment);
  assign segment_length = segment_symbols(segment);
  assign segment_buffer = {segment[0], 8'd0};
  assign solve_macro = solve_segment[0];
  assign solve_length = segment_symbols(solve_segment);
  assign solve_buffer = {solve_segment[0], 8'd0};

  // Loading of the least-squares diagonal: max(1, rnd(NOISE 2^S_LN, S_LD))
  logic [31:0]  loading_wide;
  logic [15:0]  loading;

  always_comb begin
    loading_wide = ((32'(noise) << S_LN) + (32'd1 << (S_LD - 1))) >> S_LD;
    if (loading_wide == 32'd0) begin
      loading = 16'd1;
    end else if (loading_wide > 32'd32767) begin
      loading = 16'd32767;
    end else begin
      loading = 16'(loading_wide);
    end
  end

  assign constant = loading;

  // Idle lanes of each stage; pass 1 runs one job at a time on every lane
  logic         idle_a;
  logic         idle_b;

  assign idle_a = second_pass ? ((&lane_idle[LANE_COUNT-1:1]) && !pivot_busy) : ((&lane_idle) && !pivot_busy);
  assign idle_b = second_pass ? lane_idle[0] : ((&lane_idle) && !pivot_busy);

  // Stall of stage A
  logic         stall_a;

  // Count the columns of D, which the response builder writes column by column ahead of B
  // Column c of the lower triangle takes 8 - c / 2 words.
  logic         d_write;
  logic [4:0]   d_columns;
  logic [3:0]   column_words;
  logic         d_complete;
  logic         correlation_idle;

  assign d_write = response_write_valid && !response_write_solution && (response_write_address < 9'd128) && !d_complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_columns <= 5'd0;
      column_words <= 4'd8;
    end else if (correlation_start) begin
      d_columns <= 5'd0;
      column_words <= 4'd8;
    end else if (d_write) begin
      column_words <= column_words - 4'd1;
      if (column_words == 4'd1) begin
        d_columns <= d_columns + 5'd1;
        column_words <= 4'd8 - 4'((d_columns + 5'd1) >> 1);
      end
    end
  end

  assign d_complete = (d_columns == 5'd16);
  assign correlation_idle = !correlation_busy && !response_write_valid;

  // Factor step settings of each step
  logic         last_duplicate;
  logic         factor_first_block;
  logic         factor_source_macro;
  logic         factor_source_first;
  logic         factor_target_macro;
  logic         factor_target_first;
  logic         factor_duplicate;
  logic         factor_gram_layout;
  logic         factor_step;
  logic         first_factor;
  logic         first_launch;
  logic         first_launched;
  logic         factor_start;

  always_comb begin
    factor_first_block = 1'b0;
    factor_source_macro = 1'b0;
    factor_source_first = 1'b0;
    factor_target_macro = 1'b0;
    factor_target_first = 1'b0;
    factor_duplicate = 1'b0;
    factor_gram_layout = 1'b0;
    if (first_factor) begin
      factor_first_block = 1'b1;
      factor_target_first = 1'b1;
      factor_duplicate = !second_pass || last_duplicate;
      factor_target_macro = second_pass & segment_macro;
    end
    case (step)
      ITERATION: begin
        if (second_pass) begin
          factor_source_first = 1'b1;
          factor_source_macro = segment_macro;
          factor_target_macro = segment_macro;
          factor_duplicate = last_duplicate;
        end else begin
          factor_source_first = (iteration == 3'd1);
          factor_source_macro = ~iteration[0] & (iteration != 3'd1);
          factor_target_macro = iteration[0];
        end
      end
      SEGMENT_LEAST_SQUARES_FACTOR: begin
        factor_first_block = 1'b1;
        factor_target_first = 1'b1;
        factor_target_macro = segment_macro;
        factor_gram_layout = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // The first factor reads only D, so it starts inside the correlation step once the
  // response builder has written the first column of D, and takes each column as it is written
  assign first_factor = (step == FIRST_FACTOR) || (step == CORRELATION && (first_launch || first_launched));
  assign factor_step = first_factor || (step == ITERATION) || (step == SEGMENT_LEAST_SQUARES_FACTOR);
  assign first_launch = (step == CORRELATION) && !step_start && !first_launched && (d_columns != 5'd0) && !writer_valid;
  assign factor_start = (step_start && factor_step && !(step == FIRST_FACTOR && first_launched)) || first_launch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_launched <= 1'b0;
    end else if (first_launch) begin
      first_launched <= 1'b1;
    end else if (step_start && step != FIRST_FACTOR) begin
      first_launched <= 1'b0;
    end
  end

  // Copy the last segment's factor beside its matched filter when stage B is idle by then
  logic         last_copy_early;

  assign last_copy_early = step_start && step == FILTER && second_pass && segment == 3'd7 && !last_duplicate
                           && solve_state == B_IDLE;

  // When stage B is already idle as the last segment's factor starts, write it into both macros
  // The flag is also set when the factor is copied beside the last matched filter, after
  // the factor step, since both leave the last factor in both macros.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_duplicate <= 1'b0;
    end else if (step == IDLE) begin
      last_duplicate <= 1'b0;
    end else if ((factor_start && first_factor && second_pass && segment == 3'd7 && solve_state == B_IDLE)
                 || last_copy_early) begin
      last_duplicate <= 1'b1;
    end
  end

  // Stage A jobs on lanes 1 and up
  logic         factor_done;
  lane_op_t     factor_op [STAGE_LANES];
  logic [STAGE_LANES-1:0] factor_valid;
  broadcast_t   factor_broadcast;
  logic         factor_read [2];
  logic [8:0]   factor_read_address;
  logic         factor_pilots_read;
  logic [8:0]   factor_pilots_address;

  jd_job_factor #(
    .LANE_COUNT (STAGE_LANES)
  ) u_factor (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (factor_start),
    .first_block    (factor_first_block),
    .source_macro   (factor_source_macro),
    .source_first   (factor_source_first),
    .target_macro   (factor_target_macro),
    .target_first   (factor_target_first),
    .duplicate      (factor_duplicate),
    .gram_layout    (factor_gram_layout),
    .ready_columns  ((first_factor && step == CORRELATION) ? d_columns : 5'd16),
    .done           (factor_done),
    .stall          (stall_a),
    .pipeline_idle  (idle_a),
    .op             (factor_op),
    .op_valid       (factor_valid),
    .broadcast      (factor_broadcast),
    .factor_read    (factor_read),
    .factor_address (factor_read_address),
    .pilots_read    (factor_pilots_read),
    .pilots_address (factor_pilots_address)
  );

  // Check that the response builder writes D in address order, and that the
  // first factor reads no word of D before it is written
  logic [8:0]   d_next_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_next_word <= 9'd48;
    end else if (correlation_start) begin
      d_next_word <= 9'd48;
    end else if (response_write_valid && !response_write_solution && response_write_address < 9'd128) begin
      d_next_word <= response_write_address + 9'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !(response_write_valid && !response_write_solution && response_write_address < 9'd128
      && response_write_address != d_next_word));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(first_factor && correlation_busy && factor_pilots_read && factor_pilots_address >= d_next_word));

  logic         filter_done;
  lane_op_t     filter_op [STAGE_LANES];
  logic [STAGE_LANES-1:0] filter_valid;
  broadcast_t   filter_broadcast;
  logic [3:0]   filter_burst_read;
  logic [8:0]   filter_burst_address;
  logic         filter_taps_read;
  logic [7:0]   filter_taps_address;

  jd_job_matched_filter #(
    .LANE_COUNT (STAGE_LANES)
  ) u_filter (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (step_start & (step == FILTER)),
    .pair           (!second_pass),
    .field          (segment_field),
    .bank_pair      (bank_pair),
    .first_symbol   (second_pass ? segment_start : 5'd0),
    .symbol_count   (second_pass ? segment_length : 5'd22),
    .base           (second_pass ? segment_buffer : 9'd0),
    .despread_busy  (despread_busy),
    .writer_empty   (idle_a),
    .done           (filter_done),
    .stall          (stall_a),
    .pipeline_idle  (idle_a),
    .op             (filter_op),
    .op_valid       (filter_valid),
    .broadcast      (filter_broadcast),
    .burst_read     (filter_burst_read),
    .burst_address  (filter_burst_address),
    .taps_read      (filter_taps_read),
    .taps_address   (filter_taps_address)
  );

  logic         autocorrelation_done;
  lane_op_t     autocorrelation_op [STAGE_LANES];
  logic [STAGE_LANES-1:0] autocorrelation_valid;
  broadcast_t   autocorrelation_broadcast;

  jd_job_autocorrelation #(
    .LANE_COUNT (STAGE_LANES)
  ) u_autocorrelation (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (step_start & (step == AUTOCORRELATION)),
    .done          (autocorrelation_done),
    .pipeline_idle (idle_a),
    .op            (autocorrelation_op),
    .op_valid      (autocorrelation_valid),
    .broadcast     (autocorrelation_broadcast)
  );

  logic         least_squares_done;
  lane_op_t     least_squares_op [STAGE_LANES];
  logic [STAGE_LANES-1:0] least_squares_valid;
  broadcast_t   least_squares_broadcast;
  logic [3:0]   least_squares_burst_read;
  logic [8:0]   least_squares_burst_address;
  logic         least_squares_taps_read;
  logic [7:0]   least_squares_taps_address;

  jd_job_least_squares #(
    .LANE_COUNT (STAGE_LANES)
  ) u_least_squares (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (step_start & (step == SEGMENT_LEAST_SQUARES)),
    .field         (segment_field),
    .bank_pair     (bank_pair),
    .first_symbol  (segment_start),
    .symbol_count  (segment_length),
    .writer_empty  (idle_a),
    .done          (least_squares_done),
    .stall         (stall_a),
    .pipeline_idle (idle_a),
    .op            (least_squares_op),
    .op_valid      (least_squares_valid),
    .broadcast     (least_squares_broadcast),
    .burst_read    (least_squares_burst_read),
    .burst_address (least_squares_burst_address),
    .taps_read     (least_squares_taps_read),
    .taps_address  (least_squares_taps_address)
  );

  // Tap change of the least-squares system on lane 1
  logic         solve_ls_done;
  logic         solve_ls_backward;
  lane_op_t     solve_ls_op [LANE_COUNT];
  logic [LANE_COUNT-1:0] solve_ls_valid;
  broadcast_t   solve_ls_broadcast;
  logic         solve_ls_factor_read [2];
  logic [8:0]   solve_ls_factor_address [2];
  logic         solve_ls_mfsol_read;
  logic [8:0]   solve_ls_mfsol_address;

  jd_job_substitution #(
    .LANE_COUNT (LANE_COUNT)
  ) u_least_squares_solve (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (step_start & (step == SEGMENT_LEAST_SQUARES_SOLVE) & !floored),
    .pair           (1'b0),
    .macro          (segment_macro),
    .first_macro    (segment_macro),
    .blocks         (5'd1),
    .base           (9'd496),
    .done           (solve_ls_done),
    .backward       (solve_ls_backward),
    .stall          (stall_a),
    .pipeline_idle  (idle_a),
    .op             (solve_ls_op),
    .op_valid       (solve_ls_valid),
    .broadcast      (solve_ls_broadcast),
    .factor_read    (solve_ls_factor_read),
    .factor_address (solve_ls_factor_address),
    .mfsol_read     (solve_ls_mfsol_read),
    .mfsol_address  (solve_ls_mfsol_address)
  );

  // Stage B: substitution on lane 0, or on lanes 0 to 3 with both buses in pass 1
  logic         substitution_done;
  logic         substitution_job_backward;
  logic         substitution_backward;
  lane_op_t     substitution_job_op [LANE_COUNT];
  logic [LANE_COUNT-1:0] substitution_job_valid;
  broadcast_t   substitution_broadcast;
  logic         substitution_job_factor_read [2];
  logic [8:0]   substitution_job_factor_address [2];
  logic         substitution_job_mfsol_read;
  logic [8:0]   substitution_job_mfsol_address;
  lane_op_t     substitution_op [LANE_COUNT];
  logic [LANE_COUNT-1:0] substitution_valid;
  logic         substitution_factor_read [2];
  logic [8:0]   substitution_factor_address [2];
  logic         substitution_mfsol_read;
  logic [8:0]   substitution_mfsol_address;

  jd_job_substitution #(
    .LANE_COUNT (LANE_COUNT)
  ) u_substitution (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          ((step_start & (step == SUBSTITUTION)) | solve_start),
    .pair           (!second_pass || segment == 3'd7),
    .macro          (second_pass ? segment_macro : kept_macro),
    .first_macro    (second_pass ? segment_macro : 1'b0),
    .blocks         (second_pass ? segment_length : 5'd22),
    .base           (second_pass ? segment_buffer : 9'd0),
    .done           (substitution_done),
    .backward       (substitution_job_backward),
    .stall          (1'b0),
    .pipeline_idle  (idle_b && (substitution_valid == '0)),
    .op             (substitution_job_op),
    .op_valid       (substitution_job_valid),
    .broadcast      (substitution_broadcast),
    .factor_read    (substitution_job_factor_read),
    .factor_address (substitution_job_factor_address),
    .mfsol_read     (substitution_job_mfsol_read),
    .mfsol_address  (substitution_job_mfsol_address)
  );

  // Register stage B's reads and operations
  // Stage B never stalls, so its reads and operations can leave a cycle after the job forms them. The
  // stage-A stall, the port selects and the result writer then see stage B only through flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      substitution_valid <= '0;
      substitution_backward <= 1'b0;
      substitution_factor_read[0] <= 1'b0;
      substitution_factor_read[1] <= 1'b0;
      substitution_mfsol_read <= 1'b0;
    end else begin
      substitution_valid <= substitution_job_valid;
      substitution_backward <= substitution_job_backward;
      substitution_factor_read[0] <= substitution_job_factor_read[0];
      substitution_factor_read[1] <= substitution_job_factor_read[1];
      substitution_mfsol_read <= substitution_job_mfsol_read;
    end
  end

  always_ff @(posedge clk) begin
    substitution_op <= substitution_job_op;
    substitution_factor_address[0] <= substitution_job_factor_address[0];
    substitution_factor_address[1] <= substitution_job_factor_address[1];
    substitution_mfsol_address <= substitution_job_mfsol_address;
  end

  // The last segment has no stage A beside it, so it is solved on both buses from a copy of its factor
  logic         last_pair;

  assign last_pair = second_pass && (solve_segment == 3'd7) && (solve_state == B_SUBSTITUTION);
  assign pair_mode = ((step == SUBSTITUTION) && !second_pass) || last_pair;
  assign despread_pair = !second_pass;
  assign pilots_enable = second_pass;
  assign slicing = (step == SUBSTITUTION) && !second_pass && substitution_backward;
  assign floor_clear = step_start && (step == SEGMENT_LEAST_SQUARES_FACTOR);
  assign window_symbol = segment_start;

  // Issue: stage B on lane 0, stage A on the other lanes
  lane_op_t     stage_op [STAGE_LANES];
  logic [STAGE_LANES-1:0] stage_valid;
  broadcast_t   stage_broadcast;

  always_comb begin
    stage_op = autocorrelation_op;
    stage_valid = autocorrelation_valid;
    stage_broadcast = autocorrelation_broadcast;
    if (factor_step) begin
      stage_op = factor_op;
      stage_valid = factor_valid;
      stage_broadcast = factor_broadcast;
    end else if (step == FILTER) begin
      stage_op = filter_op;
      stage_valid = filter_valid;
      stage_broadcast = filter_broadcast;
    end else if (step == SEGMENT_LEAST_SQUARES) begin
      stage_op = least_squares_op;
      stage_valid = least_squares_valid;
      stage_broadcast = least_squares_broadcast;
    end else if (step == SEGMENT_LEAST_SQUARES_SOLVE) begin
      stage_op[0] = solve_ls_op[0];
      stage_valid = '0;
      stage_valid[0] = solve_ls_valid[0];
      stage_broadcast = '0;
    end else if (step != AUTOCORRELATION) begin
      stage_valid = '0;
    end
  end

  always_comb begin
    if ((step == SUBSTITUTION && !second_pass) || last_pair) begin
      issue_op = substitution_op;
      issue_valid = substitution_valid;
    end else begin
      issue_op[0] = substitution_op[0];
      issue_valid[0] = substitution_valid[0];
      for (int l = 1; l < LANE_COUNT; l++) begin
        issue_op[l] = stage_op[l - 1];
        issue_valid[l] = stage_valid[l - 1] & ~stall_a;
      end
    end
    issue_broadcast = stage_broadcast;
  end

  // Lanes 1 and up share one pivot read port, so check that every operation of theirs that scales by
  // a pivot in one cycle names the same pivot
  logic [LANE_COUNT-1:0] scaling;

  always_comb begin
    for (int l = 0; l < LANE_COUNT; l++) begin
      scaling[l] = issue_valid[l] && issue_op[l].last && (issue_op[l].tag.destination != DEST_PIVOT)
                   && (issue_op[l].mode == MODE_FACTOR || issue_op[l].mode == MODE_FORWARD || issue_op[l].mode == MODE_BACK);
    end
  end

  for (genvar lane = 2; lane < LANE_COUNT; lane++) begin : g_pivot_port
    for (genvar other = 1; other < lane; other++) begin : g_other
      assert property (@(posedge clk) disable iff (!rst_n)
        !(scaling[lane] && scaling[other] && issue_op[lane].pivot_index != issue_op[other].pivot_index));
    end
  end

  // Solution memory: stage B reads, then results, then despread words, then the output, then stage A
  logic         b_mfsol;
  logic         writer_mfsol;
  logic         response_mfsol;
  logic         a_mfsol;

  assign b_mfsol = substitution_mfsol_read;
  assign writer_solution_blocked = b_mfsol;
  assign writer_mfsol = writer_target[0];
  assign response_mfsol = response_write_valid && response_write_solution && response_write_ready;

  // Take the users above stage A from their requests, which do not wait for stage B, so
  // that the stage-B read reaches the stall and the grants only once
  logic         mfsol_taken;

  assign response_write_ready = !(b_mfsol || writer_solution_pending);
  assign mfsol_taken = b_mfsol || writer_solution_pending || (response_write_valid && response_write_solution);
  // Tap update: reads of tap l in even cycles, writes of tap l five cycles later in odd cycles
  logic         update_read;
  logic         update_write;
  logic [3:0]   update_read_tap;
  logic [3:0]   update_write_tap;

  assign update_read = (step == SEGMENT_TAPS) && !counter[0] && (counter < 9'd32);
  assign update_write = (step == SEGMENT_TAPS) && counter[0] && (counter >= 9'd5) && (counter <= 9'd35);
  assign update_read_tap = counter[4:1];
  assign update_write_tap = 4'((counter - 9'd5) >> 1);

  assign a_mfsol = solve_ls_mfsol_read || update_read;
  assign output_read_grant = !(mfsol_taken || a_mfsol);

  // Other memories taken by writes this cycle
  logic         writer_factor [2];
  logic         writer_taps;
  logic         writer_pilots;
  logic         copy_write;
  logic [8:0]   copy_address;
  logic         copying;
  logic [8:0]   copy_counter;
  logic [8:0]   copy_end;
  logic         copy_source;
  logic         tap_update_write;

  assign tap_update_write = update_write;

  always_comb begin
    writer_factor[0] = writer_target[1] && writer_select[0];
    writer_factor[1] = writer_target[1] && writer_select[1];
    writer_taps = writer_target[2] || (step == LOAD_TAPS) || tap_update_write;
    writer_pilots = writer_target[3] || (response_write_valid && !response_write_solution) || slicer_write_valid;
  end

  // Stall stage A when a read of it meets a higher user
  logic         want_factor [2];
  logic         want_taps;
  logic         want_pilots;

  always_comb begin
    want_factor[0] = factor_read[0] | solve_ls_factor_read[0];
    want_factor[1] = factor_read[1] | solve_ls_factor_read[1];
    want_taps = filter_taps_read | least_squares_taps_read | update_read | (step == SEGMENT_WINDOW && counter < 9'd16);
    want_pilots = factor_pilots_read | (step == SEGMENT_WINDOW && counter < 9'd8);
    stall_a = (want_factor[0] & (writer_factor[0] | substitution_factor_read[0] | copy_write))
            | (want_factor[1] & (writer_factor[1] | substitution_factor_read[1] | copy_write))
            | (a_mfsol & mfsol_taken)
            | (want_taps & writer_taps)
            | (want_pilots & writer_pilots);
  end

  // Macro ports
  // A stalled stage-A read keeps its address and drops only its enable, so that the
  // stall reaches no address select.
  always_comb begin
    burst_read_enable = stall_a ? 4'd0 : (filter_burst_read | least_squares_burst_read);
    burst_read_address = (step == SEGMENT_LEAST_SQUARES) ? least_squares_burst_address : filter_burst_address;

    mfsol_enable = 1'b0;
    mfsol_write = 1'b0;
    mfsol_address = 9'd0;
    mfsol_write_data = writer_data;
    if (b_mfsol) begin
      mfsol_enable = 1'b1;
      mfsol_address = substitution_mfsol_address;
    end else if (writer_mfsol) begin
      mfsol_enable = 1'b1;
      mfsol_write = 1'b1;
      mfsol_address = writer_address;
      mfsol_write_data = writer_select[1] ? writer_data : {writer_data[31:0], writer_data[31:0]};
    end else if (response_mfsol) begin
      mfsol_enable = 1'b1;
      mfsol_write = 1'b1;
      mfsol_address = response_write_address;
      mfsol_write_data = response_write_data;
    end else if (a_mfsol) begin
      mfsol_enable = !stall_a;
      mfsol_address = (step == SEGMENT_TAPS) ? (9'd496 + 9'(update_read_tap)) : solve_ls_mfsol_address;
    end else if (output_read && output_read_grant) begin
      mfsol_enable = 1'b1;
      mfsol_address = output_read_address;
    end

    for (int m = 0; m < 2; m++) begin
      factor_enable[m] = 1'b0;
      factor_write[m] = 1'b0;
      factor_address[m] = 9'd0;
      factor_write_data[m] = writer_data[31:0];
      if (writer_factor[m]) begin
        factor_enable[m] = 1'b1;
        factor_write[m] = 1'b1;
        factor_address[m] = writer_address;
      end else if (copy_write && m != int'(copy_source)) begin
        factor_enable[m] = 1'b1;
        factor_write[m] = 1'b1;
        factor_address[m] = copy_address;
        factor_write_data[m] = copy_source ? factor1_read_data : factor0_read_data;
      end else if (substitution_factor_read[m]) begin
        factor_enable[m] = 1'b1;
        factor_address[m] = substitution_factor_address[m];
      end else if (want_factor[m]) begin
        factor_enable[m] = !stall_a;
        factor_address[m] = factor_read[m] ? factor_read_address : solve_ls_factor_address[m];
      end
    end
    if (copying) begin
      factor_enable[copy_source] = 1'b1;
      factor_address[copy_source] = copy_counter;
    end

    taps_enable = 1'b0;
    taps_write = 1'b0;
    taps_address = 8'd0;
    taps_write_data = writer_data[31:0];
    if (writer_target[2]) begin
      taps_enable = 1'b1;
      taps_write = 1'b1;
      taps_address = writer_address[7:0];
    end else if (step == LOAD_TAPS) begin
      taps_enable = 1'b1;
      taps_write = 1'b1;
      taps_address = 8'(counter[3:0]);
      taps_write_data = tap_value;
    end else if (tap_update_write) begin
      taps_enable = 1'b1;
      taps_write = 1'b1;
      taps_address = 8'd16 + {1'b0, segment, 4'd0} + 8'(update_write_tap);
      taps_write_data = tap_value;
    end else if (want_taps) begin
      taps_enable = !stall_a;
      if (step == SEGMENT_TAPS) begin
        taps_address = 8'(update_read_tap);
      end else if (step == SEGMENT_WINDOW) begin
        taps_address = 8'(counter[3:0]);
      end else if (step == SEGMENT_LEAST_SQUARES) begin
        taps_address = least_squares_taps_address;
      end else begin
        taps_address = filter_taps_address;
      end
    end

    pilots_enable_port = 1'b0;
    pilots_write = 1'b0;
    pilots_address = 8'd0;
    pilots_write_data = writer_data;
    if (writer_target[3]) begin
      pilots_enable_port = 1'b1;
      pilots_write = 1'b1;
      pilots_address = writer_address[7:0];
    end else if (response_write_valid && !response_write_solution) begin
      pilots_enable_port = 1'b1;
      pilots_write = 1'b1;
      pilots_address = response_write_address[7:0];
      pilots_write_data = response_write_data;
    end else if (slicer_write_valid) begin
      pilots_enable_port = 1'b1;
      pilots_write = 1'b1;
      pilots_address = slicer_write_address[7:0];
      pilots_write_data = slicer_write_data;
    end else if (want_pilots) begin
      pilots_enable_port = !stall_a;
      if (step == SEGMENT_WINDOW) begin
        pilots_address = 8'(22 * 32'(segment_field)) + 8'(segment_start) + 8'(counter[2:0]) - 8'd1;
      end else begin
        pilots_address = factor_pilots_address[7:0];
      end
    end
  end

  // Segment taps: h_s = sat16(h + rnd(delta, S_DT)), or h when the floor was hit
  localparam logic signed [17:0] DELTA_ROUND = 18'sd1 <<< (S_DT - 1);

  logic [31:0]  segment_tap;
  logic signed [17:0] sum_re;
  logic signed [17:0] sum_im;

  // Capture each segment tap when its tap and change return, since stage B reads the same memory; two
  // slots by tap parity, so that a held read of the next tap never overwrites one still to be written
  logic [3:0]   update_pipe;
  logic [3:0]   update_parity;
  logic [31:0]  update_tap [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_pipe <= 4'd0;
    end else begin
      update_pipe <= {update_pipe[2:0], update_read && !stall_a};
    end
  end

  // Form the segment tap from the returning tap and change
  logic [31:0]  returned_tap;
  logic [31:0]  returned_delta;

  assign returned_tap = taps_read_data;
  assign returned_delta = mfsol_read_data[31:0];

  always_comb begin
    sum_re = 18'($signed(returned_tap[15:0])) + ((18'($signed(returned_delta[15:0])) + DELTA_ROUND) >>> S_DT);
    sum_im = 18'($signed(returned_tap[31:16])) + ((18'($signed(returned_delta[31:16])) + DELTA_ROUND) >>> S_DT);
    segment_tap[15:0] = (sum_re > 18'sd32767) ? 16'h7fff : (sum_re < -18'sd32768) ? 16'h8000 : sum_re[15:0];
    segment_tap[31:16] = (sum_im > 18'sd32767) ? 16'h7fff : (sum_im < -18'sd32768) ? 16'h8000 : sum_im[15:0];
    if (floored) begin
      segment_tap = returned_tap;
    end
  end

  always_ff @(posedge clk) begin
    update_parity <= {update_parity[2:0], update_read_tap[0]};
    if (update_pipe[3]) begin
      update_tap[update_parity[3]] <= segment_tap;
    end
  end

  // Carry the tap index beside each read, so that every write can be checked against the tap it
  // captured
  logic [3:0]   update_index [4];
  logic [3:0]   captured_index [2];
  logic [1:0]   captured_fresh;

  always_ff @(posedge clk) begin
    update_index[0] <= update_read_tap;
    update_index[1] <= update_index[0];
    update_index[2] <= update_index[1];
    update_index[3] <= update_index[2];
    if (update_pipe[3]) begin
      captured_index[update_parity[3]] <= update_index[3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_fresh <= 2'b00;
    end else begin
      if (update_write) begin
        captured_fresh[update_write_tap[0]] <= 1'b0;
      end
      if (update_pipe[3]) begin
        captured_fresh[update_parity[3]] <= 1'b1;
      end
    end
  end

  // Check that each segment tap is written from the capture of its own tap and change, also when a
  // solution-memory stall holds a read
  assert property (@(posedge clk) disable iff (!rst_n)
    !(update_write && !(captured_fresh[update_write_tap[0]] && captured_index[update_write_tap[0]] == update_write_tap)));

  // Use the captured copy, since stage B reads the solution memory in between
  logic [31:0]  tap_now;

  assign tap_now = update_tap[update_write_tap[0]];

  // Tap operands of the response builder: the tap set, the midamble taps again, or the segment taps
  always_comb begin
    tap_write = 1'b0;
    tap_index = counter[3:0];
    tap_value = {tap_set_im[16 * counter[3:0] +: 16], tap_set_re[16 * counter[3:0] +: 16]};
    if (step == LOAD_TAPS) begin
      tap_write = 1'b1;
    end else if (step == SEGMENT_WINDOW) begin
      tap_write = (counter >= 9'd4) && (counter < 9'd20);
      tap_index = 4'(counter - 9'd4);
      tap_value = taps_read_data;
    end else if (step == SEGMENT_TAPS) begin
      tap_write = tap_update_write;
      tap_index = update_write_tap;
      tap_value = tap_now;
    end
  end

  assign taps_consumed = (step == LOAD_TAPS) && (counter == 9'd15);
  assign correlation_start = step_start & (step == CORRELATION);

  // Pilot words of the symbols around the segment into the remodulator
  assign window_write = (step == SEGMENT_WINDOW) && (counter >= 9'd4) && (counter < 9'd12);
  assign window_slot = 3'(counter - 9'd4);

  // Copy the kept pass-1 row into the other factor macro for the two-bus substitution
  logic [3:0]   copy_valid;
  logic [8:0]   copy_pipe [4];

  // Copy beside the pass-1 matched filter, which uses neither factor macro, or before the last segment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copying <= 1'b0;
      copy_counter <= 9'd0;
      copy_end <= 9'd0;
      copy_source <= 1'b0;
    end else if ((step_start && ((step == FILTER && !second_pass) || step == LAST_COPY)) || last_copy_early) begin
      copying <= 1'b1;
      copy_counter <= 9'd0;
      copy_end <= second_pass ? 9'd503 : 9'd375;
      copy_source <= second_pass ? 1'b1 : kept_macro;
    end else if (copying) begin
      copy_counter <= copy_counter + 9'd1;
      if (copy_counter == copy_end) begin
        copying <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_valid <= 4'd0;
    end else begin
      copy_valid <= {copy_valid[2:0], copying};
    end
  end

  always_ff @(posedge clk) begin
    copy_pipe[0] <= copy_counter;
    copy_pipe[1] <= copy_pipe[0];
    copy_pipe[2] <= copy_pipe[1];
    copy_pipe[3] <= copy_pipe[2];
  end

  assign copy_write = copy_valid[3];
  assign copy_address = copy_pipe[3];

  // Step completion
  logic         step_done;
  logic         filter_done_seen;
  logic         factor_done_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_done_seen <= 1'b0;
    end else if (factor_start) begin
      factor_done_seen <= 1'b0;
    end else if (factor_done) begin
      factor_done_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_done_seen <= 1'b0;
    end else if (step_start) begin
      filter_done_seen <= 1'b0;
    end else if (filter_done) begin
      filter_done_seen <= 1'b1;
    end
  end
  logic         counter_hold;

  assign counter_hold = update_read && stall_a;

  always_comb begin
    case (step)
      LOAD_TAPS: step_done = (counter == 9'd15);
      AUTOCORRELATION: step_done = autocorrelation_done;
      CORRELATION: step_done = !step_start && correlation_idle && (first_launched || !writer_valid);
      FIRST_FACTOR, ITERATION, SEGMENT_LEAST_SQUARES_FACTOR: step_done = factor_done;
      FILTER: step_done = filter_done_seen && !copying && (copy_valid == 4'd0);
      SUBSTITUTION: step_done = substitution_done;
      SEGMENT_WINDOW: step_done = (counter == 9'd21);
      SEGMENT_LEAST_SQUARES: step_done = least_squares_done;
      SEGMENT_LEAST_SQUARES_SOLVE: step_done = floored ? !step_start : solve_ls_done;
      SEGMENT_TAPS: step_done = (counter == 9'd36);
      SEGMENT_HANDOFF: step_done = (solve_state == B_IDLE);
      FINAL_WAIT: step_done = (solve_state == B_IDLE);
      LAST_COPY: step_done = !step_start && !copying && (copy_valid == 4'd0);
      RELEASE: step_done = 1'b1;
      FINISH: step_done = !output_busy;
      default: step_done = 1'b0;
    endcase

    // The first factor may have finished inside the correlation step
    if (step == FIRST_FACTOR) begin
      step_done = factor_done || factor_done_seen;
    end
  end

  // Next step of the slot program
  step_t        next_step;

  always_comb begin
    next_step = step_t'(step + 5'd1);
    case (step)
      ITERATION: begin
        if (second_pass) begin
          next_step = FILTER;
        end else if (iteration != 3'(P1_STEPS)) begin
          next_step = ITERATION;
        end else begin
          next_step = FILTER;
        end
      end
      FILTER: next_step = second_pass ? SEGMENT_HANDOFF : SUBSTITUTION;
      SEGMENT_TAPS: next_step = AUTOCORRELATION;
      SEGMENT_HANDOFF: next_step = (segment != 3'd7) ? SEGMENT_WINDOW : (last_duplicate ? FINAL_WAIT : LAST_COPY);
      LAST_COPY: next_step = FINAL_WAIT;
      FINISH: next_step = IDLE;
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= IDLE;
      step_start <= 1'b0;
      counter <= 9'd0;
      iteration <= 3'd0;
      second_pass <= 1'b0;
      segment <= 3'd0;
    end else begin
      step_start <= 1'b0;
      if (!counter_hold) begin
        counter <= counter + 9'd1;
      end
      if (step == IDLE) begin
        if (slot_start) begin
          step <= LOAD_TAPS;
          counter <= 9'd0;
          second_pass <= 1'b0;
          segment <= 3'd0;
        end
      end else if (step_done) begin
        step <= next_step;
        step_start <= (next_step != IDLE);
        counter <= 9'd0;
        if (step == FIRST_FACTOR) begin
          iteration <= 3'd1;
        end
        if (step == ITERATION) begin
          iteration <= iteration + 3'd1;
        end
        if (step == SUBSTITUTION) begin
          second_pass <= 1'b1;
        end
        if (step == SEGMENT_HANDOFF && segment != 3'd7) begin
          segment <= segment + 3'd1;
        end
      end
    end
  end

  // Stage B: solve a finished segment, then send its symbols
  assign solve_start = ((step == SEGMENT_HANDOFF) && (segment != 3'd7 || last_duplicate) && step_done) || ((step == LAST_COPY) && step_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_state <= B_IDLE;
      solve_segment <= 3'd0;
    end else begin
      case (solve_state)
        B_IDLE: begin
          if (solve_start) begin
            solve_state <= B_SUBSTITUTION;
            solve_segment <= segment;
          end
        end
        B_SUBSTITUTION: begin
          if (substitution_done) begin
            solve_state <= B_OUTPUT;
          end
        end
        default: begin
          if (!output_start && !output_busy) begin
            solve_state <= B_IDLE;
          end
        end
      endcase
    end
  end

  logic         output_launch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_launch <= 1'b0;
    end else begin
      output_launch <= (solve_state == B_SUBSTITUTION) && substitution_done;
    end
  end

  assign output_start = output_launch;
  assign output_base = solve_buffer;
  assign output_first_index = 6'(segment_first(solve_segment)) + (solve_segment[2] ? 6'd22 : 6'd0);
  assign output_symbol_count = 3'(solve_length);

  // Units with work in the current step
  assign response_active = (step == LOAD_TAPS) || (step == AUTOCORRELATION) || (step == CORRELATION) || (step == FILTER)
                           || (step == SEGMENT_WINDOW) || (step == SEGMENT_TAPS) || correlation_busy || despread_busy;
  assign pivot_active = factor_step || pivot_busy;
  assign pilot_active = (step == SUBSTITUTION) || (step == FILTER) || (step == SEGMENT_WINDOW)
                        || (step == SEGMENT_LEAST_SQUARES) || slicer_write_valid;

  assign release_request = (step == RELEASE);
  assign release_request_pair = bank_pair;
  assign processing_done = (step == FINISH) && step_done;

endmodule
