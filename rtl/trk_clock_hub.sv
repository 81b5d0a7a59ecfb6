// Clock muxes, scan clock mux, clock-source clear and reset synchronizers of the bank.
module trk_clock_hub (
  input  logic       clkh,
  input  logic       clks,
  input  logic       sclk,
  input  logic       hclk,
  input  logic       rst_n,
  input  logic       hresetn,
  input  logic       scan_mode,
  input  logic       select_s,        // from the rate sequencer
  output logic [3:0] tclk_a,          // TCLK_A0..TCLK_A3
  output logic       tclk_t,          // TCLK_T
  output logic       hclk_t,          // HCLK_T
  output logic       clear_n,         // clock source clear, low only while both resets are low
  output logic       rst_t_n,         // rst_n on TCLK_T
  output logic       hrst_n,          // hresetn on HCLK_T
  output logic       hrst_t_n,        // hresetn on TCLK_T
  output logic       crst_t_n,        // clock-source clear on TCLK_T
  output logic [4:0] tclk_active_h,   // mux enables on TCLK_T, index 4 is the top's mux
  output logic [4:0] tclk_active_s,
  output logic [4:0] hclk_active_h,   // the same on HCLK_T
  output logic [4:0] hclk_active_s
);

  logic       both_resets_n;
  logic [4:0] active_h;
  logic [4:0] active_s;

  // CLOCK SOURCE CLEAR
  sg13g2_or2_1 u_clear_or (
    .A(rst_n),
    .B(hresetn),
    .X(both_resets_n)
  );

  // scan shift must never clear the muxes, whatever the reset pins do
  sg13g2_or2_1 u_clear_test (
    .A(both_resets_n),
    .B(scan_mode),
    .X(clear_n)
  );

  // TRACKING CLOCK MUXES
  trk_clock_mux u_mux_a0 (
    .clk_h(clkh),
    .clk_s(clks),
    .clk_scan(sclk),
    .select_s(select_s),
    .scan_mode(scan_mode),
    .clear_n(clear_n),
    .clk_out(tclk_a[0]),
    .active_h(active_h[0]),
    .active_s(active_s[0])
  );

  trk_clock_mux u_mux_a1 (
    .clk_h(clkh),
    .clk_s(clks),
    .clk_scan(sclk),
    .select_s(select_s),
    .scan_mode(scan_mode),
    .clear_n(clear_n),
    .clk_out(tclk_a[1]),
    .active_h(active_h[1]),
    .active_s(active_s[1])
  );

  trk_clock_mux u_mux_a2 (
    .clk_h(clkh),
    .clk_s(clks),
    .clk_scan(sclk),
    .select_s(select_s),
    .scan_mode(scan_mode),
    .clear_n(clear_n),
    .clk_out(tclk_a[2]),
    .active_h(active_h[2]),
    .active_s(active_s[2])
  );

  trk_clock_mux u_mux_a3 (
    .clk_h(clkh),
    .clk_s(clks),
    .clk_scan(sclk),
    .select_s(select_s),
    .scan_mode(scan_mode),
    .clear_n(clear_n),
    .clk_out(tclk_a[3]),
    .active_h(active_h[3]),
    .active_s(active_s[3])
  );

  trk_clock_mux u_mux_t (
    .clk_h(clkh),
    .clk_s(clks),
    .clk_scan(sclk),
    .select_s(select_s),
    .scan_mode(scan_mode),
    .clear_n(clear_n),
    .clk_out(tclk_t),
    .active_h(active_h[4]),
    .active_s(active_s[4])
  );

  // FABRIC CLOCK
  trk_clock_test_mux u_mux_h (
    .clk_func(hclk),
    .clk_scan(sclk),
    .scan_mode(scan_mode),
    .clk_out(hclk_t)
  );

  // RESET SYNCHRONIZERS
  trk_reset_sync u_rst_t (
    .clk(tclk_t),
    .rst_n_in(rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(rst_t_n)
  );

  trk_reset_sync u_hrst (
    .clk(hclk_t),
    .rst_n_in(hresetn),
    .scan_mode(scan_mode),
    .rst_n_out(hrst_n)
  );

  trk_reset_sync u_hrst_t (
    .clk(tclk_t),
    .rst_n_in(hresetn),
    .scan_mode(scan_mode),
    .rst_n_out(hrst_t_n)
  );

  trk_reset_sync u_clear_t (
    .clk(tclk_t),
    .rst_n_in(clear_n),
    .scan_mode(scan_mode),
    .rst_n_out(crst_t_n)
  );

  // MUX STATUS
  for (genvar m = 0; m < 5; m++) begin : g_status
    trk_sync u_sync_th (
      .clk(tclk_t),
      .rst_n(rst_t_n),
      .d(active_h[m]),
      .q(tclk_active_h[m])
    );

    trk_sync u_sync_ts (
      .clk(tclk_t),
      .rst_n(rst_t_n),
      .d(active_s[m]),
      .q(tclk_active_s[m])
    );

    trk_sync u_sync_hh (
      .clk(hclk_t),
      .rst_n(hrst_n),
      .d(active_h[m]),
      .q(hclk_active_h[m])
    );

    trk_sync u_sync_hs (
      .clk(hclk_t),
      .rst_n(hrst_n),
      .d(active_s[m]),
      .q(hclk_active_s[m])
    );
  end

endmodule
