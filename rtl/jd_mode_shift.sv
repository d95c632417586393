// Rounding point of a finisher mode

module jd_mode_shift
  import jd_pkg::*;
  import jd_core_pkg::*;
(
  input  logic [2:0] mode,
  output logic [3:0] shift
);

  always_comb begin
    case (mode)
      MODE_U: shift = 4'(S_U);
      MODE_FACTOR: shift = 4'(SA_F);
      MODE_FORWARD: shift = 4'(SA_Z);
      MODE_BACK: shift = 4'(SA_D);
      MODE_EDGE: shift = 4'(S_X);
      MODE_GRAM: shift = 4'(S_G);
      MODE_RHS: shift = 4'(S_V);
      default: shift = 4'd0;
    endcase
  end

endmodule
