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
  localparam int P_MID = 503;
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

  // soft pilots, final revision
  localparam int SOFT_V_MIN = 4096;
  localparam int SOFT_E0 = 12;
  localparam int SOFT_S_T = 8;
  localparam int SOFT_X_MAX = 1023;
  localparam int SOFT_PILOT_BITS = 10;
  localparam int SOFT_FIELD_WORDS = 118;
  localparam int SOFT_NOISE_BASE = 240;

  // soft pilot reciprocal and tables, derived by model/soft_table.py
  localparam int SOFT_RECIP_0 = 2048;
  localparam int SOFT_RECIP_1 = 1920;
  localparam int SOFT_RECIP_2 = 1792;
  localparam int SOFT_RECIP_3 = 1664;
  localparam int SOFT_RECIP_4 = 1536;
  localparam int SOFT_RECIP_5 = 1536;
  localparam int SOFT_RECIP_6 = 1408;
  localparam int SOFT_RECIP_7 = 1408;
  localparam int SOFT_RECIP_8 = 1280;
  localparam int SOFT_RECIP_9 = 1280;
  localparam int SOFT_RECIP_10 = 1280;
  localparam int SOFT_RECIP_11 = 1152;
  localparam int SOFT_RECIP_12 = 1152;
  localparam int SOFT_RECIP_13 = 1152;
  localparam int SOFT_RECIP_14 = 1024;
  localparam int SOFT_RECIP_15 = 1024;
  localparam int SOFT_QPSK_X0 = 0;
  localparam int SOFT_QPSK_X1 = 20;
  localparam int SOFT_QPSK_X2 = 40;
  localparam int SOFT_QPSK_X3 = 60;
  localparam int SOFT_QPSK_X4 = 84;
  localparam int SOFT_QPSK_X5 = 112;
  localparam int SOFT_QPSK_X6 = 152;
  localparam int SOFT_QPSK_X7 = 216;
  localparam int SOFT_QPSK_Y0 = 0;
  localparam int SOFT_QPSK_Y1 = 26;
  localparam int SOFT_QPSK_Y2 = 48;
  localparam int SOFT_QPSK_Y3 = 64;
  localparam int SOFT_QPSK_Y4 = 76;
  localparam int SOFT_QPSK_Y5 = 83;
  localparam int SOFT_QPSK_Y6 = 87;
  localparam int SOFT_QPSK_Y7 = 89;
  localparam int SOFT_QPSK_M0 = 333;
  localparam int SOFT_QPSK_M1 = 282;
  localparam int SOFT_QPSK_M2 = 205;
  localparam int SOFT_QPSK_M3 = 128;
  localparam int SOFT_QPSK_M4 = 64;
  localparam int SOFT_QPSK_M5 = 26;
  localparam int SOFT_QPSK_M6 = 8;
  localparam int SOFT_QPSK_M7 = 0;
  localparam int SOFT_16_X0 = 0;
  localparam int SOFT_16_X1 = 40;
  localparam int SOFT_16_X2 = 80;
  localparam int SOFT_16_X3 = 128;
  localparam int SOFT_16_X4 = 184;
  localparam int SOFT_16_X5 = 256;
  localparam int SOFT_16_X6 = 352;
  localparam int SOFT_16_X7 = 496;
  localparam int SOFT_16_Y0 = 0;
  localparam int SOFT_16_Y1 = 10;
  localparam int SOFT_16_Y2 = 20;
  localparam int SOFT_16_Y3 = 28;
  localparam int SOFT_16_Y4 = 34;
  localparam int SOFT_16_Y5 = 38;
  localparam int SOFT_16_Y6 = 39;
  localparam int SOFT_16_Y7 = 40;
  localparam int SOFT_16_M0 = 64;
  localparam int SOFT_16_M1 = 64;
  localparam int SOFT_16_M2 = 43;
  localparam int SOFT_16_M3 = 27;
  localparam int SOFT_16_M4 = 14;
  localparam int SOFT_16_M5 = 3;
  localparam int SOFT_16_M6 = 2;
  localparam int SOFT_16_M7 = 0;

endpackage
