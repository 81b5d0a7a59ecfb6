// Checker of the two-cycle path from the logarithm registers to the C/N0 register.
module trk_tb_cn0_timing (
  input logic       clk,
  input logic       load_log,
  input logic       load,
  input logic [9:0] log_i,
  input logic [9:0] log_q
);
  import trk_tb_pkg::*;

  logic       started;
  logic       load_log_before;
  logic [9:0] log_i_before;
  logic [9:0] log_q_before;

  initial begin
    started = 0;
    cn0_estimators++;
  end

  always @(posedge clk) begin
    if (started && load === 1'b1) begin
      cn0_loads_checked++;
      if (load_log_before !== 1'b0) begin
        cn0_load_errors++;
        if (cn0_load_errors <= 5)
          trk_bank_tb.fail($sformatf("%m: the C/N0 register loaded one cycle after load_log"));
      end else if (log_i !== log_i_before || log_q !== log_q_before) begin
        cn0_load_errors++;
        if (cn0_load_errors <= 5)
          trk_bank_tb.fail($sformatf("%m: the C/N0 register loaded logarithms that changed in the cycle before"));
      end
    end
    load_log_before <= load_log;
    log_i_before <= log_i;
    log_q_before <= log_q;
    started <= 1'b1;
  end

endmodule

// The sign-off bench may not reach inside the design, so the checker is
// bound in only by the project's own check (tests/cn0_load/run.sh).
bind trk_cn0 trk_tb_cn0_timing u_load_timing (.*);
