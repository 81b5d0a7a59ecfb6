// Round-robin merge of the partitions' four-beat records into whole tagged records.
module trk_link_merge
  import trk_pkg::*;
(
  input  logic                    clk,            // TCLK_T
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    hold,
  input  logic [3:0]              obs_valid,
  output logic [3:0]              obs_ready,
  input  logic [3:0][31:0]        obs_data,
  output logic [2:0]              record_valid,   // 0 S4 unit, 1 gain solver, 2 packer
  input  logic [2:0]              record_ready,
  output logic [1:0]              record_antenna,
  output logic [RECORD_WIDTH-1:0] record_data,
  output logic [7:0]              gap_count       // records missing before this one, one cycle
);

  logic       collecting;
  logic       full;
  logic [1:0] beat;
  logic [2:0] taken;
  logic [1:0] last_served;
  logic       pick_found;
  logic [1:0] pick;
  logic       start;
  logic       transfer;
  logic       last_beat;
  logic [2:0] taken_next;
  logic       record_clk;

  // ROUND ROBIN
  always_comb begin
    pick_found = 1'b0;
    pick = last_served;
    for (int step = 1; step <= 4; step++) begin
      if (!pick_found && obs_valid[2'(last_served + 2'(step))]) begin
        pick_found = 1'b1;
        pick = 2'(last_served + 2'(step));
      end
    end
  end

  assign start = ~collecting & ~full & pick_found & ~hold;
  assign transfer = collecting & obs_valid[record_antenna] & obs_ready[record_antenna];
  assign last_beat = transfer & (beat == 2'd3);

  // COLLECT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      record_antenna <= 2'd0;
      last_served <= 2'd3;
      beat <= 2'd0;
      obs_ready <= 4'd0;
    end else if (start) begin
      collecting <= 1'b1;
      record_antenna <= pick;
      last_served <= pick;
      beat <= 2'd0;
      obs_ready <= 4'b0001 << pick;
    end else if (collecting) begin
      if (transfer) begin
        beat <= beat + 2'd1;
      end
      if (last_beat) begin
        collecting <= 1'b0;
      end
      obs_ready <= (last_beat | hold) ? 4'd0 : (4'b0001 << record_antenna);
    end
  end

  // The record register's clock runs while a record is collected; each beat keeps its own load term.
  trk_clock_gate u_record_gate (
    .clk(clk),
    .enable(collecting | ~rst_n),
    .test_enable(scan_en),
    .gclk(record_clk)
  );

  for (genvar b = 0; b < RECORD_BEATS; b++) begin : g_beat
    always_ff @(posedge record_clk or negedge rst_n) begin
      if (!rst_n) begin
        record_data[32*b+31:32*b] <= 32'd0;
      end else if (transfer & (beat == 2'(b))) begin
        record_data[32*b+31:32*b] <= obs_data[record_antenna];
      end
    end
  end

  // DELIVER
  // Each consumer takes the record on its own handshake, and the record stays until all three have it.
  assign record_valid = {3{full}} & ~taken;
  assign taken_next = taken | (record_valid & record_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= 1'b0;
      taken <= 3'd0;
    end else if (last_beat) begin
      full <= 1'b1;
      taken <= 3'd0;
    end else if (full & (&taken_next)) begin
      full <= 1'b0;
      taken <= 3'd0;
    end else begin
      taken <= taken_next;
    end
  end

  // SEQUENCE CHECK
  logic [3:0][7:0] expected;
  logic [7:0]      sequence_in;

  assign sequence_in = obs_data[record_antenna][OBS_SEQ_MSB:OBS_SEQ_LSB];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected <= '0;
      gap_count <= 8'd0;
    end else if (transfer & (beat == 2'd0)) begin
      expected[record_antenna] <= sequence_in + 8'd1;
      gap_count <= sequence_in - expected[record_antenna];
    end else begin
      gap_count <= 8'd0;
    end
  end

endmodule
