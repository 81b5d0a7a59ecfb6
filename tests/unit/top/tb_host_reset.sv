`timescale 1ns/1ps
module tb_host_reset;
  import trk_pkg::*;

  real         tclk_period = 6.5167;  // ns, CLKH; 16.2920 for CLKS
  logic        hclk = 1'b0;
  logic        tclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        hrst_n;
  logic        hrst_t_n;
  logic        rst_t_n;
  logic        crst_t_n;
  logic        hsel = 1'b0;
  logic [11:0] haddr = 12'd0;
  logic        htrans_active = 1'b0;
  logic        hwrite = 1'b0;
  logic        hready;
  logic [31:0] hwdata = 32'd0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic [15:0] s4_window;
  logic [15:0] gain_interval;
  logic        rate_pending;
  logic        rate_target;
  logic        changing = 1'b0;
  logic        host_valid;
  logic        host_ready;
  logic [1:0]  host_antenna;
  logic [9:0]  host_addr;
  logic [31:0] host_data;
  logic        hold = 1'b0;
  logic        bus_open = 1'b0;
  logic        gain_valid = 1'b0;
  logic        gain_ready;
  logic [1:0]  gain_antenna = 2'd0;
  logic [6:0]  gain_channel = 7'd0;
  logic [31:0] gain_word0 = 32'd0;
  logic [31:0] gain_word1 = 32'd0;
  logic [3:0]  wr_valid;
  logic [3:0]  wr_ready = 4'd0;
  logic [9:0]  wr_addr;
  logic [31:0] wr_data;

  assign hready = hreadyout;

  // CLOCKS
  realtime rise_time = 0.0;

  always #10 hclk = ~hclk;

  initial begin
    void'($value$plusargs("tclk_period=%f", tclk_period));
    #1.234;
    forever begin
      #(tclk_period / 2.0);
      if (!tclk) begin
        rise_time = $realtime;
      end
      tclk = ~tclk;
    end
  end

  // RESET SYNCHRONIZERS
  // hclk_late puts the HCLK_T side's clear behind the TCLK_T side's, as a longer tree there would. The release is
  // not delayed.
  real  hclk_late = 0.0;
  logic hresetn_delayed = 1'b0;
  logic hresetn_hclk;

  initial begin
    void'($value$plusargs("hclk_late=%f", hclk_late));
  end

  always @(hresetn) begin
    hresetn_delayed <= #(hclk_late) hresetn;
  end

  assign hresetn_hclk = hresetn | hresetn_delayed;

  trk_reset_sync u_hrst (
    .clk(hclk),
    .rst_n_in(hresetn_hclk),
    .scan_mode(1'b0),
    .rst_n_out(hrst_n)
  );

  trk_reset_sync u_hrst_t (
    .clk(tclk),
    .rst_n_in(hresetn),
    .scan_mode(1'b0),
    .rst_n_out(hrst_t_n)
  );

  trk_reset_sync u_rst_t (
    .clk(tclk),
    .rst_n_in(rst_n),
    .scan_mode(1'b0),
    .rst_n_out(rst_t_n)
  );

  trk_reset_sync u_clear_t (
    .clk(tclk),
    .rst_n_in(rst_n | hresetn),
    .scan_mode(1'b0),
    .rst_n_out(crst_t_n)
  );

  // SLAVE AND WRITE BUS
  trk_ahb_slave u_ahb (
    .hclk(hclk),
    .hrst_n(hrst_n),
    .hsel(hsel),
    .haddr(haddr[11:2]),
    .htrans_active(htrans_active),
    .hwrite(hwrite),
    .hsize(3'b010),
    .hready(hready),
    .hwdata(hwdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .active_h(5'h1F),
    .active_s(5'h00),
    .tclk(tclk),
    .trst_n(hrst_t_n),
`ifndef LEGACY_PORTS
    .crst_t_n(crst_t_n),
`endif
    .s4_window(s4_window),
    .gain_interval(gain_interval),
    .rate_pending(rate_pending),
    .rate_target(rate_target),
    .rate_take(1'b0),
    .changing(changing),
    .wr_valid(host_valid),
    .wr_ready(host_ready),
    .wr_antenna(host_antenna),
    .wr_addr(host_addr),
    .wr_data(host_data),
    .drop_event(1'b0),
    .gap_count(8'd0)
  );

  trk_write_bus u_wrbus (
    .clk(tclk),
    .rst_n(rst_t_n),
`ifdef LEGACY_PORTS
    .hold(hold),
`else
    .bus_open(bus_open),
`endif
    .host_valid(host_valid),
    .host_ready(host_ready),
    .host_antenna(host_antenna),
    .host_addr(host_addr),
    .host_data(host_data),
    .gain_valid(gain_valid),
    .gain_ready(gain_ready),
    .gain_antenna(gain_antenna),
    .gain_channel(gain_channel),
    .gain_word0(gain_word0),
    .gain_word1(gain_word1),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_addr(wr_addr),
    .wr_data(wr_data)
  );

  // Errors are counted by kind and case, and the first three of each are printed.
  int    errors = 0;
  int    kind_count[string];
  string case_name = "start";

  task automatic fail(input string kind, input string detail);
    string key;
    key = $sformatf("%s (%s)", kind, case_name);
    errors++;
    if (!kind_count.exists(key)) begin
      kind_count[key] = 0;
    end
    kind_count[key]++;
    if (kind_count[key] <= 3) begin
      $display("ERROR %s: %s at %0.3f ns", key, detail, $realtime);
    end
  endtask

  // TRACKING SIDE MODELS
  // The sequencer's hold and bus_open, the gain solver's pair and the partitions' wr_ready are registers in the
  // rst_n domain, which hresetn alone does not reach.
  bit hold_request = 0;
  int gain_percent = 0;

  always @(posedge tclk or negedge rst_t_n) begin
    if (!rst_t_n) begin
      hold <= 1'b0;
      bus_open <= 1'b0;
      wr_ready <= 4'd0;
    end else begin
      hold <= hold_request;
      bus_open <= ~hold_request;
      wr_ready <= {4{~hold}};
    end
  end

  always @(posedge tclk or negedge rst_t_n) begin
    if (!rst_t_n) begin
      gain_valid <= 1'b0;
    end else if (!gain_valid || gain_ready) begin
      if ($urandom_range(99) < gain_percent) begin
        gain_valid <= 1'b1;
        gain_antenna <= 2'($urandom);
        gain_channel <= 7'($urandom);
        gain_word0 <= $urandom;
        gain_word1 <= $urandom;
      end else begin
        gain_valid <= 1'b0;
      end
    end
  end

  // CHANGES ONLY AT TCLK_T EDGES
  // While hresetn alone is asserted and after it, what the tracking logic sees may change only in the time step of
  // a TCLK_T rising edge.
  bit edge_check = 0;

  task automatic at_edge(input string name);
    if (edge_check && $realtime != rise_time) begin
      fail({name, " changed between TCLK_T edges"}, $sformatf("%0.3f ns after the last edge", $realtime - rise_time));
    end
  endtask

  always @(host_valid) at_edge("host_valid (write crossing valid)");
  always @(host_ready) at_edge("host_ready (write crossing acknowledge)");
  always @(gain_ready) at_edge("gain_ready");
  always @(wr_valid) at_edge("wr_valid");
  always @(s4_window) at_edge("s4_window copy");
  always @(gain_interval) at_edge("gain_interval copy");

  // WRITE BUS SCOREBOARD
  // Gain pairs are expected in the order the write bus took them. Host writes are expected in the order the host
  // made them, and a write pending at an hresetn assertion may be missing, but never altered.
  logic [43:0] gain_expected[$];
  logic [44:0] host_expected[$];   // {may be lost, antenna, address, data}
  int          host_beats = 0;
  int          host_lost = 0;
  int          gain_beats = 0;
  bit          scoring = 0;

  function automatic logic [1:0] valid_antenna(input logic [3:0] valid);
    for (int a = 0; a < 4; a++) begin
      if (valid[a]) begin
        return 2'(a);
      end
    end
    return 2'd0;
  endfunction

  always @(posedge tclk) begin
    logic [43:0] beat;
    if (scoring && rst_t_n) begin
      beat = {valid_antenna(wr_valid), wr_addr, wr_data};
      if ((wr_valid & wr_ready) != 4'd0) begin
        if (wr_addr[9:8] == 2'd3) begin
          gain_beats++;
          if (gain_expected.size() == 0 || gain_expected[0] != beat) begin
            fail("gain write out of order", $sformatf("wr_valid %04b wr_addr 0x%03h wr_data 0x%08h", wr_valid,
                                                      wr_addr, wr_data));
          end
          if (gain_expected.size() != 0) begin
            void'(gain_expected.pop_front());
          end
        end else begin
          host_beats++;
          while (host_expected.size() != 0 && host_expected[0][44] && host_expected[0][43:0] != beat) begin
            void'(host_expected.pop_front());
            host_lost++;
          end
          if (host_expected.size() == 0 || host_expected[0][43:0] != beat) begin
            fail("state write that the host never made", $sformatf("wr_valid %04b wr_addr 0x%03h wr_data 0x%08h",
                                                                   wr_valid, wr_addr, wr_data));
          end else begin
            void'(host_expected.pop_front());
          end
        end
      end
      if (gain_valid && gain_ready) begin
        gain_expected.push_back({gain_antenna, 2'd3, gain_channel, 1'b0, gain_word0});
        gain_expected.push_back({gain_antenna, 2'd3, gain_channel, 1'b1, gain_word1});
      end
    end
  end

  // AHB TRANSFERS
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans_active = 1'b1;
    hwrite = write;
    haddr = address;
    @(posedge hclk);
    while (!hready) begin
      @(posedge hclk);
    end
    #1;
    hsel = 1'b0;
    htrans_active = 1'b0;
    hwdata = data;
    @(posedge hclk);
    while (!hreadyout) begin
      @(posedge hclk);
    end
    read_data = hrdata;
    if (hresp) begin
      fail("ERROR response", $sformatf("access to 0x%03h", address));
    end
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b1, address, data, unused);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    transfer(1'b0, address, 32'd0, data);
  endtask

  // The host's state write: WR_ADDR holds the antenna in [11:10] and the write-bus address in [9:0].
  task automatic state_write(input logic [11:0] address, input logic [31:0] data, input bit may_be_lost);
    write_reg(REG_WR_ADDR, address);
    host_expected.push_back({may_be_lost, address, data});
    write_reg(REG_WR_DATA, data);
  endtask

  task automatic wait_written();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read_reg(REG_WR_STATUS, status);
      polls++;
    end while (status[0] && polls < 100);
    repeat (8) begin
      @(posedge tclk);
    end
    if (status[0]) begin
      fail("WR_STATUS still shows the state write pending", "after 100 reads");
    end
  endtask

  // SEQUENCE
  task automatic both_resets();
    edge_check = 0;
    scoring = 0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    hold_request = 0;
    #40;
    gain_expected.delete();
    host_expected.delete();
    scoring = 1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (4) begin
      @(posedge hclk);
    end
    repeat (4) begin
      @(posedge tclk);
    end
  endtask

  task automatic configure();
    write_reg(REG_S4_WINDOW, 32'd1234);
    write_reg(REG_GAIN_INTERVAL, 32'd55);
    repeat (12) begin
      @(posedge hclk);
    end
    if (s4_window != 16'd1234 || gain_interval != 16'd55) begin
      fail("copies not written", $sformatf("%0d and %0d, expected 1234 and 55", s4_window, gain_interval));
    end
  endtask

  // hresetn alone, then a new state write once the slave is out of reset
  int iteration = 0;

  task automatic host_reset_then_write(input real low_time);
    edge_check = 1;
    hresetn = 1'b0;
    #(low_time);
    hresetn = 1'b1;
    hold_request = 0;
    wait (hrst_n);
    state_write({2'd1, 10'h015}, 32'h9ABC_0000 + iteration, 0);
    wait_written();
    repeat (16) begin
      @(posedge tclk);
    end
    edge_check = 0;
    if (s4_window != S4_WINDOW_RESET || gain_interval != GAIN_INTERVAL_RESET) begin
      fail("copies not at reset values after hresetn", $sformatf("%0d and %0d", s4_window, gain_interval));
    end
    while (host_expected.size() != 0 && host_expected[0][44]) begin
      void'(host_expected.pop_front());
      host_lost++;
    end
    if (host_expected.size() != 0) begin
      fail("state writes never delivered, the write after the release among them",
           $sformatf("%0d writes", host_expected.size()));
      host_expected.delete();
    end
    iteration++;
  endtask

  int at_rest_runs = 0;
  int pending_runs = 0;
  int hold_runs = 0;

  // the crossing at rest after one state write, hresetn asserted offset ns ahead of a TCLK_T edge
  task automatic at_rest(input real offset);
    realtime edge_time;
    case_name = "crossing at rest";
    both_resets();
    gain_percent = 40;
    configure();
    state_write({2'd0, 10'h00B}, 32'h1234_5678, 0);
    wait_written();
    if (host_expected.size() != 0) begin
      fail("first state write not delivered", "before hresetn");
    end
    @(posedge tclk);
    edge_time = $realtime;
    @(posedge tclk);
    #($realtime - edge_time - offset);
    host_reset_then_write(20.0);
    at_rest_runs++;
  endtask

  // a state write pending at the assertion, delay ns after the WR_DATA data phase
  task automatic pending(input real delay, input bit on_hold);
    case_name = on_hold ? "write pending on hold" : "write pending";
    both_resets();
    gain_percent = 40;
    configure();
    hold_request = on_hold;
    state_write({2'd0, 10'h00B}, 32'h1234_5678, 1);
    #(delay);
    host_reset_then_write(20.0);
    if (on_hold) begin
      hold_runs++;
    end else begin
      pending_runs++;
    end
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    for (int step = -10; step <= 60; step++) begin
      at_rest(0.005 * step);
    end
    for (int step = 0; step < 108; step++) begin
      pending(0.37 * step, 0);
    end
    for (int step = 0; step < 8; step++) begin
      pending(3.1 * step, 1);
    end

    $display("FIGURE TCLK_T %0.4f ns, HCLK_T clear %0.2f ns late: %0d resets with the crossing at rest, %0d with a write pending, %0d on hold",
             tclk_period, hclk_late, at_rest_runs, pending_runs, hold_runs);
    $display("FIGURE host writes delivered %0d, pending writes lost %0d, gain writes %0d", host_beats, host_lost,
             gain_beats);
    foreach (kind_count[key]) begin
      $display("FIGURE %0d errors: %s", kind_count[key], key);
    end
    if (errors == 0) begin
      $display("RESULT pass");
    end else begin
      $display("RESULT fail, %0d errors", errors);
    end
    $finish;
  end

endmodule
