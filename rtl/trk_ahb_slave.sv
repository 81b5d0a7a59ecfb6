// AHB-Lite register slave on HCLK_T with its crossings into TCLK_T.
module trk_ahb_slave
  import trk_pkg::*;
(
  // AHB-LITE, HCLK_T
  input  logic        hclk,
  input  logic        hrst_n,              // hresetn on HCLK_T
  input  logic        hsel,
  input  logic [11:2] haddr,
  input  logic        htrans_active,       // htrans[1], NONSEQ or SEQ
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic [4:0]  active_h,            // mux enables on HCLK_T
  input  logic [4:0]  active_s,

  // TRACKING SIDE, TCLK_T
  input  logic        tclk,
  input  logic        trst_n,              // hresetn on TCLK_T
  input  logic        crst_t_n,            // clock-source clear on TCLK_T, low only while both resets are
  output logic [15:0] s4_window,
  output logic [15:0] gain_interval,
  output logic        rate_pending,
  output logic        rate_target,
  input  logic        rate_take,
  input  logic        changing,
  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [1:0]  wr_antenna,
  output logic [9:0]  wr_addr,
  output logic [31:0] wr_data,
  input  logic        drop_event,          // one packet dropped at the packer
  input  logic [7:0]  gap_count            // records missing before the merged record
);

  localparam int WRITE_WIDTH = 12 + 32;

  // ADDRESS PHASE
  logic        access;
  logic        word_access;
  logic        mapped;
  logic        phase_read;
  logic        phase_write;
  logic [3:0]  phase_index;
  logic        error_first;
  logic        error_second;

  assign access = hsel & htrans_active & hready;
  assign word_access = hsize == 3'b010;
  assign mapped = haddr[11:2] <= 10'(REG_SEQ_GAPS[11:2]);

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      phase_read <= 1'b0;
      phase_write <= 1'b0;
      phase_index <= 4'd0;
      error_first <= 1'b0;
    end else if (hready) begin
      phase_read <= access & word_access & mapped & ~hwrite;
      phase_write <= access & word_access & mapped & hwrite;
      phase_index <= haddr[5:2];
      error_first <= access & word_access & ~mapped;
    end else begin
      error_first <= 1'b0;
    end
  end

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      error_second <= 1'b0;
    end else begin
      error_second <= error_first;
    end
  end

  // DATA PHASE DECODE
  logic write_rate;
  logic write_window;
  logic write_interval;
  logic write_address;
  logic write_data;
  logic read_drops;
  logic read_gaps;
  logic write_stall;
  logic write_done;

  assign write_rate = phase_write & (phase_index == 4'(REG_RATE_CMD[5:2]));
  assign write_window = phase_write & (phase_index == 4'(REG_S4_WINDOW[5:2]));
  assign write_interval = phase_write & (phase_index == 4'(REG_GAIN_INTERVAL[5:2]));
  assign write_address = phase_write & (phase_index == 4'(REG_WR_ADDR[5:2]));
  assign write_data = phase_write & (phase_index == 4'(REG_WR_DATA[5:2]));
  assign read_drops = phase_read & (phase_index == 4'(REG_DROPS[5:2]));
  assign read_gaps = phase_read & (phase_index == 4'(REG_SEQ_GAPS[5:2]));

  // A state write waits in its data phase while the previous one is still crossing.
  logic write_channel_ready;
  logic write_busy;

  assign write_stall = write_data & ~write_channel_ready;
  assign write_done = write_data & write_channel_ready;
  assign hreadyout = ~write_stall & ~error_first;
  assign hresp = error_first | error_second;

  // REGISTERS
  logic [15:0] window_reg;
  logic [15:0] interval_reg;
  logic [11:0] address_reg;
  logic        config_dirty;
  logic        config_ready;
  logic        rate_dirty;
  logic        rate_value;
  logic        rate_ready;
  logic        rate_wait;
  logic        pending_seen;
  logic        changing_seen;

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      window_reg <= S4_WINDOW_RESET;
      interval_reg <= GAIN_INTERVAL_RESET;
      address_reg <= 12'd0;
    end else begin
      if (write_window) begin
        window_reg <= hwdata[15:0];
      end
      if (write_interval) begin
        interval_reg <= hwdata[15:0];
      end
      if (write_address) begin
        address_reg <= hwdata[11:0];
      end else if (write_done) begin
        address_reg[WR_WORD] <= ~address_reg[WR_WORD];
      end
    end
  end

  // Configuration and rate writes never stall the bus. Each is marked dirty and sent when its crossing is free,
  // so a later write replaces one that has not left yet.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      config_dirty <= 1'b0;
    end else if (write_window | write_interval) begin
      config_dirty <= 1'b1;
    end else if (config_ready) begin
      config_dirty <= 1'b0;
    end
  end

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      rate_dirty <= 1'b0;
      rate_value <= 1'b0;
    end else if (write_rate & hwdata[0]) begin
      rate_dirty <= 1'b1;
      rate_value <= hwdata[1];
    end else if (rate_ready) begin
      rate_dirty <= 1'b0;
    end
  end

  // A sent request counts as pending here until the tracking side reports it, so the status never shows a gap.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      rate_wait <= 1'b0;
    end else if (rate_dirty & rate_ready) begin
      rate_wait <= 1'b1;
    end else if (rate_ready & (pending_seen | changing_seen)) begin
      rate_wait <= 1'b0;
    end
  end

  // RESULT COUNTERS
  logic        counts_valid;
  logic [31:0] counts;
  logic [15:0] drops_reg;
  logic [15:0] gaps_reg;
  logic [15:0] drops_add;
  logic [15:0] gaps_add;
  logic [16:0] drops_sum;
  logic [16:0] gaps_sum;

  assign drops_add = counts_valid ? counts[31:16] : 16'd0;
  assign gaps_add = counts_valid ? counts[15:0] : 16'd0;
  assign drops_sum = {1'b0, drops_reg} + {1'b0, drops_add};
  assign gaps_sum = {1'b0, gaps_reg} + {1'b0, gaps_add};

  // A read clears the count it returns, and a count that arrives in the same cycle is kept.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      drops_reg <= 16'd0;
      gaps_reg <= 16'd0;
    end else begin
      if (read_drops) begin
        drops_reg <= drops_add;
      end else if (drops_sum[16]) begin
        drops_reg <= 16'hFFFF;
      end else begin
        drops_reg <= drops_sum[15:0];
      end
      if (read_gaps) begin
        gaps_reg <= gaps_add;
      end else if (gaps_sum[16]) begin
        gaps_reg <= 16'hFFFF;
      end else begin
        gaps_reg <= gaps_sum[15:0];
      end
    end
  end

  // READ DATA
  logic [31:0] rate_status;

  assign rate_status = {28'd0, changing_seen, rate_dirty | rate_wait | pending_seen, &active_s, &active_h};

  always_comb begin
    hrdata = 32'd0;
    if (phase_read) begin
      case (phase_index)
        4'(REG_ID[5:2]): hrdata = ID_VALUE;
        4'(REG_RATE_STATUS[5:2]): hrdata = rate_status;
        4'(REG_S4_WINDOW[5:2]): hrdata = {16'd0, window_reg};
        4'(REG_GAIN_INTERVAL[5:2]): hrdata = {16'd0, interval_reg};
        4'(REG_WR_ADDR[5:2]): hrdata = {20'd0, address_reg};
        4'(REG_WR_STATUS[5:2]): hrdata = {31'd0, write_busy};
        4'(REG_DROPS[5:2]): hrdata = {16'd0, drops_reg};
        4'(REG_SEQ_GAPS[5:2]): hrdata = {16'd0, gaps_reg};
        default: hrdata = 32'd0;
      endcase
    end
  end

  // CROSSINGS INTO TCLK_T
  logic        config_valid;
  logic [31:0] config_data;
  logic        rate_valid;
  logic        rate_data;

  // The crossings that feed the tracking logic are four-phase, and their destination sides are cleared only with
  // both resets. hresetn alone then withdraws a request through its synchronizer and never changes what the
  // tracking logic sees between two TCLK_T edges.
  trk_level_handshake #(
    .WIDTH(32)
  ) u_config (
    .src_clk(hclk),
    .src_rst_n(hrst_n),
    .src_valid(config_dirty),
    .src_ready(config_ready),
    .src_busy(),
    .src_data({window_reg, interval_reg}),
    .dst_clk(tclk),
    .dst_rst_n(crst_t_n),
    .dst_valid(config_valid),
    .dst_ready(1'b1),
    .dst_data(config_data)
  );

  trk_handshake #(
    .WIDTH(1)
  ) u_rate (
    .src_clk(hclk),
    .src_rst_n(hrst_n),
    .src_valid(rate_dirty),
    .src_ready(rate_ready),
    .src_data(rate_value),
    .dst_clk(tclk),
    .dst_rst_n(trst_n),
    .dst_valid(rate_valid),
    .dst_ready(1'b1),
    .dst_data(rate_data)
  );

  trk_level_handshake #(
    .WIDTH(WRITE_WIDTH)
  ) u_write (
    .src_clk(hclk),
    .src_rst_n(hrst_n),
    .src_valid(write_done),
    .src_ready(write_channel_ready),
    .src_busy(write_busy),
    .src_data({address_reg, hwdata}),
    .dst_clk(tclk),
    .dst_rst_n(crst_t_n),
    .dst_valid(wr_valid),
    .dst_ready(wr_ready),
    .dst_data({wr_antenna, wr_addr, wr_data})
  );

  // TRACKING SIDE REGISTERS
  // hresetn returns the tracking copies to their reset values through two more flops, so that they change only
  // at TCLK_T edges: the S4 unit and the gain solver, which hresetn does not clear, compare them every cycle.
  logic rate_clear;
  logic trst_q1_n;
  logic trst_q2_n;

  always_ff @(posedge tclk or negedge crst_t_n) begin
    if (!crst_t_n) begin
      trst_q1_n <= 1'b0;
      trst_q2_n <= 1'b0;
    end else begin
      trst_q1_n <= trst_n;
      trst_q2_n <= trst_q1_n;
    end
  end

  always_ff @(posedge tclk or negedge crst_t_n) begin
    if (!crst_t_n) begin
      s4_window <= S4_WINDOW_RESET;
      gain_interval <= GAIN_INTERVAL_RESET;
    end else if (!trst_q2_n) begin
      s4_window <= S4_WINDOW_RESET;
      gain_interval <= GAIN_INTERVAL_RESET;
    end else if (config_valid) begin
      s4_window <= config_data[31:16];
      gain_interval <= config_data[15:0];
    end
  end

  // The request is cleared one cycle after the sequencer takes it, when its change is already visible, so that
  // the status never shows neither bit. A request arriving meanwhile stays pending for the next window.
  always_ff @(posedge tclk or negedge trst_n) begin
    if (!trst_n) begin
      rate_pending <= 1'b0;
      rate_target <= 1'b0;
      rate_clear <= 1'b0;
    end else if (rate_valid) begin
      rate_pending <= 1'b1;
      rate_target <= rate_data;
      rate_clear <= 1'b0;
    end else if (rate_clear) begin
      rate_pending <= 1'b0;
      rate_clear <= 1'b0;
    end else begin
      rate_clear <= rate_take;
    end
  end

  // TRACKING SIDE COUNTERS
  logic        drop_q;
  logic [7:0]  gap_q;
  logic [15:0] drops_count;
  logic [15:0] gaps_count;
  logic [16:0] drops_next;
  logic [16:0] gaps_next;
  logic        counts_ready;
  logic        counts_send;

  // event inputs come from the rst_n domain, so they are registered once before the counters
  always_ff @(posedge tclk or negedge trst_n) begin
    if (!trst_n) begin
      drop_q <= 1'b0;
      gap_q <= 8'd0;
    end else begin
      drop_q <= drop_event;
      gap_q <= gap_count;
    end
  end

  assign counts_send = counts_ready & ((drops_count != 16'd0) | (gaps_count != 16'd0));
  assign drops_next = {1'b0, drops_count} + {16'd0, drop_q};
  assign gaps_next = {1'b0, gaps_count} + {9'd0, gap_q};

  always_ff @(posedge tclk or negedge trst_n) begin
    if (!trst_n) begin
      drops_count <= 16'd0;
      gaps_count <= 16'd0;
    end else if (counts_send) begin
      drops_count <= {15'd0, drop_q};
      gaps_count <= {8'd0, gap_q};
    end else begin
      drops_count <= drops_next[16] ? 16'hFFFF : drops_next[15:0];
      gaps_count <= gaps_next[16] ? 16'hFFFF : gaps_next[15:0];
    end
  end

  // CROSSINGS INTO HCLK_T
  trk_handshake #(
    .WIDTH(32)
  ) u_counts (
    .src_clk(tclk),
    .src_rst_n(trst_n),
    .src_valid(counts_send),
    .src_ready(counts_ready),
    .src_data({drops_count, gaps_count}),
    .dst_clk(hclk),
    .dst_rst_n(hrst_n),
    .dst_valid(counts_valid),
    .dst_ready(1'b1),
    .dst_data(counts)
  );

  trk_sync u_sync_pending (
    .clk(hclk),
    .rst_n(hrst_n),
    .d(rate_pending),
    .q(pending_seen)
  );

  logic changing_q;

  always_ff @(posedge tclk or negedge trst_n) begin
    if (!trst_n) begin
      changing_q <= 1'b0;
    end else begin
      changing_q <= changing;
    end
  end

  trk_sync u_sync_changing (
    .clk(hclk),
    .rst_n(hrst_n),
    .d(changing_q),
    .q(changing_seen)
  );

endmodule
