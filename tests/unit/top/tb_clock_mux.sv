// Clock mux bench: random CLKH/CLKS handovers and clears, every output phase measured.
`timescale 1ns/1ps
module tb_clock_mux;

  localparam real HALF_H = 3.25835;
  localparam real HALF_S = 8.14595;
  localparam real HALF_SCAN = 20.0;
  localparam real MIN_PHASE = 3.2;
  localparam int SWITCHES = 400;
  localparam realtime SETTLE = 40ns;  // the cross synchronizers catch up within two CLKS cycles

  logic clk_h = 1'b0;
  logic clk_s = 1'b0;
  logic clk_scan = 1'b0;
  logic select_s = 1'b0;
  logic scan_mode = 1'b0;
  logic clear_n = 1'b0;
  logic clk_out;
  logic active_h;
  logic active_s;
  logic clk_naive;
  logic self_test;

  trk_clock_mux u_dut (
    .clk_h(clk_h),
    .clk_s(clk_s),
    .clk_scan(clk_scan),
    .select_s(select_s),
    .scan_mode(scan_mode),
    .clear_n(clear_n),
    .clk_out(clk_out),
    .active_h(active_h),
    .active_s(active_s)
  );

  // A plain mux, watched instead of the DUT in the self test to show that the checker catches a glitch.
  assign clk_naive = select_s ? clk_s : clk_h;

  // CLOCKS
  initial begin
    #(1.234);
    forever #(HALF_H) clk_h = ~clk_h;
  end

  initial begin
    #(5.678);
    forever #(HALF_S) clk_s = ~clk_s;
  end

  always #(HALF_SCAN) clk_scan = ~clk_scan;

  // PHASE MONITOR
  logic   watched;
  realtime last_edge = 0.0;
  realtime shortest = 1000.0;
  realtime longest_h_to_s = 0.0;   // low gap from a CLKH pulse to a CLKS pulse
  realtime longest_s_to_h = 0.0;
  realtime fall_time = 0.0;
  logic    last_from_s = 1'b0;
  int     errors = 0;
  int     phases = 0;
  int     high_h = 0;
  int     high_s = 0;

  assign watched = self_test ? clk_naive : clk_out;

  logic monitor = 1'b1;

  always @(watched) begin
    if (monitor && last_edge > 0.0) begin
      if ($realtime - last_edge < shortest) begin
        shortest = $realtime - last_edge;
      end
      if ($realtime - last_edge < MIN_PHASE) begin
        if (errors < 5) begin
          $display("ERROR phase of %0.3f ns ending at %0.3f ns", $realtime - last_edge, $realtime);
        end
        errors++;
      end
    end
    last_edge = $realtime;
    phases++;
  end

  // both enables high would let both clocks through
  always @(active_h or active_s) begin
    if (active_h && active_s) begin
      $display("ERROR both sources enabled at %0.3f ns", $realtime);
      errors++;
    end
  end

  // count output pulses by source, to see each selection take effect, and measure the handover gaps
  realtime rise_h = 0.0;
  realtime rise_s = 0.0;
  logic    from_s;
  logic    clear_seen = 1'b0;

  always @(posedge clk_h) rise_h = $realtime;
  always @(posedge clk_s) rise_s = $realtime;
  always @(negedge clear_n) clear_seen = 1'b1;

  always @(posedge clk_out) begin
    #0.001;
    from_s = (rise_s > rise_h);
    if (!scan_mode && !clear_seen && fall_time > 0.0) begin
      if (from_s && !last_from_s && ($realtime - fall_time > longest_h_to_s)) begin
        longest_h_to_s = $realtime - fall_time;
      end
      if (!from_s && last_from_s && ($realtime - fall_time > longest_s_to_h)) begin
        longest_s_to_h = $realtime - fall_time;
      end
    end
    if (from_s) begin
      high_s++;
    end else begin
      high_h++;
    end
    last_from_s = from_s;
    clear_seen = 1'b0;
  end

  always @(negedge clk_out) begin
    fall_time = $realtime;
  end

  // STIMULUS
  int unsigned seed;
  int          timeout;
  int          clears = 0;

  task automatic wait_random(input int max_ps);
    int delay_ps;
    delay_ps = $urandom_range(max_ps, 1);
    #(delay_ps * 1ps);
  endtask

  task automatic wait_source(input logic want_s);
    timeout = 0;
    while (((want_s ? active_s : active_h) !== 1'b1) || ((want_s ? active_h : active_s) !== 1'b0)) begin
      #1ns;
      timeout++;
      if (timeout > 2000) begin
        $display("ERROR mux never reached source %0d", want_s);
        errors++;
        return;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    self_test = $test$plusargs("self_test");
    void'($urandom(seed));

    // clear, then CLKH comes up
    #(50ns);
    clear_n = 1'b1;
    wait_source(1'b0);

    // select_s changes at a random moment, but only once the previous handover has settled, as the
    // rate sequencer guarantees
    for (int i = 0; i < SWITCHES; i++) begin
      #(SETTLE);
      wait_random(200000);
      if (i % 25 == 24) begin
        // clear at a random moment, as both resets asserted together
        clear_n = 1'b0;
        wait_random(40000);
        select_s = 1'b0;
        clear_n = 1'b1;
        clears++;
        wait_source(1'b0);
      end else begin
        select_s = ~select_s;
        if (!self_test) begin
          wait_source(select_s);
        end
      end
    end

    // scan shift carries SCLK, and scan_mode is static, so its own change is not watched
    wait_random(100000);
    monitor = 1'b0;
    scan_mode = 1'b1;
    #(400ns);
    if (clk_out !== clk_scan) begin
      $display("ERROR scan mode output does not follow SCLK");
      errors++;
    end

    $display("FIGURE mux_switches %0d", SWITCHES - clears);
    $display("FIGURE mux_clears %0d", clears);
    $display("FIGURE mux_phases %0d", phases);
    $display("FIGURE mux_shortest_phase_ns %0.3f", shortest);
    $display("FIGURE mux_gap_h_to_s_ns %0.3f", longest_h_to_s);
    $display("FIGURE mux_gap_s_to_h_ns %0.3f", longest_s_to_h);
    $display("FIGURE mux_pulses_clkh %0d", high_h);
    $display("FIGURE mux_pulses_clks %0d", high_s);
    if ((high_h == 0 || high_s == 0) && !self_test) begin
      $display("ERROR a source never reached the output");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_clock_mux");
    end else begin
      $display("FAIL tb_clock_mux with %0d errors", errors);
    end
    $finish;
  end

endmodule
