// Substitution job

module jd_job_substitution
  import jd_pkg::*;
  import jd_core_pkg::*;
#(
  parameter int LANE_COUNT = LANES
) (
  input  logic        clk,
  input  logic        rst_n,

  // job control
  input  logic        start,
  input  logic        pair,
  input  logic        macro,
  input  logic        first_macro,
  input  logic [4:0]  blocks,
  input  logic [8:0]  base,
  output logic        done,
  output logic        backward,

  // issue
  input  logic        stall,
  input  logic        pipeline_idle,
  output lane_op_t    op [LANE_COUNT],
  output logic [LANE_COUNT-1:0] op_valid,
  output broadcast_t  broadcast,
  output logic        factor_read [2],
  output logic [8:0]  factor_address [2],
  output logic        mfsol_read,
  output logic [8:0]  mfsol_address
);

  typedef enum logic [2:0] {
    IDLE,
    PRELOAD,
    TERMS,
    SETTLE,
    DRAIN
  } state_t;

  state_t      state;
  logic [4:0]  block;
  logic [3:0]  unknown;
  logic [4:0]  cycle;
  logic [4:0]  since_final;
  logic        bus0_started;
  logic        bus1_started;

  function automatic logic [6:0] triangle(input logic [3:0] i);
    return 7'((8'(i) * (8'(i) - 8'd1)) >> 1) & {7{i != 4'd0}};
  endfunction

  // Shape of the current unknown
  logic        has_c;
  logic [5:0]  c_count;
  logic [5:0]  term_count;
  logic [4:0]  cycle_count;
  logic [8:0]  l_base;
  logic [5:0]  pivot_base;
  logic        last_block;
  logic        last_unknown;
  logic [4:0]  next_block;
  logic [3:0]  next_unknown;

  always_comb begin
    last_block = backward ? (block == 5'd0) : (block == blocks - 5'd1);
    has_c = backward ? (block != blocks - 5'd1) : (block != 5'd0);
    c_count = has_c ? 6'd16 : 6'd0;
    term_count = c_count + (backward ? (6'd15 - 6'(unknown)) : 6'(unknown));
    if (pair) begin
      cycle_count = (term_count == 6'd0) ? 5'd1 : 5'((term_count + 6'd2) >> 1);
    end else begin
      cycle_count = (term_count == 6'd0) ? 5'd1 : 5'(term_count);
    end
    l_base = (block == 5'd0) ? 9'd384 : 9'd256;
    pivot_base = {(block == 5'd0) ? first_macro : macro, block != 5'd0, 4'd0};
    last_unknown = backward ? (unknown == 4'd0) : (unknown == 4'd15);
    if (backward) begin
      next_unknown = unknown - 4'd1;
      next_block = (unknown == 4'd0) ? block - 5'd1 : block;
    end else begin
      next_unknown = unknown + 4'd1;
      next_block = (unknown == 4'd15) ? block + 5'd1 : block;
    end
  end

  // Operands of term t
  function automatic logic [8:0] term_address(input logic [5:0] t);
    logic [3:0] index;
    if (t < c_count) begin
      index = backward ? (4'd15 - t[3:0]) : t[3:0];
      return backward ? {1'b0, index, unknown} : {1'b0, unknown, index};
    end else begin
      index = backward ? (4'd15 - 4'(t - c_count)) : 4'(t - c_count);
      return backward ? (l_base + 9'(triangle(index)) + 9'(unknown)) : (l_base + 9'(triangle(unknown)) + 9'(index));
    end
  endfunction

  function automatic logic [4:0] term_register(input logic [5:0] t);
    if (t < c_count) begin
      return {~block[0], backward ? (4'd15 - t[3:0]) : t[3:0]};
    end else begin
      return {block[0], backward ? (4'd15 - 4'(t - c_count)) : 4'(t - c_count)};
    end
  endfunction

  // Terms of this cycle on each bus
  logic signed [6:0] bus0_term;
  logic signed [6:0] bus1_term;
  logic        bus0_valid;
  logic        bus1_valid;
  logic        final_cycle;
  logic        chain_cycle;
  logic        issue;
  logic        advance;
  logic        preload_next;
  logic [8:0]  next_word;
  logic        last_unknown_of_pass;

  assign last_unknown_of_pass = last_block & last_unknown;

  always_comb begin
    final_cycle = (cycle == cycle_count - 5'd1);
    if (pair) begin
      bus0_term = 7'(term_count) - 7'sd1 - 7'(2 * (32'(cycle_count) - 32'd1 - 32'(cycle)));
      bus1_term = 7'(term_count) - 7'sd2 - 7'(2 * (32'(cycle_count) - 32'd2 - 32'(cycle)));
      bus1_valid = !final_cycle && (bus1_term >= 0);
    end else begin
      bus0_term = 7'(cycle) - 7'(cycle_count) + 7'(term_count);
      bus1_term = -7'sd1;
      bus1_valid = 1'b0;
    end
    bus0_valid = (bus0_term >= 0) && (term_count != 6'd0);
    chain_cycle = final_cycle && (term_count != 6'd0);
    preload_next = final_cycle && !last_unknown_of_pass;
    next_word = base + {next_block[4:0], next_unknown};
  end

  always_comb begin
    issue = 1'b0;
    op_valid = '0;
    broadcast = '0;
    factor_read[0] = 1'b0;
    factor_read[1] = 1'b0;
    factor_address[0] = 9'd0;
    factor_address[1] = 9'd0;
    mfsol_read = 1'b0;
    mfsol_address = 9'd0;
    for (int l = 0; l < LANE_COUNT; l++) begin
      op[l] = '0;
      op[l].mode = backward ? MODE_BACK : MODE_FORWARD;
      op[l].conj_a = backward;
      op[l].negate = 1'b1;
    end

    case (state)
      PRELOAD: begin
        issue = (since_final >= 5'd16);
        mfsol_read = issue;
        mfsol_address = base + {block, unknown};
        op_valid[0] = issue;
        op[0].preload_write = 1'b1;
        op[0].preload_solution = 1'b1;
        if (pair) begin
          op_valid[1] = issue;
          op[1].preload_write = 1'b1;
          op[1].preload_solution = 1'b1;
          op[1].preload_half = 1'b1;
        end
      end

      TERMS: begin
        issue = !chain_cycle || (since_final >= 5'd5);
        mfsol_read = issue & preload_next;
        mfsol_address = next_word;

        // Lanes of the first bus
        factor_read[pair ? 1'b0 : macro] = issue & bus0_valid;
        factor_address[pair ? 1'b0 : macro] = term_address(6'(bus0_term));
        for (int l = 0; l < 2; l++) begin
          if (l == 0 || pair) begin
            op_valid[l] = issue & (bus0_valid | final_cycle | preload_next);
            op[l].mac = bus0_valid;
            op[l].a_select = pair ? A_FACTOR0 : (macro ? A_FACTOR1 : A_FACTOR0);
            op[l].b_address = term_register(6'(bus0_term));
            op[l].first = (bus0_valid | final_cycle) & !bus0_started;
            op[l].use_preload = (bus0_valid | final_cycle) & !bus0_started;
            op[l].round = (bus0_valid | final_cycle) & !bus0_started;
            op[l].chain = chain_cycle;
            op[l].last = final_cycle;
            op[l].merge = final_cycle & pair & bus1_started;
            op[l].to_regfile = final_cycle;
            op[l].write_address = {block[0], unknown};
            op[l].pivot_index = pivot_base + 6'(unknown);
            op[l].tag.destination = DEST_MFSOL;
            op[l].tag.select = {pair, 1'(l)};
            op[l].tag.address = base + {block, unknown};
            op[l].preload_write = preload_next;
            op[l].preload_solution = 1'b1;
            op[l].preload_half = 1'(l);
          end
        end

        // Lanes of the second bus
        if (pair) begin
          factor_read[1] = issue & bus1_valid;
          factor_address[1] = term_address(6'(bus1_term));
          for (int l = 2; l < 4; l++) begin
            op_valid[l] = issue & bus1_valid;
            op[l].mac = 1'b1;
            op[l].a_select = A_FACTOR1;
            op[l].b_address = term_register(6'(bus1_term));
            op[l].first = !bus1_started;
          end
        end
      end

      default: begin
      end
    endcase

  end

  assign advance = issue & ~stall;

  // Step through unknowns, forward then backward
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      backward <= 1'b0;
      block <= 5'd0;
      unknown <= 4'd0;
      cycle <= 5'd0;
      since_final <= 5'd31;
      bus0_started <= 1'b0;
      bus1_started <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (advance && state == TERMS && final_cycle) begin
        since_final <= 5'd1;
      end else if (since_final != 5'd31) begin
        since_final <= since_final + 5'd1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            backward <= 1'b0;
            block <= 5'd0;
            unknown <= 4'd0;
            state <= PRELOAD;
          end
        end

        PRELOAD: begin
          if (advance) begin
            cycle <= 5'd0;
            bus0_started <= 1'b0;
            bus1_started <= 1'b0;
            state <= TERMS;
          end
        end

        TERMS: begin
          if (advance) begin
            cycle <= cycle + 5'd1;
            if (bus0_valid) begin
              bus0_started <= 1'b1;
            end
            if (bus1_valid) begin
              bus1_started <= 1'b1;
            end
            if (final_cycle) begin
              cycle <= 5'd0;
              bus0_started <= 1'b0;
              bus1_started <= 1'b0;
              block <= next_block;
              unknown <= next_unknown;
              if (last_unknown_of_pass) begin
                state <= backward ? DRAIN : SETTLE;
              end
            end
          end
        end

        SETTLE: begin
          backward <= 1'b1;
          block <= blocks - 5'd1;
          unknown <= 4'd15;
          state <= PRELOAD;
        end

        DRAIN: begin
          if (pipeline_idle && since_final >= 5'd16) begin
            state <= IDLE;
            backward <= 1'b0;
            done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Recurrence: a chain term that waits only for the unknown solved last must issue within two
  // cycles of being allowed, which puts its accumulate at most five cycles after that solve.
  logic recurrence_bound;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recurrence_bound <= 1'b0;
    end else if (advance && state == TERMS && chain_cycle) begin
      recurrence_bound <= 1'b0;
    end else if (state == TERMS && chain_cycle && since_final == 5'd5) begin
      recurrence_bound <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !(recurrence_bound && state == TERMS && chain_cycle && since_final >= 5'd8));

endmodule
