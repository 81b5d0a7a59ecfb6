`timescale 1ns / 1ps

module trk_scan_shift_tb #(
  parameter int CHAINS = 4,
  parameter int CYCLES = 1000,
  parameter int MARGIN = 64     // pattern bits compared at least
);

  // SHIFT CLOCK
  logic sclk = 1'b0;

  always #20 sclk = ~sclk;

  // DESIGN
  // Shift mode: every clock mux carries SCLK, and the resets stay released.
  // The functional inputs stay open, because no flop takes D in shift.
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  trk_bank dut (
    .clkh      (1'b0),
    .clks      (1'b0),
    .sclk      (sclk),
    .hclk      (1'b0),
    .rst_n     (1'b1),
    .hresetn   (1'b1),
    .scan_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  trk_ant dut (
    .tclk      (sclk),
    .rst_n     (1'b1),
    .scan_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // EXPECTED CHAINS
  // One line a chain from the layout: index, flops, and 1 where the chain inverts.
  int expected_length [CHAINS];
  bit expected_inverted [CHAINS];

  task automatic read_expected();
    string path;
    int handle;
    int index;
    int length;
    int inverted;
    int lines;
    if (!$value$plusargs("expected=%s", path))
      $fatal(1, "scan shift: no +expected=FILE");
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "scan shift: cannot read %s", path);
    lines = 0;
    while ($fscanf(handle, "%d %d %d", index, length, inverted) == 3) begin
      if (index < 0 || index >= CHAINS)
        $fatal(1, "scan shift: chain %0d in %s is out of range", index, path);
      expected_length[index] = length;
      expected_inverted[index] = inverted[0];
      lines++;
    end
    $fclose(handle);
    if (lines != CHAINS)
      $fatal(1, "scan shift: %0d chains in %s, %0d expected", lines, path, CHAINS);
  endtask

  // PATTERN
  // One xorshift sequence a chain, each from its own seed.
  bit pattern [CHAINS][CYCLES];
  bit captured [CHAINS][CYCLES];

  task automatic make_patterns();
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545_f491 ^ (32'(chain + 1) * 32'h9e37_79b9);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[31];
      end
    end
  endtask

  // MEASURE
  // The shortest delay, with either polarity, at which scan_out repeats the
  // pattern over every captured cycle; -1 where none does.
  function automatic int measure(int chain, output bit inverted);
    bit matched;
    for (int delay = 0; delay <= CYCLES - MARGIN; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        matched = 1'b1;
        for (int cycle = delay; cycle < CYCLES && matched; cycle++)
          matched = captured[chain][cycle] == (pattern[chain][cycle - delay] ^ polarity[0]);
        if (matched) begin
          inverted = polarity[0];
          return delay;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  // SHIFT AND CHECK
  // A bit driven after the falling edge appears at the output of a chain of
  // N flops N cycles later, sampled just after the falling edge.
  initial begin
    int failures;
    int length;
    bit inverted;
    string polarity;
    read_expected();
    make_patterns();
    scan_in = '0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge sclk);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      #1;
      for (int chain = 0; chain < CHAINS; chain++)
        captured[chain][cycle] = scan_out[chain];
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = measure(chain, inverted);
      polarity = "";
      if (inverted)
        polarity = " inverted";
      if (length < 0) begin
        $display("chain %2d: %5d flops in the layout, pattern not seen at scan_out[%0d] in %0d cycles  FAIL",
                 chain, expected_length[chain], chain, CYCLES);
        failures++;
      end else if (length != expected_length[chain] || inverted != expected_inverted[chain]) begin
        $display("chain %2d: %5d flops in the layout, %5d cycles measured%s  FAIL",
                 chain, expected_length[chain], length, polarity);
        failures++;
      end else begin
        $display("chain %2d: %5d flops in the layout, %5d cycles measured%s  pass",
                 chain, expected_length[chain], length, polarity);
      end
    end

    if (failures != 0)
      $fatal(1, "scan shift: %0d of %0d chains fail", failures, CHAINS);
    $display("scan shift: %0d chains pass, %0d cycles shifted", CHAINS, CYCLES);
    $finish;
  end

endmodule
