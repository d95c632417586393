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
    L_PIVOT_CHAIN,
    L_PIVOT_FINAL,
    L_PIVOT_WAIT,
    L_CHAIN,
    L_FINAL,
    DRAIN
  } state_t;

  state_t      state;
  logic [2:0]  group;
  logic [3:0]  column;
  logic [4:0]  term;
  logic [2:0]  lane_step;
  logic [4:0]  since_final;
  logic [4:0]  wait_count;
  logic        started;
  logic [INDEX_WIDTH-1:0] lane;
  logic        pivot_started;
  logic        chain_started;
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
  logic [4:0]  last_row;
  logic [8:0]  source_l_base;
  logic [8:0]  target_l_base;
  logic [5:0]  source_pivots;
  logic [5:0]  target_pivots;

  always_comb begin
    pivot_here = 1'b0;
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

  assign c_terms = first_block ? 5'd0 : 5'd16;
  assign l_terms = c_terms + ((column == 4'd0) ? 5'd0 : 5'(column) - 5'd1);
  assign l_has_chain = (column != 4'd0);

  // Preloads of the next entry, issued alongside the current one
  logic        prefetch_phase_c;
  logic        prefetch_phase_l;
  logic        prefetch_active;
  logic        prefetch_issue;
  logic [INDEX_WIDTH-1:0] prefetch_index;
  logic [LANE_COUNT-1:0] prefetch_need;
  logic [8:0]  prefetch_address;
  logic [3:0]  next_column;

  assign prefetch_index = prefetch_lane[INDEX_WIDTH-1:0];
  assign next_column = column + 4'd1;

  always_comb begin
    prefetch_phase_c = (state == C_TERMS || state == C_FINAL) && started && (column != 4'd15);
    prefetch_phase_l = (state == L_TERMS || state == L_PIVOT_CHAIN || state == L_PIVOT_FINAL || state == L_PIVOT_WAIT
                        || state == L_CHAIN || state == L_FINAL) && started && ({1'b0, column} != last_row);
    prefetch_active = (prefetch_phase_c || prefetch_phase_l) && !prefetched && (prefetch_lane < 3'(LANE_COUNT));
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
  logic        issue;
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

      C_TERMS: begin
        issue = (term != 5'(column) - 5'd1) || (since_final >= 5'd5);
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
          op[l].chain = (term == 5'(column) - 5'd1);
        end
      end

      C_FINAL: begin
        issue = 1'b1;
        for (int l = 0; l < LANE_COUNT; l++) begin
          op_valid[l] = row_valid[l];
          op[l].last = 1'b1;
          op[l].first = (column == 4'd0);
          op[l].use_preload = (column == 4'd0);
          op[l].round = (column == 4'd0);
          op[l].to_regfile = 1'b1;
          op[l].write_address = {1'b0, column};
          op[l].pivot_index = source_pivots + 6'(column);
          op[l].tag.address = {row[l][3:0], column} + 9'd0;
        end
      end

      L_PRELOAD: begin
        issue = (row_below[lane] | row_pivot[lane]) & ~prefetched;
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
        issue = 1'b1;
        factor_read[target_macro] = 1'b1;
        if (term < c_terms) begin
          factor_address = {1'b0, column, term[3:0]};
        end else begin
          factor_address = target_l_base + 9'(triangle(column)) + 9'(term - c_terms);
        end
        for (int l = 0; l < LANE_COUNT; l++) begin
          op_valid[l] = row_below[l] | row_pivot[l];
          op[l].mac = 1'b1;
          op[l].b_address = (term < c_terms) ? term : (term - c_terms + 5'd16);
          op[l].first = (term == 5'd0);
          op[l].use_preload = (term == 5'd0);
          op[l].round = (term == 5'd0) & ~row_pivot[l];
        end
      end

      // The pivot row squares its own last entry, so only the other rows read it back
      L_PIVOT_CHAIN, L_CHAIN: begin
        issue = (since_final >= 5'd5);
        factor_read[target_macro] = issue & (state == L_CHAIN);
        factor_address = target_l_base + 9'(triangle(column)) + 9'(column) - 9'd1;
        for (int l = 0; l < LANE_COUNT; l++) begin
          op_valid[l] = issue & ((state == L_PIVOT_CHAIN) ? row_pivot[l] : row_below[l]);
          op[l].mac = 1'b1;
          if (state == L_PIVOT_CHAIN) begin
            op[l].a_select = A_SELF;
          end
          op[l].b_address = 5'd15 + 5'(column);
          op[l].first = !started;
          op[l].use_preload = !started;
          op[l].round = !started & (state == L_CHAIN);
          op[l].chain = 1'b1;
        end
      end

      L_PIVOT_FINAL: begin
        issue = 1'b1;
        for (int l = 0; l < LANE_COUNT; l++) begin
          op_valid[l] = row_pivot[l];
          op[l].last = 1'b1;
          op[l].first = !(started | pivot_started);
          op[l].use_preload = !(started | pivot_started);
          op[l].tag.destination = DEST_PIVOT;
          op[l].tag.address = 9'(target_pivots) + 9'(column);
        end
      end

      L_FINAL: begin
        issue = 1'b1;
        for (int l = 0; l < LANE_COUNT; l++) begin
          op_valid[l] = row_below[l];
          op[l].last = 1'b1;
          op[l].first = !(started | chain_started);
          op[l].use_preload = !(started | chain_started);
          op[l].round = !(started | chain_started);
          op[l].to_regfile = 1'b1;
          op[l].write_address = 5'd16 + 5'(column);
          op[l].pivot_index = target_pivots + 6'(column);
          op[l].tag.address = target_l_base + 9'(triangle(row[l][3:0])) + 9'(column);
        end
      end

      default: begin
      end
    endcase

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

  // Step through groups, entries and terms
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      group <= 3'd0;
      column <= 4'd0;
      term <= 5'd0;
      lane_step <= 3'd0;
      since_final <= 5'd31;
      wait_count <= 5'd0;
      started <= 1'b0;
      pivot_started <= 1'b0;
      chain_started <= 1'b0;
      prefetch_lane <= 3'd0;
      prefetched <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (advance && (state == C_FINAL || state == L_FINAL || state == L_PIVOT_FINAL)) begin
        since_final <= 5'd1;
      end else if (since_final != 5'd31) begin
        since_final <= since_final + 5'd1;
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

        C_TERMS: begin
          if (advance) begin
            term <= term + 5'd1;
            started <= 1'b1;
            if (term == 5'(column) - 5'd1) begin
              state <= C_FINAL;
            end
          end
        end

        C_FINAL: begin
          if (advance) begin
            column <= column + 4'd1;
            state <= C_PRELOAD;
            if (column == 4'd15) begin
              column <= 4'd0;
              state <= L_SETTLE;
            end
          end
        end

        // Only the first group reads a row of this group's C phase in its first column
        L_SETTLE: begin
          if (since_final >= 5'd16 || group != 3'd0) begin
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
              pivot_started <= 1'b0;
              chain_started <= 1'b0;
              if (l_terms != 5'd0) begin
                state <= L_TERMS;
              end else if (pivot_here) begin
                state <= l_has_chain ? L_PIVOT_CHAIN : L_PIVOT_FINAL;
              end else begin
                state <= l_has_chain ? L_CHAIN : L_FINAL;
              end
            end
          end
        end

        L_TERMS: begin
          if (advance) begin
            term <= term + 5'd1;
            started <= 1'b1;
            if (term == l_terms - 5'd1) begin
              if (pivot_here) begin
                state <= l_has_chain ? L_PIVOT_CHAIN : L_PIVOT_FINAL;
              end else begin
                state <= l_has_chain ? L_CHAIN : L_FINAL;
              end
            end
          end
        end

        L_PIVOT_CHAIN: begin
          if (advance) begin
            pivot_started <= 1'b1;
            state <= L_PIVOT_FINAL;
          end
        end

        L_PIVOT_FINAL: begin
          if (advance) begin
            wait_count <= 5'd17;
            state <= L_PIVOT_WAIT;
          end
        end

        L_PIVOT_WAIT: begin
          wait_count <= wait_count - 5'd1;
          if (wait_count == 5'd1) begin
            if (row_below == '0) begin
              state <= DRAIN;
            end else begin
              state <= l_has_chain ? L_CHAIN : L_FINAL;
            end
          end
        end

        L_CHAIN: begin
          if (advance) begin
            chain_started <= 1'b1;
            state <= L_FINAL;
          end
        end

        L_FINAL: begin
          if (advance) begin
            state <= DRAIN;
          end
        end

        default: begin
          // Move to the next column or group once the column is issued
          started <= 1'b0;
          if ({1'b0, column} == last_row) begin
            if (group == 3'(GROUPS - 1)) begin
              if (pipeline_idle && since_final >= 5'd16) begin
                column <= 4'd0;
                state <= IDLE;
                done <= 1'b1;
              end
            end else begin
              column <= 4'd0;
              group <= group + 3'd1;
              state <= first_block ? L_SETTLE : C_PRELOAD;
            end
          end else begin
            column <= column + 4'd1;
            lane_step <= 3'd0;
            state <= L_PRELOAD;
          end
        end
      endcase
    end
  end

endmodule
