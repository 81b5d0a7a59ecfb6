`timescale 1ns/1ps
module trk_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  // The second stage is cleared 0.15 ns after the first stage and after every other flop on the same reset, as a
  // reset tree can deliver it. The release is not delayed.
  localparam real LATE = 0.15;

  logic stage1;
  logic stage2;
  logic rst_delayed_n = 1'b1;
  logic rst_late_n;

  always @(rst_n) begin
    rst_delayed_n <= #(LATE) rst_n;
  end

  assign rst_late_n = rst_n | rst_delayed_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= d;
    end
  end

  always_ff @(posedge clk or negedge rst_late_n) begin
    if (!rst_late_n) begin
      stage2 <= 1'b0;
    end else begin
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
