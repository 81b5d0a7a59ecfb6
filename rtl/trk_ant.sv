// Tracking partition for one antenna: dispatch, loop engines, state store and the link to the top.
module trk_ant #(
  parameter int ENGINES = 1
) (
  input  logic        tclk,
  input  logic        rst_n,
  input  logic        tick,
  input  logic        dump_valid,
  output logic        dump_ready,
  input  logic [6:0]  dump_chan,
  input  logic [17:0] dump_pi,
  input  logic [17:0] dump_pq,
  input  logic [17:0] dump_ei,
  input  logic [17:0] dump_eq,
  input  logic [17:0] dump_li,
  input  logic [17:0] dump_lq,
  output logic        nco_valid,
  output logic [6:0]  nco_chan,
  output logic [31:0] nco_carr,
  output logic [31:0] nco_code,
  output logic        obs_valid,
  input  logic        obs_ready,
  output logic [31:0] obs_data,
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [9:0]  wr_addr,
  input  logic [31:0] wr_data,
  output logic        busy,
  input  logic        hold,
  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  logic               rst_sync_n;

  logic               epoch_start;
  logic [15:0]        epoch;
  logic [3:0]         decim_count;
  logic               sweep;
  logic               pass_active;
  logic               scan_busy;

  logic               odd_slot;
  logic               read_valid;
  logic [6:0]         read_chan;
  logic [ENGINES-1:0] start;
  logic [6:0]         start_chan;
  logic [17:0]        start_pi;
  logic [17:0]        start_pq;
  logic [17:0]        start_ei;
  logic [17:0]        start_eq;
  logic [17:0]        start_li;
  logic [17:0]        start_lq;
  logic [ENGINES-1:0] engine_enable;
  logic [ENGINES-1:0] engine_clk;
  logic [191:0]       state_in;
  logic [63:0]        gains_in;

  logic [ENGINES-1:0] eng_state_valid;
  logic [6:0]         eng_state_chan [ENGINES];
  logic [191:0]       eng_state_out [ENGINES];
  logic [ENGINES-1:0] eng_nco_valid;
  logic [6:0]         eng_nco_chan [ENGINES];
  logic [31:0]        eng_nco_carr [ENGINES];
  logic [31:0]        eng_nco_code [ENGINES];
  logic [ENGINES-1:0] eng_rec_valid;
  logic [127:0]       eng_rec_data [ENGINES];

  logic               wb_valid;
  logic [6:0]         wb_chan;
  logic [191:0]       wb_state;
  logic               nco_any;
  logic [70:0]        nco_word;
  logic               nco_clk;
  logic               rec_push;
  logic [127:0]       rec_record;

  logic               gain_wen;
  logic [7:0]         gain_addr;
  logic [31:0]        gain_din;
  logic               load_go;
  logic               load_pending;
  logic               hold_link;           // hold, registered for the link
  logic [1:0]         load_macro;
  logic [7:0]         load_addr;
  logic [31:0]        load_din;

  // RESET
  trk_reset_sync u_rst (
    .clk(tclk),
    .rst_n_in(rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(rst_sync_n)
  );

  // HOLD
  // The link's hold is registered before it gates obs_valid and wr_ready, so no path runs from port to port.
  // A beat can still pass in the first cycle of hold, which is harmless because the sequencer moves no
  // clock until several cycles later.
  always_ff @(posedge tclk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      hold_link <= 1'b0;
    end else begin
      hold_link <= hold;
    end
  end

  // EPOCH
  trk_epoch u_epoch (
    .clk(tclk),
    .rst_n(rst_sync_n),
    .tick(tick),
    .hold(hold),
    .sweep(sweep),
    .pass_active(pass_active),
    .epoch_start(epoch_start),
    .epoch(epoch),
    .decim_count(decim_count),
    .busy(busy)
  );

  // DISPATCH
  trk_dispatch #(
    .ENGINES(ENGINES)
  ) u_dispatch (
    .clk(tclk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .dump_valid(dump_valid),
    .dump_ready(dump_ready),
    .dump_chan(dump_chan),
    .dump_pi(dump_pi),
    .dump_pq(dump_pq),
    .dump_ei(dump_ei),
    .dump_eq(dump_eq),
    .dump_li(dump_li),
    .dump_lq(dump_lq),
    .hold(hold),
    .sweep(sweep),
    .epoch_start(epoch_start),
    .odd_slot(odd_slot),
    .read_valid(read_valid),
    .read_chan(read_chan),
    .start(start),
    .start_chan(start_chan),
    .start_pi(start_pi),
    .start_pq(start_pq),
    .start_ei(start_ei),
    .start_eq(start_eq),
    .start_li(start_li),
    .start_lq(start_lq),
    .engine_enable(engine_enable),
    .pass_active(pass_active)
  );

  // ENGINES
  // Each engine's clock runs only while it holds a channel, and through a reset.
  trk_clock_gate u_cg0 (
    .clk(tclk),
    .enable(engine_enable[0] | ~rst_sync_n),
    .test_enable(scan_en),
    .gclk(engine_clk[0])
  );

  trk_engine u_eng0 (
    .clk(engine_clk[0]),
    .rst_n(rst_sync_n),
    .start(start[0]),
    .chan(start_chan),
    .pi(start_pi),
    .pq(start_pq),
    .ei(start_ei),
    .eq(start_eq),
    .li(start_li),
    .lq(start_lq),
    .epoch(epoch),
    .decim_count(decim_count),
    .state_in(state_in),
    .gains_in(gains_in),
    .state_valid(eng_state_valid[0]),
    .state_chan(eng_state_chan[0]),
    .state_out(eng_state_out[0]),
    .nco_valid(eng_nco_valid[0]),
    .nco_chan(eng_nco_chan[0]),
    .nco_carr(eng_nco_carr[0]),
    .nco_code(eng_nco_code[0]),
    .rec_valid(eng_rec_valid[0]),
    .rec_data(eng_rec_data[0])
  );

  if (ENGINES == 2) begin : g_second
    trk_clock_gate u_cg1 (
      .clk(tclk),
      .enable(engine_enable[1] | ~rst_sync_n),
      .test_enable(scan_en),
      .gclk(engine_clk[1])
    );

    trk_engine u_eng1 (
      .clk(engine_clk[1]),
      .rst_n(rst_sync_n),
      .start(start[1]),
      .chan(start_chan),
      .pi(start_pi),
      .pq(start_pq),
      .ei(start_ei),
      .eq(start_eq),
      .li(start_li),
      .lq(start_lq),
      .epoch(epoch),
      .decim_count(decim_count),
      .state_in(state_in),
      .gains_in(gains_in),
      .state_valid(eng_state_valid[1]),
      .state_chan(eng_state_chan[1]),
      .state_out(eng_state_out[1]),
      .nco_valid(eng_nco_valid[1]),
      .nco_chan(eng_nco_chan[1]),
      .nco_carr(eng_nco_carr[1]),
      .nco_code(eng_nco_code[1]),
      .rec_valid(eng_rec_valid[1]),
      .rec_data(eng_rec_data[1])
    );
  end

  // ENGINE OUTPUT MERGE
  // Engines start in different slots and have fixed latencies, so at most one output of each kind is valid.
  always_comb begin
    wb_chan = 7'd0;
    wb_state = 192'd0;
    nco_word = 71'd0;
    rec_record = 128'd0;
    for (int e = 0; e < ENGINES; e++) begin
      wb_chan = wb_chan | ({7{eng_state_valid[e]}} & eng_state_chan[e]);
      wb_state = wb_state | ({192{eng_state_valid[e]}} & eng_state_out[e]);
      nco_word = nco_word | ({71{eng_nco_valid[e]}} & {eng_nco_chan[e], eng_nco_carr[e], eng_nco_code[e]});
      rec_record = rec_record | ({128{eng_rec_valid[e]}} & eng_rec_data[e]);
    end
  end

  assign wb_valid = |eng_state_valid;
  assign nco_any = |eng_nco_valid;
  assign rec_push = |eng_rec_valid;

  // NCO OUTPUT REGISTER
  // The words' clock runs with an engine's NCO valid and in the cycle after, so that they return to zero
  // after each valid cycle as before.
  always_ff @(posedge tclk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      nco_valid <= 1'b0;
    end else begin
      nco_valid <= nco_any;
    end
  end

  trk_clock_gate u_nco_cg (
    .clk(tclk),
    .enable(nco_any | nco_valid | ~rst_sync_n),
    .test_enable(scan_en),
    .gclk(nco_clk)
  );

  always_ff @(posedge nco_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      nco_chan <= 7'd0;
      nco_carr <= 32'd0;
      nco_code <= 32'd0;
    end else begin
      nco_chan <= nco_word[70:64];
      nco_carr <= nco_word[63:32];
      nco_code <= nco_word[31:0];
    end
  end

  // STATE STORE
  trk_state_store u_store (
    .clk(tclk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .epoch(epoch),
    .epoch_start(epoch_start),
    .busy(busy),
    .pass_active(pass_active),
    .sweep(sweep),
    .scan_busy(scan_busy),
    .read_valid(read_valid),
    .read_chan(read_chan),
    .state_in(state_in),
    .gains_in(gains_in),
    .wb_valid(wb_valid),
    .wb_chan(wb_chan),
    .wb_state(wb_state),
    .gain_wen(gain_wen),
    .gain_addr(gain_addr),
    .gain_din(gain_din),
    .load_go(load_go),
    .load_pending(load_pending),
    .load_macro(load_macro),
    .load_addr(load_addr),
    .load_din(load_din)
  );

  // WRITE BUS
  trk_write_loader u_loader (
    .clk(tclk),
    .rst_n(rst_sync_n),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .hold(hold_link),
    .sweep(sweep),
    .busy(busy),
    .pass_active(pass_active),
    .scan_busy(scan_busy),
    .epoch(epoch),
    .odd_slot(odd_slot),
    .read_valid(read_valid),
    .read_chan(read_chan),
    .gain_wen(gain_wen),
    .gain_addr(gain_addr),
    .gain_din(gain_din),
    .load_go(load_go),
    .load_pending(load_pending),
    .load_macro(load_macro),
    .load_addr(load_addr),
    .load_din(load_din)
  );

  // RECORDS
  trk_record_fifo u_fifo (
    .clk(tclk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .push(rec_push),
    .push_record(rec_record),
    .hold(hold_link),
    .obs_valid(obs_valid),
    .obs_ready(obs_ready),
    .obs_data(obs_data)
  );

  // SCAN
  // Chains are stitched after placement, so the outputs are tied low here.
  assign scan_out = 4'd0;

endmodule
