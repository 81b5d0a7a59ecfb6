module trk_tb_formatter (
  input  logic        clkh,
  input  logic        clks,
  output logic        fmt_clk,
  input  logic        rst_n,
  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic        rec_last,
  input  logic [63:0] rec_data,
  input  logic        rate_req,
  input  logic        rate_sel,
  output logic        rate_ack_fmt
);

  // DRIVE CLOCK
  logic survey;
  assign fmt_clk = survey ? clks : clkh;

  // READY PATTERN
  // ready_percent sets how often rec_ready is high; stall_from and stall_cycles
  // hold it low for a long stretch.
  int ready_percent;
  longint stall_from;
  longint stall_cycles;
  int ack_delay_fmt;
  bit changing;
  int errors;
  int held_cycles;                       // cycles a beat stood offered during a change
  longint cycle;
  logic [63:0] lfsr;

  initial begin
    survey = 0;
    rec_ready = 0;
    rate_ack_fmt = 0;
    ready_percent = 100;
    stall_from = -1;
    stall_cycles = 0;
    ack_delay_fmt = 5;
    changing = 0;
    errors = 0;
    held_cycles = 0;
    cycle = 0;
    lfsr = 64'h1234_5678_9ABC_DEF1;
  end

  function automatic bit pattern_ready();
    lfsr ^= lfsr << 13;
    lfsr ^= lfsr >> 7;
    lfsr ^= lfsr << 17;
    if (changing)
      return 0;
    if (stall_from >= 0 && cycle >= stall_from && cycle < stall_from + stall_cycles)
      return 0;
    return int'(lfsr[31:0] % 100) < ready_percent;
  endfunction

  // READY AND OFFER RULE
  // On the falling edge. A beat once offered stays offered with steady data
  // until taken; a reset of the tracking logic withdraws it.
  logic        valid_seen;
  logic [63:0] data_seen;
  logic        last_seen;

  always @(negedge fmt_clk) begin
    cycle++;
    if (valid_seen === 1'b1 && rec_ready !== 1'b1 && rst_n === 1'b1)
      if (rec_valid !== 1'b1 || rec_data !== data_seen || rec_last !== last_seen) begin
        errors++;
        if (errors <= 10)
          $display("BENCH ERROR stream beat withdrawn or changed before it was taken at cycle %0d", cycle);
      end
    if (rate_req === 1'b1 && rec_valid === 1'b1)
      held_cycles++;
    valid_seen = rec_valid;
    data_seen = rec_data;
    last_seen = rec_last;
    rec_ready <= pattern_ready();
  end

  // RATE HANDSHAKE
  always begin
    @(negedge fmt_clk);
    if (rate_req === 1'b1 && !changing) begin
      changing = 1;
      repeat (ack_delay_fmt)
        @(negedge fmt_clk);
      wait (!clkh && !clks);
      survey = rate_sel;
      repeat (2)
        @(negedge fmt_clk);
      rate_ack_fmt = 1;
      do
        @(negedge fmt_clk);
      while (rate_req !== 1'b0);
      repeat (ack_delay_fmt)
        @(negedge fmt_clk);
      rate_ack_fmt = 0;
      changing = 0;
    end
  end

endmodule
