// Tap autocorrelation job

module jd_job_autocorrelation
  import jd_pkg::*;
  import jd_core_pkg::*;
#(
  parameter int LANE_COUNT = LANES
) (
  input  logic        clk,
  input  logic        rst_n,

  // job control
  input  logic        start,
  output logic        done,

  // issue
  input  logic        pipeline_idle,
  output lane_op_t    op [LANE_COUNT],
  output logic [LANE_COUNT-1:0] op_valid,
  output broadcast_t  broadcast
);

  localparam int GROUPS = (16 + LANE_COUNT - 1) / LANE_COUNT;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    TERMS,
    FINAL,
    DRAIN
  } state_t;

  state_t      state;
  logic [2:0]  group;
  logic [3:0]  step;
  logic [4:0]  lag [LANE_COUNT];
  logic [$clog2(LANE_COUNT)-1:0] lane;

  assign lane = step[$clog2(LANE_COUNT)-1:0];

  always_comb begin
    for (int l = 0; l < LANE_COUNT; l++) begin
      lag[l] = 5'(group * LANE_COUNT + l);
    end
  end

  // a[lag] = sum over n of conj(h12[n]) h12[n + lag]
  always_comb begin
    op_valid = '0;
    broadcast = '0;
    for (int l = 0; l < LANE_COUNT; l++) begin
      op[l] = '0;
      op[l].mode = MODE_WIDE;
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

      TERMS: begin
        broadcast.source = BC_H12;
        broadcast.index = 9'(step);
        for (int l = 0; l < LANE_COUNT; l++) begin
          op_valid[l] = (lag[l] < 5'd16) && (5'(step) + lag[l] < 5'd16);
          op[l].mac = 1'b1;
          op[l].first = (step == 4'd0);
          op[l].conj_a = 1'b1;
          op[l].b_address = 5'(step) + lag[l];
        end
      end

      FINAL: begin
        op_valid[lane] = (lag[lane] < 5'd16);
        op[lane].last = 1'b1;
        op[lane].tag.destination = DEST_RESPONSE;
        op[lane].tag.address = 9'(lag[lane]);
      end

      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      group <= 3'd0;
      step <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOAD;
            group <= 3'd0;
            step <= 4'd0;
          end
        end

        LOAD: begin
          step <= step + 4'd1;
          if (step == 4'd15) begin
            state <= TERMS;
          end
        end

        TERMS: begin
          step <= step + 4'd1;
          if (step == 4'd15) begin
            step <= 4'd0;
            state <= FINAL;
          end
        end

        FINAL: begin
          step <= step + 4'd1;
          if (step == 4'(LANE_COUNT - 1)) begin
            step <= 4'd0;
            group <= group + 3'd1;
            state <= (group == 3'(GROUPS - 1)) ? DRAIN : TERMS;
          end
        end

        DRAIN: begin
          if (pipeline_idle) begin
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
