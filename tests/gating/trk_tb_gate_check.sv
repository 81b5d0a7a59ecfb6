// Checkers of every clock gate's pulses against the enable that the gating plan gives it.
`timescale 1ns / 1ps

module trk_tb_gate_count #(
  parameter string SCOPE = "",
  parameter int    INDEX = -1,
  parameter string NAME = ""
) (
  input logic clk,
  input logic gclk,
  input logic scan_en,
  input logic in_reset,
  input logic enable
);
  localparam int REPORTED = 3;

  string path;
  int    pulses;
  int    checked;
  int    errors;
  int    reset_errors;
  logic  started;
  logic  due;
  logic  expected;
  logic  in_reset_before;
  logic  pulsed;

  // GATE PATH
  // The bound checker's own path, cut at the bind instance, names the unit.
  initial begin
    string full;
    int    cut;
    full = $sformatf("%m");
    cut = 0;
    for (int k = 0; k + 13 <= full.len(); k++)
      if (cut == 0 && full.substr(k, k + 12) == ".u_gate_check")
        cut = k;
    path = full.substr(0, cut - 1);
    for (int k = 0; k + 4 <= path.len(); k++)
      if (path.substr(k, k + 3) == "dut.") begin
        path = path.substr(k + 4, path.len() - 1);
        break;
      end
    if (SCOPE != "")
      path = $sformatf("%s.%s[%0d]", path, SCOPE, INDEX);
    path = {path, ".", NAME};
    pulses = 0;
    checked = 0;
    errors = 0;
    reset_errors = 0;
    started = 1'b0;
    due = 1'b0;
    pulsed = 1'b0;
  end

  always @(posedge gclk) begin
    pulses++;
    pulsed = 1'b1;
  end

  // EXPECTATION
  // Sampled at the ungated edge, before the registers load, so it is the state of the cycle before.
  always @(posedge clk) begin
    due = started && scan_en === 1'b0;
    expected = enable === 1'b1 || in_reset === 1'b1;
    in_reset_before = in_reset === 1'b1;
    started = 1'b1;
  end

  // The gated pulse is judged at the falling edge, after every delta of the rising one.
  always @(negedge clk) begin
    string seen;
    string cause;
    if (due) begin
      checked++;
      if (pulsed !== expected) begin
        errors++;
        if (in_reset_before)
          reset_errors++;
        seen = "held back an edge";
        if (pulsed)
          seen = "passed an edge";
        cause = "low";
        if (in_reset_before)
          cause = "forced by the unit's reset";
        else if (expected)
          cause = "high";
        // Three of each kind, in reset and out of it, are reported.
        if ((in_reset_before ? reset_errors : errors - reset_errors) <= REPORTED)
          trk_bank_tb.fail($sformatf("gate %s %s at %0.3f ns with its enable %s", path, seen, $realtime, cause));
      end
    end
    due = 1'b0;
    pulsed = 1'b0;
  end

  final begin
    $display("note: gate %s pulses %0d checked %0d errors %0d", path, pulses, checked, errors);
    if (errors != 0)
      $display("note: gate %s errors in reset %0d of %0d", path, reset_errors, errors);
  end

endmodule

// RECORD FIFO ENTRIES
module trk_tb_gate_fifo (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        push,
  input logic [4:0]  count,
  input logic [3:0]  write_pointer,
  input logic [15:0] entry_clk
);
  logic full;

  assign full = count == 5'd16;

  for (genvar i = 0; i < 16; i++) begin : g_entry
    trk_tb_gate_count #(.SCOPE("g_entry"), .INDEX(i), .NAME("u_cg")) u_count (
      .clk(clk),
      .gclk(entry_clk[i]),
      .scan_en(scan_en),
      .in_reset(~rst_n),
      .enable(push & ~full & (write_pointer == 4'(i)))
    );
  end
endmodule

// STATE STORE
module trk_tb_gate_store (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic [3:0] a_ren,
  input logic       wb_valid,
  input logic       scan_check,
  input logic       scan_keep,
  input logic       scan_mark,
  input logic       load_go,
  input logic       read_clk,
  input logic       late_clk
);
  logic read_before;
  logic scan_write;

  always @(posedge clk)
    read_before <= |a_ren;

  assign scan_write = scan_check & scan_keep & scan_mark;

  trk_tb_gate_count #(.NAME("u_read_cg")) u_read (
    .clk(clk),
    .gclk(read_clk),
    .scan_en(scan_en),
    .in_reset(~rst_n),
    .enable((|a_ren) | read_before)
  );

  trk_tb_gate_count #(.NAME("u_late_cg")) u_late (
    .clk(clk),
    .gclk(late_clk),
    .scan_en(scan_en),
    .in_reset(~rst_n),
    .enable(wb_valid | scan_write | load_go)
  );
endmodule

// DISPATCH
module trk_tb_gate_dispatch (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic dump_ready,
  input logic in_valid,
  input logic epoch_start,
  input logic in_clk,
  input logic start_clk,
  input logic seen_clk
);
  trk_tb_gate_count #(.NAME("u_in_cg")) u_in (
    .clk(clk),
    .gclk(in_clk),
    .scan_en(scan_en),
    .in_reset(~rst_n),
    .enable(dump_ready)
  );

  trk_tb_gate_count #(.NAME("u_start_cg")) u_start (
    .clk(clk),
    .gclk(start_clk),
    .scan_en(scan_en),
    .in_reset(~rst_n),
    .enable(in_valid)
  );

  trk_tb_gate_count #(.NAME("u_seen_cg")) u_seen (
    .clk(clk),
    .gclk(seen_clk),
    .scan_en(scan_en),
    .in_reset(~rst_n),
    .enable(in_valid | epoch_start)
  );
endmodule

// NCO WORDS AND ENGINE
module trk_tb_gate_ant (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic nco_any,
  input logic nco_valid,
  input logic start,
  input logic nco_clk,
  input logic engine_clk
);
  localparam int ENGINE_CYCLES = 14;  // the start cycle to S+13

  logic [ENGINE_CYCLES-2:0] started_before;

  // A start that a reset cuts short runs no further.
  always @(posedge clk)
    if (rst_n !== 1'b1)
      started_before <= '0;
    else
      started_before <= {started_before[ENGINE_CYCLES-3:0], start};

  trk_tb_gate_count #(.NAME("u_nco_cg")) u_nco (
    .clk(clk),
    .gclk(nco_clk),
    .scan_en(scan_en),
    .in_reset(~rst_n),
    .enable(nco_any | nco_valid)
  );

  trk_tb_gate_count #(.NAME("u_cg0")) u_engine (
    .clk(clk),
    .gclk(engine_clk),
    .scan_en(scan_en),
    .in_reset(~rst_n),
    .enable(start | (|started_before))
  );
endmodule

// S4 DATAPATH
module trk_tb_gate_s4 (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic obs_valid,
  input logic obs_ready,
  input logic active,
  input logic result_busy,
  input logic result_valid,
  input logic datapath_clk,
  input logic [1:0] read_clk
);
  logic busy;

  assign busy = (obs_valid & obs_ready) | active | result_busy | result_valid;

  trk_tb_gate_count #(.NAME("u_datapath_gate")) u_datapath (
    .clk(clk),
    .gclk(datapath_clk),
    .scan_en(scan_en),
    .in_reset(~rst_n),
    .enable(busy)
  );

  // The read registers of each macro block, on their own gates.
  for (genvar b = 0; b < 2; b++) begin : g_read
    trk_tb_gate_count #(.SCOPE("g_read"), .INDEX(b), .NAME("u_read_gate")) u_read (
      .clk(clk),
      .gclk(read_clk[b]),
      .scan_en(scan_en),
      .in_reset(~rst_n),
      .enable(busy)
    );
  end
endmodule

// PACKER
module trk_tb_gate_packer (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       hold,
  input logic       record_valid,
  input logic       record_ready,
  input logic       result_valid,
  input logic       result_ready,
  input logic       packet_valid,
  input logic [2:0] count,
  input logic [1:0] write_pointer,
  input logic       held,
  input logic       rec_valid,
  input logic       rec_ready,
  input logic       packet_clk,
  input logic [3:0] entry_clk,
  input logic       beat_clk
);
  logic push;

  assign push = packet_valid & (count != 3'd4);

  trk_tb_gate_count #(.NAME("u_packet_gate")) u_packet (
    .clk(clk),
    .gclk(packet_clk),
    .scan_en(scan_en),
    .in_reset(~rst_n),
    .enable((record_valid & record_ready) | (result_valid & result_ready))
  );

  for (genvar i = 0; i < 4; i++) begin : g_entry
    trk_tb_gate_count #(.SCOPE("g_entry"), .INDEX(i), .NAME("u_entry_gate")) u_count (
      .clk(clk),
      .gclk(entry_clk[i]),
      .scan_en(scan_en),
      .in_reset(~rst_n),
      .enable(push & (write_pointer == 2'(i)))
    );
  end

  // A new beat is loaded when the stream register holds none or its offered beat leaves, outside hold,
  // from a packet in the FIFO. A beat that hold withdraws stays held.
  trk_tb_gate_count #(.NAME("u_beat_gate")) u_beat (
    .clk(clk),
    .gclk(beat_clk),
    .scan_en(scan_en),
    .in_reset(~rst_n),
    .enable((~held | (rec_valid & rec_ready)) & ~hold & (count != 3'd0))
  );
endmodule

// LINK MERGE
module trk_tb_gate_merge (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic collecting,
  input logic record_clk
);
  trk_tb_gate_count #(.NAME("u_record_gate")) u_record (
    .clk(clk),
    .gclk(record_clk),
    .scan_en(scan_en),
    .in_reset(~rst_n),
    .enable(collecting)
  );
endmodule

// GAIN SOLVER
module trk_tb_gate_gain (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic due_q,
  input logic gain_valid,
  input logic gain_ready,
  input logic pair_clk
);
  trk_tb_gate_count #(.NAME("u_pair_gate")) u_pair (
    .clk(clk),
    .gclk(pair_clk),
    .scan_en(scan_en),
    .in_reset(~rst_n),
    .enable(due_q & (~gain_valid | gain_ready))
  );
endmodule

// The sign-off bench may not reach inside the design, so the checkers are
// bound in only by the project's own check (tests/gating/run.sh).
bind trk_record_fifo trk_tb_gate_fifo u_gate_check (.*);
bind trk_state_store trk_tb_gate_store u_gate_check (.*);
bind trk_dispatch trk_tb_gate_dispatch u_gate_check (.*);
bind trk_ant trk_tb_gate_ant u_gate_check (
  .clk(tclk),
  .rst_n(rst_sync_n),
  .scan_en(scan_en),
  .nco_any(|eng_nco_valid),
  .nco_valid(nco_valid),
  .start(start[0]),
  .nco_clk(nco_clk),
  .engine_clk(engine_clk[0])
);
bind trk_s4_unit trk_tb_gate_s4 u_gate_check (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .obs_valid(obs_valid),
  .obs_ready(obs_ready),
  .active(active),
  .result_busy(result_busy),
  .result_valid(result_valid),
  .datapath_clk(datapath_clk),
  .read_clk({g_read[1].read_clk, g_read[0].read_clk})
);
bind trk_packer trk_tb_gate_packer u_gate_check (.*);
bind trk_link_merge trk_tb_gate_merge u_gate_check (.*);
bind trk_gain_solver trk_tb_gate_gain u_gate_check (.*);
