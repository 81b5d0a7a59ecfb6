`timescale 1ns / 1ps

module trk_hub_timing_tb;

  localparam real MIN_PHASE_NS = 3.2;
  localparam real CLKH_PERIOD = 6.5167;
  localparam real CLKS_PERIOD = 16.2919;
  localparam int  MUXES = 5;
  localparam int  CHANGES = 24;

  // CLOCKS
  logic clkh;
  logic clks;
  logic sclk;
  logic rst_n;
  logic hresetn;
  logic select_s;

  initial begin
    clkh = 0;
    #0.7;
    forever #(CLKH_PERIOD / 2.0) clkh = ~clkh;
  end

  initial begin
    clks = 0;
    #2.3;
    forever #(CLKS_PERIOD / 2.0) clks = ~clks;
  end

  initial begin
    sclk = 0;
    #3.9;
    forever #20.0 sclk = ~sclk;
  end

  // HUB WITH ITS DELAYS
  trk_bank dut (
    .clkh(clkh), .clks(clks), .sclk(sclk), .scan_mode(1'b0), .rst_n(rst_n), .hresetn(hresetn),
    .select_s(select_s)
  );

  string sdf_file;
  string corner;

  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file))
      $fatal(1, "HUB TIMING FAIL: no +sdf= file given");
    if (!$value$plusargs("corner=%s", corner))
      corner = "?";
    $sdf_annotate(sdf_file, dut, , , "MAXIMUM");
  end

  logic [MUXES-1:0] mux_out;
  string            mux_name [MUXES] = '{"u_mux_a0", "u_mux_a1", "u_mux_a2", "u_mux_a3", "u_mux_t"};

  assign mux_out[0] = dut.\u_hub.u_mux_a0.u_scan_mux .X;
  assign mux_out[1] = dut.\u_hub.u_mux_a1.u_scan_mux .X;
  assign mux_out[2] = dut.\u_hub.u_mux_a2.u_scan_mux .X;
  assign mux_out[3] = dut.\u_hub.u_mux_a3.u_scan_mux .X;
  assign mux_out[4] = dut.\u_hub.u_mux_t.u_scan_mux .X;

  // PHASE MONITOR
  realtime last_edge [MUXES];
  realtime last_rise [MUXES];
  realtime period [MUXES];
  realtime shortest_high [MUXES];
  realtime shortest_low [MUXES];
  int      phases [MUXES];
  int      short_phases;
  int      unknown_values;
  int      errors;
  bit      watching;

  initial begin
    short_phases = 0;
    unknown_values = 0;
    errors = 0;
    watching = 0;
    for (int m = 0; m < MUXES; m++) begin
      last_edge[m] = -1.0;
      last_rise[m] = -1.0;
      period[m] = 0.0;
      shortest_high[m] = 1.0e9;
      shortest_low[m] = 1.0e9;
      phases[m] = 0;
    end
  end

  for (genvar m = 0; m < MUXES; m++) begin : g_monitor
    always @(mux_out[m]) begin
      realtime phase;
      if (mux_out[m] !== 1'b0 && mux_out[m] !== 1'b1) begin
        if (watching) begin
          unknown_values++;
          if (unknown_values <= 5)
            $display("HUB ERROR %s output unknown at %0.3f ns", mux_name[m], $realtime);
        end
      end else begin
        if (watching && last_edge[m] >= 0.0) begin
          phase = $realtime - last_edge[m];
          phases[m]++;
          if (mux_out[m] === 1'b1 && phase < shortest_low[m])
            shortest_low[m] = phase;
          if (mux_out[m] === 1'b0 && phase < shortest_high[m])
            shortest_high[m] = phase;
          if (phase < MIN_PHASE_NS) begin
            short_phases++;
            if (short_phases <= 10)
              $display("HUB ERROR %s %s phase of %0.3f ns ending at %0.3f ns", mux_name[m],
                       mux_out[m] === 1'b1 ? "low" : "high", phase, $realtime);
          end
        end
        if (mux_out[m] === 1'b1) begin
          if (last_rise[m] >= 0.0)
            period[m] = $realtime - last_rise[m];
          last_rise[m] = $realtime;
        end
        last_edge[m] = $realtime;
      end
    end
  end

  // SEQUENCE
  // The sequencer's register sends the select on a TCLK_T edge. Here it
  // changes at a spread of delays after a rising edge of the top's mux
  // output, and each output must then run at the new source's period.
  initial begin
    real delay;
    rst_n = 0;
    hresetn = 0;
    select_s = 0;
    #0.5;
    rst_n = 1;
    hresetn = 1;
    #0.1;
    rst_n = 0;
    hresetn = 0;
    #100.0;
    rst_n = 1;
    hresetn = 1;
    #200.0;
    watching = 1;
    for (int n = 0; n < CHANGES; n++) begin
      delay = 0.1 + 0.27 * n;
      @(posedge mux_out[4]);
      #(delay);
      select_s = ~select_s;
      #600.0;
      for (int m = 0; m < MUXES; m++) begin
        real expected;
        expected = select_s ? CLKS_PERIOD : CLKH_PERIOD;
        if (period[m] < expected - 0.5 || period[m] > expected + 0.5) begin
          errors++;
          $display("HUB ERROR change %0d: %s runs at %0.3f ns, expected %0.3f ns", n + 1, mux_name[m], period[m],
                   expected);
        end
      end
    end

    // VERDICT
    for (int m = 0; m < MUXES; m++)
      $display("%s corner: shortest phase %s high %0.3f ns, low %0.3f ns, %0d phases", corner, mux_name[m],
               shortest_high[m], shortest_low[m], phases[m]);
    if (short_phases != 0)
      $display("HUB ERROR %0d phases under %0.1f ns", short_phases, MIN_PHASE_NS);
    if (errors + short_phases + unknown_values == 0)
      $display("HUB TIMING PASS");
    else
      $display("HUB TIMING FAIL %0d errors", errors + short_phases + unknown_values);
    $finish;
  end

endmodule
