// Doline-JD constants

package jd_pkg;

  // slot layout
  localparam int CHIPS_PER_SLOT = 864;
  localparam int FIELD_CHIPS = 352;
  localparam int FIELD2_OFFSET = 496;
  localparam int SYMBOLS_PER_FIELD = 22;
  localparam int CODES = 16;
  localparam int TAPS = 16;

  // MAC array
  localparam int LANES = 5;
  localparam int ACC_WIDTH = 40;

  // correlation blocks
  localparam int S_R = 10;
  localparam int D_ONE = 8192;

  // factor step
  localparam int S_MF = 6;
  localparam int SA_F = 6;
  localparam int SP_F = 12;
  localparam int P_PIV = 22;

  // matched filter and edge terms
  localparam int S_X = 10;
  localparam int S_U = 6;
  localparam int S_Y = 2;

  // substitution
  localparam int S_MZ = 6;
  localparam int SA_Z = 6;
  localparam int SP_Z = 12;
  localparam int S_MD = 6;
  localparam int SA_D = 7;
  localparam int SP_D = 11;

  // pilots
  localparam int P_QPSK = 89;
  localparam int P_16 = 40;
  localparam int P_MID = 512;
  localparam int THR_16 = 5120;

  // segment least squares
  localparam int S_G = 12;
  localparam int S_V = 11;
  localparam int S_LN = 0;
  localparam int S_LD = 2;
  localparam int S_DT = 1;
  localparam int T_FLOOR = 1024;

  // pass 1 factor steps after the first block row
  localparam int P1_STEPS = 2;

  // identification register, base revision
  localparam logic [31:0] BLOCK_ID = 32'h4A44_0001;

endpackage
