// Toggle request/acknowledge crossing that carries held data between two clock domains.
module trk_handshake #(
  parameter int WIDTH = 1
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_valid,
  output logic             src_ready,   // no transfer in flight
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  input  logic             dst_ready,
  output logic [WIDTH-1:0] dst_data
);

  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic [WIDTH-1:0] data;

  // SOURCE SIDE
  assign src_ready = request == acknowledge_seen;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      request <= 1'b0;
      data <= '0;
    end else if (src_valid & src_ready) begin
      request <= ~request;
      data <= src_data;
    end
  end

  trk_sync u_sync_ack (
    .clk(src_clk),
    .rst_n(src_rst_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // DESTINATION SIDE
  trk_sync u_sync_req (
    .clk(dst_clk),
    .rst_n(dst_rst_n),
    .d(request),
    .q(request_seen)
  );

  assign dst_valid = request_seen != acknowledge;

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
    end else if (dst_valid & dst_ready) begin
      acknowledge <= request_seen;
    end
  end

  // data is held in the source register until the acknowledge returns
  assign dst_data = data;

endmodule
