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
  function automatic logic [3:0] slice(input logic [31:0] value, input logic large_constellation);
    logic signed [15:0] re;
    logic signed [15:0] im;
    logic signed [16:0] magnitude_re;
    logic signed [16:0] magnitude_im;
    re = value[15:0];
    im = value[31:16];
    magnitude_re = (re < 0) ? -17'(re) : 17'(re);
    magnitude_im = (im < 0) ? -17'(im) : 17'(im);
    return {im < 0, large_constellation && (magnitude_im >= 17'(THR_16)),
            re < 0, large_constellation && (magnitude_re >= 17'(THR_16))};
  endfunction

  always_ff @(posedge clk) begin
    if (solution_valid) begin
      field1_word[4 * code +: 4] <= slice(solution_value[31:0], modulation_mask[code]);
      field2_word[4 * code +: 4] <= slice(solution_value[63:32], modulation_mask[code]);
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
