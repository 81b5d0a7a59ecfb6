// Scintillation tracking bank: four antenna partitions and the shared top.
module trk_bank (
  // NORTH EDGE
  input  logic        a0_tick,
  input  logic        a0_dump_valid,
  output logic        a0_dump_ready,
  input  logic [6:0]  a0_dump_chan,
  input  logic [17:0] a0_dump_pi,
  input  logic [17:0] a0_dump_pq,
  input  logic [17:0] a0_dump_ei,
  input  logic [17:0] a0_dump_eq,
  input  logic [17:0] a0_dump_li,
  input  logic [17:0] a0_dump_lq,
  output logic        a0_nco_valid,
  output logic [6:0]  a0_nco_chan,
  output logic [31:0] a0_nco_carr,
  output logic [31:0] a0_nco_code,
  input  logic        a1_tick,
  input  logic        a1_dump_valid,
  output logic        a1_dump_ready,
  input  logic [6:0]  a1_dump_chan,
  input  logic [17:0] a1_dump_pi,
  input  logic [17:0] a1_dump_pq,
  input  logic [17:0] a1_dump_ei,
  input  logic [17:0] a1_dump_eq,
  input  logic [17:0] a1_dump_li,
  input  logic [17:0] a1_dump_lq,
  output logic        a1_nco_valid,
  output logic [6:0]  a1_nco_chan,
  output logic [31:0] a1_nco_carr,
  output logic [31:0] a1_nco_code,
  input  logic        a2_tick,
  input  logic        a2_dump_valid,
  output logic        a2_dump_ready,
  input  logic [6:0]  a2_dump_chan,
  input  logic [17:0] a2_dump_pi,
  input  logic [17:0] a2_dump_pq,
  input  logic [17:0] a2_dump_ei,
  input  logic [17:0] a2_dump_eq,
  input  logic [17:0] a2_dump_li,
  input  logic [17:0] a2_dump_lq,
  output logic        a2_nco_valid,
  output logic [6:0]  a2_nco_chan,
  output logic [31:0] a2_nco_carr,
  output logic [31:0] a2_nco_code,
  input  logic        a3_tick,
  input  logic        a3_dump_valid,
  output logic        a3_dump_ready,
  input  logic [6:0]  a3_dump_chan,
  input  logic [17:0] a3_dump_pi,
  input  logic [17:0] a3_dump_pq,
  input  logic [17:0] a3_dump_ei,
  input  logic [17:0] a3_dump_eq,
  input  logic [17:0] a3_dump_li,
  input  logic [17:0] a3_dump_lq,
  output logic        a3_nco_valid,
  output logic [6:0]  a3_nco_chan,
  output logic [31:0] a3_nco_carr,
  output logic [31:0] a3_nco_code,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic        rec_last,
  output logic [63:0] rec_data,
  // WEST EDGE
  input  logic        clkh,
  input  logic        clks,
  input  logic        sclk,
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        hresetn,
  output logic        rate_req,
  output logic        rate_sel,
  input  logic        rate_ack_cor,
  input  logic        rate_ack_fmt,
  input  logic        hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] haddr,       // byte address bits unused, word access only
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,      // bursts are taken as single transfers
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,     // top chains [19:16] are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);
  import trk_pkg::*;

  // CLOCKS AND RESETS
  logic [3:0] tclk_a;
  logic       tclk_t;
  logic       hclk_t;
  logic       clear_n;
  logic       rst_t_n;
  logic       hrst_n;
  logic       hrst_t_n;
  logic       crst_t_n;
  logic [4:0] tclk_active_h;
  logic [4:0] tclk_active_s;
  logic [4:0] hclk_active_h;
  logic [4:0] hclk_active_s;
  logic       select_s;

  trk_clock_hub u_hub (
    .clkh(clkh),
    .clks(clks),
    .sclk(sclk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .scan_mode(scan_mode),
    .select_s(select_s),
    .tclk_a(tclk_a),
    .tclk_t(tclk_t),
    .hclk_t(hclk_t),
    .clear_n(clear_n),
    .rst_t_n(rst_t_n),
    .hrst_n(hrst_n),
    .hrst_t_n(hrst_t_n),
    .crst_t_n(crst_t_n),
    .tclk_active_h(tclk_active_h),
    .tclk_active_s(tclk_active_s),
    .hclk_active_h(hclk_active_h),
    .hclk_active_s(hclk_active_s)
  );

  // PARTITION LINKS
  logic [3:0]       obs_valid;
  logic [3:0]       obs_ready;
  logic [3:0][31:0] obs_data;
  logic [3:0]       wr_valid;
  logic [3:0]       wr_ready;
  logic [9:0]       wr_addr;
  logic [31:0]      wr_data;
  logic [3:0]       busy;
  logic             hold;
  logic             bus_open;

  trk_ant u_ant0 (
    .tclk(tclk_a[0]),
    .rst_n(rst_n),
    .tick(a0_tick),
    .dump_valid(a0_dump_valid),
    .dump_ready(a0_dump_ready),
    .dump_chan(a0_dump_chan),
    .dump_pi(a0_dump_pi),
    .dump_pq(a0_dump_pq),
    .dump_ei(a0_dump_ei),
    .dump_eq(a0_dump_eq),
    .dump_li(a0_dump_li),
    .dump_lq(a0_dump_lq),
    .nco_valid(a0_nco_valid),
    .nco_chan(a0_nco_chan),
    .nco_carr(a0_nco_carr),
    .nco_code(a0_nco_code),
    .obs_valid(obs_valid[0]),
    .obs_ready(obs_ready[0]),
    .obs_data(obs_data[0]),
    .wr_valid(wr_valid[0]),
    .wr_ready(wr_ready[0]),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .busy(busy[0]),
    .hold(hold),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  trk_ant u_ant1 (
    .tclk(tclk_a[1]),
    .rst_n(rst_n),
    .tick(a1_tick),
    .dump_valid(a1_dump_valid),
    .dump_ready(a1_dump_ready),
    .dump_chan(a1_dump_chan),
    .dump_pi(a1_dump_pi),
    .dump_pq(a1_dump_pq),
    .dump_ei(a1_dump_ei),
    .dump_eq(a1_dump_eq),
    .dump_li(a1_dump_li),
    .dump_lq(a1_dump_lq),
    .nco_valid(a1_nco_valid),
    .nco_chan(a1_nco_chan),
    .nco_carr(a1_nco_carr),
    .nco_code(a1_nco_code),
    .obs_valid(obs_valid[1]),
    .obs_ready(obs_ready[1]),
    .obs_data(obs_data[1]),
    .wr_valid(wr_valid[1]),
    .wr_ready(wr_ready[1]),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .busy(busy[1]),
    .hold(hold),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  trk_ant u_ant2 (
    .tclk(tclk_a[2]),
    .rst_n(rst_n),
    .tick(a2_tick),
    .dump_valid(a2_dump_valid),
    .dump_ready(a2_dump_ready),
    .dump_chan(a2_dump_chan),
    .dump_pi(a2_dump_pi),
    .dump_pq(a2_dump_pq),
    .dump_ei(a2_dump_ei),
    .dump_eq(a2_dump_eq),
    .dump_li(a2_dump_li),
    .dump_lq(a2_dump_lq),
    .nco_valid(a2_nco_valid),
    .nco_chan(a2_nco_chan),
    .nco_carr(a2_nco_carr),
    .nco_code(a2_nco_code),
    .obs_valid(obs_valid[2]),
    .obs_ready(obs_ready[2]),
    .obs_data(obs_data[2]),
    .wr_valid(wr_valid[2]),
    .wr_ready(wr_ready[2]),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .busy(busy[2]),
    .hold(hold),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  trk_ant u_ant3 (
    .tclk(tclk_a[3]),
    .rst_n(rst_n),
    .tick(a3_tick),
    .dump_valid(a3_dump_valid),
    .dump_ready(a3_dump_ready),
    .dump_chan(a3_dump_chan),
    .dump_pi(a3_dump_pi),
    .dump_pq(a3_dump_pq),
    .dump_ei(a3_dump_ei),
    .dump_eq(a3_dump_eq),
    .dump_li(a3_dump_li),
    .dump_lq(a3_dump_lq),
    .nco_valid(a3_nco_valid),
    .nco_chan(a3_nco_chan),
    .nco_carr(a3_nco_carr),
    .nco_code(a3_nco_code),
    .obs_valid(obs_valid[3]),
    .obs_ready(obs_ready[3]),
    .obs_data(obs_data[3]),
    .wr_valid(wr_valid[3]),
    .wr_ready(wr_ready[3]),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .busy(busy[3]),
    .hold(hold),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  assign scan_out[19:16] = 4'd0;

  // EPOCH STROBE
  // Antenna 0's tick, taken on TCLK_T, marks the epoch for the whole top. It shares the source clock with
  // TCLK_A0, so one register is enough.
  logic epoch;

  always_ff @(posedge tclk_t or negedge rst_t_n) begin
    if (!rst_t_n) begin
      epoch <= 1'b0;
    end else begin
      epoch <= a0_tick;
    end
  end

  // REGISTERS AND CROSSINGS
  logic [15:0] s4_window;
  logic [15:0] gain_interval;
  logic        rate_pending;
  logic        rate_target;
  logic        rate_take;
  logic        changing;
  logic        host_valid;
  logic        host_ready;
  logic [1:0]  host_antenna;
  logic [9:0]  host_addr;
  logic [31:0] host_data;
  logic        drop_event;
  logic [7:0]  gap_count;

  trk_ahb_slave u_ahb (
    .hclk(hclk_t),
    .hrst_n(hrst_n),
    .hsel(hsel),
    .haddr(haddr[11:2]),
    .htrans_active(htrans[1]),
    .hwrite(hwrite),
    .hsize(hsize),
    .hready(hready),
    .hwdata(hwdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .active_h(hclk_active_h),
    .active_s(hclk_active_s),
    .tclk(tclk_t),
    .trst_n(hrst_t_n),
    .crst_t_n(crst_t_n),
    .s4_window(s4_window),
    .gain_interval(gain_interval),
    .rate_pending(rate_pending),
    .rate_target(rate_target),
    .rate_take(rate_take),
    .changing(changing),
    .wr_valid(host_valid),
    .wr_ready(host_ready),
    .wr_antenna(host_antenna),
    .wr_addr(host_addr),
    .wr_data(host_data),
    .drop_event(drop_event),
    .gap_count(gap_count)
  );

  // RATE SEQUENCER
  logic s4_busy;

  trk_rate_seq u_seq (
    .clk(tclk_t),
    .rst_n(rst_t_n),
    .clear_n(clear_n),
    .epoch(epoch),
    .busy_ant(busy),
    .s4_busy(s4_busy),
    .rate_pending(rate_pending),
    .rate_target(rate_target),
    .rate_take(rate_take),
    .rate_ack_cor(rate_ack_cor),
    .rate_ack_fmt(rate_ack_fmt),
    .active_h(tclk_active_h),
    .active_s(tclk_active_s),
    .hold(hold),
    .bus_open(bus_open),
    .rate_req(rate_req),
    .rate_sel(rate_sel),
    .select_s(select_s),
    .changing(changing)
  );

  // RECORD PATH
  logic [2:0]              record_valid;
  logic [2:0]              record_ready;
  logic [1:0]              record_antenna;
  logic [RECORD_WIDTH-1:0] record_data;
  logic                    result_valid;
  logic                    result_ready;
  logic [127:0]            result_data;

  trk_link_merge u_merge (
    .clk(tclk_t),
    .rst_n(rst_t_n),
    .scan_en(scan_en),
    .hold(hold),
    .obs_valid(obs_valid),
    .obs_ready(obs_ready),
    .obs_data(obs_data),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .record_antenna(record_antenna),
    .record_data(record_data),
    .gap_count(gap_count)
  );

  trk_s4_unit u_s4 (
    .clk(tclk_t),
    .rst_n(rst_t_n),
    .scan_en(scan_en),
    .epoch(epoch),
    .s4_window(s4_window),
    .obs_valid(record_valid[0]),
    .obs_ready(record_ready[0]),
    .obs_antenna(record_antenna),
    .obs_record(record_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .busy(s4_busy)
  );

  trk_packer u_pack (
    .clk(tclk_t),
    .rst_n(rst_t_n),
    .hold(hold),
    .scan_en(scan_en),
    .record_valid(record_valid[2]),
    .record_ready(record_ready[2]),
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

  // GAINS AND WRITE BUS
  logic        gain_valid;
  logic        gain_ready;
  logic [1:0]  gain_antenna;
  logic [6:0]  gain_channel;
  logic [31:0] gain_word0;
  logic [31:0] gain_word1;

  trk_gain_solver u_gain (
    .clk(tclk_t),
    .rst_n(rst_t_n),
    .scan_en(scan_en),
    .epoch(epoch),
    .gain_interval(gain_interval),
    .obs_valid(record_valid[1]),
    .obs_ready(record_ready[1]),
    .obs_antenna(record_antenna),
    .obs_record(record_data),
    .gain_valid(gain_valid),
    .gain_ready(gain_ready),
    .gain_antenna(gain_antenna),
    .gain_channel(gain_channel),
    .gain_word0(gain_word0),
    .gain_word1(gain_word1)
  );

  trk_write_bus u_wrbus (
    .clk(tclk_t),
    .rst_n(rst_t_n),
    .bus_open(bus_open),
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

endmodule
