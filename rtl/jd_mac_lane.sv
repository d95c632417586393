// Complex MAC lane

module jd_mac_lane
  import jd_pkg::*;
  import jd_core_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // operation at the operand stage
  input  lane_op_t    op,
  input  logic        op_valid,
  input  logic [23:0] broadcast_operand,
  input  logic [63:0] broadcast_raw,
  input  logic [63:0] solution_data,
  input  logic [23:0] pilot_chip,
  input  logic [31:0] factor0_data,
  input  logic [31:0] factor1_data,

  // pivot of the operation at the accumulate stage, asked one cycle ahead
  output logic        next_pivot_request,
  output logic [5:0]  next_pivot_index,
  input  logic [15:0] pivot_value,

  // partner lane
  input  logic [79:0] partner_accumulator,
  input  logic        external_write,
  input  logic [4:0]  external_address,
  input  logic [23:0] external_data,

  // results
  output logic [79:0] accumulator,
  output logic [79:0] next_sum,
  output logic        substitution_write,
  output logic        wide_valid,
  output tag_t        wide_tag,
  output logic        solved_valid,
  output logic        solved_to_regfile,
  output logic [4:0]  solved_address,
  output logic [31:0] solved_value,
  output tag_t        solved_tag,
  output logic        chain_update
);

  // Exact widths from the chapter Detection algorithm. A complex product of 12-bit
  // operands lies within +-2^23 in each part. The longest sum is a least-squares
  // entry of a six-symbol window (section Pass 2): 96 products and a preload below
  // 2^27 stay below 2^30, so every sum fits 31 bits.
  localparam int PRODUCT_WIDTH = 25;
  localparam int SUM_WIDTH = 31;

  // Radix-4 Booth digits: magnitude one, magnitude two, negative
  typedef struct packed {
    logic [8:0] one;
    logic [8:0] two;
    logic [8:0] minus;
  } booth_t;

  // Distinct rounding points of the finisher modes
  localparam int SHIFT_COUNT = 5;
  localparam logic [SHIFT_COUNT-1:0][3:0] ROUND_SHIFTS = {4'(S_G), 4'(S_V), 4'(S_X), 4'(SA_D), 4'(S_U)};

  // Operand stage
  lane_op_t    m1_op;
  logic        m1_valid;
  logic [11:0] m1_a_re;
  logic [11:0] m1_a_im;
  logic        m1_a_from_b;
  logic [31:0] m1_preload;
  logic [31:0] preload_register;
  logic [11:0] selected_re;
  logic [11:0] selected_im;
  logic [31:0] raw_half;
  logic [23:0] regfile [32];

  // Select operand A
  always_comb begin
    case (op.a_select)
      A_FACTOR0: begin
        selected_re = factor0_data[15:4];
        selected_im = factor0_data[31:20];
      end
      A_FACTOR1: begin
        selected_re = factor1_data[15:4];
        selected_im = factor1_data[31:20];
      end
      default: begin
        selected_re = broadcast_operand[11:0];
        selected_im = broadcast_operand[23:12];
      end
    endcase
  end

  logic [63:0] raw_word;

  assign raw_word = op.preload_solution ? solution_data : broadcast_raw;
  assign raw_half = op.preload_half ? raw_word[63:32] : raw_word[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
    end else begin
      m1_valid <= op_valid & (op.mac | op.first | op.last);
    end
  end

  // Zero operand A of an operation without a product, so that no select follows the multiply
  always_ff @(posedge clk) begin
    m1_op <= op;
    m1_a_re <= op.mac ? selected_re : 12'd0;
    m1_a_im <= op.mac ? selected_im : 12'd0;
    m1_a_from_b <= op.mac && (op.a_select == A_SELF);
    m1_preload <= preload_register;
  end

  // Capture a preload value for a later first term
  always_ff @(posedge clk) begin
    if (op_valid && op.preload_write) begin
      preload_register <= raw_half;
    end
  end

  // Multiply stage one
  logic        m2_valid;
  lane_op_t    m2_op;
  logic [31:0] m2_preload;
  logic [23:0] b_word;
  logic signed [11:0] a_re;
  logic signed [11:0] a_im;
  logic signed [17:0] rr_high;
  logic signed [17:0] rr_low;
  logic signed [17:0] ii_high;
  logic signed [17:0] ii_low;
  logic signed [17:0] ri_high;
  logic signed [17:0] ri_low;
  logic signed [17:0] ir_high;
  logic signed [17:0] ir_low;
  logic        negative_rr;
  logic        negative_ii;
  logic        negative_ri;
  logic        negative_ir;

  // Read operand B a stage early, past the held write that the file takes at the end of this cycle
  logic [23:0] b_value;
  logic [23:0] m1_b_read;
  booth_t      m1_b_re_digits;
  booth_t      m1_b_im_digits;
  logic        m1_bypass;
  logic        write_pending;
  logic [4:0]  write_pending_address;
  logic [23:0] write_pending_data;

  // Select by and-or, which keeps synthesis from moving this register back to the address
  logic [23:0] b_read;

  always_comb begin
    b_read = 24'd0;
    for (int r = 0; r < 32; r++) begin
      b_read = b_read | (regfile[r] & {24{op.b_address == 5'(r)}});
    end
  end

  assign b_value = (write_pending && write_pending_address == op.b_address) ? write_pending_data : b_read;

  // Recode B into Booth digits here, so that the multiply stage starts from them
  always_ff @(posedge clk) begin
    m1_b_read <= b_value;
    m1_b_re_digits <= booth_digits(b_value[11:0]);
    m1_b_im_digits <= booth_digits(b_value[23:12]);
  end

  // Take a write of the operand stage itself from its held copy
  booth_t      b_re_digits;
  booth_t      b_im_digits;

  assign b_word = m1_bypass ? write_pending_data : m1_b_read;
  assign b_re_digits = m1_bypass ? booth_digits(write_pending_data[11:0]) : m1_b_re_digits;
  assign b_im_digits = m1_bypass ? booth_digits(write_pending_data[23:12]) : m1_b_im_digits;

  // Select operands; conjugates become signs of the products
  always_comb begin
    if (m1_a_from_b) begin
      a_re = b_word[11:0];
      a_im = b_word[23:12];
    end else begin
      a_re = m1_a_re;
      a_im = m1_a_im;
    end
  end

  // Sign of each product in the result, from the conjugates and the negation
  assign negative_rr = m1_op.negate;
  assign negative_ii = m1_op.negate ^ ~(m1_op.conj_a ^ m1_op.conj_b);
  assign negative_ri = m1_op.negate ^ m1_op.conj_b;
  assign negative_ir = m1_op.negate ^ m1_op.conj_a;

  // Form each signed product in two parts, the low and the high three Booth digits of B
  always_ff @(posedge clk) begin
    rr_high <= booth_part(a_re, b_re_digits, 3, negative_rr);
    rr_low <= booth_part(a_re, b_re_digits, 0, negative_rr);
    ii_high <= booth_part(a_im, b_im_digits, 3, negative_ii);
    ii_low <= booth_part(a_im, b_im_digits, 0, negative_ii);
    ri_high <= booth_part(a_re, b_im_digits, 3, negative_ri);
    ri_low <= booth_part(a_re, b_im_digits, 0, negative_ri);
    ir_high <= booth_part(a_im, b_re_digits, 3, negative_ir);
    ir_low <= booth_part(a_im, b_re_digits, 0, negative_ir);
    m2_op <= m1_op;
    m2_preload <= m1_preload;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m2_valid <= 1'b0;
    end else begin
      m2_valid <= m1_valid;
    end
  end

  // Multiply stage two
  logic        p_valid;
  lane_op_t    p_op;
  logic signed [PRODUCT_WIDTH-1:0] product_re;
  logic signed [PRODUCT_WIDTH-1:0] product_im;
  logic signed [SUM_WIDTH-1:0] init_re;
  logic signed [SUM_WIDTH-1:0] init_im;
  logic signed [PRODUCT_WIDTH-1:0] sum_re;
  logic signed [PRODUCT_WIDTH-1:0] sum_im;
  logic signed [SUM_WIDTH-1:0] preload_re;
  logic signed [SUM_WIDTH-1:0] preload_im;
  logic signed [SUM_WIDTH-1:0] round_constant;
  logic [SHIFT_COUNT-1:0] m2_shift_select;

  // Add the parts of both products
  always_comb begin
    sum_re = (PRODUCT_WIDTH'(rr_high) <<< 6) + PRODUCT_WIDTH'(rr_low) + (PRODUCT_WIDTH'(ii_high) <<< 6) + PRODUCT_WIDTH'(ii_low);
    sum_im = (PRODUCT_WIDTH'(ri_high) <<< 6) + PRODUCT_WIDTH'(ri_low) + (PRODUCT_WIDTH'(ir_high) <<< 6) + PRODUCT_WIDTH'(ir_low);
  end

  // Shift the preload to the scale of its mode
  always_comb begin
    case (m2_op.mode)
      MODE_FACTOR: begin
        preload_re = SUM_WIDTH'($signed(m2_preload[15:0])) <<< S_MF;
        preload_im = SUM_WIDTH'($signed(m2_preload[31:16])) <<< S_MF;
      end
      MODE_FORWARD: begin
        preload_re = SUM_WIDTH'($signed(m2_preload[15:0])) <<< S_MZ;
        preload_im = SUM_WIDTH'($signed(m2_preload[31:16])) <<< S_MZ;
      end
      MODE_BACK: begin
        preload_re = SUM_WIDTH'($signed(m2_preload[15:0])) <<< S_MD;
        preload_im = SUM_WIDTH'($signed(m2_preload[31:16])) <<< S_MD;
      end
      MODE_GRAM: begin
        preload_re = SUM_WIDTH'($signed(m2_preload[15:0])) <<< S_G;
        preload_im = SUM_WIDTH'($signed(m2_preload[31:16])) <<< S_G;
      end
      default: begin
        preload_re = SUM_WIDTH'($signed(m2_preload[15:0]));
        preload_im = SUM_WIDTH'($signed(m2_preload[31:16]));
      end
    endcase
  end

  // Decode the rounding point a stage ahead of the accumulate
  jd_mode_shift #(
    .COUNT  (SHIFT_COUNT),
    .SHIFTS (ROUND_SHIFTS)
  ) u_round_shift (
    .mode   (m2_op.mode),
    .select (m2_shift_select)
  );

  always_comb begin
    round_constant = '0;
    for (int i = 0; i < SHIFT_COUNT; i++) begin
      round_constant = round_constant | ((SUM_WIDTH'(1) << (ROUND_SHIFTS[i] - 4'd1)) & {SUM_WIDTH{m2_shift_select[i]}});
    end
  end

  // Check that every rounded mode has its rounding point in the list
  assert property (@(posedge clk) disable iff (!rst_n)
    !(m2_valid && m2_op.round && m2_shift_select == '0));

  logic [SHIFT_COUNT-1:0] shift_select;

  always_ff @(posedge clk) begin
    product_re <= sum_re;
    product_im <= sum_im;
    init_re <= (m2_op.round ? round_constant : '0) + (m2_op.use_preload ? preload_re : '0);
    init_im <= (m2_op.round ? round_constant : '0) + (m2_op.use_preload ? preload_im : '0);
    shift_select <= m2_shift_select;
    p_op <= m2_op;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= m2_valid;
    end
  end

  // Accumulate stage
  // Sums wrap in their exact width, so a partial sum may overflow as long as the result fits.
  logic signed [SUM_WIDTH-1:0] acc_re;
  logic signed [SUM_WIDTH-1:0] acc_im;
  logic signed [SUM_WIDTH-1:0] second_re;
  logic signed [SUM_WIDTH-1:0] second_im;
  logic signed [SUM_WIDTH-1:0] running_re;
  logic signed [SUM_WIDTH-1:0] running_im;
  logic signed [SUM_WIDTH-1:0] next_re;
  logic signed [SUM_WIDTH-1:0] next_im;
  logic signed [SUM_WIDTH-1:0] merge_re;
  logic signed [SUM_WIDTH-1:0] merge_im;
  logic signed [15:0] rounded_re;
  logic signed [15:0] rounded_im;

  always_comb begin
    merge_re = p_op.merge ? $signed(partner_accumulator[SUM_WIDTH-1:0]) : '0;
    merge_im = p_op.merge ? $signed(partner_accumulator[40 +: SUM_WIDTH]) : '0;
    running_re = p_op.second_accumulator ? second_re : acc_re;
    running_im = p_op.second_accumulator ? second_im : acc_im;
    next_re = (p_op.first ? init_re : running_re) + SUM_WIDTH'(product_re) + merge_re;
    next_im = (p_op.first ? init_im : running_im) + SUM_WIDTH'(product_im) + merge_im;
  end

  always_ff @(posedge clk) begin
    if (p_valid && !p_op.second_accumulator) begin
      acc_re <= next_re;
      acc_im <= next_im;
    end
  end

  // Keep a second sum, which holds a factor entry while its pivot is formed
  always_ff @(posedge clk) begin
    if (p_valid && p_op.second_accumulator) begin
      second_re <= next_re;
      second_im <= next_im;
    end
  end

  // Round and saturate to 16 bits
  jd_saturate_shift #(
    .WIDTH  (SUM_WIDTH),
    .COUNT  (SHIFT_COUNT),
    .SHIFTS (ROUND_SHIFTS)
  ) u_saturate_re (
    .value  (next_re),
    .select (shift_select),
    .result (rounded_re)
  );

  jd_saturate_shift #(
    .WIDTH  (SUM_WIDTH),
    .COUNT  (SHIFT_COUNT),
    .SHIFTS (ROUND_SHIFTS)
  ) u_saturate_im (
    .value  (next_im),
    .select (shift_select),
    .result (rounded_im)
  );

  // Ask for the pivot of a result that the scale stage multiplies
  assign next_pivot_request = m2_valid & m2_op.last & (m2_op.tag.destination != DEST_PIVOT)
    & ((m2_op.mode == MODE_FACTOR) | (m2_op.mode == MODE_FORWARD) | (m2_op.mode == MODE_BACK));
  assign next_pivot_index = m2_op.pivot_index;
  assign chain_update = p_valid & p_op.chain;

  // Scale stage one
  logic        f1_valid;
  lane_op_t    f1_op;
  logic signed [15:0] f1_re;
  logic signed [15:0] f1_im;
  booth_t      pivot;
  logic signed [23:0] scale_re_high;
  logic signed [23:0] scale_re_low;
  logic signed [23:0] scale_im_high;
  logic signed [23:0] scale_im_low;

  // Pass an unscaled result through the multiplier with a unit pivot, which returns it exactly
  logic        scaling;

  assign scaling = (p_op.mode == MODE_FACTOR) | (p_op.mode == MODE_FORWARD) | (p_op.mode == MODE_BACK);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
    end else begin
      f1_valid <= p_valid & p_op.last;
    end
  end

  always_ff @(posedge clk) begin
    f1_op <= p_op;
    f1_re <= rounded_re;
    f1_im <= rounded_im;
    pivot <= booth_digits(scaling ? pivot_value : 16'(1) << SP_F);
  end

  // Show the sum that the last operation wrote
  assign accumulator = f1_op.second_accumulator ? {40'(second_im), 40'(second_re)} : {40'(acc_im), 40'(acc_re)};

  // Give the partner lane each first sum of substitution as it is written.
  // Only substitution merges, and it never uses the second sum.
  assign next_sum = {40'(next_im), 40'(next_re)};
  assign substitution_write = p_valid & ~p_op.second_accumulator & ((p_op.mode == MODE_FORWARD) | (p_op.mode == MODE_BACK));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(p_valid && p_op.second_accumulator && ((p_op.mode == MODE_FORWARD) || (p_op.mode == MODE_BACK))));

  // Round at the shift of the mode, an unscaled result at the factor shift
  logic signed [23:0] scale_round;

  always_comb begin
    case (f1_op.mode)
      MODE_FORWARD: scale_round = 24'sd1 <<< (SP_Z - 1);
      MODE_BACK: scale_round = 24'sd1 <<< (SP_D - 1);
      default: scale_round = 24'sd1 <<< (SP_F - 1);
    endcase
  end

  // Split the pivot multiply on its Booth digits, with the rounding constant in the low part
  always_ff @(posedge clk) begin
    scale_re_high <= pivot_part(f1_re, pivot, 4, 8);
    scale_re_low <= pivot_part(f1_re, pivot, 0, 3) + scale_round;
    scale_im_high <= pivot_part(f1_im, pivot, 4, 8);
    scale_im_low <= pivot_part(f1_im, pivot, 0, 3) + scale_round;
  end

  assign wide_valid = f1_valid & ((f1_op.mode == MODE_WIDE) | (f1_op.tag.destination == DEST_PIVOT));
  assign wide_tag = f1_op.tag;

  // Scale stage two
  // A 16-bit value times a 16-bit pivot, rounded, fits 32 bits.
  logic        f2_valid;
  lane_op_t    f2_op;
  logic signed [31:0] scaled_re;
  logic signed [31:0] scaled_im;
  logic signed [15:0] final_re;
  logic signed [15:0] final_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f2_valid <= 1'b0;
    end else begin
      f2_valid <= f1_valid & (f1_op.mode != MODE_WIDE) & (f1_op.tag.destination != DEST_PIVOT);
    end
  end

  // Decode the scale shift a stage early
  localparam logic [1:0][3:0] SCALE_SHIFTS = {4'(SP_D), 4'(SP_Z)};
  logic [1:0]  scale_select;
  logic        scale_back;

  if (SP_F != SP_Z) begin : g_shift_check
    $error("the factor and forward pivot shifts must be equal");
  end

  always_ff @(posedge clk) begin
    f2_op <= f1_op;
    scale_back <= (f1_op.mode == MODE_BACK);
  end

  // Derive the complement after the register, so that no register pair holds a bit and its complement
  assign scale_select = {scale_back, !scale_back};

  // Add the partial products
  always_comb begin
    scaled_re = (32'(scale_re_high) <<< 8) + 32'(scale_re_low);
    scaled_im = (32'(scale_im_high) <<< 8) + 32'(scale_im_low);
  end

  // Saturate after the shift of the mode
  jd_saturate_shift #(
    .WIDTH  (32),
    .COUNT  (2),
    .SHIFTS (SCALE_SHIFTS)
  ) u_final_re (
    .value  (scaled_re),
    .select (scale_select),
    .result (final_re)
  );

  jd_saturate_shift #(
    .WIDTH  (32),
    .COUNT  (2),
    .SHIFTS (SCALE_SHIFTS)
  ) u_final_im (
    .value  (scaled_im),
    .select (scale_select),
    .result (final_im)
  );

  assign solved_valid = f2_valid;
  assign solved_to_regfile = f2_valid & f2_op.to_regfile;
  assign solved_address = f2_op.write_address;
  assign solved_value = {final_im, final_re};
  assign solved_tag = f2_op.tag;

  // Booth digits of an unsigned 16-bit value; the low six are those of a signed 12-bit value
  function automatic booth_t booth_digits(input logic [15:0] value);
    logic [18:0] bits;

    bits = {2'b00, value, 1'b0};
    for (int j = 0; j < 9; j++) begin
      booth_digits.one[j] = bits[2*j+1] ^ bits[2*j];
      booth_digits.two[j] = (bits[2*j+2] & ~bits[2*j+1] & ~bits[2*j]) | (~bits[2*j+2] & bits[2*j+1] & bits[2*j]);
      booth_digits.minus[j] = bits[2*j+2];
    end
  endfunction

  // Signed product of a 12-bit operand and three Booth digits of a 12-bit operand, from digit first on
  // Each row is offset to be positive and the offsets are taken back as one constant.
  // A set negative flag negates every digit, so the product comes out negated.
  function automatic logic signed [17:0] booth_part(input logic signed [11:0] a, input booth_t digits,
                                                    input int first, input logic negative);
    logic [17:0] total;
    logic        minus;
    logic [12:0] row;

    total = '0;
    for (int j = first; j < first + 3; j++) begin
      minus = digits.minus[j] ^ negative;
      row = (({13{digits.one[j]}} & 13'(a)) | ({13{digits.two[j]}} & {a, 1'b0})) ^ {13{minus}};
      total = total + (18'({~row[12], row[11:0]}) << (2 * (j - first))) + (18'(minus) << (2 * (j - first)))
            - (18'd1 << (12 + 2 * (j - first)));
    end
    return $signed(total);
  endfunction

  // Product of a 16-bit value and Booth digits first to last of the unsigned pivot,
  // in units of the first digit
  function automatic logic signed [23:0] pivot_part(input logic signed [15:0] a, input booth_t digits,
                                                    input int first, input int last);
    logic [23:0] total;
    logic [16:0] row;

    total = '0;
    for (int j = first; j <= last; j++) begin
      row = (({17{digits.one[j]}} & 17'(a)) | ({17{digits.two[j]}} & {a, 1'b0})) ^ {17{digits.minus[j]}};
      total = total + (24'({~row[16], row[15:0]}) << (2 * (j - first))) + (24'(digits.minus[j]) << (2 * (j - first)))
            - (24'd1 << (16 + 2 * (j - first)));
    end
    return $signed(total);
  endfunction

  // Register file writes: solved value, partner value, then loads
  logic        write_now;
  logic [4:0]  write_address_now;
  logic [23:0] write_data_now;

  always_comb begin
    write_now = 1'b1;
    write_address_now = op.write_address;
    write_data_now = op.load_pilot ? pilot_chip : {selected_im, selected_re};
    if (solved_to_regfile) begin
      write_address_now = solved_address;
      write_data_now = {solved_value[31:20], solved_value[15:4]};
    end else if (external_write) begin
      write_address_now = external_address;
      write_data_now = external_data;
    end else if (!(op_valid && op.load)) begin
      write_now = 1'b0;
    end
  end

  // Hold each write for a cycle, so that the wide select of the file starts from flops.
  // Operand B takes the held value when it reads the register being written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    write_pending_address <= write_address_now;
    write_pending_data <= write_data_now;
    m1_bypass <= write_now && (write_address_now == op.b_address);
  end

  always_ff @(posedge clk) begin
    if (write_pending) begin
      regfile[write_pending_address] <= write_pending_data;
    end
  end

endmodule
