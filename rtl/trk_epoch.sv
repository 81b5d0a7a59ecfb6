// Epoch tick, epoch and decimation counts, and the partition's busy flag.
module trk_epoch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tick,
  input  logic        hold,
  input  logic        sweep,          // reset sweep in progress
  input  logic        pass_active,    // a dump is in the dispatch or an engine
  output logic        epoch_start,    // one cycle after an accepted tick
  output logic [15:0] epoch,
  output logic [3:0]  decim_count,    // epoch mod 10
  output logic        busy
);

  localparam logic [9:0] COMMIT_CYCLE = 10'd560;
  localparam logic [3:0] DECIM_LAST = 4'd9;

  logic       tick_taken;
  logic [9:0] cycle_count;            // cycles since the tick, stops at COMMIT_CYCLE
  logic       window;

  // Ticks during the sweep or a rate change are ignored.
  assign tick_taken = tick & ~sweep & ~hold;

  // TICK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_start <= 1'b0;
    end else begin
      epoch_start <= tick_taken;
    end
  end

  // EPOCH AND DECIMATION COUNTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch <= 16'd0;
      decim_count <= 4'd0;
    end else if (epoch_start) begin
      epoch <= epoch + 16'd1;
      decim_count <= (decim_count == DECIM_LAST) ? 4'd0 : decim_count + 4'd1;
    end
  end

  // EPOCH CYCLE COUNT
  // The tick cycle is cycle 0, so the count holds 1 in the cycle after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= COMMIT_CYCLE;
    end else if (tick_taken) begin
      cycle_count <= 10'd1;
    end else if (window) begin
      cycle_count <= cycle_count + 10'd1;
    end
  end

  assign window = cycle_count != COMMIT_CYCLE;

  // BUSY
  // High in cycles 1 to 560 after the tick, then until the last pass has written back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b1;
    end else begin
      busy <= sweep | tick_taken | window | pass_active;
    end
  end

endmodule
