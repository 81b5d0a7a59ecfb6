// Four-phase request/acknowledge crossing whose source side alone is cleared by the source reset.
module trk_level_handshake #(
  parameter int WIDTH = 1
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_valid,
  output logic             src_ready,   // the held data may load
  output logic             src_busy,    // a word waits to be taken
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst_n,   // cleared only with the source
  output logic             dst_valid,
  input  logic             dst_ready,
  output logic [WIDTH-1:0] dst_data
);

  logic             ready;
  logic             take;
  logic             loaded;
  logic             raise;
  logic             request;
  logic             delivered;
  logic             loaded_next;
  logic             request_next;
  logic             delivered_next;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_s1;
  logic             acknowledge_seen;
  logic [WIDTH-1:0] data;

  // SOURCE SIDE
  // A cleared request means no request, so the source reset reaches the destination only as a withdrawn request
  // through its synchronizer. The acknowledge synchronizer starts set, so that after the reset no request is raised
  // until the destination is seen to have dropped its acknowledge.
  assign take = src_valid & ready;
  assign src_ready = ready;
  assign src_busy = loaded | (request & ~acknowledge_seen);

  // The request rises at least a cycle after the data loads, from loaded, so that a source reset whose clears reach
  // the registers behind src_data and this side at slightly different times cannot pass a word that it has cleared
  // in part: a reset near the load clears loaded before the next edge, and a reset near the request finds the data
  // loaded a cycle before. Once a request has been withdrawn on its acknowledge (delivered) the destination no longer
  // reads the data, so the next word may load during the return to zero and its request follows when that ends.
  // ready is a register, so that a request withdrawn by the reset is never followed by a load while the destination
  // can still take the data.
  assign raise = loaded & ~request & ~acknowledge_seen;
  assign loaded_next = take | (loaded & ~raise);
  assign request_next = raise | (request & ~acknowledge_seen);
  assign delivered_next = acknowledge_seen & (request | delivered);

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      ready <= 1'b0;
      loaded <= 1'b0;
      request <= 1'b0;
      delivered <= 1'b0;
    end else begin
      ready <= ~loaded_next & ~request_next & (~acknowledge_seen | delivered);
      loaded <= loaded_next;
      request <= request_next;
      delivered <= delivered_next;
    end
  end

  // The data has no reset, so that a request that passes in the cycle of a source reset carries its own data.
  always_ff @(posedge src_clk) begin
    if (take) begin
      data <= src_data;
    end
  end

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      acknowledge_s1 <= 1'b1;
      acknowledge_seen <= 1'b1;
    end else begin
      acknowledge_s1 <= acknowledge;
      acknowledge_seen <= acknowledge_s1;
    end
  end

  // DESTINATION SIDE
  trk_sync u_sync_req (
    .clk(dst_clk),
    .rst_n(dst_rst_n),
    .d(request),
    .q(request_seen)
  );

  assign dst_valid = request_seen & ~acknowledge;

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
    end else if (dst_valid & dst_ready) begin
      acknowledge <= 1'b1;
    end else if (~request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  assign dst_data = data;

endmodule
