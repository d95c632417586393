// Pivot unit

module jd_pivot
  import jd_pkg::*;
#(
  parameter int LANE_COUNT = LANES
) (
  input  logic        clk,
  input  logic        rst_n,

  // pivot argument from a lane accumulator
  input  logic        start,
  input  logic [39:0] argument,
  input  logic [5:0]  index,
  output logic        busy,

  // floor check of the least-squares factor
  input  logic        floor_clear,
  output logic        floored,

  // reciprocal pivots to the lanes, on ports 0 and 1 only
  input  logic [5:0]  read_index [LANE_COUNT],
  output logic [15:0] read_value [LANE_COUNT]
);

  localparam int LIMIT_BIT = 2 * P_PIV;
  localparam int WIDTH = LIMIT_BIT + 1;

  // Power starts as the 39-bit argument shifted up by twice the top bit index
  localparam int POWER_WIDTH = 39 + 30;
  localparam logic [WIDTH+1:0] LIMIT = (WIDTH + 2)'(1) << LIMIT_BIT;

  logic [15:0] pivots [64];
  logic [4:0]  bit_count;
  logic [15:0] root;
  logic [5:0]  target;

  // Find the largest root whose square times the argument stays within the limit
  // For the bit i under test, square holds root^2 t, middle holds 2^(i+1) root t
  // and power holds 2^(2i) t, so every shift is by a constant.
  // Square and middle never exceed the limit (an accepted trial bounds both), so they
  // fit in WIDTH bits; a power above the limit rejects the bit on its own.
  logic [WIDTH-1:0] square;
  logic [WIDTH-1:0] middle;
  logic [POWER_WIDTH-1:0] power;
  logic [WIDTH+1:0] trial;
  logic        power_small;
  logic [3:0]  bit_index;
  logic        accept;

  // Clamp the argument below at one
  logic signed [39:0] argument_signed;
  logic [38:0] argument_clamped;

  assign argument_signed = $signed(argument);
  assign argument_clamped = (argument_signed < 40'sd1) ? 39'd1 : argument[38:0];

  assign bit_index = 4'(bit_count - 5'd1);
  assign power_small = (power[POWER_WIDTH-1:WIDTH] == '0);
  assign trial = (WIDTH + 2)'(square) + (WIDTH + 2)'(middle) + (WIDTH + 2)'(power[WIDTH-1:0]);
  assign accept = power_small & (trial <= LIMIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count <= 5'd0;
    end else if (start) begin
      bit_count <= 5'd16;
    end else if (bit_count != 5'd0) begin
      bit_count <= bit_count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      target <= index;
      root <= 16'd0;
      square <= '0;
      middle <= '0;
      power <= POWER_WIDTH'(argument_clamped) << 30;
    end else if (bit_count != 5'd0) begin
      power <= power >> 2;
      if (accept) begin
        root[bit_index] <= 1'b1;
        square <= WIDTH'(trial);
        middle <= (middle >> 1) + power[WIDTH-1:0];
      end else begin
        middle <= middle >> 1;
      end
    end
  end

  // Write the pivot when the last bit is decided
  logic finishing;

  assign finishing = (bit_count == 5'd1);

  always_ff @(posedge clk) begin
    if (finishing) begin
      pivots[target] <= accept ? (root | 16'd1) : root;
    end
  end

  assign busy = start | (bit_count != 5'd0);

  // Note a pivot argument below the floor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floored <= 1'b0;
    end else if (floor_clear) begin
      floored <= 1'b0;
    end else if (start && (argument_signed < 40'(T_FLOOR))) begin
      floored <= 1'b1;
    end
  end

  // Read two ports; the others read zero
  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_read
    if (lane < 2) begin : g_port
      assign read_value[lane] = pivots[read_index[lane]];
    end else begin : g_unused
      assign read_value[lane] = 16'd0;
    end
  end

endmodule
