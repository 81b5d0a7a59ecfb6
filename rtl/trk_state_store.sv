// Channel state and gains in four two-port macros, with the reset sweep and the stamp scan.
module trk_state_store
  import trk_loop_pkg::STAMP_WORD;
  import trk_loop_pkg::STAMP_LSB;
  import trk_loop_pkg::STAMP_WIDTH;
  import trk_loop_pkg::LOST_BIT;
  import trk_loop_pkg::MAX_GAP;
  import trk_loop_pkg::STATE_IDLE;
  import trk_loop_pkg::DEFAULT_GAINS;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  epoch,
  input  logic         epoch_start,
  input  logic         busy,
  input  logic         pass_active,
  output logic         sweep,
  output logic         scan_busy,       // a stamp scan visit is between its read and its write

  // ENGINE READS
  input  logic         read_valid,      // a pass starts in the next cycle
  input  logic [6:0]   read_chan,
  output logic [191:0] state_in,
  output logic [63:0]  gains_in,

  // ENGINE WRITE-BACK
  input  logic         wb_valid,
  input  logic [6:0]   wb_chan,
  input  logic [191:0] wb_state,

  // LOADER
  input  logic         gain_wen,
  input  logic [7:0]   gain_addr,
  input  logic [31:0]  gain_din,
  input  logic         load_go,         // start value write in the next cycle
  input  logic         load_pending,
  input  logic [1:0]   load_macro,
  input  logic [7:0]   load_addr,
  input  logic [31:0]  load_din
);

  localparam int STAMP_MACRO = STAMP_WORD / 2;
  localparam logic STAMP_ODD = 1'(STAMP_WORD % 2);
  localparam int STAMP_BIT = STAMP_LSB - 32 * STAMP_WORD;
  localparam int LOST_IN_WORD = LOST_BIT - 32 * STAMP_WORD;
  localparam logic [STAMP_WIDTH-1:0] GAP_LIMIT = STAMP_WIDTH'(MAX_GAP);

  logic [3:0]        a_ren;
  logic [7:0]        a_addr;
  logic              second_read;
  logic [31:0]       a_dout [4];
  logic [31:0]       read_data [4];     // pin-channel registers
  logic [31:0]       word0_data [4];
  logic              read_taken;        // a port A read one cycle ago
  logic              read_clk;

  logic [7:0]        sweep_addr;
  logic              scan_due;
  logic              scan_go;
  logic              scan_read;
  logic              scan_wait;
  logic              scan_check;
  logic [6:0]        scan_chan;
  logic [31:0]       stamp_word;
  logic [STAMP_WIDTH-1:0] stamp_gap;
  logic              scan_mark;
  logic              scan_keep;

  logic              late_load;
  logic              late_clk;
  logic              late_wen;
  logic [2:0]        late_macro;
  logic [7:0]        late_addr;
  logic [31:0]       late_din [3];
  logic [2:0]        b_wen;
  logic [7:0]        b_addr;
  logic [31:0]       b_din [4];
  logic [3:0]        port_wen;
  logic [7:0]        port_addr [4];

  // PORT A ADDRESS
  // A pass reads word 0 in its start cycle and word 1 in the next. The scan takes port A only when no
  // pass is in flight, and only on the stamp word's macro.
  assign scan_go = scan_due & ~scan_busy & ~busy & ~pass_active & ~load_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_ren <= 4'd0;
      a_addr <= 8'd0;
      second_read <= 1'b0;
    end else if (read_valid) begin
      a_ren <= 4'b1111;
      a_addr <= {read_chan, 1'b0};
      second_read <= 1'b1;
    end else if (second_read) begin
      a_ren <= 4'b1111;
      a_addr[0] <= 1'b1;
      second_read <= 1'b0;
    end else if (scan_go) begin
      a_ren <= 4'(1 << STAMP_MACRO);
      a_addr <= {scan_chan, STAMP_ODD};
    end else begin
      a_ren <= 4'd0;
    end
  end

  // MACROS
  trk_sram_2p u_ram0 (
    .clk(clk),
    .a_ren(a_ren[0]),
    .a_addr(a_addr),
    .a_dout(a_dout[0]),
    .b_wen(port_wen[0]),
    .b_addr(port_addr[0]),
    .b_din(b_din[0])
  );

  trk_sram_2p u_ram1 (
    .clk(clk),
    .a_ren(a_ren[1]),
    .a_addr(a_addr),
    .a_dout(a_dout[1]),
    .b_wen(port_wen[1]),
    .b_addr(port_addr[1]),
    .b_din(b_din[1])
  );

  trk_sram_2p u_ram2 (
    .clk(clk),
    .a_ren(a_ren[2]),
    .a_addr(a_addr),
    .a_dout(a_dout[2]),
    .b_wen(port_wen[2]),
    .b_addr(port_addr[2]),
    .b_din(b_din[2])
  );

  trk_sram_2p u_ram3 (
    .clk(clk),
    .a_ren(a_ren[3]),
    .a_addr(a_addr),
    .a_dout(a_dout[3]),
    .b_wen(port_wen[3]),
    .b_addr(port_addr[3]),
    .b_din(b_din[3])
  );

  // READ REGISTERS
  // The macro's clock-to-output leaves no room for logic in front of these registers. Their clock runs
  // in the cycle after a read, when they take the macro's output, and one cycle more for word 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= |a_ren;
    end
  end

  trk_clock_gate u_read_cg (
    .clk(clk),
    .enable((|a_ren) | read_taken | ~rst_n),
    .test_enable(scan_en),
    .gclk(read_clk)
  );

  for (genvar m = 0; m < 4; m++) begin : g_read
    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_data[m] <= 32'd0;
        word0_data[m] <= 32'd0;
      end else begin
        read_data[m] <= a_dout[m];
        word0_data[m] <= read_data[m];
      end
    end
  end

  // READ DATA TO THE ENGINES
  // Word 1 is in the pin registers and word 0 one stage behind, three cycles after the start.
  for (genvar m = 0; m < 3; m++) begin : g_state
    assign state_in[64*m+31:64*m] = word0_data[m];
    assign state_in[64*m+63:64*m+32] = read_data[m];
  end

  assign gains_in = {read_data[3], word0_data[3]};

  // RESET SWEEP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep <= 1'b1;
      sweep_addr <= 8'd0;
    end else if (sweep) begin
      sweep <= sweep_addr != 8'd255;
      sweep_addr <= sweep_addr + 8'd1;
    end
  end

  // STAMP SCAN
  // One channel is visited per tick, so every channel is seen every 128 epochs. A visit whose write would
  // meet a pass is dropped and tried again.
  assign stamp_word = read_data[STAMP_MACRO];
  assign stamp_gap = epoch - stamp_word[STAMP_BIT+STAMP_WIDTH-1:STAMP_BIT];
  assign scan_mark = ~stamp_word[LOST_IN_WORD] & (stamp_gap > GAP_LIMIT);
  assign scan_keep = ~busy & ~pass_active;
  assign scan_busy = scan_read | scan_wait | scan_check;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_due <= 1'b0;
      scan_read <= 1'b0;
      scan_wait <= 1'b0;
      scan_check <= 1'b0;
      scan_chan <= 7'd0;
    end else begin
      scan_read <= scan_go;
      scan_wait <= scan_read;
      scan_check <= scan_wait;
      if (epoch_start) begin
        scan_due <= 1'b1;
      end else if (scan_check & scan_keep) begin
        scan_due <= 1'b0;
      end
      if (scan_check & scan_keep) begin
        scan_chan <= scan_chan + 7'd1;
      end
    end
  end

  // PORT B, REGISTERED WRITES TO MACROS 0 TO 2
  // Word 1 of a write-back, a scan mark and a start value go through one register. The sources never meet:
  // write-backs come only during a pass, and the scan and the loader wait for idle cycles and for each other.
  assign late_load = wb_valid | (scan_check & scan_keep & scan_mark) | load_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_wen <= 1'b0;
    end else begin
      late_wen <= late_load;
    end
  end

  trk_clock_gate u_late_cg (
    .clk(clk),
    .enable(late_load | ~rst_n),
    .test_enable(scan_en),
    .gclk(late_clk)
  );

  always_ff @(posedge late_clk or negedge rst_n) begin
    if (!rst_n) begin
      late_macro <= 3'd0;
      late_addr <= 8'd0;
      late_din[0] <= 32'd0;
      late_din[1] <= 32'd0;
      late_din[2] <= 32'd0;
    end else if (wb_valid) begin
      late_macro <= 3'b111;
      late_addr <= {wb_chan, 1'b1};
      late_din[0] <= wb_state[63:32];
      late_din[1] <= wb_state[127:96];
      late_din[2] <= wb_state[191:160];
    end else if (scan_check & scan_keep & scan_mark) begin
      late_macro <= 3'(1 << STAMP_MACRO);
      late_addr <= {scan_chan, STAMP_ODD};
      late_din[STAMP_MACRO] <= stamp_word | (32'd1 << LOST_IN_WORD);
    end else if (load_go) begin
      late_macro <= 3'(1 << load_macro);
      late_addr <= load_addr;
      late_din[load_macro] <= load_din;
    end
  end

  // PORT B PINS
  // Word 0 of a write-back goes to the macros in the state_valid cycle itself.
  always_comb begin
    if (sweep) begin
      b_wen = 3'b111;
      b_addr = sweep_addr;
    end else if (wb_valid) begin
      b_wen = 3'b111;
      b_addr = {wb_chan, 1'b0};
    end else begin
      b_wen = {3{late_wen}} & late_macro;
      b_addr = late_addr;
    end
  end

  for (genvar m = 0; m < 3; m++) begin : g_port_b
    always_comb begin
      if (sweep) begin
        b_din[m] = sweep_addr[0] ? STATE_IDLE[64*m+63:64*m+32] : STATE_IDLE[64*m+31:64*m];
      end else if (wb_valid) begin
        b_din[m] = wb_state[64*m+31:64*m];
      end else begin
        b_din[m] = late_din[m];
      end
    end
  end

  // Macro 3 is written only by the sweep and the loader's gain pairs.
  assign port_wen = {sweep | gain_wen, b_wen};
  assign port_addr[0] = b_addr;
  assign port_addr[1] = b_addr;
  assign port_addr[2] = b_addr;
  assign port_addr[3] = sweep ? sweep_addr : gain_addr;
  assign b_din[3] = sweep ? (sweep_addr[0] ? DEFAULT_GAINS[63:32] : DEFAULT_GAINS[31:0]) : gain_din;

endmodule
