// Loop gains of each channel from its C/N0 and phase rate, once every gain interval.
module trk_gain_solver
  import trk_pkg::*;
  import trk_loop_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         epoch,
  input  logic [15:0]  gain_interval,
  input  logic         obs_valid,
  output logic         obs_ready,
  input  logic [1:0]   obs_antenna,
  input  logic [127:0] obs_record,
  output logic         gain_valid,
  input  logic         gain_ready,
  output logic [1:0]   gain_antenna,
  output logic [6:0]   gain_channel,
  output logic [31:0]  gain_word0,
  output logic [31:0]  gain_word1
);

  localparam int DUE_EPOCHS = 10;      // every channel closes exactly one record in 10 epochs

  logic        ready_q;
  logic        accept;
  logic [15:0] epoch_count;
  logic [15:0] interval;
  logic        pass_start;
  logic [3:0]  armed;
  logic [3:0]  open_window;
  logic [5:0]  reference [4];
  logic [5:0]  record_epoch;
  logic [5:0]  distance;
  logic        due;
  logic [2:0]  base;
  logic [15:0] rate;
  logic [15:0] rate_magnitude;
  logic [1:0]  raise;
  logic        due_q;
  logic [1:0]  antenna_q;
  logic [6:0]  channel_q;
  logic [2:0]  index_q;
  logic [63:0] gains;

  // RECORD ACCEPTANCE
  // Records are never held: a due record that finds the pair register full is skipped, and the
  // channel keeps its gains until the next pass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  assign obs_ready = ready_q;
  assign accept = obs_valid & ready_q;

  // PASS TIMING
  assign interval = (gain_interval < 16'(DUE_EPOCHS)) ? 16'(DUE_EPOCHS) : gain_interval;
  assign pass_start = epoch & (epoch_count >= interval - 16'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_count <= '0;
    end else if (pass_start) begin
      epoch_count <= '0;
    end else if (epoch) begin
      epoch_count <= epoch_count + 16'd1;
    end
  end

  // DUE WINDOW PER ANTENNA
  // The first record of an antenna after a pass starts opens a window of 10 closing epochs,
  // which holds exactly one record of every channel of that antenna.
  assign record_epoch = obs_record[OBS_EPOCH_MSB:OBS_EPOCH_LSB];
  assign distance = record_epoch - reference[obs_antenna];
  assign due = accept & ~obs_record[OBS_LOST]
               & (armed[obs_antenna] | (open_window[obs_antenna] & (distance < 6'(DUE_EPOCHS))));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 4'hF;
      open_window <= '0;
      for (int a = 0; a < 4; a++) begin
        reference[a] <= '0;
      end
    end else begin
      if (accept) begin
        if (armed[obs_antenna]) begin
          reference[obs_antenna] <= record_epoch;
          open_window[obs_antenna] <= 1'b1;
          armed[obs_antenna] <= 1'b0;
        end else if (distance >= 6'(DUE_EPOCHS)) begin
          open_window[obs_antenna] <= 1'b0;
        end
      end
      if (pass_start) begin
        armed <= 4'hF;
      end
    end
  end

  // BANDWIDTH INDEX
  always_comb begin
    base = 3'd0;
    for (int k = 0; k < 5; k++) begin
      if (obs_record[OBS_CN0_MSB:OBS_CN0_LSB] >= CN0_STEP[k]) begin
        base = 3'(k + 1);
      end
    end
  end

  assign rate = obs_record[96 + OBS_RATE_MSB:96 + OBS_RATE_LSB];
  assign rate_magnitude = rate[15] ? 16'(-rate) : rate;

  always_comb begin
    if (rate_magnitude >= 16'(RATE_STEP_HIGH)) begin
      raise = 2'd2;
    end else if (rate_magnitude >= 16'(RATE_STEP_LOW)) begin
      raise = 2'd1;
    end else begin
      raise = 2'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due_q <= 1'b0;
    end else begin
      due_q <= due;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      antenna_q <= obs_antenna;
      channel_q <= obs_record[OBS_CHAN_MSB:OBS_CHAN_LSB];
      index_q <= base + 3'(raise);
    end
  end

  // PAIR REGISTER
  assign gains = GAIN_TABLE[index_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_valid <= 1'b0;
    end else if (due_q && (!gain_valid || gain_ready)) begin
      gain_valid <= 1'b1;
    end else if (gain_ready) begin
      gain_valid <= 1'b0;
    end
  end

  // The pair's clock runs only when a pair is loaded, which is its load enable.
  logic pair_load;
  logic pair_clk;

  assign pair_load = due_q & (~gain_valid | gain_ready);

  trk_clock_gate u_pair_gate (
    .clk(clk),
    .enable(pair_load | ~rst_n),
    .test_enable(scan_en),
    .gclk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    gain_antenna <= antenna_q;
    gain_channel <= channel_q;
    gain_word0 <= gains[31:0];
    gain_word1 <= gains[63:32];
  end

endmodule
