// Factor step job

module jd_job_factor
  import jd_pkg::*;
  import jd_core_pkg::*;
#(
  parameter int LANE_COUNT = LANES
) (
  input  logic        clk,
  input  logic        rst_n,

  // job control
  input  logic        start,
  input  logic        first_block,
  input  logic        source_macro,
  input  logic        source_first,
  input  logic        target_macro,
  input  logic        target_first,
  input  logic        duplicate,
  input  logic        gram_layout,
  input  logic [4:0]  ready_columns,
  output logic        done,

  // issue
  input  logic        stall,
  input  logic        pipeline_idle,
  output lane_op_t    op [LANE_COUNT],
  output logic [LANE_COUNT-1:0] op_valid,
  output broadcast_t  broadcast,
  output logic        factor_read [2],
  output logic [8:0]  factor_address,
  output logic        pilots_read,
  output logic [8:0]  pilots_address
);

  localparam logic [8:0] D_BASE = 9'd48;
  localparam logic [8:0] B_BASE = 9'd128;
  localparam int GROUPS = (16 + LANE_COUNT - 1) / LANE_COUNT;
  localparam int INDEX_WIDTH = $clog2(LANE_COUNT);

  typedef enum logic [3:0] {
    IDLE,
    C_PRELOAD,
    C_TERMS,
    C_FINAL,
    L_SETTLE,
    L_PRELOAD,
    L_TERMS,
    L_PIVOT,
    L_FINAL,
    DRAIN
  } state_t;

  // A final scaled by a new pivot is issued this many cycles after the pivot operation,
  // which covers the lane from issue to its wide result and the pivot unit's cycles
  localparam int PIVOT_WAIT = PIVOT_CYCLES + 2;

  // A factor entry can be read back this many cycles after its final: the lane pipeline,
  // the result writer taking one lane a cycle, and the macro request register
  localparam int READ_AFTER_WRITE = 16;

  // Finals of one lane are at least six cycles apart, one more than the recurrence needs,
  // because the result writer takes one lane a cycle with lane 0 first and must have
  // written every stage-A result before the next one arrives
  localparam int FINAL_SPACING = 6;

  state_t      state;
  logic [2:0]  group;
  logic [3:0]  column;
  logic [4:0]  term;
  logic [2:0]  lane_step;
  logic [4:0]  since_final;
  logic [4:0]  since_prior_final;
  logic [4:0]  since_pivot;
  logic        started;
  logic [INDEX_WIDTH-1:0] lane;
  logic        pending;
  logic        pivot_due;
  logic [2:0]  prefetch_lane;
  logic        prefetched;

  assign lane = lane_step[INDEX_WIDTH-1:0];

  // Triangular offset of row i in the strictly lower block
  function automatic logic [6:0] triangle(input logic [3:0] i);
    return 7'((8'(i) * (8'(i) - 8'd1)) >> 1) & {7{i != 4'd0}};
  endfunction

  function automatic logic [8:0] d_column_offset(input logic [3:0] k);
    logic [8:0] offset;
    offset = 9'd0;
    for (int c = 0; c < 16; c++) begin
      if (4'(c) < k) begin
        offset = offset + 9'(8 - (c / 2));
      end
    end
    return offset;
  endfunction

  // Rows of the lanes in this group
  logic [4:0]  row [LANE_COUNT];
  logic [LANE_COUNT-1:0] row_valid;
  logic [LANE_COUNT-1:0] row_below;
  logic [LANE_COUNT-1:0] row_pivot;
  logic        pivot_here;
  logic [4:0]  first_row;
  logic [4:0]  last_row;
  logic [8:0]  source_l_base;
  logic [8:0]  target_l_base;
  logic [5:0]  source_pivots;
  logic [5:0]  target_pivots;

  always_comb begin
    pivot_here = 1'b0;
    first_row = 5'(group * LANE_COUNT);
    last_row = 5'd0;
    for (int l = 0; l < LANE_COUNT; l++) begin
      row[l] = 5'(group * LANE_COUNT + l);
      row_valid[l] = row[l] < 5'd16;
      row_below[l] = row_valid[l] && (row[l] > {1'b0, column});
      row_pivot[l] = row_valid[l] && (row[l] == {1'b0, column});
      if (row_pivot[l]) begin
        pivot_here = 1'b1;
      end
      if (row_valid[l]) begin
        last_row = row[l];
      end
    end
    source_l_base = source_first ? 9'd384 : 9'd256;
    target_l_base = target_first ? 9'd384 : 9'd256;
    source_pivots = {source_macro, ~source_first, 4'd0};
    target_pivots = {target_macro, ~target_first, 4'd0};
  end

  // Term counts of the current entry
  logic [4:0]  c_terms;
  logic [4:0]  l_terms;
  logic        l_has_chain;
  logic        c_last_term;

  assign c_last_term = (term == 5'(column) - 5'd1);
  assign c_terms = first_block ? 5'd0 : 5'd16;
  assign l_terms = c_terms + ((column == 4'd0) ? 5'd0 : 5'(column) - 5'd1);
  assign l_has_chain = (column != 4'd0);

  // Column whose chain and final are due: the one before while it waits for its pivot
  logic [3:0]  finish_column;
  logic [LANE_COUNT-1:0] finish_rows;
  logic        finish_has_chain;
  logic        finish_local;
  logic        finish_started;

  always_comb begin
    finish_column = pending ? column - 4'd1 : column;
    for (int l = 0; l < LANE_COUNT; l++) begin
      finish_rows[l] = row_valid[l] && (row[l] > {1'b0, finish_column});
    end
    finish_has_chain = (finish_column != 4'd0);
    finish_local = ({1'b0, finish_column} >= first_row);
    finish_started = pending | started;
  end

  // Read-after-write distances to the entries of this group's rows
  // The last term reads L[column][column - 2], finished by the last final while a column
  // waits for its pivot and by the one before that otherwise. The chain reads
  // L[finish][finish - 1], finished by the last final.
  logic        last_term_ready;
  logic        chain_ready;
  logic        pivot_ready;

  always_comb begin
    last_term_ready = 1'b1;
    if (({1'b0, column} >= first_row) && (column >= 4'd2)) begin
      last_term_ready = pending ? (since_final >= 5'(READ_AFTER_WRITE)) : (since_prior_final >= 5'(READ_AFTER_WRITE));
    end
    chain_ready = (since_final >= 5'(FINAL_SPACING)) && (!finish_local || since_final >= 5'(READ_AFTER_WRITE));
    pivot_ready = !finish_local || (!pivot_due && since_pivot >= 5'(PIVOT_WAIT));
  end

  // The pivot row of the column before rides on the cycles of the next column's terms
  // Its lane has no work in the next column, so the pivot operation waits only for the
  // recurrence while the other rows go on.
  logic [INDEX_WIDTH-1:0] pivot_lane;
  logic        pivot_ride;

  assign pivot_lane = INDEX_WIDTH'(finish_column - first_row[3:0]);
  assign pivot_ride = pivot_due && (since_final >= 5'd5);

  // Preloads of the next entry, issued alongside the current one
  logic        prefetch_phase_c;
  logic        prefetch_phase_l;
  logic        prefetch_active;
  logic        prefetch_issue;
  logic [INDEX_WIDTH-1:0] prefetch_index;
  logic [LANE_COUNT-1:0] prefetch_need;
  logic [8:0]  prefetch_address;
  logic [3:0]  next_column;
  logic [2:0]  prefetch_next;
  logic        issue;

  assign prefetch_index = prefetch_lane[INDEX_WIDTH-1:0];
  assign prefetch_next = prefetch_lane + 3'(prefetch_active && !stall);
  assign next_column = column + 4'd1;

  always_comb begin
    prefetch_phase_c = ((state == C_TERMS && (started || issue)) || state == C_FINAL) && (column != 4'd15);
    prefetch_phase_l = ((state == L_TERMS && (started || issue)) || ((state == L_PIVOT || state == L_FINAL) && started))
                       && ({1'b0, column} != last_row);
    prefetch_active = (prefetch_phase_c || (prefetch_phase_l && ({1'b0, next_column} < ready_columns)))
                      && !prefetched && (prefetch_lane < 3'(LANE_COUNT));
    for (int l = 0; l < LANE_COUNT; l++) begin
      prefetch_need[l] = row_valid[l] && (prefetch_phase_c || (row[l] > {1'b0, column}));
    end
    prefetch_issue = prefetch_active && prefetch_need[prefetch_index];
    if (prefetch_phase_c) begin
      prefetch_address = B_BASE + {1'b0, next_column, 3'd0} + 9'(row[prefetch_index][3:1]);
    end else if (gram_layout) begin
      prefetch_address = D_BASE + 9'((32'(row[prefetch_index]) * (32'(row[prefetch_index]) + 1)) / 2) + 9'(next_column);
    end else begin
      prefetch_address = D_BASE + d_column_offset(next_column) + 9'(row[prefetch_index][3:1]) - 9'(next_column[3:1]);
    end
  end

  // Build the operations of the current state
  logic        advance;
  lane_op_t    base_op;

  always_comb begin
    base_op = '0;
    base_op.mode = MODE_FACTOR;
    base_op.a_select = target_macro ? A_FACTOR1 : A_FACTOR0;
    base_op.conj_a = 1'b1;
    base_op.negate = 1'b1;
    base_op.tag.destination = DEST_FACTOR;
    base_op.tag.select = duplicate ? 2'b11 : (target_macro ? 2'b10 : 2'b01);
  end

  always_comb begin
    issue = 1'b0;
    op_valid = '0;
    broadcast = '0;
    factor_read[0] = 1'b0;
    factor_read[1] = 1'b0;
    factor_address = 9'd0;
    pilots_read = 1'b0;
    pilots_address = 9'd0;
    for (int l = 0; l < LANE_COUNT; l++) begin
      op[l] = base_op;
    end

    case (state)
      C_PRELOAD: begin
        issue = row_valid[lane] & ~prefetched;
        pilots_read = issue;
        pilots_address = B_BASE + {1'b0, column, 3'd0} + 9'(row[lane][3:1]);
        broadcast.source = BC_PILOTS_WORD;
        op_valid[lane] = issue;
        op[lane].preload_write = 1'b1;
        op[lane].preload_half = row[lane][0];
      end

      // The chain term with C[i][column - 1] finishes the entry
      C_TERMS: begin
        issue = !c_last_term || (since_final >= 5'(FINAL_SPACING));
        factor_read[source_macro] = issue;
        factor_address = source_l_base + 9'(triangle(column)) + 9'(term);
        for (int l = 0; l < LANE_COUNT; l++) begin
          op_valid[l] = issue & row_valid[l];
          op[l].mac = 1'b1;
          op[l].a_select = source_macro ? A_FACTOR1 : A_FACTOR0;
          op[l].b_address = term;
          op[l].first = (term == 5'd0);
          op[l].use_preload = (term == 5'd0);
          op[l].round = (term == 5'd0);
          op[l].chain = c_last_term;
          op[l].last = c_last_term;
          op[l].to_regfile = c_last_term;
          op[l].write_address = {1'b0, column};
          op[l].pivot_index = source_pivots + 6'(column);
          op[l].tag.address = {row[l][3:0], column} + 9'd0;
        end
      end

      C_FINAL: begin
        issue = 1'b1;
        for (int l = 0; l < LANE_COUNT; l++) begin
          op_valid[l] = row_valid[l];
          op[l].last = 1'b1;
          op[l].first = 1'b1;
          op[l].use_preload = 1'b1;
          op[l].round = 1'b1;
          op[l].to_regfile = 1'b1;
          op[l].write_address = {1'b0, column};
          op[l].pivot_index = source_pivots + 6'(column);
          op[l].tag.address = {row[l][3:0], column} + 9'd0;
        end
      end

      // A column of D is read only once the response builder has written it
      L_PRELOAD: begin
        issue = (row_below[lane] | row_pivot[lane]) & ~prefetched & ({1'b0, column} < ready_columns);
        pilots_read = issue;
        if (gram_layout) begin
          pilots_address = D_BASE + 9'((32'(row[lane]) * (32'(row[lane]) + 1)) / 2) + 9'(column);
        end else begin
          pilots_address = D_BASE + d_column_offset(column) + 9'(row[lane][3:1]) - 9'(column[3:1]);
        end
        broadcast.source = BC_PILOTS_WORD;
        op_valid[lane] = issue;
        op[lane].preload_write = 1'b1;
        op[lane].preload_half = row[lane][0] & ~gram_layout;
      end

      L_TERMS: begin
        issue = (term != l_terms - 5'd1) || last_term_ready;
        factor_read[target_macro] = issue;
        if (term < c_terms) begin
          factor_address = {1'b0, column, term[3:0]};
        end else begin
          factor_address = target_l_base + 9'(triangle(column)) + 9'(term - c_terms);
        end
        for (int l = 0; l < LANE_COUNT; l++) begin
          op_valid[l] = issue & (row_below[l] | row_pivot[l]);
          op[l].mac = 1'b1;
          op[l].second_accumulator = column[0];
          op[l].b_address = (term < c_terms) ? term : (term - c_terms + 5'd16);
          op[l].first = (term == 5'd0);
          op[l].use_preload = (term == 5'd0);
          op[l].round = (term == 5'd0) & ~row_pivot[l];
        end
      end

      // The pivot row squares its own last entry, so it never waits for the macro
      L_PIVOT: begin
        issue = !l_has_chain || (since_final >= 5'd5);
        for (int l = 0; l < LANE_COUNT; l++) begin
          op_valid[l] = issue & row_pivot[l];
          op[l].mac = l_has_chain;
          op[l].last = 1'b1;
          op[l].second_accumulator = column[0];
          op[l].a_select = A_SELF;
          op[l].b_address = 5'd15 + 5'(column);
          op[l].first = !started;
          op[l].use_preload = !started;
          op[l].chain = l_has_chain;
          op[l].tag.destination = DEST_PIVOT;
          op[l].tag.address = 9'(target_pivots) + 9'(column);
        end
      end

      // The chain term with L[finish][finish - 1] finishes the entry
      L_FINAL: begin
        issue = pivot_ready && chain_ready;
        factor_read[target_macro] = issue & finish_has_chain;
        factor_address = target_l_base + 9'(triangle(finish_column)) + 9'(finish_column) - 9'd1;
        for (int l = 0; l < LANE_COUNT; l++) begin
          op_valid[l] = issue & finish_rows[l];
          op[l].mac = finish_has_chain;
          op[l].chain = finish_has_chain;
          op[l].last = 1'b1;
          op[l].second_accumulator = finish_column[0];
          op[l].b_address = 5'd15 + 5'(finish_column);
          op[l].first = !finish_started;
          op[l].use_preload = !finish_started;
          op[l].round = !finish_started;
          op[l].to_regfile = 1'b1;
          op[l].write_address = 5'd16 + 5'(finish_column);
          op[l].pivot_index = target_pivots + 6'(finish_column);
          op[l].tag.address = target_l_base + 9'(triangle(row[l][3:0])) + 9'(finish_column);
        end
      end

      default: begin
      end
    endcase

    if (pivot_ride) begin
      op[pivot_lane] = base_op;
      op_valid[pivot_lane] = 1'b1;
      op[pivot_lane].mac = 1'b1;
      op[pivot_lane].last = 1'b1;
      op[pivot_lane].chain = 1'b1;
      op[pivot_lane].second_accumulator = finish_column[0];
      op[pivot_lane].a_select = A_SELF;
      op[pivot_lane].b_address = 5'd15 + 5'(finish_column);
      op[pivot_lane].tag.destination = DEST_PIVOT;
      op[pivot_lane].tag.address = 9'(target_pivots) + 9'(finish_column);
    end

    // A prefetch rides on the current cycle, or goes alone while the entry waits
    if (prefetch_issue) begin
      if (!op_valid[prefetch_index]) begin
        op[prefetch_index] = '0;
      end
      pilots_read = 1'b1;
      pilots_address = prefetch_address;
      broadcast.source = BC_PILOTS_WORD;
      op_valid[prefetch_index] = 1'b1;
      op[prefetch_index].preload_write = 1'b1;
      op[prefetch_index].preload_half = row[prefetch_index][0] & (prefetch_phase_c | ~gram_layout);
    end
  end

  assign advance = issue & ~stall;

  // Next state once the terms of the column are issued
  state_t      after_terms;
  state_t      column_tail;
  logic        finishing;

  always_comb begin
    column_tail = pivot_here ? L_PIVOT : L_FINAL;
    after_terms = pending ? L_FINAL : column_tail;
    finishing = advance && (state == C_FINAL || (state == C_TERMS && c_last_term) || state == L_FINAL);
  end

  // Step through groups, entries and terms
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      group <= 3'd0;
      column <= 4'd0;
      term <= 5'd0;
      lane_step <= 3'd0;
      since_final <= 5'd31;
      since_prior_final <= 5'd31;
      since_pivot <= 5'd31;
      started <= 1'b0;
      pending <= 1'b0;
      pivot_due <= 1'b0;
      prefetch_lane <= 3'd0;
      prefetched <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (finishing) begin
        since_final <= 5'd1;
        since_prior_final <= (since_final == 5'd31) ? 5'd31 : since_final + 5'd1;
      end else begin
        if (since_final != 5'd31) begin
          since_final <= since_final + 5'd1;
        end
        if (since_prior_final != 5'd31) begin
          since_prior_final <= since_prior_final + 5'd1;
        end
      end
      if ((advance && state == L_PIVOT) || (pivot_ride && !stall)) begin
        since_pivot <= 5'd1;
      end else if (since_pivot != 5'd31) begin
        since_pivot <= since_pivot + 5'd1;
      end

      if (pivot_ride && !stall) begin
        pivot_due <= 1'b0;
      end

      if (prefetch_active && !stall) begin
        prefetch_lane <= prefetch_lane + 3'd1;
        if (prefetch_lane == 3'(LANE_COUNT - 1)) begin
          prefetched <= 1'b1;
        end
      end

      case (state)
        IDLE: begin
          if (start) begin
            prefetched <= 1'b0;
            prefetch_lane <= 3'd0;
            group <= 3'd0;
            column <= 4'd0;
            lane_step <= 3'd0;
            started <= 1'b0;
            pending <= 1'b0;
            state <= first_block ? L_SETTLE : C_PRELOAD;
          end
        end

        C_PRELOAD: begin
          if (advance || !row_valid[lane] || prefetched) begin
            lane_step <= lane_step + 3'd1;
            if (lane_step == 3'(LANE_COUNT - 1) || prefetched) begin
              lane_step <= 3'd0;
              term <= 5'd0;
              started <= 1'b0;
              prefetched <= 1'b0;
              prefetch_lane <= 3'd0;
              state <= (column == 4'd0) ? C_FINAL : C_TERMS;
            end
          end
        end

        // Go straight to the terms of the next column when its preloads are in
        C_TERMS, C_FINAL: begin
          if (advance) begin
            term <= term + 5'd1;
            started <= 1'b1;
            if (state == C_FINAL || c_last_term) begin
              column <= column + 4'd1;
              lane_step <= prefetch_next;
              state <= C_PRELOAD;
              if (prefetched) begin
                term <= 5'd0;
                started <= 1'b0;
                prefetched <= 1'b0;
                prefetch_lane <= 3'd0;
                state <= C_TERMS;
              end
              if (column == 4'd15) begin
                column <= 4'd0;
                state <= L_SETTLE;
              end
            end
          end
        end

        // Only the first group reads a row of this group's C phase in its first column
        L_SETTLE: begin
          if (since_final >= 5'(READ_AFTER_WRITE) || group != 3'd0) begin
            state <= L_PRELOAD;
            lane_step <= 3'd0;
          end
        end

        L_PRELOAD: begin
          if (advance || !(row_below[lane] | row_pivot[lane]) || prefetched) begin
            lane_step <= lane_step + 3'd1;
            if (lane_step == 3'(LANE_COUNT - 1) || prefetched) begin
              lane_step <= 3'd0;
              term <= 5'd0;
              prefetched <= 1'b0;
              prefetch_lane <= 3'd0;
              started <= 1'b0;
              state <= (l_terms != 5'd0) ? L_TERMS : after_terms;
            end
          end
        end

        L_TERMS: begin
          if (advance) begin
            term <= term + 5'd1;
            started <= 1'b1;
            if (term == l_terms - 5'd1) begin
              state <= after_terms;
            end
          end
        end

        // Issue the next column while this pivot is formed, unless the rows below have
        // no terms yet, since their first operation would take a preload already replaced
        L_PIVOT: begin
          if (advance) begin
            if (row_below == '0) begin
              end_column();
            end else if (started) begin
              pending <= 1'b1;
              end_column();
            end else begin
              state <= L_FINAL;
            end
          end
        end

        // Go on to the next column at once when this column's pivot can ride on its terms
        L_FINAL: begin
          if (advance) begin
            if (pending && pivot_here && row_below != '0 && started) begin
              pivot_due <= 1'b1;
              end_column();
            end else if (pending) begin
              pending <= 1'b0;
              state <= column_tail;
            end else begin
              end_column();
            end
          end
        end

        default: begin
          if (pipeline_idle && since_final >= 5'd16) begin
            column <= 4'd0;
            state <= IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Move to the next column, the next group or the end of the job
  task automatic end_column();
    started <= 1'b0;
    lane_step <= 3'd0;
    if ({1'b0, column} == last_row) begin
      column <= 4'd0;
      if (group == 3'(GROUPS - 1)) begin
        state <= DRAIN;
      end else begin
        group <= group + 3'd1;
        state <= first_block ? L_SETTLE : C_PRELOAD;
      end
    end else begin
      column <= column + 4'd1;
      lane_step <= prefetch_next;
      state <= L_PRELOAD;
      if (prefetched && (c_terms + 5'(column) != 5'd0)) begin
        term <= 5'd0;
        prefetched <= 1'b0;
        prefetch_lane <= 3'd0;
        state <= L_TERMS;
      end
    end
  endtask

endmodule
