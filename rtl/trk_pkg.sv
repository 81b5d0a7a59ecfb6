// Shared constants of the tracking bank.
package trk_pkg;

  // SIZES
  localparam int ANTENNAS = 4;
  localparam int CHANNELS = 128;
  localparam int RECORD_BEATS = 4;

  // PARTITION RECORD, BEAT 0
  localparam int OBS_CHAN_MSB = 31;
  localparam int OBS_CHAN_LSB = 25;
  localparam int OBS_SEQ_MSB = 24;
  localparam int OBS_SEQ_LSB = 17;
  localparam int OBS_CN0_MSB = 16;
  localparam int OBS_CN0_LSB = 9;
  localparam int OBS_SLIP = 8;
  localparam int OBS_RESTART = 7;
  localparam int OBS_LOST = 6;
  localparam int OBS_EPOCH_MSB = 5;
  localparam int OBS_EPOCH_LSB = 0;

  // PARTITION RECORD, BEAT 3
  localparam int OBS_RATE_MSB = 31;
  localparam int OBS_RATE_LSB = 16;

  // Merged record {beat3, beat2, beat1, beat0}: beat n at [32n+31:32n]
  localparam int RECORD_WIDTH = 32 * RECORD_BEATS;

  // WRITE BUS ADDRESS
  localparam int WR_ADDR_WIDTH = 10;
  localparam int WR_MACRO_MSB = 9;
  localparam int WR_MACRO_LSB = 8;
  localparam int WR_CHAN_MSB = 7;
  localparam int WR_CHAN_LSB = 1;
  localparam int WR_WORD = 0;
  localparam logic [1:0] GAIN_MACRO = 2'd3;

  // STREAM PACKET TYPES
  localparam logic [1:0] PACKET_OBS = 2'b01;
  localparam logic [1:0] PACKET_S4 = 2'b10;

  // STREAM, COMMON FIELDS OF BEAT 0
  localparam int PKT_TYPE_MSB = 63;
  localparam int PKT_TYPE_LSB = 62;
  localparam int PKT_ANT_MSB = 61;
  localparam int PKT_ANT_LSB = 60;
  localparam int PKT_CHAN_MSB = 59;
  localparam int PKT_CHAN_LSB = 53;

  // STREAM, OBSERVATION PACKET BEAT 0
  localparam int PKT_SEQ_MSB = 52;
  localparam int PKT_SEQ_LSB = 45;
  localparam int PKT_SLIP = 44;
  localparam int PKT_RESTART = 43;
  localparam int PKT_LOST = 42;
  localparam int PKT_CN0_MSB = 40;
  localparam int PKT_CN0_LSB = 33;
  localparam int PKT_RATE_MSB = 32;
  localparam int PKT_RATE_LSB = 17;
  localparam int PKT_EPOCH_MSB = 16;
  localparam int PKT_EPOCH_LSB = 11;

  // STREAM, OBSERVATION PACKET BEAT 1
  localparam int PKT_POWER_MSB = 63;
  localparam int PKT_POWER_LSB = 32;
  localparam int PKT_PHASE_MSB = 31;
  localparam int PKT_PHASE_LSB = 0;

  // STREAM, S4 PACKET BEAT 0
  localparam int PKT_COUNT_MSB = 52;
  localparam int PKT_COUNT_LSB = 37;

  // STREAM, S4 PACKET BEAT 1
  localparam int PKT_S4_MSB = 63;
  localparam int PKT_S4_LSB = 48;
  localparam int PKT_SIGMA_MSB = 47;
  localparam int PKT_SIGMA_LSB = 32;

  // AHB REGISTER OFFSETS (word index = haddr[11:2])
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_RATE_CMD = 12'h004;
  localparam logic [11:0] REG_RATE_STATUS = 12'h008;
  localparam logic [11:0] REG_S4_WINDOW = 12'h00C;
  localparam logic [11:0] REG_GAIN_INTERVAL = 12'h010;
  localparam logic [11:0] REG_WR_ADDR = 12'h014;
  localparam logic [11:0] REG_WR_DATA = 12'h018;
  localparam logic [11:0] REG_WR_STATUS = 12'h01C;
  localparam logic [11:0] REG_DROPS = 12'h020;
  localparam logic [11:0] REG_SEQ_GAPS = 12'h024;

  // AHB REGISTER RESET VALUES
  localparam logic [31:0] ID_VALUE = 32'h54524B31;
  localparam logic [15:0] S4_WINDOW_RESET = 16'd6000;
  localparam logic [15:0] GAIN_INTERVAL_RESET = 16'd100;

  // RATE SEQUENCER
  localparam int HOLD_LEAD_CYCLES = 4;
  localparam int HOLD_TRAIL_CYCLES = 4;

endpackage
