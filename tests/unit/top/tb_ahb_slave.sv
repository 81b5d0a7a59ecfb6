// AHB slave bench: registers, crossings, read-clear accounting, responses and hresetn alone.
`timescale 1ns/1ps
module tb_ahb_slave;
  import trk_pkg::*;

  logic        hclk = 1'b0;
  logic        tclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hrst_n;
  logic        trst_n;
  logic        clear_n = 1'b0;   // both resets, at power-up only
  logic        crst_t_n;
  logic        hsel = 1'b0;
  logic [11:0] haddr = 12'd0;
  logic        htrans_active = 1'b0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic        hready;
  logic [31:0] hwdata = 32'd0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic [4:0]  active_h = 5'h1F;
  logic [4:0]  active_s = 5'h00;
  logic [15:0] s4_window;
  logic [15:0] gain_interval;
  logic        rate_pending;
  logic        rate_target;
  logic        rate_take = 1'b0;
  logic        changing = 1'b0;
  logic        wr_valid;
  logic        wr_ready = 1'b0;
  logic [1:0]  wr_antenna;
  logic [9:0]  wr_addr;
  logic [31:0] wr_data;
  logic        drop_event = 1'b0;
  logic [7:0]  gap_count = 8'd0;

  assign hready = hreadyout;

  always #10 hclk = ~hclk;
  always #3.25835 tclk = ~tclk;

  trk_reset_sync u_hrst (
    .clk(hclk),
    .rst_n_in(hresetn),
    .scan_mode(1'b0),
    .rst_n_out(hrst_n)
  );

  trk_reset_sync u_trst (
    .clk(tclk),
    .rst_n_in(hresetn),
    .scan_mode(1'b0),
    .rst_n_out(trst_n)
  );

  trk_reset_sync u_clear_t (
    .clk(tclk),
    .rst_n_in(clear_n),
    .scan_mode(1'b0),
    .rst_n_out(crst_t_n)
  );

  trk_ahb_slave u_dut (
    .hclk(hclk),
    .hrst_n(hrst_n),
    .hsel(hsel),
    .haddr(haddr[11:2]),
    .htrans_active(htrans_active),
    .hwrite(hwrite),
    .hsize(hsize),
    .hready(hready),
    .hwdata(hwdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .active_h(active_h),
    .active_s(active_s),
    .tclk(tclk),
    .trst_n(trst_n),
    .crst_t_n(crst_t_n),
    .s4_window(s4_window),
    .gain_interval(gain_interval),
    .rate_pending(rate_pending),
    .rate_target(rate_target),
    .rate_take(rate_take),
    .changing(changing),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_antenna(wr_antenna),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .drop_event(drop_event),
    .gap_count(gap_count)
  );

  int errors = 0;

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $display("ERROR %s at %0t", what, $time);
      errors++;
    end
  endtask

  // AHB TRANSFERS
  logic first_wait;     // first data-phase cycle had hreadyout low
  logic first_error;    // and hresp high
  int   wait_cycles;

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          input logic [2:0] size, output logic [31:0] read_data, output logic response);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans_active = 1'b1;
    hwrite = write;
    haddr = address;
    hsize = size;
    @(posedge hclk);
    while (!hready) begin
      @(posedge hclk);
    end
    #1;
    hsel = 1'b0;
    htrans_active = 1'b0;
    hwdata = data;
    first_wait = ~hreadyout;
    first_error = hresp;
    wait_cycles = 0;
    @(posedge hclk);
    while (!hreadyout) begin
      wait_cycles++;
      @(posedge hclk);
    end
    read_data = hrdata;
    response = hresp;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused_data;
    logic        response;
    transfer(1'b1, address, data, 3'b010, unused_data, response);
    check(response == 1'b0, $sformatf("write to 0x%03h answered ERROR", address));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    logic response;
    transfer(1'b0, address, 32'd0, 3'b010, data, response);
    check(response == 1'b0, $sformatf("read of 0x%03h answered ERROR", address));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] want);
    logic [31:0] data;
    read_reg(address, data);
    check(data == want, $sformatf("0x%03h read 0x%08h, expected 0x%08h", address, data, want));
  endtask

  // TRACKING SIDE MODELS
  int drops_sent = 0;
  int gaps_sent = 0;
  logic stream_events = 1'b0;

  always @(posedge tclk) begin
    drop_event <= 1'b0;
    gap_count <= 8'd0;
    if (stream_events && ($urandom_range(3, 0) == 0)) begin
      drop_event <= 1'b1;
      drops_sent++;
    end
    if (stream_events && ($urandom_range(5, 0) == 0)) begin
      gap_count <= 8'($urandom_range(9, 1));
    end
  end

  // count what the counters really received, after the gap value is settled
  always @(posedge tclk) begin
    if (gap_count != 0) begin
      gaps_sent += gap_count;
    end
  end

  int writes_seen = 0;
  logic [43:0] last_write;

  always @(posedge tclk) begin
    if (wr_valid && wr_ready) begin
      writes_seen++;
      last_write <= {wr_antenna, wr_addr, wr_data};
    end
  end

  // RATE STATUS POLLING
  // From a RATE_CMD write until the change ends, bit 2 or bit 3 must read one.
  task automatic poll_rate_change();
    logic [31:0] status;
    int          reads = 0;
    write_reg(REG_RATE_CMD, 32'h3);
    fork
      begin
        wait (rate_pending === 1'b1);
        check(rate_target == 1'b1, "rate target");
        repeat (20) @(posedge tclk);
        @(posedge tclk);
        rate_take <= 1'b1;
        changing <= 1'b1;
        @(posedge tclk);
        rate_take <= 1'b0;
        repeat (100) @(posedge tclk);
        changing <= 1'b0;
      end
      begin
        repeat (40) begin
          read_reg(REG_RATE_STATUS, status);
          reads++;
          if (changing === 1'b1 || rate_pending === 1'b1) begin
            check(status[2] | status[3], "RATE_STATUS showed neither pending nor changing during a change");
          end
        end
      end
    join
    check(rate_pending == 1'b0, "rate request not cleared after it was taken");
    expect_reg(REG_RATE_STATUS, 32'h1);
  endtask

  // CASES
  logic [31:0] data;
  logic        response;
  int          drops_read;
  int          gaps_read;

  initial begin
    #(95ns);
    hresetn = 1'b1;
    clear_n = 1'b1;

    // first access right after reset ends
    wait (hrst_n === 1'b1);
    expect_reg(REG_ID, ID_VALUE);
    expect_reg(REG_S4_WINDOW, 32'(S4_WINDOW_RESET));
    expect_reg(REG_GAIN_INTERVAL, 32'(GAIN_INTERVAL_RESET));
    expect_reg(REG_WR_ADDR, 32'd0);
    expect_reg(REG_RATE_STATUS, 32'h1);
    check(s4_window == S4_WINDOW_RESET && gain_interval == GAIN_INTERVAL_RESET, "tracking copies reset");

    // configuration crosses into TCLK_T
    write_reg(REG_S4_WINDOW, 32'd1234);
    write_reg(REG_GAIN_INTERVAL, 32'd7);
    expect_reg(REG_S4_WINDOW, 32'd1234);
    expect_reg(REG_GAIN_INTERVAL, 32'd7);
    #(200ns);
    check(s4_window == 16'd1234 && gain_interval == 16'd7, "configuration crossing");

    // halfword write has no effect, OKAY
    transfer(1'b1, REG_S4_WINDOW, 32'd55, 3'b001, data, response);
    check(response == 1'b0, "halfword write answered ERROR");
    expect_reg(REG_S4_WINDOW, 32'd1234);

    // unmapped address gives a two-cycle ERROR
    transfer(1'b0, 12'h028, 32'd0, 3'b010, data, response);
    check(first_wait && first_error && response, "unmapped read response");
    transfer(1'b1, 12'hFFC, 32'd0, 3'b010, data, response);
    check(first_wait && first_error && response, "unmapped write response");

    // rate command
    write_reg(REG_RATE_CMD, 32'h2);
    #(200ns);
    check(rate_pending == 1'b0, "RATE_CMD without bit 0 started a request");
    poll_rate_change();

    // state writes: the word bit steps, a second write waits in its data phase
    write_reg(REG_WR_ADDR, 32'h801);
    write_reg(REG_WR_DATA, 32'hCAFE0001);
    expect_reg(REG_WR_ADDR, 32'h800);
    expect_reg(REG_WR_STATUS, 32'h1);
    fork
      begin
        transfer(1'b1, REG_WR_DATA, 32'hCAFE0002, 3'b010, data, response);
      end
      begin
        #(400ns);
        check(writes_seen == 0, "write passed while wr_ready was low");
        @(posedge tclk);
        wr_ready <= 1'b1;
      end
    join
    check(wait_cycles > 10, $sformatf("second state write waited only %0d cycles", wait_cycles));
    #(400ns);
    check(writes_seen == 2, $sformatf("%0d state writes arrived, expected 2", writes_seen));
    check(last_write == {2'd2, 10'h000, 32'hCAFE0002}, "second state write contents");
    expect_reg(REG_WR_STATUS, 32'h0);
    expect_reg(REG_WR_ADDR, 32'h801);

    // read-clear counters against a stream of updates: nothing lost or counted twice
    drops_read = 0;
    gaps_read = 0;
    stream_events = 1'b1;
    repeat (60) begin
      read_reg(REG_DROPS, data);
      drops_read += int'(data[15:0]);
      read_reg(REG_SEQ_GAPS, data);
      gaps_read += int'(data[15:0]);
    end
    stream_events = 1'b0;
    #(500ns);
    read_reg(REG_DROPS, data);
    drops_read += int'(data[15:0]);
    read_reg(REG_SEQ_GAPS, data);
    gaps_read += int'(data[15:0]);
    $display("FIGURE drops_sent %0d drops_read %0d gaps_sent %0d gaps_read %0d", drops_sent, drops_read, gaps_sent,
             gaps_read);
    check(drops_read == drops_sent, "DROPS accounting");
    check(gaps_read == gaps_sent, "SEQ_GAPS accounting");
    expect_reg(REG_DROPS, 32'd0);

    // hresetn alone returns the registers and their copies to reset values and clears a pending request
    write_reg(REG_RATE_CMD, 32'h1);
    wait (rate_pending === 1'b1);
    @(posedge hclk);
    hresetn = 1'b0;
    #(60ns);
    hresetn = 1'b1;
    wait (hrst_n === 1'b1);
    expect_reg(REG_S4_WINDOW, 32'(S4_WINDOW_RESET));
    check(rate_pending == 1'b0, "pending request survived hresetn");
    check(s4_window == S4_WINDOW_RESET && gain_interval == GAIN_INTERVAL_RESET, "copies after hresetn");
    expect_reg(REG_RATE_STATUS, 32'h1);

    if (errors == 0) begin
      $display("PASS tb_ahb_slave");
    end else begin
      $display("FAIL tb_ahb_slave with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(200us);
    $display("FAIL tb_ahb_slave timed out");
    $finish;
  end

endmodule
