// Slicer

module jd_slicer
  import jd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] modulation_mask,

  // solutions of both fields, codes in descending order
  input  logic        solution_valid,
  input  logic [63:0] solution_value,
  input  logic [8:0]  solution_word,

  // pilot words
  output logic        write_valid,
  output logic [8:0]  write_address,
  output logic [63:0] write_data
);

  logic [63:0] field1_word;
  logic [63:0] field2_word;
  logic [4:0]  symbol;
  logic [1:0]  writes_left;
  logic [3:0]  code;

  assign code = solution_word[3:0];

  // Level bits {imaginary negative, imaginary large, real negative, real large}
  localparam logic signed [15:0] THRESHOLD = 16'(THR_16);
  localparam logic signed [15:0] NEGATIVE_THRESHOLD = -16'(THR_16);

  logic signed [15:0] field1_re;
  logic signed [15:0] field1_im;
  logic signed [15:0] field2_re;
  logic signed [15:0] field2_im;
  logic               large_constellation;
  logic [3:0]         field1_level;
  logic [3:0]         field2_level;

  assign field1_re = solution_value[15:0];
  assign field1_im = solution_value[31:16];
  assign field2_re = solution_value[47:32];
  assign field2_im = solution_value[63:48];
  assign large_constellation = modulation_mask[code];

  assign field1_level[3] = field1_im[15];
  assign field1_level[2] = large_constellation & (field1_im[15] ? (field1_im <= NEGATIVE_THRESHOLD) : (field1_im >= THRESHOLD));
  assign field1_level[1] = field1_re[15];
  assign field1_level[0] = large_constellation & (field1_re[15] ? (field1_re <= NEGATIVE_THRESHOLD) : (field1_re >= THRESHOLD));
  assign field2_level[3] = field2_im[15];
  assign field2_level[2] = large_constellation & (field2_im[15] ? (field2_im <= NEGATIVE_THRESHOLD) : (field2_im >= THRESHOLD));
  assign field2_level[1] = field2_re[15];
  assign field2_level[0] = large_constellation & (field2_re[15] ? (field2_re <= NEGATIVE_THRESHOLD) : (field2_re >= THRESHOLD));

  // Write the level bits with a constant part-select for each code, because
  // Yosys read the variable part-select write wrongly and lost the level bits.
  always_ff @(posedge clk) begin
    if (solution_valid) begin
      for (int k = 0; k < 16; k++) begin
        if (code == 4'(k)) begin
          field1_word[4 * k +: 4] <= field1_level;
          field2_word[4 * k +: 4] <= field2_level;
        end
      end
      symbol <= solution_word[8:4];
    end
  end

  // Write both fields once code 0 of a symbol is in
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writes_left <= 2'd0;
    end else if (solution_valid && code == 4'd0) begin
      writes_left <= 2'd2;
    end else if (writes_left != 2'd0) begin
      writes_left <= writes_left - 2'd1;
    end
  end

  assign write_valid = (writes_left != 2'd0);
  assign write_address = (writes_left == 2'd2) ? 9'(symbol) : 9'(symbol) + 9'd22;
  assign write_data = (writes_left == 2'd2) ? field1_word : field2_word;

endmodule
