// Rate sequencer bench: the sequencer and the clock hub with their neighbours modelled.
`timescale 1ns/1ps
module tb_rate_seq;

  localparam real HALF_H = 3.25835;
  localparam real HALF_S = 8.14595;
  localparam int EPOCH_CYCLES = 1000;
  localparam int BUSY_CYCLES = 600;

  logic clkh = 1'b0;
  logic clks = 1'b0;
  logic sclk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_mode = 1'b0;

  logic [3:0] tclk_a;
  logic       tclk_t;
  logic       hclk_t;
  logic       clear_n;
  logic       rst_t_n;
  logic       hrst_n;
  logic       hrst_t_n;
  logic [4:0] tclk_active_h;
  logic [4:0] tclk_active_s;
  logic [4:0] hclk_active_h;
  logic [4:0] hclk_active_s;
  logic       select_s;
  logic       epoch = 1'b0;
  logic [3:0] busy;
  logic       s4_busy;
  logic       rate_pending = 1'b0;
  logic       rate_target = 1'b0;
  logic       rate_take;
  logic       rate_ack_cor = 1'b0;
  logic       rate_ack_fmt = 1'b0;
  logic       hold;
  logic       rate_req;
  logic       rate_sel;
  logic       changing;

  trk_clock_hub u_hub (
    .clkh(clkh),
    .clks(clks),
    .sclk(sclk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .scan_mode(scan_mode),
    .select_s(select_s),
    .tclk_a(tclk_a),
    .tclk_t(tclk_t),
    .hclk_t(hclk_t),
    .clear_n(clear_n),
    .rst_t_n(rst_t_n),
    .hrst_n(hrst_n),
    .hrst_t_n(hrst_t_n),
    .tclk_active_h(tclk_active_h),
    .tclk_active_s(tclk_active_s),
    .hclk_active_h(hclk_active_h),
    .hclk_active_s(hclk_active_s)
  );

  trk_rate_seq u_seq (
    .clk(tclk_t),
    .rst_n(rst_t_n),
    .clear_n(clear_n),
    .epoch(epoch),
    .busy_ant(busy),
    .s4_busy(s4_busy),
    .rate_pending(rate_pending),
    .rate_target(rate_target),
    .rate_take(rate_take),
    .rate_ack_cor(rate_ack_cor),
    .rate_ack_fmt(rate_ack_fmt),
    .active_h(tclk_active_h),
    .active_s(tclk_active_s),
    .hold(hold),
    .rate_req(rate_req),
    .rate_sel(rate_sel),
    .select_s(select_s),
    .changing(changing)
  );

  // CLOCKS
  initial begin
    #(0.7);
    forever #(HALF_H) clkh = ~clkh;
  end

  initial begin
    #(3.1);
    forever #(HALF_S) clks = ~clks;
  end

  always #20 sclk = ~sclk;
  always #10 hclk = ~hclk;

  // PARTITION AND TOP MODEL ON TCLK_T
  // Busy follows the tick for BUSY_CYCLES, or the 256-cycle sweep after rst_n, staggered per partition.
  int cycle = 0;
  int epoch_count = 0;
  int busy_left [4];
  int sweep_left = 0;
  int errors = 0;

  always @(posedge tclk_t or negedge rst_t_n) begin
    if (!rst_t_n) begin
      for (int p = 0; p < 4; p++) begin
        busy_left[p] <= 256 + p;
      end
      sweep_left <= 256;
      epoch <= 1'b0;
      epoch_count <= 0;
    end else begin
      cycle <= cycle + 1;
      epoch <= (epoch_count == EPOCH_CYCLES - 1);
      epoch_count <= (epoch_count == EPOCH_CYCLES - 1) ? 0 : epoch_count + 1;
      for (int p = 0; p < 4; p++) begin
        if (epoch && busy_left[p] == 0) begin
          busy_left[p] <= BUSY_CYCLES + 3 * p;
        end else if (busy_left[p] > 0) begin
          busy_left[p] <= busy_left[p] - 1;
        end
      end
      if (sweep_left > 0) begin
        sweep_left <= sweep_left - 1;
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_busy
    assign busy[p] = busy_left[p] > 0;
  end
  assign s4_busy = sweep_left > 0;

  // a tick must never meet a change
  always @(posedge tclk_t) begin
    if (epoch && (hold || changing)) begin
      $display("ERROR tick during a rate change at cycle %0d", cycle);
      errors++;
    end
  end

  // REGISTER SIDE MODEL
  always @(posedge tclk_t) begin
    if (rate_take) begin
      rate_pending <= 1'b0;
    end
  end

  task automatic request(input logic target);
    @(posedge tclk_t);
    rate_pending <= 1'b1;
    rate_target <= target;
  endtask

  // NEIGHBOURS
  // The correlator and the formatter acknowledge after their own delays and release after rate_req falls.
  int ack_delay = 30;

  always @(posedge rate_req) begin
    fork
      begin
        #(ack_delay * 1ns);
        rate_ack_cor = 1'b1;
      end
      begin
        #((ack_delay + 17) * 1ns);
        rate_ack_fmt = 1'b1;
      end
    join_none
  end

  always @(negedge rate_req) begin
    #(25ns);
    rate_ack_cor = 1'b0;
    #(11ns);
    rate_ack_fmt = 1'b0;
  end

  // select may change only while both acknowledges are high
  logic select_last = 1'b0;

  always @(select_s) begin
    if (select_s !== select_last && clear_n === 1'b1) begin
      if (!(rate_ack_cor && rate_ack_fmt && hold && rate_req)) begin
        $display("ERROR select changed outside the acknowledged hold at cycle %0d", cycle);
        errors++;
      end
    end
    select_last = select_s;
  end

  // CYCLE TABLE
  int window_cycle;
  int mark_hold;
  int mark_req;
  int mark_ack;
  int mark_select;
  int mark_target;
  int mark_release;

  always @(posedge tclk_t) begin
    if (rate_take) begin
      window_cycle = cycle;
    end
  end

  task automatic measure_change(input logic target, output int take_cycle);
    wait (hold === 1'b1);
    take_cycle = window_cycle;
    mark_hold = cycle - window_cycle;
    wait (rate_req === 1'b1);
    mark_req = cycle - window_cycle;
    wait (rate_ack_cor === 1'b1 && rate_ack_fmt === 1'b1);
    @(posedge tclk_t);
    mark_ack = cycle - window_cycle;
    wait (select_s === target);
    mark_select = cycle - window_cycle;
    wait ((target ? &tclk_active_s : &tclk_active_h) === 1'b1);
    mark_target = cycle - window_cycle;
    wait (hold === 1'b0);
    mark_release = cycle - window_cycle;
    if (rate_req !== 1'b0) begin
      $display("ERROR rate_req still high when hold fell");
      errors++;
    end
    if (mark_req - mark_hold != 4) begin
      $display("ERROR rate_req %0d cycles after hold, not 4", mark_req - mark_hold);
      errors++;
    end
    if (rate_sel !== target) begin
      $display("ERROR rate_sel %b after change to %b", rate_sel, target);
      errors++;
    end
    $display("TABLE target %0d: hold %0d, rate_req %0d, acks seen %0d, select %0d, muxes on target %0d, hold low %0d",
             target, mark_hold, mark_req, mark_ack, mark_select, mark_target, mark_release);
  endtask

  // measured TCLK_T period, to see the source
  realtime last_rise = 0.0;
  realtime period = 0.0;

  always @(posedge tclk_t) begin
    period = $realtime - last_rise;
    last_rise = $realtime;
  end

  task automatic expect_source(input logic want_s, input string label);
    repeat (4) @(posedge tclk_t);
    if (want_s ? (period < 16.0 || period > 16.6) : (period < 6.3 || period > 6.8)) begin
      $display("ERROR %s: TCLK_T period %0.3f ns", label, period);
      errors++;
    end
  endtask

  // SEQUENCE OF CASES
  int take1;
  int take2;
  int take_sweep;

  initial begin
    #(100ns);
    rst_n = 1'b1;
    hresetn = 1'b1;

    // request during the reset sweep waits for the first window
    wait (rst_t_n === 1'b1);
    request(1'b1);
    measure_change(1'b1, take_sweep);
    if (take_sweep < EPOCH_CYCLES) begin
      $display("ERROR change started at cycle %0d, before the first epoch's window", take_sweep);
      errors++;
    end
    expect_source(1'b1, "after change to survey");

    // a request mid-epoch waits for the window; a second one during the change waits for the next epoch
    repeat (300) @(posedge tclk_t);
    request(1'b0);
    wait (hold === 1'b1);
    take1 = window_cycle;
    request(1'b1);
    wait (hold === 1'b0);
    if (!rate_pending) begin
      $display("ERROR request made during a change was lost");
      errors++;
    end
    measure_change(1'b1, take2);
    if (take2 - take1 < EPOCH_CYCLES / 2) begin
      $display("ERROR second change started %0d cycles after the first, in the same epoch", take2 - take1);
      errors++;
    end
    expect_source(1'b1, "after the deferred change");

    // rst_n alone keeps the rate
    repeat (200) @(posedge tclk_t);
    rst_n = 1'b0;
    #(200ns);
    rst_n = 1'b1;
    #(2us);
    expect_source(1'b1, "after rst_n alone");
    if (select_s !== 1'b1) begin
      $display("ERROR rst_n alone changed the select");
      errors++;
    end

    // hresetn alone keeps the rate
    hresetn = 1'b0;
    #(200ns);
    hresetn = 1'b1;
    #(2us);
    expect_source(1'b1, "after hresetn alone");

    // both resets together return to CLKH
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(200ns);
    rst_n = 1'b1;
    hresetn = 1'b1;
    #(2us);
    expect_source(1'b0, "after both resets");
    if (rate_sel !== 1'b0) begin
      $display("ERROR rate_sel not cleared by both resets");
      errors++;
    end

    // a change back to high rate
    wait (rst_t_n === 1'b1);
    request(1'b1);
    measure_change(1'b1, take1);
    request(1'b0);
    measure_change(1'b0, take2);
    expect_source(1'b0, "after change to high rate");

    repeat (2 * EPOCH_CYCLES) @(posedge tclk_t);
    if (errors == 0) begin
      $display("PASS tb_rate_seq");
    end else begin
      $display("FAIL tb_rate_seq with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(2ms);
    $display("FAIL tb_rate_seq timed out");
    $finish;
  end

endmodule
