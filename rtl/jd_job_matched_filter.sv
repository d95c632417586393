// Edge term and matched filter job

module jd_job_matched_filter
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
  input  logic        field,
  input  logic        bank_pair,
  input  logic [4:0]  first_symbol,
  input  logic [4:0]  symbol_count,
  input  logic [8:0]  base,
  input  logic        despread_busy,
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

  localparam int GROUPS = (16 + LANE_COUNT - 1) / LANE_COUNT;
  localparam int EDGE_GROUPS = (15 + LANE_COUNT - 1) / LANE_COUNT;
  localparam logic [7:0] EDGE_BASE = 8'd160;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    EDGE_TERMS,
    EDGE_FINAL,
    SETTLE,
    FILTER,
    DRAIN
  } state_t;

  state_t      state;
  logic [3:0]  step;
  logic [4:0]  position;
  logic [2:0]  group;
  logic        right;
  logic        current_field;
  logic [4:0]  symbol;
  logic [4:0]  settle_count;

  // Window of the system in chips of its field
  logic signed [10:0] window_start;
  logic signed [10:0] window_end;
  logic [9:0]  field_offset;

  assign window_start = 11'(16 * first_symbol);
  assign window_end = 11'(16 * (32'(first_symbol) + 32'(symbol_count)));
  assign field_offset = current_field ? 10'(FIELD2_OFFSET) : 10'd0;

  // Edge positions of the lanes: n = n0 + e (left) or n1 + e (right)
  logic [3:0]  edge_index [LANE_COUNT];
  logic [LANE_COUNT-1:0] edge_lane;
  logic signed [10:0] edge_chip;

  always_comb begin
    for (int l = 0; l < LANE_COUNT; l++) begin
      edge_index[l] = 4'(group * LANE_COUNT + l);
      edge_lane[l] = (group * LANE_COUNT + l) < 15;
    end
    edge_chip = right ? (window_end + 11'(position)) : (window_start - 11'sd15 + 11'(position));
  end

  // Field 1 has no known chips before it and field 2 none after it, so those edge terms are zero
  logic        skip_left;
  logic        skip_right;
  logic        side_skipped;

  assign skip_left = !current_field && (first_symbol == 5'd0);
  assign skip_right = current_field && (window_end == 11'sd352);
  assign side_skipped = right ? skip_right : skip_left;

  // Matched-filter chip of this cycle
  logic [4:0]  group_size;
  logic signed [10:0] filter_chip;
  logic [9:0]  slot_chip;
  logic        left_edge;
  logic        right_edge;

  always_comb begin
    group_size = ((32'(group) + 32'd1) * LANE_COUNT > 16) ? 5'(16 - group * LANE_COUNT) : 5'(LANE_COUNT);
    filter_chip = window_start + 11'(16 * symbol) + 11'(group * LANE_COUNT) + 11'(position);
    slot_chip = 10'(filter_chip) + field_offset;
    left_edge = (filter_chip < window_start + 11'sd15) && !skip_left;
    right_edge = (filter_chip >= window_end) && !skip_right;
  end

  // Tap of each lane for the chip on the bus
  logic signed [5:0] tap [LANE_COUNT];

  always_comb begin
    for (int l = 0; l < LANE_COUNT; l++) begin
      tap[l] = $signed({1'b0, position}) - 6'(l);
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

      // Edge term: rnd(sum over l of h12[l] xo[n - l], S_X)
      EDGE_TERMS: begin
        broadcast.source = side_skipped ? BC_CONSTANT : BC_PILOT;
        broadcast.field = current_field;
        broadcast.pilot_index = 9'(edge_chip + 11'sd16);
        for (int l = 0; l < LANE_COUNT; l++) begin
          op[l].mode = MODE_EDGE;
          op[l].mac = 1'b1;
          if (right) begin
            op_valid[l] = edge_lane[l] && !side_skipped && (5'(position) <= 5'(edge_index[l]));
            op[l].first = (position == 5'd0);
            op[l].b_address = 5'(edge_index[l]) - position;
          end else begin
            op_valid[l] = edge_lane[l] && !side_skipped && (position >= 5'(edge_index[l]));
            op[l].first = (position == 5'(edge_index[l]));
            op[l].b_address = 5'(edge_index[l]) + 5'd15 - position;
          end
          op[l].round = op[l].first;
        end
      end

      EDGE_FINAL: begin
        for (int l = 0; l < LANE_COUNT; l++) begin
          op_valid[l] = edge_lane[l];
          op[l].mode = MODE_EDGE;
          op[l].last = 1'b1;
          op[l].tag.destination = DEST_TAPS;
          op[l].tag.address = 9'(EDGE_BASE) + {3'd0, current_field, right, edge_index[l]};
        end
      end

      // Matched filter: u[n] = q16(sum over l of conj(h12[l]) ec[n + l], S_U)
      FILTER: begin
        broadcast.source = BC_CHIP;
        broadcast.index = {7'd0, bank_pair, slot_chip[0]};
        broadcast.edge_valid = left_edge | right_edge;
        burst_read = 4'd1 << {bank_pair, slot_chip[0]};
        burst_address = slot_chip[9:1];
        taps_read = left_edge | right_edge;
        if (right_edge) begin
          taps_address = EDGE_BASE + {2'd0, current_field, 1'b1, 4'(filter_chip - window_end)};
        end else begin
          taps_address = EDGE_BASE + {2'd0, current_field, 1'b0, 4'(filter_chip - window_start)};
        end
        for (int l = 0; l < LANE_COUNT; l++) begin
          op_valid[l] = (5'(l) < group_size) && (tap[l] >= 0) && (tap[l] <= 15);
          op[l].mode = MODE_U;
          op[l].mac = 1'b1;
          op[l].conj_b = 1'b1;
          op[l].b_address = 5'(tap[l]);
          op[l].first = (tap[l] == 0);
          op[l].round = (tap[l] == 0);
          op[l].last = (tap[l] == 15);
          op[l].tag.destination = DEST_RESPONSE;
          op[l].tag.select = {1'b0, current_field};
          op[l].tag.address = base + {symbol, 4'd0};
        end
      end

      default: begin
      end
    endcase
  end

  // Step through edges, symbols, fields and lane groups
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 4'd0;
      position <= 5'd0;
      group <= 3'd0;
      right <= 1'b0;
      current_field <= 1'b0;
      symbol <= 5'd0;
      settle_count <= 5'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOAD;
            step <= 4'd0;
            current_field <= pair ? 1'b0 : field;
          end
        end

        LOAD: begin
          step <= step + 4'd1;
          if (step == 4'd15) begin
            state <= EDGE_TERMS;
            position <= 5'd0;
            group <= 3'd0;
            right <= 1'b0;
          end
        end

        EDGE_TERMS: begin
          if (side_skipped) begin
            position <= 5'd0;
            group <= 3'd0;
            right <= ~right;
            if (right) begin
              if (pair && !current_field) begin
                current_field <= 1'b1;
              end else begin
                state <= SETTLE;
                settle_count <= 5'd0;
              end
            end
          end else if (!stall) begin
            position <= position + 5'd1;
            if (position == 5'd14) begin
              position <= 5'd0;
              state <= EDGE_FINAL;
            end
          end
        end

        EDGE_FINAL: begin
          if (!stall) begin
            state <= EDGE_TERMS;
            group <= group + 3'd1;
            if (group == 3'(EDGE_GROUPS - 1)) begin
              group <= 3'd0;
              right <= ~right;
              if (right) begin
                if (pair && !current_field) begin
                  current_field <= 1'b1;
                end else begin
                  state <= SETTLE;
                  settle_count <= 5'd0;
                end
              end
            end
          end
        end

        SETTLE: begin
          settle_count <= settle_count + 5'd1;
          if (settle_count >= 5'd12 && writer_empty && pipeline_idle) begin
            state <= FILTER;
            symbol <= 5'd0;
            group <= 3'd0;
            position <= 5'd0;
            current_field <= pair ? 1'b0 : field;
          end
        end

        FILTER: begin
          if (!stall) begin
            position <= position + 5'd1;
            if (position == group_size + 5'd14) begin
              position <= 5'd0;
              group <= group + 3'd1;
              if (group == 3'(GROUPS - 1)) begin
                group <= 3'd0;
                if (pair && !current_field) begin
                  current_field <= 1'b1;
                end else begin
                  current_field <= pair ? 1'b0 : field;
                  symbol <= symbol + 5'd1;
                  if (symbol == symbol_count - 5'd1) begin
                    state <= DRAIN;
                    settle_count <= 5'd0;
                  end
                end
              end
            end
          end
        end

        DRAIN: begin
          settle_count <= settle_count + 5'd1;
          if (settle_count >= 5'd12 && pipeline_idle && !despread_busy) begin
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
