`timescale 1ns / 1ps

module trk_xprop_tb;

  localparam int ANTENNAS = 4;
  localparam real RESET_NS = 16.3;  // minimum length of both resets together

  // CLOCKS
  logic clkh = 1'b0;
  logic clks = 1'b0;
  logic hclk = 1'b0;
  logic sclk = 1'b0;

  initial begin
    #0.7;
    forever #3.25835 clkh = ~clkh;
  end

  initial begin
    #2.3;
    forever #8.14595 clks = ~clks;
  end

  initial begin
    #1.1;
    forever #10.0 hclk = ~hclk;
  end

  initial begin
    #3.9;
    forever #20.0 sclk = ~sclk;
  end

  // INPUTS
  // Every input but the resets is driven from time 0, so that an unknown
  // output can only come from the bank's own state. The resets start unknown
  // and fall at 1 ns, because a flop's asynchronous clear acts on that edge.
  logic        rst_n;
  logic        hresetn;
  logic        tick [ANTENNAS];
  logic        dump_valid [ANTENNAS];
  logic [6:0]  dump_chan [ANTENNAS];
  logic [17:0] dump_word [ANTENNAS];
  logic        rec_ready = 1'b1;
  logic        rate_ack_cor = 1'b0;
  logic        rate_ack_fmt = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic        hready;

  initial
    for (int a = 0; a < ANTENNAS; a++) begin
      tick[a] = 1'b0;
      dump_valid[a] = 1'b0;
      dump_chan[a] = '0;
      dump_word[a] = '0;
    end

  // OUTPUTS
  logic        dump_ready [ANTENNAS];
  logic        nco_valid [ANTENNAS];
  logic [6:0]  nco_chan [ANTENNAS];
  logic [31:0] nco_carr [ANTENNAS];
  logic [31:0] nco_code [ANTENNAS];
  logic        rec_valid;
  logic        rec_last;
  logic [63:0] rec_data;
  logic        rate_req;
  logic        rate_sel;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic [19:0] scan_out;

  // The bank is the only slave, so hready is its own hreadyout.
  assign hready = hreadyout;

  trk_bank dut (
    .a0_tick(tick[0]), .a0_dump_valid(dump_valid[0]), .a0_dump_ready(dump_ready[0]), .a0_dump_chan(dump_chan[0]),
    .a0_dump_pi(dump_word[0]), .a0_dump_pq(dump_word[0]), .a0_dump_ei(dump_word[0]), .a0_dump_eq(dump_word[0]),
    .a0_dump_li(dump_word[0]), .a0_dump_lq(dump_word[0]), .a0_nco_valid(nco_valid[0]), .a0_nco_chan(nco_chan[0]),
    .a0_nco_carr(nco_carr[0]), .a0_nco_code(nco_code[0]),
    .a1_tick(tick[1]), .a1_dump_valid(dump_valid[1]), .a1_dump_ready(dump_ready[1]), .a1_dump_chan(dump_chan[1]),
    .a1_dump_pi(dump_word[1]), .a1_dump_pq(dump_word[1]), .a1_dump_ei(dump_word[1]), .a1_dump_eq(dump_word[1]),
    .a1_dump_li(dump_word[1]), .a1_dump_lq(dump_word[1]), .a1_nco_valid(nco_valid[1]), .a1_nco_chan(nco_chan[1]),
    .a1_nco_carr(nco_carr[1]), .a1_nco_code(nco_code[1]),
    .a2_tick(tick[2]), .a2_dump_valid(dump_valid[2]), .a2_dump_ready(dump_ready[2]), .a2_dump_chan(dump_chan[2]),
    .a2_dump_pi(dump_word[2]), .a2_dump_pq(dump_word[2]), .a2_dump_ei(dump_word[2]), .a2_dump_eq(dump_word[2]),
    .a2_dump_li(dump_word[2]), .a2_dump_lq(dump_word[2]), .a2_nco_valid(nco_valid[2]), .a2_nco_chan(nco_chan[2]),
    .a2_nco_carr(nco_carr[2]), .a2_nco_code(nco_code[2]),
    .a3_tick(tick[3]), .a3_dump_valid(dump_valid[3]), .a3_dump_ready(dump_ready[3]), .a3_dump_chan(dump_chan[3]),
    .a3_dump_pi(dump_word[3]), .a3_dump_pq(dump_word[3]), .a3_dump_ei(dump_word[3]), .a3_dump_eq(dump_word[3]),
    .a3_dump_li(dump_word[3]), .a3_dump_lq(dump_word[3]), .a3_nco_valid(nco_valid[3]), .a3_nco_chan(nco_chan[3]),
    .a3_nco_carr(nco_carr[3]), .a3_nco_code(nco_code[3]),
    .rec_valid(rec_valid), .rec_ready(rec_ready), .rec_last(rec_last), .rec_data(rec_data),
    .clkh(clkh), .clks(clks), .sclk(sclk), .hclk(hclk), .rst_n(rst_n), .hresetn(hresetn),
    .rate_req(rate_req), .rate_sel(rate_sel), .rate_ack_cor(rate_ack_cor), .rate_ack_fmt(rate_ack_fmt),
    .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite), .hsize(3'd2), .hburst(3'd0),
    .hprot(4'b0011), .hmastlock(1'b0), .hready(hready), .hwdata(hwdata),
    .hreadyout(hreadyout), .hresp(hresp), .hrdata(hrdata),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in(20'd0), .scan_out(scan_out)
  );

  // CONTROL OUTPUTS
  // The data buses (NCO words and channel, rec_data, hrdata) are qualified
  // by their valid or by the AHB data phase and are left out. The
  // partitions' link controls are watched at their ports inside the top.
  logic [45:0] control;
  string       control_name [46];

  assign control = {
    dump_ready[0], dump_ready[1], dump_ready[2], dump_ready[3],
    nco_valid[0], nco_valid[1], nco_valid[2], nco_valid[3],
    rec_valid, rec_last, rate_req, rate_sel, hreadyout, hresp, scan_out,
    dut.u_ant0.busy, dut.u_ant1.busy, dut.u_ant2.busy, dut.u_ant3.busy,
    dut.u_ant0.obs_valid, dut.u_ant1.obs_valid, dut.u_ant2.obs_valid, dut.u_ant3.obs_valid,
    dut.u_ant0.wr_ready, dut.u_ant1.wr_ready, dut.u_ant2.wr_ready, dut.u_ant3.wr_ready
  };

  string names [27] = '{
    "a0_dump_ready", "a1_dump_ready", "a2_dump_ready", "a3_dump_ready",
    "a0_nco_valid", "a1_nco_valid", "a2_nco_valid", "a3_nco_valid",
    "rec_valid", "rec_last", "rate_req", "rate_sel", "hreadyout", "hresp", "scan_out",
    "u_ant0.busy", "u_ant1.busy", "u_ant2.busy", "u_ant3.busy",
    "u_ant0.obs_valid", "u_ant1.obs_valid", "u_ant2.obs_valid", "u_ant3.obs_valid",
    "u_ant0.wr_ready", "u_ant1.wr_ready", "u_ant2.wr_ready", "u_ant3.wr_ready"
  };

  initial begin
    int position;
    position = 45;
    foreach (names[i])
      if (names[i] == "scan_out") begin
        for (int b = 19; b >= 0; b--) begin
          control_name[position] = $sformatf("scan_out[%0d]", b);
          position--;
        end
      end else begin
        control_name[position] = names[i];
        position--;
      end
  end

  // CHECK
  // Sampled at every falling edge of the three functional clocks, where the
  // outputs of their rising edges are steady, from the moment both resets
  // have been asserted for their minimum length.
  bit     checking = 1'b0;
  int     samples = 0;
  int     unknowns = 0;
  string  phase = "reset";

  task automatic check_outputs(string clock);
    if (!checking)
      return;
    samples++;
    if ($isunknown(control))
      for (int b = 0; b < 46; b++)
        if ($isunknown(control[b])) begin
          unknowns++;
          if (unknowns <= 20)
            $error("%s is %b at %0.3f ns (%s, falling %s)", control_name[b], control[b], $realtime, phase, clock);
        end
  endtask

  always @(negedge clkh)
    check_outputs("CLKH");

  always @(negedge clks)
    check_outputs("CLKS");

  always @(negedge hclk)
    check_outputs("HCLK");

  // NEIGHBOURS
  // The correlator and the formatter switch their clocks while both are low
  // and acknowledge a few cycles later.
  logic survey = 1'b0;
  logic cor_clk;

  assign cor_clk = survey ? clks : clkh;

  int changes = 0;

  always @(posedge rate_req) begin
    #30.0;
    wait (!clkh && !clks);
    survey = rate_sel;
    #30.0;
    rate_ack_cor = 1'b1;
    rate_ack_fmt = 1'b1;
    wait (rate_req === 1'b0);
    #20.0;
    rate_ack_cor = 1'b0;
    rate_ack_fmt = 1'b0;
    changes++;
  end

  // AHB
  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = address;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    while (hreadyout !== 1'b1)
      @(negedge hclk);
  endtask

  task automatic ahb_read(logic [11:0] address);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr = address;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    while (hreadyout !== 1'b1)
      @(negedge hclk);
  endtask

  // CORRELATOR
  // A tick and a few dumps on every antenna, taken on the valid/ready rule.
  task automatic run_epoch(int dumps, int cycles);
    logic ready_before [ANTENNAS];
    int   sent [ANTENNAS];
    @(negedge cor_clk);
    for (int a = 0; a < ANTENNAS; a++) begin
      tick[a] = 1'b1;
      sent[a] = 0;
      ready_before[a] = 1'b0;
    end
    for (int n = 0; n < cycles; n++) begin
      @(negedge cor_clk);
      for (int a = 0; a < ANTENNAS; a++) begin
        tick[a] = 1'b0;
        if (dump_valid[a] && ready_before[a] === 1'b1)
          sent[a]++;
        dump_valid[a] = sent[a] < dumps;
        dump_chan[a] = 7'(sent[a] * 3);
        dump_word[a] = 18'(1000 * a + 37 * sent[a]);
        ready_before[a] = dump_ready[a];
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge cor_clk);
  endtask

  // ACTIVITY
  // Counts that show the run went through its steps.
  int nco_words = 0;

  always @(negedge cor_clk)
    for (int a = 0; a < ANTENNAS; a++)
      if (nco_valid[a] === 1'b1)
        nco_words++;

  // Rising edges of the tracking clock from a release of rst_n to the edges
  // at which dump_ready rises and busy falls, sampled on the falling edge.
  task automatic count_ready(string step);
    int edges;
    int ready_edge;
    int idle_edge;
    edges = 0;
    ready_edge = 0;
    idle_edge = 0;
    while ((ready_edge == 0 || idle_edge == 0) && edges < 400) begin
      @(posedge cor_clk);
      edges++;
      @(negedge cor_clk);
      if (ready_edge == 0 && dump_ready[0] === 1'b1)
        ready_edge = edges;
      if (idle_edge == 0 && dut.u_ant0.busy === 1'b0)
        idle_edge = edges;
    end
    $display("%s released: dump_ready rose at tracking clock edge %0d, busy fell at edge %0d", step, ready_edge,
             idle_edge);
  endtask

  // SEQUENCE
  initial begin
    // The run must start from X, or it proves nothing.
    #0.5;
    for (int b = 0; b < 46; b++)
      if ($isunknown(control[b]))
        unknowns++;
    $display("before reset: %0d of 46 control bits unknown", unknowns);
    unknowns = 0;
    if (!$isunknown(control))
      $error("no control output is unknown before reset, so the run did not start from X");

    // both resets together, checked once they have acted
    #0.5;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_NS);
    checking = 1'b1;
    #(100.0 - RESET_NS);
    rst_n = 1'b1;
    hresetn = 1'b1;
    phase = "high rate, sweep";
    count_ready("both resets");

    // high rate, a survey request taken at the epoch window
    phase = "high rate";
    ahb_read(12'h000);
    ahb_write(12'h004, 32'h3);
    run_epoch(16, 700);
    wait (changes == 1);
    if (survey !== 1'b1)
      $error("the bank did not change to survey");

    // survey
    phase = "survey";
    run_epoch(16, 700);
    ahb_read(12'h008);

    // tracking reset alone in survey: the rate stays
    phase = "survey, rst_n";
    @(negedge cor_clk);
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    phase = "survey, sweep";
    count_ready("rst_n alone in survey");
    if (rate_sel !== 1'b1)
      $error("rate_sel is %b after rst_n alone in survey", rate_sel);

    // host reset alone
    phase = "survey, hresetn";
    hresetn = 1'b0;
    #(RESET_NS);
    hresetn = 1'b1;
    phase = "survey";
    ahb_read(12'h008);
    run_epoch(16, 700);

    // back to high rate
    ahb_write(12'h004, 32'h1);
    run_epoch(16, 700);
    wait (changes == 2);
    phase = "high rate";
    run_epoch(16, 100);
    if (survey !== 1'b0)
      $error("the bank did not change back to high rate");

    $display("%0d NCO words, %0d rate changes", nco_words, changes);
    if (nco_words == 0 || changes != 2)
      $error("the run did not pass through its steps");
    $display("four-state check: %0d samples of 46 control bits, %0d unknown bits seen", samples, unknowns);
    if (unknowns == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

  initial begin
    #300000.0;
    $error("the four-state run did not finish in 300 us");
    $finish;
  end

endmodule
