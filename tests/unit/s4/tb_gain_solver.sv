// Self-checking testbench of the gain solver against the reference model.
`timescale 1ns / 1ps
module tb_gain_solver;

  import trk_s4_model::*;

  localparam int INTERVAL = 20;
  localparam int EPOCH_CYCLES = 200;

  logic         clk;
  logic         rst_n;
  logic         epoch;
  logic         obs_valid;
  logic         obs_ready;
  logic [1:0]   obs_antenna;
  logic [127:0] obs_record;
  logic         gain_valid;
  logic         gain_ready;
  logic [1:0]   gain_antenna;
  logic [6:0]   gain_channel;
  logic [31:0]  gain_word0;
  logic [31:0]  gain_word1;

  trk_gain_solver u_gain (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .epoch(epoch),
    .gain_interval(16'(INTERVAL)),
    .obs_valid(obs_valid),
    .obs_ready(obs_ready),
    .obs_antenna(obs_antenna),
    .obs_record(obs_record),
    .gain_valid(gain_valid),
    .gain_ready(gain_ready),
    .gain_antenna(gain_antenna),
    .gain_channel(gain_channel),
    .gain_word0(gain_word0),
    .gain_word1(gain_word1)
  );

  initial begin
    clk = 1'b0;
    forever #3.25 clk = ~clk;
  end

  logic [63:0] expected [512];
  int          pairs [512];
  int          errors;
  int          checks;
  logic        ready_random;

  always @(posedge clk) begin
    if (gain_valid && gain_ready) begin
      checks++;
      pairs[{gain_antenna, gain_channel}]++;
      if ({gain_word1, gain_word0} !== expected[{gain_antenna, gain_channel}]) begin
        errors++;
        $display("MISMATCH pair of antenna %0d channel %0d: %h against %h", gain_antenna, gain_channel,
                 {gain_word1, gain_word0}, expected[{gain_antenna, gain_channel}]);
      end
    end
    gain_ready <= ready_random ? ($urandom_range(7, 0) == 0) : 1'b1;
  end

  task automatic send(input int antenna, input int channel, input int epoch_index);
    logic [127:0] record;
    record = '0;
    record[31:25] = 7'(channel);
    record[16:9] = 8'($urandom_range(200, 100));
    record[5:0] = 6'(epoch_index);
    record[127:112] = ($urandom_range(1, 0) == 1) ? 16'($urandom) : 16'($urandom_range(5000, 0));
    expected[{2'(antenna), 7'(channel)}] = gain_pair(record[16:9], record[127:112]);
    obs_valid <= 1'b1;
    obs_antenna <= 2'(antenna);
    obs_record <= record;
    @(negedge clk);
    if (!obs_ready) begin
      errors++;
      $display("MISMATCH obs_ready low");
    end
    @(posedge clk);
    obs_valid <= 1'b0;
  endtask

  initial begin
    int passes;
    errors = 0;
    checks = 0;
    ready_random = 1'b0;
    rst_n = 1'b0;
    epoch = 1'b0;
    obs_valid = 1'b0;
    obs_antenna = '0;
    obs_record = '0;
    gain_ready = 1'b1;
    foreach (pairs[k]) begin
      pairs[k] = 0;
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // 10 passes with every pair taken at once, then 10 with a slow write bus
    passes = 10;
    for (int e = 0; e < 2 * passes * INTERVAL; e++) begin
      if (e == passes * INTERVAL - 1) begin
        for (int a = 0; a < 3; a++) begin
          for (int c = 0; c < 40; c++) begin
            if (pairs[a * 128 + c] != passes) begin
              errors++;
              $display("MISMATCH antenna %0d channel %0d got %0d pairs in %0d passes", a, c,
                       pairs[a * 128 + c], passes);
            end
          end
        end
        ready_random = 1'b1;
      end
      epoch <= 1'b1;
      @(posedge clk);
      epoch <= 1'b0;
      for (int a = 0; a < 3; a++) begin
        for (int c = e % 10; c < 40; c += 10) begin
          send(a, c, e % 64);
        end
      end
      repeat (EPOCH_CYCLES - 12) @(posedge clk);
    end
    $display("FIGURE gain_pairs_checked %0d", checks);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "gain solver differs from the model");
    end
    $finish;
  end

endmodule
