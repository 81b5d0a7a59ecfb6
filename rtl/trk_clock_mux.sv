// Glitch-free CLKH/CLKS handover followed by the scan clock mux, built from kit cells.
module trk_clock_mux (
  input  logic clk_h,
  input  logic clk_s,
  input  logic clk_scan,
  input  logic select_s,
  input  logic scan_mode,
  input  logic clear_n,
  output logic clk_out,
  output logic active_h,
  output logic active_s
);

  logic request_h_n;
  logic request_s;
  logic stage_h_n;
  logic stage_s;
  logic enable_h;
  logic enable_s;
  logic cross_stage_h;
  logic cross_stage_s;
  logic enable_s_seen_h;  // enable_s in the CLKH domain
  logic enable_h_seen_s;  // enable_h in the CLKS domain
  logic gated_h;
  logic gated_s;
  logic clk_func_n;
  logic clk_func;

  // CLKH SIDE
  // The CLKH request and enable are held inverted, so that the clear leaves CLKH enabled and the tracking clocks
  // run through reset. Every flop then holds its cleared value at the release, because select_s is cleared too.
  sg13g2_or2_1 u_req_h (
    .A(select_s),
    .B(enable_s_seen_h),
    .X(request_h_n)
  );

  sg13g2_dfrbp_1 u_sync_h1 (
    .CLK(clk_h),
    .RESET_B(clear_n),
    .D(request_h_n),
    .Q(stage_h_n),
    .Q_N()
  );

  sg13g2_dfrbp_1 u_sync_h2 (
    .CLK(clk_h),
    .RESET_B(clear_n),
    .D(stage_h_n),
    .Q(),
    .Q_N(enable_h)
  );

  sg13g2_dfrbp_1 u_xsync_h1 (
    .CLK(clk_h),
    .RESET_B(clear_n),
    .D(enable_s),
    .Q(cross_stage_h),
    .Q_N()
  );

  sg13g2_dfrbp_1 u_xsync_h2 (
    .CLK(clk_h),
    .RESET_B(clear_n),
    .D(cross_stage_h),
    .Q(enable_s_seen_h),
    .Q_N()
  );

  sg13g2_lgcp_1 u_gate_h (
    .CLK(clk_h),
    .GATE(enable_h),
    .GCLK(gated_h)
  );

  // CLKS SIDE
  sg13g2_nor2b_1 u_req_s (
    .A(enable_h_seen_s),
    .B_N(select_s),
    .Y(request_s)
  );

  sg13g2_dfrbp_1 u_sync_s1 (
    .CLK(clk_s),
    .RESET_B(clear_n),
    .D(request_s),
    .Q(stage_s),
    .Q_N()
  );

  sg13g2_dfrbp_1 u_sync_s2 (
    .CLK(clk_s),
    .RESET_B(clear_n),
    .D(stage_s),
    .Q(enable_s),
    .Q_N()
  );

  // The clear leaves this first stage low while enable_h is high, so it alone can change at the release.
  sg13g2_dfrbp_1 u_xsync_s1 (
    .CLK(clk_s),
    .RESET_B(clear_n),
    .D(enable_h),
    .Q(cross_stage_s),
    .Q_N()
  );

  sg13g2_dfrbp_1 u_xsync_s2 (
    .CLK(clk_s),
    .RESET_B(clear_n),
    .D(cross_stage_s),
    .Q(enable_h_seen_s),
    .Q_N()
  );

  sg13g2_lgcp_1 u_gate_s (
    .CLK(clk_s),
    .GATE(enable_s),
    .GCLK(gated_s)
  );

  // OUTPUT
  // Two NOR cells in series join the gated clocks instead of an OR cell, so that each output edge passes one NOR rise
  // and one NOR fall. The OR cell falls about 50 ps later than it rises at the slow corner, which took the low phase
  // under 3.2 ns. The sizes are those that balance the pair together with the gate and the mux: the second NOR drives
  // the wire to the scan mux, and as a nor2_1 its slow rise left each output's rising edge 45 to 70 ps behind its
  // falling edge at the slow corner in the routed hub of run r16 (high phases 3.18 to 3.21 ns). A nor2_2 there, timed
  // in place on that hub's extracted wires, gives 3.23 to 3.26 ns. The second NOR also holds the functional clock low
  // in scan shift.
  sg13g2_nor2_2 u_or (
    .A(gated_h),
    .B(gated_s),
    .Y(clk_func_n)
  );

  sg13g2_nor2_2 u_func_nor (
    .A(clk_func_n),
    .B(scan_mode),
    .Y(clk_func)
  );

  sg13g2_mux2_1 u_scan_mux (
    .A0(clk_func),
    .A1(clk_scan),
    .S(scan_mode),
    .X(clk_out)
  );

  assign active_h = enable_h;
  assign active_s = enable_s;

endmodule
