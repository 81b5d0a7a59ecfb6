`timescale 1ns/1ps
module tb_packer;

  localparam real PERIOD = 6.5167;  // TCLK_T on CLKH

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hold = 1'b0;
  logic         record_valid = 1'b0;
  logic         record_ready;
  logic [1:0]   record_antenna = 2'd0;
  logic [127:0] record_data = '0;
  logic         result_valid = 1'b0;
  logic         result_ready;
  logic [127:0] result_data = '0;
  logic         rec_valid;
  logic         rec_ready = 1'b0;
  logic         rec_last;
  logic [63:0]  rec_data;
  logic         drop_event;

  always #(PERIOD / 2.0) clk = ~clk;

  trk_packer u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .hold(hold),
    .scan_en(1'b0),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .record_antenna(record_antenna),
    .record_data(record_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_last(rec_last),
    .rec_data(rec_data),
    .drop_event(drop_event)
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 12) begin
      $display("ERROR %s at %0.3f ns", what, $realtime);
    end
  endtask

  // EXPECTED PACKETS
  // Observation packet from a record, with the field positions of the formatter stream table.
  function automatic logic [127:0] observation_packet(input logic [1:0] antenna, input logic [127:0] record);
    logic [31:0] beat0;
    logic [31:0] beat1;
    logic [31:0] beat2;
    logic [31:0] beat3;
    logic [63:0] word0;
    logic [63:0] word1;
    beat0 = record[31:0];
    beat1 = record[63:32];
    beat2 = record[95:64];
    beat3 = record[127:96];
    word0 = 64'd0;
    word0[63:62] = 2'b01;
    word0[61:60] = antenna;
    word0[59:53] = beat0[31:25];
    word0[52:45] = beat0[24:17];
    word0[44] = beat0[8];
    word0[43] = beat0[7];
    word0[42] = beat0[6];
    word0[40:33] = beat0[16:9];
    word0[32:17] = beat3[31:16];
    word0[16:11] = beat0[5:0];
    word1 = {beat1, beat2};
    return {word1, word0};
  endfunction

  logic [127:0] expected[$];
  int           packets_in = 0;
  int           packets_out = 0;
  int           skipped = 0;
  int           drops = 0;

  task automatic match_packet(input logic [127:0] packet);
    logic [127:0] next;
    while (expected.size() > 0) begin
      next = expected.pop_front();
      if (next == packet) begin
        packets_out++;
        return;
      end
      skipped++;
    end
    fail($sformatf("packet %032h was never sent, or was sent twice", packet));
  endtask

  // SOURCES
  int   records_due = 0;
  int   record_percent = 0;
  int   result_percent = 0;
  int   ready_percent = 0;
  bit   ready_force = 1;
  int   serial = 0;

  always @(posedge clk) begin
    if (!record_valid || record_ready) begin
      if (records_due > 0 || $urandom_range(99) < record_percent) begin
        if (records_due > 0) begin
          records_due--;
        end
        serial++;
        record_valid <= 1'b1;
        record_antenna <= 2'($urandom);
        record_data <= {$urandom, 16'd0, $urandom, $urandom, 7'(serial), 25'($urandom)};
      end else begin
        record_valid <= 1'b0;
      end
    end
    if (!result_valid || result_ready) begin
      if ($urandom_range(99) < result_percent) begin
        serial++;
        result_valid <= 1'b1;
        result_data <= {$urandom, $urandom, 2'b10, 7'($urandom), 7'(serial), 16'($urandom), $urandom};
      end else begin
        result_valid <= 1'b0;
      end
    end
    if (!ready_force) begin
      rec_ready <= $urandom_range(99) < ready_percent;
    end
  end

  // STREAM CHECKS
  // Every check reads the values of the cycle that ends at this edge, and the *_last copies hold the cycle before.
  longint      cycle = 0;
  logic        hold_last = 1'b0;
  logic        valid_last = 1'b0;
  logic        ready_last = 1'b0;
  logic [64:0] beat_last = '0;
  bit          reoffer_due = 0;
  logic [64:0] withdrawn_beat;
  logic [63:0] first_beat;
  bit          have_first = 0;
  int          holds = 0;
  int          withdrawn = 0;
  int          reoffered = 0;
  int          taken_first_hold_cycle = 0;
  int          hold_cycles_offered = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      cycle++;

      if (hold && !hold_last) begin
        holds++;
        if (rec_valid && rec_ready) begin
          taken_first_hold_cycle++;
        end
      end

      // rec_valid falls the cycle after hold rises and stays low until hold falls
      if (hold && hold_last && rec_valid) begin
        hold_cycles_offered++;
        fail($sformatf("rec_valid high in cycle %0d with hold high since the cycle before, rec_ready %0b", cycle,
                       rec_ready));
      end

      // a waiting beat stays offered with steady data, unless hold withdraws it
      if (valid_last && !ready_last) begin
        if (rec_valid) begin
          if ({rec_last, rec_data} != beat_last) begin
            fail($sformatf("offered beat changed from %017h to %017h before it was taken", beat_last,
                           {rec_last, rec_data}));
          end
        end else if (!hold_last) begin
          fail("offered beat withdrawn with hold low");
        end else begin
          withdrawn++;
          reoffer_due = 1;
          withdrawn_beat = beat_last;
        end
      end

      // the withdrawn beat is the first one offered after hold falls
      if (rec_valid && reoffer_due) begin
        reoffer_due = 0;
        reoffered++;
        if ({rec_last, rec_data} != withdrawn_beat) begin
          fail($sformatf("first beat after hold is %017h, the withdrawn beat was %017h", {rec_last, rec_data},
                         withdrawn_beat));
        end
      end

      // packets taken by the formatter against those sent
      if (rec_valid && rec_ready) begin
        if (!have_first) begin
          if (rec_last) begin
            fail("a packet's first beat carries rec_last");
          end
          first_beat = rec_data;
          have_first = 1;
        end else begin
          if (!rec_last) begin
            fail("a packet's second beat has no rec_last");
          end
          have_first = 0;
          match_packet({rec_data, first_beat});
        end
      end

      if (record_valid && record_ready) begin
        expected.push_back(observation_packet(record_antenna, record_data));
        packets_in++;
      end
      if (result_valid && result_ready) begin
        expected.push_back(result_data);
        packets_in++;
      end
      if (drop_event) begin
        drops++;
      end
    end
    hold_last = hold;
    valid_last = rec_valid;
    ready_last = rec_ready;
    beat_last = {rec_last, rec_data};
  end

  // SEQUENCE HELPERS
  // The sequence changes its controls 0.1 ns after an edge, so that the sources and the edge never race.
  task automatic step(input int count);
    repeat (count) begin
      @(posedge clk);
    end
    #0.1;
  endtask

  task automatic hold_for(input int count);
    hold = 1'b1;
    step(count);
    hold = 1'b0;
  endtask

  task automatic wait_offered();
    do begin
      step(1);
    end while (!rec_valid);
  endtask

  task automatic set_ready(input logic value);
    ready_force = 1;
    rec_ready = value;
  endtask

  task automatic drain();
    hold = 1'b0;
    record_percent = 0;
    result_percent = 0;
    ready_force = 0;
    ready_percent = 100;
    step(60);
  endtask

  int seed = 1;
  int random_holds = 1500;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("holds=%d", random_holds));
    void'($urandom(seed));

    step(4);
    rst_n = 1'b1;
    step(4);

    // a first beat waits and hold rises, then the formatter leaves rec_ready high through the change
    set_ready(1'b0);
    records_due = 1;
    wait_offered();
    step(3);
    hold = 1'b1;
    step(2);
    set_ready(1'b1);
    step(29);
    hold = 1'b0;
    step(10);
    drain();

    // a second beat waits through a change with rec_ready low, then is taken
    set_ready(1'b0);
    records_due = 1;
    wait_offered();
    set_ready(1'b1);
    step(1);
    set_ready(1'b0);
    step(2);
    hold_for(24);
    step(3);
    drain();

    // hold rises in the cycle in which the waiting beat is taken
    set_ready(1'b0);
    records_due = 2;
    wait_offered();
    step(2);
    hold = 1'b1;
    set_ready(1'b1);
    step(20);
    hold = 1'b0;
    step(10);
    drain();

    // hold of one and two cycles on a waiting beat
    for (int length = 1; length <= 2; length++) begin
      set_ready(1'b0);
      records_due = 1;
      wait_offered();
      hold_for(length);
      step(4);
      drain();
    end

    // random traffic, stalls and holds at random offsets
    record_percent = 5;
    result_percent = 1;
    for (int index = 0; index < random_holds; index++) begin
      ready_percent = $urandom_range(3) * 33 + 1;
      step($urandom_range(60, 1));
      hold_for($urandom_range(40, 1));
    end
    drain();

    if (have_first) begin
      fail("the stream stopped inside a packet");
    end
    if (reoffer_due) begin
      fail("a withdrawn beat was never offered again");
    end
    if (skipped + expected.size() != drops) begin
      fail($sformatf("%0d packets missing from the stream, %0d counted as drops", skipped + expected.size(), drops));
    end
    if (withdrawn == 0 || taken_first_hold_cycle == 0) begin
      fail($sformatf("the run did not reach both cases: %0d beats withdrawn, %0d taken in hold's first cycle",
                     withdrawn, taken_first_hold_cycle));
    end

    $display("FIGURE holds %0d, beats withdrawn %0d and offered again %0d, taken in the first hold cycle %0d",
             holds, withdrawn, reoffered, taken_first_hold_cycle);
    $display("FIGURE packets sent %0d, taken %0d, dropped %0d, cycles with a beat offered inside hold %0d",
             packets_in, packets_out, drops, hold_cycles_offered);
    if (errors == 0) begin
      $display("RESULT pass");
    end else begin
      $display("RESULT fail, %0d errors", errors);
    end
    $finish;
  end

endmodule
