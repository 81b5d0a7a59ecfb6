// Constants and state layout of the S4 unit and the gain solver.
package trk_s4_pkg;

  // TIMING
  localparam int RECORD_SPACING = 16;  // cycles per record

  // DETRENDING BLOCK
  localparam int BLOCK = 25;           // records per block
  localparam int MAX_BLOCKS = 511;     // longest window in blocks
  localparam int CAPTURE_BLOCKS = 6;   // blocks after a start that add nothing to the sums

  // STATE, EARLY HALF {word4, word2, word0}
  localparam int J_LSB = 0;            // record index in the block
  localparam int J_W = 5;
  localparam int BLOCKS_LSB = 5;       // whole blocks in the window so far
  localparam int BLOCKS_W = 9;
  localparam int SETTLED_BIT = 14;     // first window after a restart is over
  localparam int EPOCH_LSB = 15;       // bits [2:1] of the last record's epoch index
  localparam int EPOCH_W = 2;
  localparam int THETA_LSB = 17;       // trend phase, 2^-13 cycle, modulo 4 cycles
  localparam int THETA_W = 15;
  localparam int OMEGA_LSB = 32;       // trend frequency, 2^-18 cycle per record, modulo 4 cycles
  localparam int OMEGA_W = 20;
  localparam int ALPHA_LSB = 52;       // trend frequency rate, 2^-27 cycle per record^2
  localparam int ALPHA_W = 17;
  localparam int LEVEL_LSB = 69;       // power level, 2^-5 of the scaled power
  localparam int LEVEL_W = 17;
  localparam int SCALE_LSB = 86;       // power scale exponent
  localparam int SCALE_W = 5;
  localparam int PSUM_E_LSB = 91;      // phase energy exponent

  // STATE, LATE HALF {word5, word3, word1}
  localparam int BETA3_LSB = 0;        // 2^-27 cycle per record^2 per block
  localparam int BETA4_LSB = 13;       // 2^-30
  localparam int BETA5_LSB = 26;       // 2^-35
  localparam int BETA_W = 13;
  localparam int ACC_LSB = 39;         // block sum of the phase residual, 2^-11 cycle
  localparam int ACC_W = 17;
  localparam int PSUM_M_LSB = 56;      // phase energy mantissa, 2^-24 cycle^2 before scaling
  localparam int ASUM_M_LSB = 73;      // intensity energy mantissa, 2^-24 before scaling
  localparam int ASUM_E_LSB = 90;      // intensity energy exponent
  localparam int SUM_M_W = 17;
  localparam int SUM_E_W = 5;

  // WIDTHS OF THE WORKING VALUES
  localparam int CLIP_W = 12;          // residual for the block sum, 2^-11 cycle
  localparam int POWER_W = 15;         // scaled power, clipped
  localparam int RATIO_W = 17;         // intensity deviation over level, 2^-12
  localparam int LEVEL_SHIFT = 8;      // level gain 2^-8, a 0.062 Hz low-pass
  localparam int ROOT_W = 20;          // window root, 2^-16

  // OBSERVER GAINS ON THE BLOCK SUM
  // Each gain is the sixth-order Butterworth observer gain in the unit of its state, scaled
  // by 2^GAIN_SHIFT. The closed loop puts the block-mean response on the 0.1 Hz high-pass.
  localparam logic [14:0] GAIN_THETA = 15'd5552;
  localparam logic [14:0] GAIN_OMEGA = 15'd2039;
  localparam logic [14:0] GAIN_ALPHA = 15'd8267;
  localparam logic [14:0] GAIN_BETA3 = 15'd16818;
  localparam logic [14:0] GAIN_BETA4 = 15'd10499;
  localparam logic [14:0] GAIN_BETA5 = 15'd12636;
  localparam int GAIN_SHIFT_LOW = 16;  // theta, omega, alpha
  localparam int GAIN_SHIFT_HIGH = 20; // beta3 to beta5

  // Block-mean share of the energy that the unit-gain observer overstates: 4 (1 - G^2) / 25
  // with G = 0.73797, the Butterworth numerator gain, in units of 2^-16.
  localparam logic [14:0] BLOCK_ENERGY = 15'd4775;

  // 2 pi in units of 2^-13
  localparam logic [15:0] TWO_PI = 16'd51472;

  // Choose n from 2 to 24
  function automatic logic [8:0] pairs(input logic [4:0] j);
    return 9'((10'(j) * 10'(j - 5'd1)) >> 1);
  endfunction

endpackage
