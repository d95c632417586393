// Response builder

module jd_response
  import jd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // slot codes
  input  logic [15:0]  scramble,
  input  logic [15:0]  code_mask,
  input  logic [15:0]  noise,

  // tap operands
  input  logic         tap_write,
  input  logic [3:0]   tap_index,
  input  logic [31:0]  tap_value,
  output logic [383:0] h12_bank,

  // tap autocorrelation from the lanes
  input  logic         autocorrelation_write,
  input  logic [3:0]   autocorrelation_index,
  input  logic [79:0]  autocorrelation_value,

  // correlation blocks
  input  logic         correlation_start,
  output logic         correlation_busy,

  // despreader
  input  logic         chip_valid,
  input  logic [31:0]  chip_value,
  input  logic         chip_field,
  input  logic         chip_pair,
  input  logic [8:0]   chip_word,
  output logic         despread_busy,

  // writes to the pilots or solution memory
  input  logic         write_ready,
  output logic         write_valid,
  output logic         write_solution,
  output logic [8:0]   write_address,
  output logic [63:0]  write_data
);

  localparam int A_WIDTH = 32;
  localparam int T_WIDTH = 36;
  localparam int R_WIDTH = 40;
  localparam logic [8:0] D_BASE = 9'd48;
  localparam logic [8:0] B_BASE = 9'd128;

  // Tap operands
  logic [23:0] h12 [16];

  always_ff @(posedge clk) begin
    if (tap_write) begin
      h12[tap_index] <= {tap_value[31:20], tap_value[15:4]};
    end
  end

  for (genvar l = 0; l < 16; l++) begin : g_h12
    assign h12_bank[24 * l +: 24] = h12[l];
  end

  // Tap autocorrelation a[0..15]
  logic signed [A_WIDTH-1:0] auto_re [16];
  logic signed [A_WIDTH-1:0] auto_im [16];

  always_ff @(posedge clk) begin
    if (autocorrelation_write) begin
      auto_re[autocorrelation_index] <= autocorrelation_value[A_WIDTH-1:0];
      auto_im[autocorrelation_index] <= autocorrelation_value[40 +: A_WIDTH];
    end
  end

  // Effective code rotation: b_k[q] = j^rotation
  function automatic logic [1:0] code_rotation(input logic [3:0] k, input logic [3:0] q, input logic [15:0] bits);
    logic negative;
    negative = (^(k & q)) ^ bits[q];
    return q[1:0] + {negative, 1'b0};
  endfunction

  // Correlation sequencing: stage one of column p runs beside stage two of column p - 1
  logic        running;
  logic [5:0]  period;
  logic [3:0]  step;
  logic [4:0]  column;
  logic        column_r1;
  logic [3:0]  column_code;
  logic        stage1_active;
  logic        stage2_active;
  logic        capture_column;

  assign column = period[4:0];
  assign column_r1 = column[4];
  assign column_code = column[3:0];
  assign stage1_active = running && (period <= 6'd31);
  assign stage2_active = running && (period >= 6'd1) && (period <= 6'd32);
  assign capture_column = running && (step == 4'd0) && (period >= 6'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      period <= 6'd0;
      step <= 4'd0;
    end else if (!running) begin
      if (correlation_start) begin
        running <= 1'b1;
        period <= 6'd0;
        step <= 4'd0;
      end
    end else if (period == 6'd33) begin
      running <= 1'b0;
    end else begin
      step <= step + 4'd1;
      if (step == 4'd15) begin
        period <= period + 6'd1;
      end
    end
  end

  // Sliding autocorrelation window of stage one
  logic signed [A_WIDTH-1:0] window_re [16];
  logic signed [A_WIDTH-1:0] window_im [16];
  logic signed [A_WIDTH-1:0] feed_re;
  logic signed [A_WIDTH-1:0] feed_im;
  logic [3:0]  feed_index;
  logic        load_window;

  assign load_window = stage1_active && (step == 4'd15);

  // Feed conj(a[step + 1]) for R0 and a[15 - step] for R1
  always_comb begin
    feed_index = column_r1 ? (4'd15 - step) : (step + 4'd1);
    feed_re = auto_re[feed_index];
    feed_im = column_r1 ? auto_im[feed_index] : -auto_im[feed_index];
    if (!column_r1 && step == 4'd15) begin
      feed_re = '0;
      feed_im = '0;
    end
  end

  // Load the window for the next column: a[q] for R0, zero for R1
  logic next_r1;

  assign next_r1 = (column == 5'd15) || column_r1;

  always_ff @(posedge clk) begin
    if ((!running && correlation_start) || load_window) begin
      for (int q = 0; q < 16; q++) begin
        window_re[q] <= (running && next_r1) ? '0 : auto_re[q];
        window_im[q] <= (running && next_r1) ? '0 : auto_im[q];
      end
    end else if (stage1_active) begin
      window_re[0] <= feed_re;
      window_im[0] <= feed_im;
      for (int q = 1; q < 16; q++) begin
        window_re[q] <= window_re[q - 1];
        window_im[q] <= window_im[q - 1];
      end
    end
  end

  // Stage one: T[q] = sum over q' of b_k'[q'] a[q - q'] (or a[16 + q - q'])
  logic signed [T_WIDTH-1:0] stage_re [16];
  logic signed [T_WIDTH-1:0] stage_im [16];
  logic [1:0]  stage1_rotation;

  assign stage1_rotation = code_rotation(column_code, step, scramble);

  // Despread results wait in the stage one registers
  logic        hold_write;
  logic [3:0]  hold_code;
  logic [15:0] hold_re [16];
  logic [15:0] hold_im [16];
  logic        capture_symbol;
  logic        capture_field;

  always_ff @(posedge clk) begin
    if (stage1_active) begin
      for (int q = 0; q < 16; q++) begin
        stage_re[q] <= ((step == 4'd0) ? '0 : stage_re[q]) + T_WIDTH'(rotate_re(window_re[q], window_im[q], stage1_rotation));
        stage_im[q] <= ((step == 4'd0) ? '0 : stage_im[q]) + T_WIDTH'(rotate_im(window_re[q], window_im[q], stage1_rotation));
      end
    end
  end

  // Hand T to stage two: T[0] is used at once, T[1..15] shift out of the transfer registers
  logic signed [T_WIDTH-1:0] transfer_re [15];
  logic signed [T_WIDTH-1:0] transfer_im [15];

  always_ff @(posedge clk) begin
    if (stage2_active) begin
      for (int q = 0; q < 15; q++) begin
        if (step == 4'd0) begin
          transfer_re[q] <= stage_re[q + 1];
          transfer_im[q] <= stage_im[q + 1];
        end else if (q < 14) begin
          transfer_re[q] <= transfer_re[q + 1];
          transfer_im[q] <= transfer_im[q + 1];
        end
      end
    end
  end

  function automatic logic signed [R_WIDTH-1:0] rotate_re(input logic signed [R_WIDTH-1:0] re,
                                                          input logic signed [R_WIDTH-1:0] im,
                                                          input logic [1:0] rotation);
    case (rotation)
      2'd0: return re;
      2'd1: return -im;
      2'd2: return -re;
      default: return im;
    endcase
  endfunction

  function automatic logic signed [R_WIDTH-1:0] rotate_im(input logic signed [R_WIDTH-1:0] re,
                                                          input logic signed [R_WIDTH-1:0] im,
                                                          input logic [1:0] rotation);
    case (rotation)
      2'd0: return im;
      2'd1: return re;
      2'd2: return -im;
      default: return -re;
    endcase
  endfunction

  // Stage two: R[k] = sum over q of conj(b_k[q]) T[q], also the despreader
  logic signed [R_WIDTH-1:0] sum_re [16];
  logic signed [R_WIDTH-1:0] sum_im [16];
  logic signed [R_WIDTH-1:0] input_re;
  logic signed [R_WIDTH-1:0] input_im;
  logic [3:0]  input_step;
  logic        input_valid;
  logic [3:0]  chip_count;

  always_comb begin
    if (stage2_active) begin
      input_re = (step == 4'd0) ? R_WIDTH'(stage_re[0]) : R_WIDTH'(transfer_re[0]);
      input_im = (step == 4'd0) ? R_WIDTH'(stage_im[0]) : R_WIDTH'(transfer_im[0]);
      input_step = step;
      input_valid = 1'b1;
    end else begin
      input_re = R_WIDTH'($signed(chip_value[15:0]));
      input_im = R_WIDTH'($signed(chip_value[31:16]));
      input_step = chip_count;
      input_valid = chip_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      for (int k = 0; k < 16; k++) begin
        sum_re[k] <= ((input_step == 4'd0) ? '0 : sum_re[k]) + rotate_re(input_re, input_im, 2'd0 - code_rotation(4'(k), input_step, scramble));
        sum_im[k] <= ((input_step == 4'd0) ? '0 : sum_im[k]) + rotate_im(input_re, input_im, 2'd0 - code_rotation(4'(k), input_step, scramble));
      end
    end
  end

  // Count despread chips of a symbol
  logic [8:0]  symbol_word;
  logic        symbol_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_count <= 4'd0;
      capture_symbol <= 1'b0;
    end else begin
      capture_symbol <= chip_valid & (chip_count == 4'd15);
      if (chip_valid) begin
        chip_count <= chip_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chip_valid && chip_count == 4'd15) begin
      capture_field <= chip_field;
      symbol_word <= chip_word;
      symbol_pair <= chip_pair;
    end
  end

  // Round the symbol and keep it until both fields are there
  logic [15:0] despread_re [16];
  logic [15:0] despread_im [16];

  for (genvar k = 0; k < 16; k++) begin : g_despread
    jd_saturate_shift u_re (
      .value  (sum_re[k] + (R_WIDTH'(1) <<< (S_Y - 1))),
      .shift  (4'(S_Y)),
      .result (despread_re[k])
    );

    jd_saturate_shift u_im (
      .value  (sum_im[k] + (R_WIDTH'(1) <<< (S_Y - 1))),
      .shift  (4'(S_Y)),
      .result (despread_im[k])
    );
  end

  logic [15:0] field1_re [16];
  logic [15:0] field1_im [16];
  logic [15:0] field2_re [16];
  logic [15:0] field2_im [16];
  logic [8:0]  hold_word;

  always_ff @(posedge clk) begin
    if (capture_symbol) begin
      for (int k = 0; k < 16; k++) begin
        if (!capture_field || !symbol_pair) begin
          field1_re[k] <= code_mask[k] ? despread_re[k] : 16'd0;
          field1_im[k] <= code_mask[k] ? despread_im[k] : 16'd0;
        end
        if (capture_field || !symbol_pair) begin
          field2_re[k] <= code_mask[k] ? despread_re[k] : 16'd0;
          field2_im[k] <= code_mask[k] ? despread_im[k] : 16'd0;
        end
      end
      hold_word <= symbol_word;
    end
  end

  // Write one word per code after the symbol is complete
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_write <= 1'b0;
      hold_code <= 4'd0;
    end else if (capture_symbol && (capture_field || !symbol_pair)) begin
      hold_write <= 1'b1;
      hold_code <= 4'd0;
    end else if (hold_write && write_ready) begin
      hold_code <= hold_code + 4'd1;
      if (hold_code == 4'd15) begin
        hold_write <= 1'b0;
      end
    end
  end

  assign despread_busy = hold_write | capture_symbol | (chip_count != 4'd0);

  // Correlation results: q16(R, S_R), noise on the diagonal, inactive codes masked
  logic        result_valid;
  logic [2:0]  result_pair;
  logic [4:0]  result_column;
  logic [15:0] result_re [2];
  logic [15:0] result_im [2];
  logic [15:0] rounded_re [16];
  logic [15:0] rounded_im [16];

  for (genvar k = 0; k < 16; k++) begin : g_round
    jd_saturate_shift u_re (
      .value  (sum_re[k] + (R_WIDTH'(1) <<< (S_R - 1))),
      .shift  (4'(S_R)),
      .result (rounded_re[k])
    );

    jd_saturate_shift u_im (
      .value  (sum_im[k] + (R_WIDTH'(1) <<< (S_R - 1))),
      .shift  (4'(S_R)),
      .result (rounded_im[k])
    );
  end

  // Keep the rounded column and walk its eight row pairs
  logic        drain_active;
  logic [2:0]  drain_pair;
  logic [4:0]  drain_column;
  logic [15:0] column_re [16];
  logic [15:0] column_im [16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_pair <= 3'd0;
    end else if (capture_column) begin
      drain_active <= 1'b1;
      drain_pair <= 3'd0;
    end else if (drain_active) begin
      drain_pair <= drain_pair + 3'd1;
      if (drain_pair == 3'd7) begin
        drain_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_column) begin
      drain_column <= 5'(period - 6'd2);
      column_re <= rounded_re;
      column_im <= rounded_im;
    end
  end

  // Post-process one row pair
  logic        drain_keep;
  logic [3:0]  drain_code;
  logic [15:0] entry_re [2];
  logic [15:0] entry_im [2];

  always_comb begin
    drain_code = drain_column[3:0];
    for (int half = 0; half < 2; half++) begin
      logic [3:0] row;
      logic signed [17:0] with_noise;
      row = {drain_pair, 1'b0} + 4'(half);
      with_noise = 18'($signed(column_re[row])) + ((!drain_column[4] && row == drain_code) ? 18'($signed({2'b0, noise})) : 18'sd0);
      if (with_noise > 18'sd32767) begin
        entry_re[half] = 16'h7fff;
      end else begin
        entry_re[half] = with_noise[15:0];
      end
      entry_im[half] = column_im[row];
      if (!code_mask[row] || !code_mask[drain_code]) begin
        entry_re[half] = (!drain_column[4] && row == drain_code) ? 16'(D_ONE) : 16'd0;
        entry_im[half] = 16'd0;
      end
    end
    drain_keep = drain_column[4] || ({drain_pair, 1'b0} >= {drain_code[3:1], 1'b0});
  end

  // Word offsets of the lower diagonal-block columns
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= drain_active & drain_keep;
    end
  end

  always_ff @(posedge clk) begin
    result_pair <= drain_pair;
    result_column <= drain_column;
    result_re <= entry_re;
    result_im <= entry_im;
  end

  // Write port
  always_comb begin
    if (hold_write) begin
      write_valid = 1'b1;
      write_solution = 1'b1;
      write_address = hold_word + 9'(hold_code);
      write_data = {field2_im[hold_code], field2_re[hold_code], field1_im[hold_code], field1_re[hold_code]};
    end else begin
      write_valid = result_valid;
      write_solution = 1'b0;
      if (result_column[4]) begin
        write_address = B_BASE + {2'd0, result_column[3:0], 3'd0} + 9'(result_pair);
      end else begin
        write_address = D_BASE + d_column_offset(result_column[3:0]) + 9'(result_pair) - 9'(result_column[3:1]);
      end
      write_data = {result_im[1], result_re[1], result_im[0], result_re[0]};
    end
  end

  assign correlation_busy = running | drain_active | result_valid;

endmodule
