// Remodulator

module jd_remod
  import jd_pkg::*;
  import jd_core_pkg::*;
(
  input  logic        clk,

  // slot codes
  input  logic [15:0] scramble,
  input  logic [15:0] code_mask,
  input  logic [15:0] modulation_mask,
  input  logic [14:0] midamble_head,
  input  logic [14:0] midamble_tail,
  input  logic        pilots_enable,

  // pilot words of the symbols around the current system
  input  logic        window_write,
  input  logic [2:0]  window_slot,
  input  logic [63:0] window_data,
  input  logic [4:0]  window_symbol,

  // pilot chip for the broadcast bus, one cycle after the request
  input  broadcast_t  request,
  output logic [23:0] pilot_chip
);

  logic [63:0] window [8];

  always_ff @(posedge clk) begin
    if (window_write) begin
      window[window_slot] <= window_data;
    end
  end

  // Chip n = index - 16 of the requested field
  logic signed [10:0] chip;
  logic [3:0]  position;
  logic [4:0]  symbol;
  logic [2:0]  slot;
  logic [63:0] word;
  logic signed [11:0] sum_re;
  logic signed [11:0] sum_im;
  logic signed [11:0] value_re;
  logic signed [11:0] value_im;
  logic [1:0]  rotation;
  logic        negative;
  logic [3:0]  mid_index;
  logic        mid_bit;

  assign chip = $signed({2'b0, request.pilot_index}) - 11'sd16;
  assign position = chip[3:0];
  assign symbol = 5'(chip >>> 4);
  assign slot = 3'(symbol - window_symbol + 5'd1);
  assign word = window[slot];

  // Sum the pilots of the active codes with their Walsh and scrambling signs
  always_comb begin
    sum_re = '0;
    sum_im = '0;
    for (int k = 0; k < 16; k++) begin
      logic [3:0] level;
      logic signed [8:0] magnitude;
      logic signed [8:0] pilot_re;
      logic signed [8:0] pilot_im;
      level = word[4 * k +: 4];
      magnitude = modulation_mask[k] ? 9'(P_16) : 9'(P_QPSK);
      pilot_re = level[0] ? 9'(3 * magnitude) : magnitude;
      pilot_im = level[2] ? 9'(3 * magnitude) : magnitude;
      if (level[1]) begin
        pilot_re = -pilot_re;
      end
      if (level[3]) begin
        pilot_im = -pilot_im;
      end
      if (code_mask[k]) begin
        if (^(4'(k) & position)) begin
          sum_re = sum_re - 12'(pilot_re);
          sum_im = sum_im - 12'(pilot_im);
        end else begin
          sum_re = sum_re + 12'(pilot_re);
          sum_im = sum_im + 12'(pilot_im);
        end
      end
    end
  end

  // Apply the scrambling sign and the chip rotation, or use the midamble
  always_comb begin
    value_re = '0;
    value_im = '0;
    mid_index = 4'd0;
    mid_bit = 1'b0;
    rotation = 2'd0;
    negative = 1'b0;
    if (chip >= 11'sd0 && chip < 11'sd352) begin
      if (pilots_enable) begin
        rotation = position[1:0];
        negative = scramble[position];
        value_re = 12'(sum_re);
        value_im = 12'(sum_im);
      end
    end else if (!request.field && chip >= 11'sd352 && chip < 11'sd367) begin
      mid_index = 4'(chip - 11'sd352);
      mid_bit = midamble_head[mid_index];
      rotation = mid_index[1:0];
      negative = mid_bit;
      value_re = 12'(P_MID);
    end else if (request.field && chip >= -11'sd15 && chip < 11'sd0) begin
      mid_index = 4'(chip + 11'sd15);
      mid_bit = midamble_tail[mid_index];
      rotation = mid_index[1:0] + 2'd1;
      negative = mid_bit;
      value_re = 12'(P_MID);
    end
  end

  always_ff @(posedge clk) begin
    logic signed [11:0] rotated_re;
    logic signed [11:0] rotated_im;
    case (rotation)
      2'd0: begin
        rotated_re = value_re;
        rotated_im = value_im;
      end
      2'd1: begin
        rotated_re = -value_im;
        rotated_im = value_re;
      end
      2'd2: begin
        rotated_re = -value_re;
        rotated_im = -value_im;
      end
      default: begin
        rotated_re = value_im;
        rotated_im = -value_re;
      end
    endcase
    if (negative) begin
      rotated_re = -rotated_re;
      rotated_im = -rotated_im;
    end
    pilot_chip <= {rotated_im, rotated_re};
  end

endmodule
