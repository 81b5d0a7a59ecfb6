// Stand-in loop engine with the real interface and timing and simple arithmetic.
module trk_engine
  import trk_loop_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [6:0]   chan,
  input  logic [17:0]  pi,
  input  logic [17:0]  pq,
  input  logic [17:0]  ei,
  input  logic [17:0]  eq,
  input  logic [17:0]  li,
  input  logic [17:0]  lq,
  input  logic [15:0]  epoch,
  input  logic [3:0]   decim_count,
  input  logic [191:0] state_in,
  input  logic [63:0]  gains_in,
  output logic         state_valid,
  output logic [6:0]   state_chan,
  output logic [191:0] state_out,
  output logic         nco_valid,
  output logic [6:0]   nco_chan,
  output logic [31:0]  nco_carr,
  output logic [31:0]  nco_code,
  output logic         rec_valid,
  output logic [127:0] rec_data
);

  // Per pass: the count in state word 1 goes up by one, the stamp takes the epoch, word 2 takes a sum of
  // the dump, word 3 and word 5 copy the gains, and a lost channel keeps its state and sends no record.
  typedef struct packed {
    logic         valid;
    logic [6:0]   chan;
    logic [31:0]  check;
    logic [15:0]  epoch;
    logic         record;
    logic [191:0] state;
    logic [31:0]  carr;
    logic [31:0]  code;
  } pass_t;

  pass_t stage [1:ENGINE_LATENCY];
  pass_t entry;
  pass_t computed;
  logic  lost;
  logic [31:0] count;

  always_comb begin
    entry = '0;
    entry.valid = start;
    entry.chan = chan;
    entry.check = {14'd0, pi} + {14'd0, pq} + {14'd0, ei} + {14'd0, eq} + {14'd0, li} + {lq, 14'd0};
    entry.epoch = epoch;
    entry.record = decim_count == 4'(chan % 7'd10);
  end

  assign lost = state_in[LOST_BIT];
  assign count = lost ? state_in[63:32] : state_in[63:32] + 32'd1;

  always_comb begin
    computed = stage[READ_LATENCY];
    computed.state = state_in;
    if (!lost) begin
      computed.state[STAMP_LSB +: 16] = stage[READ_LATENCY].epoch;
      computed.state[63:32] = count;
      computed.state[95:64] = stage[READ_LATENCY].check;
      computed.state[127:96] = gains_in[31:0];
      computed.state[191:160] = gains_in[63:32];
    end
    computed.record = stage[READ_LATENCY].record & ~lost;
    computed.carr = gains_in[63:32] + count;
    computed.code = gains_in[31:0] + state_in[159:128];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= ENGINE_LATENCY; k++) begin
        stage[k] <= '0;
      end
    end else begin
      stage[1] <= entry;
      for (int k = 2; k <= ENGINE_LATENCY; k++) begin
        stage[k] <= (k == READ_LATENCY + 1) ? computed : stage[k - 1];
      end
    end
  end

  assign nco_valid = stage[NCO_LATENCY].valid;
  assign nco_chan = stage[NCO_LATENCY].chan;
  assign nco_carr = stage[NCO_LATENCY].carr;
  assign nco_code = stage[NCO_LATENCY].code;

  assign state_valid = stage[ENGINE_LATENCY].valid;
  assign state_chan = stage[ENGINE_LATENCY].chan;
  assign state_out = stage[ENGINE_LATENCY].state;

  // The sequence field and the low half of beat 3 are filled with ones to show that the shell replaces them.
  assign rec_valid = stage[ENGINE_LATENCY].valid & stage[ENGINE_LATENCY].record;
  assign rec_data = {stage[ENGINE_LATENCY].epoch, 16'hffff,
                     stage[ENGINE_LATENCY].state[63:32],
                     stage[ENGINE_LATENCY].check,
                     stage[ENGINE_LATENCY].chan, 8'hff, stage[ENGINE_LATENCY].state[39:32], 3'd0,
                     stage[ENGINE_LATENCY].epoch[5:0]};

endmodule
