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

  // tclk_pause stretches a low phase until it is cleared, and the next edge follows half a period later, so that a
  // case can place a TCLK_T edge against an HCLK_T edge.
  bit tclk_pause = 0;

  initial begin
    void'($value$plusargs("tclk_period=%f", tclk_period));
    #1.234;
    forever begin
      #(tclk_period / 2.0);
      tclk = 1'b1;
      rise_time = $realtime;
      #(tclk_period / 2.0);
      tclk = 1'b0;
      if (tclk_pause) begin
        wait (!tclk_pause);
      end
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

  // CONFIGURATION PAIRS
  // The tracking copies may hold only a pair that the host's writes have formed, or the reset pair.
  bit          config_check = 0;
  logic [31:0] config_pairs[$];

  always @(posedge tclk) begin
    if (config_check && !({s4_window, gain_interval} inside {config_pairs})) begin
      fail("configuration that the host never wrote", $sformatf("S4_WINDOW %0d GAIN_INTERVAL %0d", s4_window,
                                                                gain_interval));
    end
  end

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

  // Each write must reach its tracking copy within CONFIG_CYCLES HCLK cycles of its data phase when the crossing is
  // free, as the top-level specification gives.
  localparam int CONFIG_CYCLES = 6;
  int config_latency = 0;

  task automatic config_write(input logic [11:0] address, input logic [15:0] value);
    int cycles;
    write_reg(address, {16'd0, value});
    cycles = 0;
    while ((address == REG_S4_WINDOW ? s4_window : gain_interval) != value && cycles <= CONFIG_CYCLES) begin
      @(posedge hclk);
      cycles++;
    end
    if (cycles > config_latency) begin
      config_latency = cycles;
    end
    if (cycles > CONFIG_CYCLES) begin
      fail("copy not written", $sformatf("0x%03h still %0d after %0d HCLK cycles, expected %0d", address,
                                         address == REG_S4_WINDOW ? s4_window : gain_interval, CONFIG_CYCLES,
                                         value));
    end
  endtask

  task automatic configure();
    config_write(REG_S4_WINDOW, 16'd1234);
    repeat (12) begin
      @(posedge hclk);
    end
    config_write(REG_GAIN_INTERVAL, 16'd55);
    repeat (12) begin
      @(posedge hclk);
    end
  endtask

  // hresetn alone, then a new state write once the slave is out of reset
  int iteration = 0;

  task automatic host_reset_then_write(input real low_time);
    edge_check = 1;
    hresetn = 1'b0;
    #(low_time);
    write_after_reset();
  endtask

  task automatic write_after_reset();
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

  // Both words of a channel's macro after one WR_ADDR write, back to back without polling WR_STATUS, with 0 to 3 idle
  // HCLK cycles between the pairs so that each meets the crossing at another step: each must pass once, in order,
  // with its own data.
  int burst_runs = 0;

  task automatic burst();
    case_name = "writes back to back";
    both_resets();
    gain_percent = 40;
    configure();
    for (int n = 0; n < 12; n++) begin
      write_reg(REG_WR_ADDR, {2'(n), 2'(n % 3), 7'(n * 5), 1'b0});
      for (int word = 0; word < 2; word++) begin
        host_expected.push_back({1'b0, 2'(n), 2'(n % 3), 7'(n * 5), 1'(word), 32'h5A00_0000 + 32'(2 * n + word)});
        write_reg(REG_WR_DATA, 32'h5A00_0000 + 32'(2 * n + word));
      end
      repeat ($urandom_range(3)) begin
        @(posedge hclk);
      end
    end
    wait_written();
    repeat (16) begin
      @(posedge tclk);
    end
    if (host_expected.size() != 0) begin
      fail("state writes never delivered", $sformatf("%0d of 24 writes", host_expected.size()));
      host_expected.delete();
    end
    burst_runs++;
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

  // One source register cleared ahead of the rest. Its clear falls early ns from the HCLK_T edge that completes a
  // transfer into a crossing (the end of a WR_DATA data phase, or the load of S4_WINDOW one cycle after its data
  // phase), every other flop's falls late ns from it, and a TCLK_T edge falls tclk_at ns from it.
  typedef enum int {
    ADDRESS_REGISTER,
    HOST_DATA,
    INTERVAL_REGISTER
  } victim_t;

  int partial_runs[victim_t];

  task automatic partial_clear(input victim_t victim, input real early, input real late, input real tclk_at);
    realtime start_edge;
    realtime complete;
    bit      config_case;
    config_case = victim == INTERVAL_REGISTER;
    case (victim)
      ADDRESS_REGISTER: case_name = "WR_ADDR register cleared first";
      HOST_DATA: case_name = "write data cleared first";
      default: case_name = "GAIN_INTERVAL register cleared first";
    endcase
    both_resets();
    gain_percent = 40;
    configure();
    state_write({2'd1, 10'h00B}, 32'h1234_5678, 0);
    wait_written();
    if (host_expected.size() != 0) begin
      fail("first state write not delivered", "before hresetn");
    end
    write_reg(REG_WR_ADDR, {2'd2, 10'h112});
    if (config_case) begin
      config_pairs = '{{16'd1234, 16'd55}, {16'd777, 16'd55}, {S4_WINDOW_RESET, GAIN_INTERVAL_RESET}};
      config_check = 1;
    end else begin
      host_expected.push_back({1'b1, 2'd2, 10'h112, 32'hCAFE_F00D});
    end

    @(posedge hclk);
    start_edge = $realtime;
    complete = start_edge + (config_case ? 60.0 : 40.0);
    tclk_pause = 1;
    fork
      begin
        #(complete + tclk_at - tclk_period / 2.0 - $realtime);
        tclk_pause = 0;
      end
      begin
        #(complete + early - $realtime);
        case (victim)
          ADDRESS_REGISTER: force u_ahb.address_reg = 12'd0;
          HOST_DATA: hwdata = 32'd0;
          default: force u_ahb.interval_reg = GAIN_INTERVAL_RESET;
        endcase
      end
      begin
        #(complete + late - $realtime);
        edge_check = 1;
        hresetn = 1'b0;
      end
      begin
        #(complete - 1.0 - $realtime);
        if (config_case ? !(u_ahb.config_dirty && u_ahb.config_ready) : !hreadyout) begin
          fail("bench: the transfer does not complete at the planned edge", "");
        end
      end
    join_none
    #1;
    hsel = 1'b1;
    htrans_active = 1'b1;
    hwrite = 1'b1;
    haddr = config_case ? REG_S4_WINDOW : REG_WR_DATA;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans_active = 1'b0;
    hwdata = config_case ? 32'd777 : 32'hCAFE_F00D;
    wait (!hresetn);
    #20;
    release u_ahb.address_reg;
    release u_ahb.interval_reg;
    write_after_reset();
    config_check = 0;
    partial_runs[victim]++;
  endtask

  // The first clear against the completing edge (also near the edge after it), the rest's delay after the first,
  // and the TCLK_T edge after the first
  localparam real PARTIAL_EARLY[6] = '{-0.25, -0.15, -0.05, 0.05, 19.85, 19.95};
  localparam real PARTIAL_GAP[3] = '{0.1, 0.2, 0.4};
  localparam real PARTIAL_TCLK[7] = '{0.03, 0.08, 0.16, 0.25, 0.35, 0.5, 0.75};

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

    for (int step = 0; step < 64; step++) begin
      burst();
    end
    for (int victim = ADDRESS_REGISTER; victim <= INTERVAL_REGISTER; victim++) begin
      partial_runs[victim_t'(victim)] = 0;
      foreach (PARTIAL_EARLY[e]) begin
        foreach (PARTIAL_GAP[g]) begin
          foreach (PARTIAL_TCLK[t]) begin
            partial_clear(victim_t'(victim), PARTIAL_EARLY[e], PARTIAL_EARLY[e] + PARTIAL_GAP[g],
                          PARTIAL_EARLY[e] + PARTIAL_TCLK[t]);
          end
        end
      end
    end

    $display("FIGURE TCLK_T %0.4f ns, HCLK_T clear %0.2f ns late: %0d resets with the crossing at rest, %0d with a write pending, %0d on hold",
             tclk_period, hclk_late, at_rest_runs, pending_runs, hold_runs);
    $display("FIGURE %0d runs of 24 state writes back to back", burst_runs);
    $display("FIGURE one register cleared first: %0d with WR_ADDR, %0d with the write data, %0d with GAIN_INTERVAL",
             partial_runs[ADDRESS_REGISTER], partial_runs[HOST_DATA], partial_runs[INTERVAL_REGISTER]);
    $display("FIGURE configuration write to its copy: at most %0d HCLK cycles after the data phase", config_latency);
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
