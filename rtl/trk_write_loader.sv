// Write bus into the state store: gain pairs for macro 3 and start values for macros 0 to 2.
module trk_write_loader
  import trk_pkg::WR_MACRO_MSB;
  import trk_pkg::WR_MACRO_LSB;
  import trk_pkg::WR_CHAN_MSB;
  import trk_pkg::WR_CHAN_LSB;
  import trk_pkg::WR_WORD;
  import trk_pkg::GAIN_MACRO;
  import trk_loop_pkg::STAMP_WORD;
  import trk_loop_pkg::STAMP_LSB;
  import trk_loop_pkg::STAMP_WIDTH;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [9:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        hold,
  input  logic        sweep,
  input  logic        busy,
  input  logic        pass_active,
  input  logic        scan_busy,
  input  logic [15:0] epoch,
  input  logic        odd_slot,       // the next cycle is slot 0 or 2
  input  logic        read_valid,     // a pass starts in the next cycle
  input  logic [6:0]  read_chan,
  output logic        gain_wen,
  output logic [7:0]  gain_addr,
  output logic [31:0] gain_din,
  output logic        load_go,
  output logic        load_pending,
  output logic [1:0]  load_macro,
  output logic [7:0]  load_addr,
  output logic [31:0] load_din
);

  logic        ready;
  logic        accept;
  logic        gain_beat;
  logic        state_beat;
  logic [6:0]  beat_chan;
  logic        pair_open;              // word 0 held, word 1 awaited
  logic        pair_full;
  logic        pair_match;
  logic [6:0]  pair_chan;
  logic [31:0] pair_word0;
  logic [31:0] pair_word1;
  logic        pair_go;
  logic        pair_second;
  logic        pair_full_next;
  logic        load_pending_next;
  logic        stamp_beat;
  logic [31:0] start_word;

  // HANDSHAKE
  assign wr_ready = ready & ~hold;
  assign accept = wr_valid & wr_ready;
  assign beat_chan = wr_addr[WR_CHAN_MSB:WR_CHAN_LSB];
  assign gain_beat = accept & (wr_addr[WR_MACRO_MSB:WR_MACRO_LSB] == GAIN_MACRO);
  assign state_beat = accept & (wr_addr[WR_MACRO_MSB:WR_MACRO_LSB] != GAIN_MACRO);
  assign pair_match = pair_open & (beat_chan == pair_chan);

  assign pair_full_next = (pair_full & ~pair_go) | (gain_beat & wr_addr[WR_WORD] & pair_match);
  assign load_pending_next = (load_pending & ~load_go) | state_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ~sweep & ~pair_full_next & ~load_pending_next;
    end
  end

  // GAIN PAIR REGISTER
  // A word 1 that does not follow a word 0 of the same channel is discarded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_open <= 1'b0;
      pair_full <= 1'b0;
      pair_chan <= 7'd0;
      pair_word0 <= 32'd0;
      pair_word1 <= 32'd0;
    end else begin
      pair_full <= pair_full_next;
      if (gain_beat & ~wr_addr[WR_WORD]) begin
        pair_open <= 1'b1;
        pair_chan <= beat_chan;
        pair_word0 <= wr_data;
      end else if (gain_beat) begin
        pair_open <= 1'b0;
      end
      if (gain_beat & wr_addr[WR_WORD] & pair_match) begin
        pair_word1 <= wr_data;
      end
    end
  end

  // GAIN PAIR WRITE
  // Engine reads of port A come in pairs that begin in even slots. A gain pair written in the same two
  // cycles meets only the pass that starts in the first of them, which is known one cycle ahead.
  assign pair_go = pair_full & odd_slot & ~(read_valid & (read_chan == pair_chan));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_wen <= 1'b0;
      gain_addr <= 8'd0;
      gain_din <= 32'd0;
      pair_second <= 1'b0;
    end else if (pair_go) begin
      gain_wen <= 1'b1;
      gain_addr <= {pair_chan, 1'b0};
      gain_din <= pair_word0;
      pair_second <= 1'b1;
    end else if (pair_second) begin
      gain_wen <= 1'b1;
      gain_addr[0] <= 1'b1;
      gain_din <= pair_word1;
      pair_second <= 1'b0;
    end else begin
      gain_wen <= 1'b0;
    end
  end

  // START VALUE WRITE
  // A start write of the stamp word takes the current epoch as its stamp, so that the stamp scan does not
  // mark a channel lost that was started but has had no dump yet.
  assign stamp_beat = (wr_addr[WR_MACRO_MSB:WR_MACRO_LSB] == 2'(STAMP_WORD / 2)) & (wr_addr[WR_WORD] == 1'(STAMP_WORD % 2));

  always_comb begin
    start_word = wr_data;
    if (stamp_beat) begin
      start_word[STAMP_LSB - 32 * STAMP_WORD +: STAMP_WIDTH] = epoch;
    end
  end

  // A start value waits here until the pass is over, the partition is not busy and no stamp scan
  // visit is open, and the bus stays stalled until then.
  assign load_go = load_pending & ~busy & ~pass_active & ~scan_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
      load_macro <= 2'd0;
      load_addr <= 8'd0;
      load_din <= 32'd0;
    end else begin
      load_pending <= load_pending_next;
      if (state_beat) begin
        load_macro <= wr_addr[WR_MACRO_MSB:WR_MACRO_LSB];
        load_addr <= wr_addr[WR_CHAN_MSB:WR_WORD];
        load_din <= start_word;
      end
    end
  end

endmodule
