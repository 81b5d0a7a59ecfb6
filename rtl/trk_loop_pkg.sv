// Loop engine constants, channel state layout and gain tables.
package trk_loop_pkg;

  // ENGINE TIMING
  localparam int READ_LATENCY = 3;     // start to state_in and gains_in
  localparam int NCO_LATENCY = 10;     // start to nco_valid
  localparam int ENGINE_LATENCY = 12;  // start to state_valid, a multiple of 4
  localparam int START_SPACING = 4;    // starts are a multiple of this apart

  // GAP RULES
  localparam int MAX_GAP = 4096;       // epochs; a longer gap loses the channel

  // STATE LAYOUT (bit positions in the 192-bit state, word n at [32n+31:32n])
  localparam int STATE_WIDTH = 192;
  localparam int STAMP_LSB = 0;        // epoch stamp, 16 bits
  localparam int STAMP_WIDTH = 16;
  localparam int LOST_BIT = 16;
  localparam int RATE_LSB = 17;        // frequency rate, 15 bits signed, 2^-29 cycle/epoch^2
  localparam int RATE_WIDTH = 15;
  localparam int PHASE_LSB = 32;       // carrier phase, 32 bits, 2^-16 cycle
  localparam int PHASE_WIDTH = 32;
  localparam int FREQ_LSB = 64;        // carrier frequency, 32 bits signed, 2^-26 cycle/epoch
  localparam int FREQ_WIDTH = 32;
  localparam int SUM_LSB = 96;         // prompt power sum, 31 bits
  localparam int SUM_WIDTH = 31;
  localparam int PARTIAL_BIT = 127;
  localparam int AMP_I_LSB = 128;      // average of |prompt I|, 24 bits
  localparam int AMP_WIDTH = 24;
  localparam int START_BIT = 152;
  localparam int RESTART_BIT = 153;
  localparam int SLIP_BIT = 154;
  localparam int BAND_LSB = 155;       // aiding ratio select, 2 bits
  localparam int BAND_WIDTH = 2;
  localparam int AMP_Q_LSB = 160;      // average of |prompt Q|, 24 bits

  // Word of the stamp and lost flag, for the stamp scan and the host
  localparam int STAMP_WORD = 0;       // macro 0, word 0

  // Written by the reset sweep: a lost channel with zero state
  localparam logic [191:0] STATE_IDLE = 192'd1 << LOST_BIT;

  // GAIN WORDS {word1, word0} = {K3, Kcode, K1, K2}
  localparam int GAIN_K2_LSB = 0;
  localparam int GAIN_K1_LSB = 16;
  localparam int GAIN_KCODE_LSB = 32;
  localparam int GAIN_K3_LSB = 48;

  // GAIN TABLE BY BANDWIDTH INDEX
  // Carrier 5, 6.5, 8.5, 11, 14, 18, 23 and 30 Hz; code 0.5, 0.5, 1, 1, 1, 1, 2 and 2 Hz.
  localparam int BANDWIDTHS = 8;
  localparam logic [63:0] GAIN_TABLE [BANDWIDTHS] = '{
    {16'd278,   16'd2097, 16'd8020,  16'd1499},
    {16'd611,   16'd2097, 16'd10426, 16'd2534},
    {16'd1366,  16'd4194, 16'd13633, 16'd4333},
    {16'd2960,  16'd4194, 16'd17643, 16'd7257},
    {16'd6102,  16'd4194, 16'd22455, 16'd11755},
    {16'd12970, 16'd4194, 16'd28871, 16'd19431},
    {16'd27059, 16'd8389, 16'd36891, 16'd31726},
    {16'd60046, 16'd8389, 16'd48118, 16'd53976}
  };
  localparam int DEFAULT_BANDWIDTH = 3;
  localparam logic [63:0] DEFAULT_GAINS = GAIN_TABLE[DEFAULT_BANDWIDTH];

  // BANDWIDTH RULE
  // Base index from C/N0 (0.25 dB-Hz): below 30, 34, 38, 42 and 46 dB-Hz gives 0 to 4, else 5.
  localparam logic [7:0] CN0_STEP [5] = '{8'd120, 8'd136, 8'd152, 8'd168, 8'd184};
  // Dynamics raise the index by 1 at |rate| >= 1024 and by 2 at |rate| >= 4096 (2^-29 cycle/epoch^2).
  localparam int RATE_STEP_LOW = 1024;
  localparam int RATE_STEP_HIGH = 4096;

endpackage
