// Packer of records and S4 results onto the 64-bit formatter stream.
module trk_packer
  import trk_pkg::*;
(
  input  logic                    clk,            // TCLK_T
  input  logic                    rst_n,
  input  logic                    hold,
  input  logic                    scan_en,
  input  logic                    record_valid,
  output logic                    record_ready,
  input  logic [1:0]              record_antenna,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RECORD_WIDTH-1:0] record_data,    // beat 3 [15:0] is reserved
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    result_valid,
  output logic                    result_ready,
  input  logic [127:0]            result_data,    // {beat1, beat0} of an S4 packet
  output logic                    rec_valid,
  input  logic                    rec_ready,
  output logic                    rec_last,
  output logic [63:0]             rec_data,
  output logic                    drop_event      // one packet dropped, one cycle
);

  localparam int DEPTH = 4;  // packets; a formatter stall of about 24 cycles passes without a drop

  // INPUT
  // Records are never refused, so the packer can only drop. An S4 result waits one cycle behind a record.
  logic         running;
  logic         take_record;
  logic         take_result;
  logic [31:0]  beat0;
  logic [31:0]  beat1;
  logic [31:0]  beat2;
  logic [15:0]  phase_rate;
  logic [63:0]  obs_word0;
  logic [63:0]  obs_word1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign record_ready = running;
  assign result_ready = running & ~record_valid;
  assign take_record = record_valid & record_ready;
  assign take_result = result_valid & result_ready;

  assign beat0 = record_data[31:0];
  assign beat1 = record_data[63:32];
  assign beat2 = record_data[95:64];
  assign phase_rate = record_data[96+OBS_RATE_MSB:96+OBS_RATE_LSB];

  always_comb begin
    obs_word0 = 64'd0;
    obs_word0[PKT_TYPE_MSB:PKT_TYPE_LSB] = PACKET_OBS;
    obs_word0[PKT_ANT_MSB:PKT_ANT_LSB] = record_antenna;
    obs_word0[PKT_CHAN_MSB:PKT_CHAN_LSB] = beat0[OBS_CHAN_MSB:OBS_CHAN_LSB];
    obs_word0[PKT_SEQ_MSB:PKT_SEQ_LSB] = beat0[OBS_SEQ_MSB:OBS_SEQ_LSB];
    obs_word0[PKT_SLIP] = beat0[OBS_SLIP];
    obs_word0[PKT_RESTART] = beat0[OBS_RESTART];
    obs_word0[PKT_LOST] = beat0[OBS_LOST];
    obs_word0[PKT_CN0_MSB:PKT_CN0_LSB] = beat0[OBS_CN0_MSB:OBS_CN0_LSB];
    obs_word0[PKT_RATE_MSB:PKT_RATE_LSB] = phase_rate;
    obs_word0[PKT_EPOCH_MSB:PKT_EPOCH_LSB] = beat0[OBS_EPOCH_MSB:OBS_EPOCH_LSB];
    obs_word1 = {beat1, beat2};
  end

  // PACKET REGISTER
  logic         packet_valid;
  logic [127:0] packet;
  logic         packet_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
    end else begin
      packet_valid <= take_record | take_result;
    end
  end

  trk_clock_gate u_packet_gate (
    .clk(clk),
    .enable(take_record | take_result | ~rst_n),
    .test_enable(scan_en),
    .gclk(packet_clk)
  );

  always_ff @(posedge packet_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet <= 128'd0;
    end else if (take_record) begin
      packet <= {obs_word1, obs_word0};
    end else if (take_result) begin
      packet <= result_data;
    end
  end

  // FIFO
  // Packed, so that readers take the entries, which load on a gated clock each, for registers and not for a memory.
  logic [DEPTH-1:0][127:0] memory;
  logic [1:0]              write_pointer;
  logic [1:0]              read_pointer;
  logic [2:0]              count;
  logic                    fifo_full;
  logic                    fifo_empty;
  logic                    push;
  logic                    pop;
  logic [DEPTH-1:0]        entry_clk;

  assign fifo_full = count == 3'(DEPTH);
  assign fifo_empty = count == 3'd0;
  assign push = packet_valid & ~fifo_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_event <= 1'b0;
    end else begin
      drop_event <= packet_valid & fifo_full;
    end
  end

  // Each entry loads through its own gate, which is its write enable.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    trk_clock_gate u_entry_gate (
      .clk(clk),
      .enable((push & (write_pointer == 2'(index))) | ~rst_n),
      .test_enable(scan_en),
      .gclk(entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      memory[index] <= packet;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // STREAM
  // hold withdraws a beat that waits: rec_valid falls in the cycle after hold rises, and the same beat,
  // still held, is offered again in the cycle after hold falls. No new beat is loaded until then.
  logic        second;
  logic        held;
  logic        held_next;
  logic        transfer;
  logic        load;
  logic [63:0] head_beat;

  assign transfer = rec_valid & rec_ready;
  assign load = (~held | transfer) & ~hold & ~fifo_empty;
  assign pop = load & second;
  assign head_beat = second ? memory[read_pointer][127:64] : memory[read_pointer][63:0];
  assign held_next = load | (held & ~transfer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second <= 1'b0;
      held <= 1'b0;
      rec_valid <= 1'b0;
      rec_last <= 1'b0;
    end else begin
      if (load) begin
        second <= ~second;
        rec_last <= second;
      end
      held <= held_next;
      rec_valid <= held_next & ~hold;
    end
  end

  // The beat is loaded through a clock gate. rec_ready comes late from the
  // formatter, and as a load select it had to reach the data input of all 64
  // registers, 1.4 mm below the pins; now it reaches one gate.
  logic beat_clk;

  trk_clock_gate u_beat_gate (
    .clk(clk),
    .enable(load | ~rst_n),
    .test_enable(scan_en),
    .gclk(beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_data <= 64'd0;
    end else begin
      rec_data <= head_beat;
    end
  end

endmodule
