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
  // until taken. A reset of the tracking logic withdraws it, and so does hold
  // at the start of a rate change, a few cycles before rate_req rises; that
  // beat must be the first one offered after rate_req falls.
  localparam int WITHDRAW_CYCLES = 6;    // hold leads rate_req by 4 cycles
  logic        valid_seen;
  logic [63:0] data_seen;
  logic        last_seen;
  bit          withdrawn;
  int          withdrawn_age;
  bit          reoffer_due;
  logic [63:0] withdrawn_data;
  logic        withdrawn_last;

  task automatic offer_error(string what);
    errors++;
    if (errors <= 10)
      $display("BENCH ERROR stream beat %s at cycle %0d", what, cycle);
  endtask

  always @(negedge fmt_clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      withdrawn = 0;
      reoffer_due = 0;
    end
    if (valid_seen === 1'b1 && rec_ready !== 1'b1 && rst_n === 1'b1) begin
      if (rec_valid !== 1'b1 && rate_req !== 1'b1 && !withdrawn && !reoffer_due) begin
        withdrawn = 1;
        withdrawn_age = 0;
        withdrawn_data = data_seen;
        withdrawn_last = last_seen;
      end else if (rec_valid !== 1'b1 || rec_data !== data_seen || rec_last !== last_seen) begin
        offer_error("withdrawn or changed before it was taken");
      end
    end
    if (withdrawn) begin
      if (rate_req === 1'b1) begin
        withdrawn = 0;
        reoffer_due = 1;
      end else if (withdrawn_age >= WITHDRAW_CYCLES) begin
        withdrawn = 0;
        offer_error("withdrawn with no rate change following");
      end else begin
        withdrawn_age++;
      end
    end
    if (reoffer_due && rate_req !== 1'b1 && rec_valid === 1'b1) begin
      reoffer_due = 0;
      if (rec_data !== withdrawn_data || rec_last !== withdrawn_last)
        offer_error("withdrawn by hold and not offered again first after the change");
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
