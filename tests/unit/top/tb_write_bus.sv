`timescale 1ns/1ps
module tb_write_bus;

  real         period = 6.5167;  // TCLK_T on CLKH
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hold = 1'b0;
  logic        bus_open = 1'b0;
  logic        host_valid = 1'b0;
  logic        host_ready;
  logic [1:0]  host_antenna = 2'd0;
  logic [9:0]  host_addr = 10'd0;
  logic [31:0] host_data = 32'd0;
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

  realtime rise_time = 0.0;

  initial begin
    void'($value$plusargs("period=%f", period));
    forever begin
      #(period / 2.0);
      if (!clk) begin
        rise_time = $realtime;
      end
      clk = ~clk;
    end
  end

  trk_write_bus u_dut (
    .clk(clk),
    .rst_n(rst_n),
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

  int errors = 0;

  // The traffic checks and the reset skew checks print their first errors apart, so that neither hides the other.
  int skew_errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors - skew_errors <= 12) begin
      $display("ERROR %s at %0.3f ns", what, $realtime);
    end
  endtask

  task automatic fail_skew(input string what);
    errors++;
    skew_errors++;
    if (skew_errors <= 12) begin
      $display("ERROR %s at %0.3f ns", what, $realtime);
    end
  endtask

  // SEQUENCER MODEL
  // hold and bus_open are registers of the sequencer, which rst_n clears to 0.
  bit hold_request = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
      bus_open <= 1'b0;
    end else begin
      hold <= hold_request;
      bus_open <= ~hold_request;
    end
  end

  // HOST CROSSING MODEL
  // The host crossing is in the hresetn domain, so rst_n never moves host_valid. Its valid falls at the edge that
  // takes the write and the next write follows a few cycles later.
  logic [43:0] host_queue[$];
  int          host_gap = 0;

  always @(posedge clk) begin
    if (host_valid && host_ready) begin
      host_valid <= 1'b0;
      host_gap = $urandom_range(3, 1);
    end else if (!host_valid) begin
      if (host_gap > 0) begin
        host_gap--;
      end else if (host_queue.size() > 0) begin
        host_valid <= 1'b1;
        {host_antenna, host_addr, host_data} <= host_queue.pop_front();
      end
    end
  end

  // GAIN SOLVER MODEL
  int gain_due = 0;
  int gain_percent = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_valid <= 1'b0;
    end else if (!gain_valid || gain_ready) begin
      if (gain_due > 0 || $urandom_range(99) < gain_percent) begin
        if (gain_due > 0) begin
          gain_due--;
        end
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

  // PARTITION MODEL
  // wr_ready registers hold once and is low in reset, as the partitions do.
  int         ready_percent = 100;
  logic [3:0] busy_mask = 4'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ready <= 4'd0;
    end else begin
      for (int a = 0; a < 4; a++) begin
        wr_ready[a] <= ~hold & ~busy_mask[a] & ($urandom_range(99) < ready_percent);
      end
    end
  end

  // HOST TRAFFIC
  task automatic host_write(input logic [1:0] antenna, input logic [9:0] address);
    host_queue.push_back({antenna, address, $urandom});
  endtask

  task automatic host_random_write();
    logic [1:0] antenna;
    logic [6:0] channel;
    antenna = 2'($urandom);
    channel = 7'($urandom);
    if ($urandom_range(2) == 0) begin
      host_write(antenna, {2'd3, channel, 1'b0});
      host_write(antenna, {2'd3, channel, 1'b1});
    end else begin
      host_write(antenna, {2'($urandom_range(2)), channel, 1'($urandom)});
    end
  endtask

  // BUS CHECKS
  // Every check reads the values of the cycle that ends at this edge, and the *_last copies hold the cycle before.
  logic [43:0] expected[$];
  logic        hold_last = 1'b0;
  logic [3:0]  valid_last = 4'd0;
  logic [3:0]  ready_last = 4'd0;
  logic [41:0] beat_last = '0;
  bit          reoffer_due = 0;
  logic [43:0] withdrawn_beat;
  int          withdrawn = 0;
  int          beats_out = 0;
  int          holds = 0;
  bit          checking = 1;

  function automatic logic [1:0] valid_antenna(input logic [3:0] valid);
    for (int a = 0; a < 4; a++) begin
      if (valid[a]) begin
        return 2'(a);
      end
    end
    return 2'd0;
  endfunction

  always @(posedge clk) begin
    if (rst_n && checking) begin
      if (hold && !hold_last) begin
        holds++;
      end

      if (!$onehot0(wr_valid)) begin
        fail($sformatf("wr_valid %04b offers to two partitions", wr_valid));
      end

      // from the cycle after hold rises until hold falls no state write is taken or offered
      if (hold && hold_last) begin
        if (wr_valid != 4'd0) begin
          fail($sformatf("wr_valid %04b with hold high since the cycle before", wr_valid));
        end
        if (host_valid && host_ready) begin
          fail("host write taken with hold high since the cycle before");
        end
        if (gain_valid && gain_ready) begin
          fail("gain pair taken with hold high since the cycle before");
        end
      end

      // a waiting beat stays offered with its address and data, unless hold withdraws it
      if (valid_last != 4'd0 && (valid_last & ready_last) == 4'd0) begin
        if (wr_valid != 4'd0) begin
          if ({wr_valid, wr_addr, wr_data} != {valid_last, beat_last}) begin
            fail("offered state write changed before it was taken");
          end
        end else if (!hold && !hold_last) begin
          fail("offered state write withdrawn with hold low");
        end else begin
          withdrawn++;
          reoffer_due = 1;
          withdrawn_beat = {valid_antenna(valid_last), beat_last};
        end
      end

      if (wr_valid != 4'd0 && reoffer_due) begin
        reoffer_due = 0;
        if ({valid_antenna(wr_valid), wr_addr, wr_data} != withdrawn_beat) begin
          fail($sformatf("first state write after hold is %011h, the withdrawn one was %011h",
                         {valid_antenna(wr_valid), wr_addr, wr_data}, withdrawn_beat));
        end
      end

      // transfers against the writes taken, in the order taken
      if ((wr_valid & wr_ready) != 4'd0) begin
        beats_out++;
        if (expected.size() == 0) begin
          fail($sformatf("state write %011h that no source made", {valid_antenna(wr_valid), wr_addr, wr_data}));
        end else if ({valid_antenna(wr_valid), wr_addr, wr_data} != expected[0]) begin
          fail($sformatf("state write %011h where %011h was due", {valid_antenna(wr_valid), wr_addr, wr_data},
                         expected[0]));
          void'(expected.pop_front());
        end else begin
          void'(expected.pop_front());
        end
      end
      if (host_valid && host_ready) begin
        expected.push_back({host_antenna, host_addr, host_data});
      end
      if (gain_valid && gain_ready) begin
        expected.push_back({gain_antenna, 2'd3, gain_channel, 1'b0, gain_word0});
        expected.push_back({gain_antenna, 2'd3, gain_channel, 1'b1, gain_word1});
      end
    end
    hold_last = hold;
    valid_last = wr_valid;
    ready_last = wr_ready;
    beat_last = {wr_addr, wr_data};
  end

  // RESET SKEW
  // Each register of the write bus and of its rst_n-domain neighbours is forced to its reset value at its own
  // moment in the window before the bus's own rst_n falls, which models a reset tree that reaches the flops at
  // different times. The forces give only the order of the clears at the register outputs, so glitches inside the
  // logic, gate delays and metastability are not modelled.
`ifdef LEGACY_PORTS
  localparam int REGISTERS = 11;
  string names[REGISTERS] = '{"running", "beat_valid", "host_gain_open", "pair_second", "beat_antenna", "wr_addr",
                              "wr_data", "pair_word1", "seq.hold", "gain.gain_valid", "partition.wr_ready"};
`else
  localparam int REGISTERS = 13;
  string names[REGISTERS] = '{"running", "beat_valid", "beat_empty", "host_gain_open", "pair_second", "beat_antenna",
                              "wr_addr", "wr_data", "pair_word1", "seq.bus_open", "seq.hold", "gain.gain_valid",
                              "partition.wr_ready"};
`endif

  task automatic clear_register(input int index);
`ifdef LEGACY_PORTS
    case (index)
      0: force u_dut.running = 1'b0;
      1: force u_dut.beat_valid = 1'b0;
      2: force u_dut.host_gain_open = 1'b0;
      3: force u_dut.pair_second = 1'b0;
      4: force u_dut.beat_antenna = 2'd0;
      5: force u_dut.wr_addr = 10'd0;
      6: force u_dut.wr_data = 32'd0;
      7: force u_dut.pair_word1 = 32'd0;
      8: force hold = 1'b0;
      9: force gain_valid = 1'b0;
      default: force wr_ready = 4'd0;
    endcase
`else
    case (index)
      0: force u_dut.running = 1'b0;
      1: force u_dut.beat_valid = 1'b0;
      2: force u_dut.beat_empty = 1'b0;
      3: force u_dut.host_gain_open = 1'b0;
      4: force u_dut.pair_second = 1'b0;
      5: force u_dut.beat_antenna = 2'd0;
      6: force u_dut.wr_addr = 10'd0;
      7: force u_dut.wr_data = 32'd0;
      8: force u_dut.pair_word1 = 32'd0;
      9: force bus_open = 1'b0;
      10: force hold = 1'b0;
      11: force gain_valid = 1'b0;
      default: force wr_ready = 4'd0;
    endcase
`endif
  endtask

  task automatic release_registers();
    release u_dut.running;
    release u_dut.beat_valid;
`ifndef LEGACY_PORTS
    release u_dut.beat_empty;
    release bus_open;
`endif
    release u_dut.host_gain_open;
    release u_dut.pair_second;
    release u_dut.beat_antenna;
    release u_dut.wr_addr;
    release u_dut.wr_data;
    release u_dut.pair_word1;
    release hold;
    release gain_valid;
    release wr_ready;
  endtask

  localparam real WINDOW = 0.3;  // ns, spread of the clears ahead of the bus's own reset
  localparam int  SCENARIOS = 7;
  string scenario_names[SCENARIOS] = '{"host behind a busy beat", "host under hold", "solver behind a busy beat",
                                        "solver under hold", "solver behind the host's gain word 0",
                                        "host and solver behind a busy beat", "free traffic"};

  // host_ready goes to the slave, which rst_n does not clear and which samples it at every edge. A rise is allowed
  // only at an edge inside the window, loaded from a neighbour already cleared, and host_ready must then be low at
  // every edge from the first clear until rst_n. A take already offered when the clears begin is only counted,
  // because that write is the one an rst_n assertion can lose. gain_ready stays inside the rst_n domain, so the bus
  // is checked instead for its reset values once rst_n has arrived and for no beat offered after the first clear.
  bit      skew_window = 0;
  int      clears_done = 0;
  realtime reset_time = 0.0;
  string   scenario_name;
  logic [3:0] valid_seen = 4'd0;
  logic [3:0] valid_late = 4'd0;   // offered a beat after the first clear
  logic [3:0] valid_moved = 4'd0;  // offered a waiting beat by the beat_antenna clear
  bit      host_raised = 0;
  realtime antenna_clear_time = -1.0;
  int      runs[SCENARIOS];
  int      edge_inside[SCENARIOS];
  int      host_rises[SCENARIOS];
  int      host_edge_rises[SCENARIOS];
  int      host_high_edges[SCENARIOS];
  int      host_held_edges[SCENARIOS];
  int      gain_rises[SCENARIOS];
  int      gain_edge_rises[SCENARIOS];
  int      gain_high_edges[SCENARIOS];
  int      offers[SCENARIOS];
  int      moves[SCENARIOS];
  int      moved_edges[SCENARIOS];
  int      scenario_index = 0;
  int      host_by_edge[string];  // rises at an edge, by ns before the reset
  int      gain_by_edge[string];
  int      host_between = 0;
  int      gain_between = 0;
  string   order;

  function automatic string moment_words(input realtime moment);
    if (moment <= reset_time) begin
      return $sformatf("%0.3f ns before the reset", reset_time - moment);
    end
    return $sformatf("%0.3f ns after the reset", moment - reset_time);
  endfunction

  function automatic string rise_words(input string ready);
    if ($realtime == rise_time) begin
      return $sformatf("%s rose at the edge %s, %0d clears in (%s)", ready, moment_words($realtime), clears_done,
                       scenario_name);
    end
    return $sformatf("%s rose between edges %s, the last edge %0.3f ns earlier, %0d clears in (%s)", ready,
                     moment_words($realtime), $realtime - rise_time, clears_done, scenario_name);
  endfunction

  always @(posedge host_ready) begin
    if (skew_window) begin
      host_rises[scenario_index]++;
      host_raised = 1;
      $display("NOTE rise %s", rise_words("host_ready"));
      if ($realtime == rise_time && rst_n) begin
        host_edge_rises[scenario_index]++;
        host_by_edge[$sformatf("%0.3f", reset_time - $realtime)]++;
      end else begin
        host_between++;
        fail_skew($sformatf("rst_n window: %s:%s", rise_words("host_ready"), order));
      end
    end
  end

  always @(posedge gain_ready) begin
    if (skew_window) begin
      gain_rises[scenario_index]++;
      if ($realtime == rise_time) begin
        gain_edge_rises[scenario_index]++;
        gain_by_edge[$sformatf("%0.3f", reset_time - $realtime)]++;
      end else begin
        gain_between++;
      end
      $display("NOTE rise %s", rise_words("gain_ready"));
    end
  end

  // offers after the first clear
  // A waiting beat that the beat_antenna clear moves to partition 0 is only counted. Any other beat offered after
  // the first clear must be gone by the next edge.
  always @(wr_valid) begin
    if (skew_window && clears_done > 0 && (wr_valid & ~valid_seen) != 4'd0) begin
      if ($realtime == antenna_clear_time && $realtime != rise_time) begin
        moves[scenario_index]++;
        valid_moved |= wr_valid & ~valid_seen;
      end else begin
        offers[scenario_index]++;
        valid_late |= wr_valid & ~valid_seen;
      end
    end
    valid_seen = wr_valid;
  end

  always @(posedge clk) begin
    if (!rst_n && (wr_valid != 4'd0 || host_ready || gain_ready)) begin
      fail($sformatf("wr_valid %04b, host_ready %0b, gain_ready %0b with the write bus in reset", wr_valid, host_ready,
                     gain_ready));
    end
    if (skew_window && clears_done > 0 && rst_n) begin
      if (host_ready && host_raised) begin
        host_high_edges[scenario_index]++;
        fail_skew($sformatf("rst_n window: host_ready high at the edge %s, %0d clears in (%s):%s",
                            moment_words($realtime), clears_done, scenario_name, order));
      end else if (host_ready) begin
        host_held_edges[scenario_index]++;
      end
      if (gain_ready) begin
        gain_high_edges[scenario_index]++;
      end
      if ((wr_valid & valid_moved) != 4'd0) begin
        moved_edges[scenario_index]++;
        $display("NOTE waiting beat moved to wr_valid %04b at the edge %s, %0d clears in (%s)", wr_valid,
                 moment_words($realtime), clears_done, scenario_name);
      end
      if ((wr_valid & valid_late) != 4'd0) begin
        fail_skew($sformatf("rst_n window: wr_valid %04b at the edge %s, offered after %0d clears (%s):%s", wr_valid,
                            moment_words($realtime), clears_done, scenario_name, order));
      end
    end
  end

  // reset values of the write bus
  function automatic string registers_off_reset();
    string words;
    words = "";
    words = {words, u_dut.running !== 1'b0 ? " running" : ""};
    words = {words, u_dut.beat_valid !== 1'b0 ? " beat_valid" : ""};
`ifndef LEGACY_PORTS
    words = {words, u_dut.beat_empty !== 1'b0 ? " beat_empty" : ""};
`endif
    words = {words, u_dut.host_gain_open !== 1'b0 ? " host_gain_open" : ""};
    words = {words, u_dut.pair_second !== 1'b0 ? " pair_second" : ""};
    words = {words, u_dut.beat_antenna !== 2'd0 ? " beat_antenna" : ""};
    words = {words, u_dut.wr_addr !== 10'd0 ? " wr_addr" : ""};
    words = {words, u_dut.wr_data !== 32'd0 ? " wr_data" : ""};
    words = {words, u_dut.pair_word1 !== 32'd0 ? " pair_word1" : ""};
    return words;
  endfunction

  task automatic check_reset_values(input string when);
    string words;
    words = registers_off_reset();
    if (words != "") begin
      fail_skew($sformatf("rst_n window: not at the reset value %s:%s (%s):%s", when, words, scenario_name, order));
    end
  endtask

  // SEQUENCE HELPERS
  // The sequence changes its controls 0.1 ns after an edge, so that the models and the edge never race.
  task automatic step(input int count);
    repeat (count) begin
      @(posedge clk);
    end
    #0.1;
  endtask

  task automatic quiet();
    hold_request = 0;
    gain_percent = 0;
    gain_due = 0;
    busy_mask = 4'd0;
    ready_percent = 100;
  endtask

  task automatic start_after_reset();
    quiet();
    host_queue.delete();
    step(3);
    rst_n = 1'b1;
    step(3);
  endtask

  task automatic set_up(input int scenario);
    case (scenario)
      0: begin
        busy_mask = 4'b0001;
        host_write(2'd0, 10'h00B);
        host_write(2'd1, 10'h015);
      end
      1: begin
        hold_request = 1;
        step(2);
        host_write(2'd2, 10'h120);
      end
      2: begin
        busy_mask = 4'b0001;
        host_write(2'd0, 10'h00B);
        step(4);
        gain_due = 1;
      end
      3: begin
        hold_request = 1;
        step(2);
        gain_due = 1;
      end
      4: begin
        host_write(2'd1, {2'd3, 7'd9, 1'b0});
        step(8);
        gain_due = 1;
      end
      5: begin
        busy_mask = 4'b0001;
        host_write(2'd0, 10'h00B);
        step(4);
        host_write(2'd3, 10'h0F1);
        gain_due = 1;
      end
      default: begin
        gain_percent = 30;
        ready_percent = 60;
        repeat (4) begin
          host_random_write();
        end
      end
    endcase
    step(8 + $urandom_range(3));
  endtask

  task automatic skewed_reset(input int scenario, input real phase);
    realtime edge_time;
    real     moments[REGISTERS];

    set_up(scenario);
    @(posedge clk);
    edge_time = $realtime + period;
    reset_time = edge_time + phase;
    scenario_index = scenario;
    scenario_name = scenario_names[scenario];
    order = "";
    for (int index = 0; index < REGISTERS; index++) begin
      moments[index] = WINDOW * real'($urandom_range(1000)) / 1000.0;
      order = {order, $sformatf(" %s@-%0.3f", names[index], moments[index])};
    end

    // clears spread over the window, then the bus's own reset
    #(reset_time - WINDOW - $realtime);
    clears_done = 0;
    host_raised = 0;
    valid_seen = wr_valid;
    valid_late = 4'd0;
    valid_moved = 4'd0;
    skew_window = 1;
    checking = 0;
    for (int index = 0; index < REGISTERS; index++) begin
      automatic int which = index;
      fork
        begin
          #(WINDOW - moments[which]);
          if (names[which] == "beat_antenna") begin
            antenna_clear_time = $realtime;
          end
          clear_register(which);
          clears_done++;
        end
      join_none
    end
    #(reset_time - $realtime);
    rst_n = 1'b0;
    #0.5;
    release_registers();
    check_reset_values("after the forces");
    repeat (3) begin
      @(posedge clk);
      #0.1;
      check_reset_values("at an edge in reset");
    end
    skew_window = 0;

    runs[scenario]++;
    if (phase >= 0.0 && phase <= WINDOW) begin
      edge_inside[scenario]++;
    end
    expected.delete();
    reoffer_due = 0;
    start_after_reset();
    checking = 1;
  endtask

  function automatic string edge_counts(input int counts[string]);
    string words;
    words = "";
    foreach (counts[place]) begin
      words = {words, $sformatf(" %s: %0d,", place, counts[place])};
    end
    if (words == "") begin
      return " none";
    end
    return words.substr(0, words.len() - 2);
  endfunction

  int seed = 1;
  int traffic_cycles = 20000;
  int orders = 4;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("orders=%d", orders));
    void'($urandom(seed));
    start_after_reset();

    // traffic with holds at random offsets
    gain_percent = 10;
    ready_percent = 70;
    for (int cycle = 0; cycle < traffic_cycles; cycle += 40) begin
      if (host_queue.size() < 4 && $urandom_range(3) == 0) begin
        host_random_write();
      end
      step($urandom_range(30, 1));
      hold_request = 1;
      step($urandom_range(40, 1));
      hold_request = 0;
    end
    quiet();
    step(200);
    if (host_queue.size() != 0 || host_valid) begin
      fail("host writes still waiting after the traffic");
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d state writes taken and never sent", expected.size()));
    end
    if (withdrawn == 0) begin
      fail("the traffic never withdrew a beat under hold");
    end
    $display("FIGURE traffic: holds %0d, beats sent %0d, withdrawn by hold %0d", holds, beats_out, withdrawn);

    // rst_n with the clears spread over the window, swept against the clock edge
    for (int scenario = 0; scenario < SCENARIOS; scenario++) begin
      for (int position = -5; position <= 20; position++) begin
        for (int repeat_index = 0; repeat_index < orders; repeat_index++) begin
          skewed_reset(scenario, 0.02 * position);
        end
      end
    end
    for (int scenario = 0; scenario < SCENARIOS; scenario++) begin
      $display("FIGURE rst_n skew, %s: %0d resets, %0d with an edge in the window",
               scenario_names[scenario], runs[scenario], edge_inside[scenario]);
      $display("NOTE rst_n skew, %s: host_ready rose %0d times (%0d at an edge), high at %0d edges after a rise %s",
               scenario_names[scenario], host_rises[scenario], host_edge_rises[scenario], host_high_edges[scenario],
               $sformatf("and at %0d with a take already offered", host_held_edges[scenario]));
      $display("NOTE rst_n skew, %s: gain_ready rose %0d times (%0d at an edge), high at %0d edges, wr_valid %s",
               scenario_names[scenario], gain_rises[scenario], gain_edge_rises[scenario], gain_high_edges[scenario],
               $sformatf("rose %0d times, %0d of them moved by the beat_antenna clear and then high at %0d edges",
                         offers[scenario] + moves[scenario], moves[scenario], moved_edges[scenario]));
    end
    $display("NOTE host_ready rises: %0d between edges, at edges (ns before the reset: rises)%s", host_between,
             edge_counts(host_by_edge));
    $display("NOTE gain_ready rises: %0d between edges, at edges (ns before the reset: rises)%s", gain_between,
             edge_counts(gain_by_edge));

    if (errors == 0) begin
      $display("RESULT pass");
    end else begin
      $display("RESULT fail, %0d errors", errors);
    end
    $finish;
  end

endmodule
