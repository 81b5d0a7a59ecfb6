// Record FIFO onto the partition link, with the sequence count and drop on full.
module trk_record_fifo
  import trk_pkg::OBS_SEQ_MSB;
  import trk_pkg::OBS_SEQ_LSB;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] push_record,     // {beat3, beat2, beat1, beat0}, sequence field ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         hold,
  output logic         obs_valid,
  input  logic         obs_ready,
  output logic [31:0]  obs_data
);

  localparam int DEPTH = 16;
  localparam int ENTRY_WIDTH = 112;    // beat 3 keeps only its upper half, the rest is zero

  logic [ENTRY_WIDTH-1:0] entry [DEPTH];
  logic [ENTRY_WIDTH-1:0] push_entry;
  logic [3:0]             write_pointer;
  logic [3:0]             read_pointer;
  logic [1:0]             read_beat;
  logic [4:0]             count;        // records not yet moved to the output register in full
  logic [7:0]             sequence_count;
  logic                   full;
  logic                   write;
  logic                   offered;
  logic                   taken;
  logic                   load;
  logic                   record_done;
  logic [DEPTH-1:0]       entry_enable;
  logic [DEPTH-1:0]       entry_clk;
  logic [ENTRY_WIDTH-1:0] head;
  logic [31:0]            head_beat;

  // PUSH
  assign full = count == 5'(DEPTH);
  assign write = push & ~full;
  assign push_entry = {push_record[127:112], push_record[95:32],
                       push_record[31:OBS_SEQ_MSB+1], sequence_count, push_record[OBS_SEQ_LSB-1:0]};

  // A dropped record still takes a sequence count, so the gap shows at the top.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_count <= 8'd0;
      write_pointer <= 4'd0;
    end else begin
      if (push) begin
        sequence_count <= sequence_count + 8'd1;
      end
      if (write) begin
        write_pointer <= write_pointer + 4'd1;
      end
    end
  end

  // Each entry loads through its own gate, which is its write enable. The gates are open in reset, so
  // that the entries clear at a clock edge of the reset from any start state.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    assign entry_enable[index] = (write & (write_pointer == 4'(index))) | ~rst_n;

    trk_clock_gate u_cg (
      .clk(clk),
      .enable(entry_enable[index]),
      .test_enable(scan_en),
      .gclk(entry_clk[index])
    );

    always_ff @(posedge entry_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        entry[index] <= '0;
      end else begin
        entry[index] <= push_entry;
      end
    end
  end

  // BEAT OUTPUT
  // obs_data comes straight from a register that is loaded from the entry and beat named by the read
  // pointers, so the link's ready only enables the load. An entry is free once its last beat is loaded.
  assign head = entry[read_pointer];

  always_comb begin
    case (read_beat)
      2'd0: head_beat = head[31:0];
      2'd1: head_beat = head[63:32];
      2'd2: head_beat = head[95:64];
      default: head_beat = {head[111:96], 16'd0};
    endcase
  end

  assign obs_valid = offered & ~hold;
  assign taken = obs_valid & obs_ready;
  assign load = (~offered | taken) & (count != 5'd0);
  assign record_done = load & (read_beat == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offered <= 1'b0;
      obs_data <= 32'd0;
      read_beat <= 2'd0;
      read_pointer <= 4'd0;
    end else if (load) begin
      offered <= 1'b1;
      obs_data <= head_beat;
      read_beat <= read_beat + 2'd1;
      if (record_done) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end else if (taken) begin
      offered <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 5'd0;
    end else if (write & ~record_done) begin
      count <= count + 5'd1;
    end else if (record_done & ~write) begin
      count <= count - 5'd1;
    end
  end

endmodule
