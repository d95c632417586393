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
  localparam int R_WIDTH = 40;
  localparam int Y_WIDTH = 21;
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

  // Correlation sequencing
  // One count runs the whole job. Stage one of column p runs in period p, and
  // its transform and rounded results follow a fixed number of cycles later.
  localparam logic [9:0] LAST_COUNT = 10'd535;

  logic        running;
  logic [9:0]  count;
  logic [5:0]  period;
  logic [3:0]  step;
  logic [4:0]  column;
  logic        column_r1;
  logic        stage1_active;

  assign period = count[9:4];
  assign step = count[3:0];
  assign column = period[4:0];
  assign column_r1 = column[4];
  assign stage1_active = running && (period <= 6'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      count <= 10'd0;
    end else if (!running) begin
      if (correlation_start) begin
        running <= 1'b1;
        count <= 10'd0;
      end
    end else if (count == LAST_COUNT) begin
      running <= 1'b0;
    end else begin
      count <= count + 10'd1;
    end
  end

  // Sliding autocorrelation window
  // At step q of column p, entry s holds a[q - s] (conjugated where q < s) for
  // R0 and a[16 + q - s] (zero where s <= q) for R1. The conjugation is kept as
  // a flag and applied as a sign in the terms.
  logic signed [A_WIDTH-1:0] window_re [16];
  logic signed [A_WIDTH-1:0] window_im [16];
  logic [15:0] window_conjugate;
  logic        load_window;
  logic        next_r1;

  assign load_window = (!running && correlation_start) || (stage1_active && (step == 4'd15));
  assign next_r1 = running && ((column == 5'd15) || column_r1);

  always_ff @(posedge clk) begin
    if (load_window) begin
      window_re[0] <= next_r1 ? '0 : auto_re[0];
      window_im[0] <= next_r1 ? '0 : auto_im[0];
      window_conjugate[0] <= 1'b0;
      for (int s = 1; s < 16; s++) begin
        window_re[s] <= next_r1 ? auto_re[16 - s] : auto_re[s];
        window_im[s] <= next_r1 ? auto_im[16 - s] : auto_im[s];
        window_conjugate[s] <= !next_r1;
      end
    end else if (stage1_active) begin
      window_re[0] <= column_r1 ? '0 : auto_re[4'(step + 4'd1)];
      window_im[0] <= column_r1 ? '0 : auto_im[4'(step + 4'd1)];
      window_conjugate[0] <= 1'b0;
      for (int s = 1; s < 16; s++) begin
        window_re[s] <= window_re[s - 1];
        window_im[s] <= window_im[s - 1];
        window_conjugate[s] <= window_conjugate[s - 1];
      end
    end
  end

  // Register the term rotations of the next cycle
  // The rotation of u[q] and the code rotation of a term combine into one
  // rotation, decoded a cycle early so that no count logic feeds the adders.
  logic [9:0]  next_count;
  logic [1:0]  term_rotations [16];

  assign next_count = running ? (count + 10'd1) : 10'd0;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      term_rotations[s] <= code_rotation(next_count[7:4], 4'(s), scramble) - code_rotation(4'd0, next_count[3:0], scramble);
    end
  end

  // Stage one terms: u[q] = v[q] j^-q sum over s of b_p[s] a[q - s]
  // Each term is a swap and two sign flips. A negation is an inversion here,
  // which keeps a term in A_WIDTH bits, and the count of inversions is added
  // once as the carry.
  logic signed [A_WIDTH-1:0] term_re [16];
  logic signed [A_WIDTH-1:0] term_im [16];
  logic [15:0] invert_re;
  logic [15:0] invert_im;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic swap;
      swap = term_rotations[s][0];
      invert_re[s] = (term_rotations[s][1] ^ term_rotations[s][0]) ^ (swap & window_conjugate[s]);
      invert_im[s] = term_rotations[s][1] ^ (!swap & window_conjugate[s]);
      term_re[s] = (swap ? window_im[s] : window_re[s]) ^ {A_WIDTH{invert_re[s]}};
      term_im[s] = (swap ? window_re[s] : window_im[s]) ^ {A_WIDTH{invert_im[s]}};
    end
  end

  // Stage one adder tree
  // One addition a cycle, and each level grows by one bit, so every sum is exact.
  logic signed [A_WIDTH:0]   pair_re [8];
  logic signed [A_WIDTH:0]   pair_im [8];
  logic signed [A_WIDTH+1:0] quad_re [4];
  logic signed [A_WIDTH+1:0] quad_im [4];
  logic signed [A_WIDTH+2:0] half_re [2];
  logic signed [A_WIDTH+2:0] half_im [2];
  logic [4:0]  carry_re [3];
  logic [4:0]  carry_im [3];
  logic signed [R_WIDTH-1:0] transform_re;
  logic signed [R_WIDTH-1:0] transform_im;

  // Add the terms in pairs
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      pair_re[i] <= (A_WIDTH + 1)'(term_re[2 * i]) + (A_WIDTH + 1)'(term_re[2 * i + 1]);
      pair_im[i] <= (A_WIDTH + 1)'(term_im[2 * i]) + (A_WIDTH + 1)'(term_im[2 * i + 1]);
    end
    carry_re[0] <= 5'($countones(invert_re));
    carry_im[0] <= 5'($countones(invert_im));
  end

  // Add the pairs in fours
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      quad_re[i] <= (A_WIDTH + 2)'(pair_re[2 * i]) + (A_WIDTH + 2)'(pair_re[2 * i + 1]);
      quad_im[i] <= (A_WIDTH + 2)'(pair_im[2 * i]) + (A_WIDTH + 2)'(pair_im[2 * i + 1]);
    end
    carry_re[1] <= carry_re[0];
    carry_im[1] <= carry_im[0];
  end

  // Add the fours in halves
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      half_re[i] <= (A_WIDTH + 3)'(quad_re[2 * i]) + (A_WIDTH + 3)'(quad_re[2 * i + 1]);
      half_im[i] <= (A_WIDTH + 3)'(quad_im[2 * i]) + (A_WIDTH + 3)'(quad_im[2 * i + 1]);
    end
    carry_re[2] <= carry_re[1];
    carry_im[2] <= carry_im[1];
  end

  // Add the halves and the inversion carry
  always_ff @(posedge clk) begin
    transform_re <= R_WIDTH'(half_re[0]) + R_WIDTH'(half_re[1]) + R_WIDTH'(carry_re[2]);
    transform_im <= R_WIDTH'(half_im[0]) + R_WIDTH'(half_im[1]) + R_WIDTH'(carry_im[2]);
  end

  // Stage two: R[k] = sum over q of w_k[q] u[q], a serial Walsh-Hadamard transform
  // Four delay-feedback butterflies (delays 8, 4, 2, 1), each with an output
  // register, turn one input a cycle into one result a cycle in code order.
  // Element q of column p enters at count 16 p + q + 4, so a butterfly with
  // input latency L sees element (count - 4 - L) mod 16, and R[k] of column p
  // leaves the last register at count 16 p + k + 23.
  logic signed [R_WIDTH-1:0] delay8_re [8];
  logic signed [R_WIDTH-1:0] delay8_im [8];
  logic signed [R_WIDTH-1:0] delay4_re [4];
  logic signed [R_WIDTH-1:0] delay4_im [4];
  logic signed [R_WIDTH-1:0] delay2_re [2];
  logic signed [R_WIDTH-1:0] delay2_im [2];
  logic signed [R_WIDTH-1:0] delay1_re;
  logic signed [R_WIDTH-1:0] delay1_im;
  logic signed [R_WIDTH-1:0] butterfly8_re;
  logic signed [R_WIDTH-1:0] butterfly8_im;
  logic signed [R_WIDTH-1:0] butterfly4_re;
  logic signed [R_WIDTH-1:0] butterfly4_im;
  logic signed [R_WIDTH-1:0] butterfly2_re;
  logic signed [R_WIDTH-1:0] butterfly2_im;
  logic signed [R_WIDTH-1:0] butterfly1_re;
  logic signed [R_WIDTH-1:0] butterfly1_im;
  logic [3:0]  element8;
  logic [3:0]  element4;
  logic [3:0]  element2;
  logic [3:0]  element1;

  assign element8 = step - 4'd4;
  assign element4 = step - 4'd13;
  assign element2 = step - 4'd2;
  assign element1 = step - 4'd5;

  always_ff @(posedge clk) begin
    if (running) begin
      if (element8[3]) begin
        butterfly8_re <= delay8_re[7] + transform_re;
        butterfly8_im <= delay8_im[7] + transform_im;
        delay8_re[0] <= delay8_re[7] - transform_re;
        delay8_im[0] <= delay8_im[7] - transform_im;
      end else begin
        butterfly8_re <= delay8_re[7];
        butterfly8_im <= delay8_im[7];
        delay8_re[0] <= transform_re;
        delay8_im[0] <= transform_im;
      end
      for (int i = 1; i < 8; i++) begin
        delay8_re[i] <= delay8_re[i - 1];
        delay8_im[i] <= delay8_im[i - 1];
      end

      if (element4[2]) begin
        butterfly4_re <= delay4_re[3] + butterfly8_re;
        butterfly4_im <= delay4_im[3] + butterfly8_im;
        delay4_re[0] <= delay4_re[3] - butterfly8_re;
        delay4_im[0] <= delay4_im[3] - butterfly8_im;
      end else begin
        butterfly4_re <= delay4_re[3];
        butterfly4_im <= delay4_im[3];
        delay4_re[0] <= butterfly8_re;
        delay4_im[0] <= butterfly8_im;
      end
      for (int i = 1; i < 4; i++) begin
        delay4_re[i] <= delay4_re[i - 1];
        delay4_im[i] <= delay4_im[i - 1];
      end

      if (element2[1]) begin
        butterfly2_re <= delay2_re[1] + butterfly4_re;
        butterfly2_im <= delay2_im[1] + butterfly4_im;
        delay2_re[0] <= delay2_re[1] - butterfly4_re;
        delay2_im[0] <= delay2_im[1] - butterfly4_im;
      end else begin
        butterfly2_re <= delay2_re[1];
        butterfly2_im <= delay2_im[1];
        delay2_re[0] <= butterfly4_re;
        delay2_im[0] <= butterfly4_im;
      end
      delay2_re[1] <= delay2_re[0];
      delay2_im[1] <= delay2_im[0];

      if (element1[0]) begin
        butterfly1_re <= delay1_re + butterfly2_re;
        butterfly1_im <= delay1_im + butterfly2_im;
        delay1_re <= delay1_re - butterfly2_re;
        delay1_im <= delay1_im - butterfly2_im;
      end else begin
        butterfly1_re <= delay1_re;
        butterfly1_im <= delay1_im;
        delay1_re <= butterfly2_re;
        delay1_im <= butterfly2_im;
      end
    end
  end

  // Round one result a cycle: q16(R, S_R)
  logic signed [R_WIDTH-1:0] round_sum_re;
  logic signed [R_WIDTH-1:0] round_sum_im;
  logic signed [15:0] rounded_re;
  logic signed [15:0] rounded_im;

  assign round_sum_re = (butterfly1_re + (R_WIDTH'(1) <<< (S_R - 1))) >>> S_R;
  assign round_sum_im = (butterfly1_im + (R_WIDTH'(1) <<< (S_R - 1))) >>> S_R;

  always_ff @(posedge clk) begin
    rounded_re <= saturate16(round_sum_re);
    rounded_im <= saturate16(round_sum_im);
  end

  function automatic logic [15:0] saturate16(input logic signed [R_WIDTH-1:0] value);
    if (value > R_WIDTH'(32767)) begin
      return 16'h7fff;
    end else if (value < -R_WIDTH'(32768)) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // Track the rounded result: column and row of element count - 24
  logic [9:0]  rounded_position;
  logic        rounded_valid;
  logic [4:0]  rounded_column;
  logic [3:0]  rounded_row;

  assign rounded_position = count - 10'd24;
  assign rounded_valid = running && (count >= 10'd24);
  assign rounded_column = rounded_position[8:4];
  assign rounded_row = rounded_position[3:0];

  // Add the noise on the diagonal and mask inactive codes
  logic        entry_valid;
  logic [4:0]  entry_column;
  logic [3:0]  entry_row;
  logic [15:0] entry_re;
  logic [15:0] entry_im;
  logic [15:0] even_re;
  logic [15:0] even_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= rounded_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic signed [17:0] with_noise;
    logic        diagonal;
    diagonal = !rounded_column[4] && (rounded_row == rounded_column[3:0]);
    with_noise = 18'($signed(rounded_re)) + (diagonal ? 18'($signed({2'b0, noise})) : 18'sd0);
    entry_column <= rounded_column;
    entry_row <= rounded_row;
    if (!code_mask[rounded_row] || !code_mask[rounded_column[3:0]]) begin
      entry_re <= diagonal ? 16'(D_ONE) : 16'd0;
      entry_im <= 16'd0;
    end else begin
      entry_re <= (with_noise > 18'sd32767) ? 16'h7fff : with_noise[15:0];
      entry_im <= rounded_im;
    end
  end

  // Pair rows 2i and 2i + 1 into one word
  always_ff @(posedge clk) begin
    if (entry_valid && !entry_row[0]) begin
      even_re <= entry_re;
      even_im <= entry_im;
    end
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

  logic        result_valid;
  logic [2:0]  result_pair;
  logic [8:0]  result_address;

  assign result_pair = entry_row[3:1];
  assign result_valid = entry_valid && entry_row[0] && (entry_column[4] || (entry_row[3:1] >= entry_column[3:1]));

  always_comb begin
    if (entry_column[4]) begin
      result_address = B_BASE + {2'd0, entry_column[3:0], 3'd0} + 9'(result_pair);
    end else begin
      result_address = D_BASE + d_column_offset(entry_column[3:0]) + 9'(result_pair) - 9'(entry_column[3:1]);
    end
  end

  assign correlation_busy = running | entry_valid;

  // Register the chips from the result writer
  logic        despread_valid;
  logic [31:0] despread_value;
  logic        despread_field;
  logic        despread_pair;
  logic [8:0]  despread_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      despread_valid <= 1'b0;
    end else begin
      despread_valid <= chip_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (chip_valid) begin
      despread_value <= chip_value;
      despread_field <= chip_field;
      despread_pair <= chip_pair;
      despread_word <= chip_word;
    end
  end

  // Despreader: y[k] = sum over q of conj(b_k[q]) u[q]
  // With k = 4 k1 + k0 and q = 4 q1 + q0 the code sign splits into
  // (-1)^(k0 q0) (-1)^(k1 q1). Four inner sums take a group of four chips, and
  // four outer steps add the group into the codes. The outer steps of one group
  // end before the next group can, since a chip takes at least a cycle.
  localparam int I_WIDTH = 18;

  // Rotate the chip by j^-q and the scrambling sign
  logic [3:0]  chip_count;
  logic [1:0]  chip_rotation;
  logic signed [I_WIDTH-1:0] chip_re;
  logic signed [I_WIDTH-1:0] chip_im;
  logic signed [I_WIDTH-1:0] addend_re;
  logic signed [I_WIDTH-1:0] addend_im;
  logic        negate_re;
  logic        negate_im;

  assign chip_re = I_WIDTH'($signed(despread_value[15:0]));
  assign chip_im = I_WIDTH'($signed(despread_value[31:16]));
  assign chip_rotation = 2'd0 - code_rotation(4'd0, chip_count, scramble);
  assign addend_re = chip_rotation[0] ? chip_im : chip_re;
  assign addend_im = chip_rotation[0] ? chip_re : chip_im;
  assign negate_re = chip_rotation[1] ^ chip_rotation[0];
  assign negate_im = chip_rotation[1];

  // Add the chip into the inner sums, the last of a group into the group
  logic signed [I_WIDTH-1:0] inner_re [4];
  logic signed [I_WIDTH-1:0] inner_im [4];
  logic signed [I_WIDTH-1:0] group_re [4];
  logic signed [I_WIDTH-1:0] group_im [4];
  logic [1:0]  group_index;

  always_ff @(posedge clk) begin
    if (despread_valid) begin
      for (int k0 = 0; k0 < 4; k0++) begin
        logic flip;
        logic signed [I_WIDTH-1:0] inner_next_re;
        logic signed [I_WIDTH-1:0] inner_next_im;
        flip = ^(2'(k0) & chip_count[1:0]);
        inner_next_re = ((chip_count[1:0] == 2'd0) ? '0 : inner_re[k0]) + (addend_re ^ {I_WIDTH{negate_re ^ flip}}) + I_WIDTH'(negate_re ^ flip);
        inner_next_im = ((chip_count[1:0] == 2'd0) ? '0 : inner_im[k0]) + (addend_im ^ {I_WIDTH{negate_im ^ flip}}) + I_WIDTH'(negate_im ^ flip);
        if (chip_count[1:0] == 2'd3) begin
          group_re[k0] <= inner_next_re;
          group_im[k0] <= inner_next_im;
        end else begin
          inner_re[k0] <= inner_next_re;
          inner_im[k0] <= inner_next_im;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (despread_valid && chip_count[1:0] == 2'd3) begin
      group_index <= chip_count[3:2];
    end
  end

  // Sequence the outer steps, one row k1 of the codes a cycle
  logic        outer_active;
  logic [1:0]  outer_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outer_active <= 1'b0;
      outer_row <= 2'd0;
    end else if (despread_valid && chip_count[1:0] == 2'd3) begin
      outer_active <= 1'b1;
      outer_row <= 2'd0;
    end else if (outer_active) begin
      outer_row <= outer_row + 2'd1;
      if (outer_row == 2'd3) begin
        outer_active <= 1'b0;
      end
    end
  end

  // Add the group into row outer_row: y[4 k1 + k0] += (-1)^(k1 q1) group[k0]
  // Sixteen 16-bit chips sum to at most 2^19 in magnitude, so 21 bits hold y exactly.
  logic signed [Y_WIDTH-1:0] sum_re [16];
  logic signed [Y_WIDTH-1:0] sum_im [16];
  logic        outer_flip;

  assign outer_flip = ^(outer_row & group_index);

  always_ff @(posedge clk) begin
    if (outer_active) begin
      for (int k0 = 0; k0 < 4; k0++) begin
        logic signed [Y_WIDTH-1:0] row_re;
        logic signed [Y_WIDTH-1:0] row_im;
        row_re = (group_index == 2'd0) ? '0 : sum_re[4 * outer_row + 4'(k0)];
        row_im = (group_index == 2'd0) ? '0 : sum_im[4 * outer_row + 4'(k0)];
        sum_re[4 * outer_row + 4'(k0)] <= row_re + (Y_WIDTH'(group_re[k0]) ^ {Y_WIDTH{outer_flip}}) + Y_WIDTH'(outer_flip);
        sum_im[4 * outer_row + 4'(k0)] <= row_im + (Y_WIDTH'(group_im[k0]) ^ {Y_WIDTH{outer_flip}}) + Y_WIDTH'(outer_flip);
      end
    end
  end

  // Count despread chips of a symbol
  logic        capture_symbol;
  logic        capture_field;
  logic [8:0]  symbol_word;
  logic        symbol_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_count <= 4'd0;
      capture_symbol <= 1'b0;
    end else begin
      capture_symbol <= outer_active && (outer_row == 2'd3) && (group_index == 2'd3);
      if (despread_valid) begin
        chip_count <= chip_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (despread_valid && chip_count == 4'd15) begin
      capture_field <= despread_field;
      symbol_word <= despread_word;
      symbol_pair <= despread_pair;
    end
  end

  // Keep the symbol until both fields are there, then shift it out a code a cycle
  logic signed [Y_WIDTH-1:0] field1_re [16];
  logic signed [Y_WIDTH-1:0] field1_im [16];
  logic signed [Y_WIDTH-1:0] field2_re [16];
  logic signed [Y_WIDTH-1:0] field2_im [16];
  logic [8:0]  hold_word;
  logic        hold_write;
  logic [3:0]  hold_code;
  logic        hold_advance;

  assign hold_advance = hold_write && write_ready;

  logic        load_field1;
  logic        load_field2;

  assign load_field1 = capture_symbol && (!capture_field || !symbol_pair);
  assign load_field2 = capture_symbol && (capture_field || !symbol_pair);

  always_ff @(posedge clk) begin
    if (load_field1) begin
      field1_re <= sum_re;
      field1_im <= sum_im;
    end else if (hold_advance) begin
      for (int k = 0; k < 15; k++) begin
        field1_re[k] <= field1_re[k + 1];
        field1_im[k] <= field1_im[k + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_field2) begin
      field2_re <= sum_re;
      field2_im <= sum_im;
    end else if (hold_advance) begin
      for (int k = 0; k < 15; k++) begin
        field2_re[k] <= field2_re[k + 1];
        field2_im[k] <= field2_im[k + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_symbol) begin
      hold_word <= symbol_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_write <= 1'b0;
      hold_code <= 4'd0;
    end else if (capture_symbol && (capture_field || !symbol_pair)) begin
      hold_write <= 1'b1;
      hold_code <= 4'd0;
    end else if (hold_advance) begin
      hold_code <= hold_code + 4'd1;
      if (hold_code == 4'd15) begin
        hold_write <= 1'b0;
      end
    end
  end

  assign despread_busy = hold_write | capture_symbol | despread_valid | outer_active | (chip_count != 4'd0);

  // Round the code at the head: q16(y, S_Y), zero for an inactive code
  function automatic logic [15:0] despread_round(input logic signed [Y_WIDTH-1:0] value, input logic active);
    logic signed [Y_WIDTH:0] shifted;
    shifted = ((Y_WIDTH + 1)'(value) + (Y_WIDTH + 1)'(1 << (S_Y - 1))) >>> S_Y;
    if (!active) begin
      return 16'd0;
    end else if (shifted > (Y_WIDTH + 1)'(32767)) begin
      return 16'h7fff;
    end else if (shifted < -(Y_WIDTH + 1)'(32768)) begin
      return 16'h8000;
    end else begin
      return shifted[15:0];
    end
  endfunction

  logic        code_active;

  assign code_active = code_mask[hold_code];

  // Write port
  always_comb begin
    if (hold_write) begin
      write_valid = 1'b1;
      write_solution = 1'b1;
      write_address = hold_word + 9'(hold_code);
      write_data = {despread_round(field2_im[0], code_active), despread_round(field2_re[0], code_active),
                    despread_round(field1_im[0], code_active), despread_round(field1_re[0], code_active)};
    end else begin
      write_valid = result_valid;
      write_solution = 1'b0;
      write_address = result_address;
      write_data = {entry_im, entry_re, even_im, even_re};
    end
  end

endmodule
