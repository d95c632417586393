// Shift and saturate to 16 bits

module jd_saturate_shift (
  input  logic signed [39:0] value,
  input  logic [3:0]         shift,
  output logic signed [15:0] result
);

  logic signed [39:0] shifted;

  always_comb begin
    shifted = value >>> shift;
    if (shifted > 40'sd32767) begin
      result = 16'sd32767;
    end else if (shifted < -40'sd32768) begin
      result = -16'sd32768;
    end else begin
      result = shifted[15:0];
    end
  end

endmodule
