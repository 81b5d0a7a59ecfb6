// Shared write bus from the host's state writes and the gain solver to the four partitions.
module trk_write_bus
  import trk_pkg::*;
(
  input  logic        clk,            // TCLK_T
  input  logic        rst_n,
  input  logic        bus_open,       // not hold, low in reset

  // HOST STATE WRITES
  input  logic        host_valid,
  output logic        host_ready,
  input  logic [1:0]  host_antenna,
  input  logic [9:0]  host_addr,
  input  logic [31:0] host_data,

  // GAIN PAIRS
  input  logic        gain_valid,
  output logic        gain_ready,
  input  logic [1:0]  gain_antenna,
  input  logic [6:0]  gain_channel,
  input  logic [31:0] gain_word0,
  input  logic [31:0] gain_word1,

  // PARTITIONS
  output logic [3:0]  wr_valid,
  input  logic [3:0]  wr_ready,
  output logic [9:0]  wr_addr,
  output logic [31:0] wr_data
);

  logic        beat_valid;
  logic        beat_empty;      // not beat_valid, low in reset
  logic        beat_valid_next;
  logic [1:0]  beat_antenna;
  logic        beat_done;
  logic        pair_second;     // word 1 of a gain pair is still to go
  logic [31:0] pair_word1;
  logic        host_gain_open;  // the host has written gain word 0 and not yet word 1
  logic        take_host;
  logic        take_gain;
  logic        host_is_gain;
  logic        running;         // out of reset, so a write taken is never lost

  assign beat_done = beat_valid & bus_open & wr_ready[beat_antenna];

  // RUNNING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // ARBITRATION
  // A new write is taken only into an empty beat register, which keeps the partitions' wr_ready off the
  // sources' ready paths. The host goes first, but only between pairs. After the host writes gain word 0 no solver pair is sent
  // until the host's word 1, so that the partition's pair register never mixes two sources.
  // host_ready is the host crossing's acknowledge, which rst_n does not clear, so each term of the takes is a
  // register that rst_n clears to 0. Its assertion can then raise a take only from a clock edge that falls between
  // two of the clears until the later one, within the reset tree's skew, and never at the next edge.
  assign take_host = host_valid & running & bus_open & beat_empty;
  assign take_gain = gain_valid & running & bus_open & beat_empty & ~host_valid & ~host_gain_open;
  assign host_ready = take_host;
  assign gain_ready = take_gain;
  assign host_is_gain = host_addr[WR_MACRO_MSB:WR_MACRO_LSB] == GAIN_MACRO;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_gain_open <= 1'b0;
    end else if (take_host & host_is_gain) begin
      host_gain_open <= ~host_addr[WR_WORD];
    end
  end

  // BEAT REGISTER
  assign beat_valid_next = take_host | take_gain | (beat_valid & ~(beat_done & ~pair_second));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_empty <= 1'b0;
    end else begin
      beat_empty <= ~beat_valid_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_antenna <= 2'd0;
      wr_addr <= 10'd0;
      wr_data <= 32'd0;
      pair_second <= 1'b0;
      pair_word1 <= 32'd0;
    end else if (take_host) begin
      beat_valid <= 1'b1;
      beat_antenna <= host_antenna;
      wr_addr <= host_addr;
      wr_data <= host_data;
    end else if (take_gain) begin
      beat_valid <= 1'b1;
      beat_antenna <= gain_antenna;
      wr_addr <= {GAIN_MACRO, gain_channel, 1'b0};
      wr_data <= gain_word0;
      pair_second <= 1'b1;
      pair_word1 <= gain_word1;
    end else if (beat_done & pair_second) begin
      wr_addr[WR_WORD] <= 1'b1;
      wr_data <= pair_word1;
      pair_second <= 1'b0;
    end else if (beat_done) begin
      beat_valid <= 1'b0;
    end
  end

  // hold withdraws the beat, as the partitions' wr_ready falls a cycle later
  for (genvar a = 0; a < 4; a++) begin : g_valid
    assign wr_valid[a] = beat_valid & bus_open & (beat_antenna == 2'(a));
  end

endmodule
