// Segment least-squares job

module jd_job_least_squares
  import jd_pkg::*;
  import jd_core_pkg::*;
#(
  parameter int LANE_COUNT = LANES
) (
  input  logic        clk,
  input  logic        rst_n,

  // job control
  input  logic        start,
  input  logic        field,
  input  logic        bank_pair,
  input  logic [4:0]  first_symbol,
  input  logic [4:0]  symbol_count,
  input  logic        writer_empty,
  output logic        done,

  // issue
  input  logic        stall,
  input  logic        pipeline_idle,
  output lane_op_t    op [LANE_COUNT],
  output logic [LANE_COUNT-1:0] op_valid,
  output broadcast_t  broadcast,
  output logic [3:0]  burst_read,
  output logic [8:0]  burst_address,
  output logic        taps_read,
  output logic [7:0]  taps_address
);

  localparam logic [7:0] RESIDUAL_BASE = 8'd160;
  localparam logic [8:0] GRAM_BASE = 9'd48;
  localparam logic [8:0] RHS_BASE = 9'd496;
  localparam int DIAGONAL_SWEEPS = (16 + LANE_COUNT - 1) / LANE_COUNT;
  localparam int RHS_SWEEPS = (16 + LANE_COUNT - 1) / LANE_COUNT;

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    RESIDUAL,
    SETTLE,
    GRAM_PRELOAD,
    GRAM,
    GRAM_RELOAD,
    GRAM_CORRECT,
    RHS,
    DRAIN
  } state_t;

  state_t      state;
  logic [3:0]  step;
  logic [6:0]  position;
  logic [5:0]  sweep;
  logic [4:0]  settle_count;

  // Window of the segment
  logic signed [10:0] window_start;
  logic [6:0]  window_length;
  logic [9:0]  field_offset;

  assign window_start = 11'(16 * first_symbol);
  assign window_length = 7'(16 * 32'(symbol_count));
  assign field_offset = field ? 10'(FIELD2_OFFSET) : 10'd0;

  // Diagonal of each lane in a Gram sweep, and the correction step
  logic [4:0]  diagonal [LANE_COUNT];
  logic [3:0]  correction;
  logic [2:0]  phase;

  always_comb begin
    for (int l = 0; l < LANE_COUNT; l++) begin
      diagonal[l] = 5'(32'(sweep) * LANE_COUNT + l);
    end
  end

  // Word of the lower-triangle entry (row, column)
  function automatic logic [8:0] gram_word(input logic [4:0] row, input logic [3:0] column);
    return GRAM_BASE + 9'((32'(row) * (32'(row) + 1)) / 2) + 9'(column);
  endfunction

  // Chip on the bus: residual group chips, or the sweep from n0 - 15 to n1 - 1
  logic signed [10:0] chip;
  logic [9:0]  slot_chip;
  logic [6:0]  group_base;
  logic signed [7:0] sweep_index;

  assign group_base = 7'(32'(sweep) * LANE_COUNT);
  assign sweep_index = $signed({1'b0, position}) - 8'sd15;

  always_comb begin
    if (state == RESIDUAL) begin
      chip = window_start + 11'(group_base) - 11'sd15 + 11'(position);
    end else if (state == GRAM_RELOAD) begin
      chip = (position < 7'd15) ? (window_start - 11'(position) - 11'sd1) : (window_start + 11'(window_length) - 11'(position) + 11'sd14);
    end else if (state == GRAM_CORRECT) begin
      chip = (phase == 3'd0) ? (window_start - 11'(correction)) : (window_start + 11'(window_length) - 11'(correction));
    end else begin
      chip = window_start + 11'(sweep_index);
    end
    slot_chip = 10'(chip) + field_offset;
  end

  // Per-lane taps and lags
  logic signed [7:0] residual_tap [LANE_COUNT];
  logic [4:0]  rhs_lag [LANE_COUNT];

  always_comb begin
    for (int l = 0; l < LANE_COUNT; l++) begin
      residual_tap[l] = 8'(l) + 8'sd15 - $signed({1'b0, position});
      rhs_lag[l] = 5'(32'(sweep) * LANE_COUNT + l);
    end
  end

  always_comb begin
    op_valid = '0;
    broadcast = '0;
    burst_read = 4'd0;
    burst_address = 9'd0;
    taps_read = 1'b0;
    taps_address = 8'd0;
    for (int l = 0; l < LANE_COUNT; l++) begin
      op[l] = '0;
    end

    case (state)
      LOAD: begin
        broadcast.source = BC_H12;
        broadcast.index = 9'(step);
        for (int l = 0; l < LANE_COUNT; l++) begin
          op_valid[l] = 1'b1;
          op[l].load = 1'b1;
          op[l].write_address = {1'b0, step};
        end
      end

      // Residual term rnd(sum over l of h12[l] x[n - l], S_X) for n in the window
      RESIDUAL: begin
        broadcast.source = BC_PILOT;
        broadcast.field = field;
        broadcast.pilot_index = 9'(chip + 11'sd16);
        for (int l = 0; l < LANE_COUNT; l++) begin
          op_valid[l] = (residual_tap[l] >= 0) && (residual_tap[l] <= 15) && (7'(group_base) + 7'(l) < window_length);
          op[l].mode = MODE_EDGE;
          op[l].mac = 1'b1;
          op[l].b_address = 5'(residual_tap[l]);
          op[l].first = (residual_tap[l] == 15);
          op[l].round = (residual_tap[l] == 15);
          op[l].last = (residual_tap[l] == 0);
          op[l].tag.destination = DEST_TAPS;
          op[l].tag.address = 9'(RESIDUAL_BASE) + 9'(group_base) + 9'(l);
        end
      end

      // Loading of the diagonal entries
      GRAM_PRELOAD: begin
        broadcast.source = BC_CONSTANT;
        for (int l = 0; l < LANE_COUNT; l++) begin
          op_valid[l] = 1'b1;
          op[l].preload_write = 1'b1;
        end
      end

      // First entry of each diagonal: G[d][0] = sum over n of conj(x[n - d]) x[n]
      GRAM: begin
        broadcast.source = BC_PILOT;
        broadcast.field = field;
        broadcast.pilot_index = 9'(chip + 11'sd16);
        for (int l = 0; l < LANE_COUNT; l++) begin
          op_valid[l] = 1'b1;
          op[l].load = 1'b1;
          op[l].write_address = 5'(slot_chip);
          if (diagonal[l] < 5'd16 && sweep_index >= 0) begin
            op[l].mac = 1'b1;
            op[l].mode = MODE_GRAM;
            op[l].conj_b = 1'b1;
            op[l].b_address = 5'(slot_chip - 10'(diagonal[l]));
            op[l].first = (sweep_index == 8'sd0);
            op[l].round = op[l].first;
            op[l].use_preload = op[l].first && (diagonal[l] == 5'd0);
            op[l].last = (sweep_index == 8'(window_length) - 8'sd1);
            op[l].tag.destination = DEST_PILOTS;
            op[l].tag.address = gram_word(diagonal[l], 4'd0);
          end
        end
      end

      // Keep x[n0 - i] in register i and x[n1 - i] in register 16 + i
      GRAM_RELOAD: begin
        broadcast.source = BC_PILOT;
        broadcast.field = field;
        broadcast.pilot_index = 9'(chip + 11'sd16);
        for (int l = 0; l < LANE_COUNT; l++) begin
          op_valid[l] = 1'b1;
          op[l].load = 1'b1;
          op[l].write_address = (position < 7'd15) ? 5'(position + 7'd1) : 5'(position + 7'd2);
        end
      end

      // Walk down each diagonal: add conj(x[n0 - d - k]) x[n0 - k], subtract conj(x[n1 - d - k]) x[n1 - k]
      GRAM_CORRECT: begin
        broadcast.source = BC_PILOT;
        broadcast.field = field;
        broadcast.pilot_index = 9'(chip + 11'sd16);
        for (int l = 0; l < LANE_COUNT; l++) begin
          op_valid[l] = (phase < 3'd2) && (6'(diagonal[l]) + 6'(correction) < 6'd16);
          op[l].mac = 1'b1;
          op[l].mode = MODE_GRAM;
          op[l].conj_b = 1'b1;
          op[l].negate = (phase == 3'd1);
          op[l].b_address = (phase == 3'd0) ? (diagonal[l] + 5'(correction)) : (5'd16 + diagonal[l] + 5'(correction));
          op[l].last = (phase == 3'd1);
          op[l].tag.destination = DEST_PILOTS;
          op[l].tag.address = gram_word(diagonal[l] + 5'(correction), correction);
        end
      end

      // r[l] = sum over n of conj(x[n - l]) res[n]: x[n] then res[n] for each n
      // Load x[n] from the pilot bus while res[n] is on the broadcast bus
      RHS: begin
        broadcast.field = field;
        broadcast.pilot_index = 9'(chip + 11'sd16);
        for (int l = 0; l < LANE_COUNT; l++) begin
          op_valid[l] = 1'b1;
          op[l].load = 1'b1;
          op[l].load_pilot = 1'b1;
          op[l].write_address = 5'(slot_chip);
        end
        if (sweep_index >= 0) begin
          broadcast.source = BC_CHIP;
          broadcast.index = {7'd0, bank_pair, slot_chip[0]};
          broadcast.edge_valid = 1'b1;
          burst_read = 4'd1 << {bank_pair, slot_chip[0]};
          burst_address = slot_chip[9:1];
          taps_read = 1'b1;
          taps_address = RESIDUAL_BASE + 8'(sweep_index);
          for (int l = 0; l < LANE_COUNT; l++) begin
            if (rhs_lag[l] < 5'd16) begin
              op[l].mac = 1'b1;
              op[l].mode = MODE_RHS;
              op[l].conj_b = 1'b1;
              op[l].b_address = 5'(slot_chip - 10'(rhs_lag[l]));
              op[l].first = (sweep_index == 8'sd0);
              op[l].round = op[l].first;
              op[l].last = (sweep_index == 8'(window_length) - 8'sd1);
              op[l].tag.destination = DEST_MFSOL;
              op[l].tag.address = RHS_BASE + 9'(rhs_lag[l]);
            end
          end
        end
      end

      default: begin
      end
    endcase
  end

  // Step through the residual groups and the sweeps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 4'd0;
      position <= 7'd0;
      sweep <= 6'd0;
      settle_count <= 5'd0;
      correction <= 4'd0;
      phase <= 3'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOAD;
            step <= 4'd0;
          end
        end

        LOAD: begin
          step <= step + 4'd1;
          if (step == 4'd15) begin
            state <= RESIDUAL;
            sweep <= 6'd0;
            position <= 7'd0;
          end
        end

        RESIDUAL: begin
          if (!stall) begin
            position <= position + 7'd1;
            if (position == 7'(LANE_COUNT + 14)) begin
              position <= 7'd0;
              sweep <= sweep + 6'd1;
              if (7'(group_base) + 7'(LANE_COUNT) >= window_length) begin
                sweep <= 6'd0;
                state <= SETTLE;
                settle_count <= 5'd0;
              end
            end
          end
        end

        SETTLE: begin
          settle_count <= settle_count + 5'd1;
          if (settle_count >= 5'd12 && writer_empty && pipeline_idle) begin
            state <= GRAM_PRELOAD;
          end
        end

        GRAM_PRELOAD: begin
          state <= GRAM;
          position <= 7'd0;
        end

        GRAM: begin
          position <= position + 7'd1;
          if (position == window_length + 7'd14) begin
            position <= 7'd0;
            state <= GRAM_RELOAD;
          end
        end

        GRAM_RELOAD: begin
          position <= position + 7'd1;
          if (position == 7'd29) begin
            position <= 7'd0;
            correction <= 4'd1;
            phase <= 3'd0;
            state <= GRAM_CORRECT;
          end
        end

        // Space the corrections so that the writer keeps up with one result per lane
        GRAM_CORRECT: begin
          phase <= phase + 3'd1;
          if (phase == 3'(LANE_COUNT)) begin
            phase <= 3'd0;
            correction <= correction + 4'd1;
            if (correction == 4'd15) begin
              sweep <= sweep + 6'd1;
              state <= GRAM_PRELOAD;
              if (sweep == 6'(DIAGONAL_SWEEPS - 1)) begin
                sweep <= 6'd0;
                          state <= RHS;
              end
            end
          end
        end

        RHS: begin
          if (!stall) begin
            position <= position + 7'd1;
            if (position == window_length + 7'd14) begin
              position <= 7'd0;
              sweep <= sweep + 6'd1;
              if (sweep == 6'(RHS_SWEEPS - 1)) begin
                state <= DRAIN;
                settle_count <= 5'd0;
              end
            end
          end
        end

        DRAIN: begin
          settle_count <= settle_count + 5'd1;
          if (settle_count >= 5'd12 && writer_empty && pipeline_idle) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
