// Dump intake, duplicate check and hand-off to the engines' start slots.
module trk_dispatch
  import trk_loop_pkg::ENGINE_LATENCY;
#(
  parameter int ENGINES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               dump_valid,
  output logic               dump_ready,
  input  logic [6:0]         dump_chan,
  input  logic [17:0]        dump_pi,
  input  logic [17:0]        dump_pq,
  input  logic [17:0]        dump_ei,
  input  logic [17:0]        dump_eq,
  input  logic [17:0]        dump_li,
  input  logic [17:0]        dump_lq,
  input  logic               hold,
  input  logic               sweep,
  input  logic               epoch_start,
  output logic               odd_slot,        // the next cycle is slot 0 or 2
  output logic               read_valid,      // a pass starts in the next cycle
  output logic [6:0]         read_chan,
  output logic [ENGINES-1:0] start,
  output logic [6:0]         start_chan,
  output logic [17:0]        start_pi,
  output logic [17:0]        start_pq,
  output logic [17:0]        start_ei,
  output logic [17:0]        start_eq,
  output logic [17:0]        start_li,
  output logic [17:0]        start_lq,
  output logic [ENGINES-1:0] engine_enable,
  output logic               pass_active
);

  // The engine clock runs from the start to one cycle past state_valid, so that the engine clears its valids.
  localparam int ACTIVE_CYCLES = ENGINE_LATENCY + 1;
  localparam int ACTIVE_WIDTH = $clog2(ACTIVE_CYCLES + 1);

  logic [1:0]              slot;
  logic                    accept;
  logic                    accept_slot;
  logic                    in_valid;
  logic [6:0]              in_chan;
  logic [17:0]             in_pi;
  logic [17:0]             in_pq;
  logic [17:0]             in_ei;
  logic [17:0]             in_eq;
  logic [17:0]             in_li;
  logic [17:0]             in_lq;
  logic [127:0]            seen;
  logic                    duplicate;
  logic [ENGINES-1:0]      next_engine;
  logic [ACTIVE_WIDTH-1:0] active_count [ENGINES];
  logic [ENGINES-1:0]      engine_counting;
  logic                    in_clk;
  logic                    start_clk;
  logic                    seen_clk;

  // SLOT COUNTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  assign odd_slot = slot[0];

  // READY PATTERN
  // A dump taken in slot s starts two cycles later, in slot s + 2, so two engines take dumps in even slots
  // and start in slots 0 and 2, and one engine takes them in slot 2 and starts in slot 0.
  if (ENGINES == 2) begin : g_ready_two
    assign accept_slot = slot[0];
  end else begin : g_ready_one
    assign accept_slot = slot == 2'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_ready <= 1'b0;
    end else begin
      dump_ready <= accept_slot & ~sweep & ~hold;
    end
  end

  assign accept = dump_valid & dump_ready;

  // INPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  // The input register's clock runs in the ready slots only. The enable comes from the ready register,
  // not from dump_valid, so that no gate takes its enable from a port.
  trk_clock_gate u_in_cg (
    .clk(clk),
    .enable(dump_ready | ~rst_n),
    .test_enable(scan_en),
    .gclk(in_clk)
  );

  always_ff @(posedge in_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_chan <= 7'd0;
      in_pi <= 18'd0;
      in_pq <= 18'd0;
      in_ei <= 18'd0;
      in_eq <= 18'd0;
      in_li <= 18'd0;
      in_lq <= 18'd0;
    end else if (accept) begin
      in_chan <= dump_chan;
      in_pi <= dump_pi;
      in_pq <= dump_pq;
      in_ei <= dump_ei;
      in_eq <= dump_eq;
      in_li <= dump_li;
      in_lq <= dump_lq;
    end
  end

  // SEEN-THIS-EPOCH MAP
  // A dump taken in the tick cycle reaches this stage with epoch_start and belongs to the new epoch.
  assign duplicate = in_valid & seen[in_chan] & ~epoch_start;

  trk_clock_gate u_seen_cg (
    .clk(clk),
    .enable(in_valid | epoch_start | ~rst_n),
    .test_enable(scan_en),
    .gclk(seen_clk)
  );

  always_ff @(posedge seen_clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= 128'd0;
    end else begin
      for (int channel = 0; channel < 128; channel++) begin
        seen[channel] <= (seen[channel] & ~epoch_start) | (in_valid & (in_chan == 7'(channel)));
      end
    end
  end

  assign read_valid = in_valid & ~duplicate;
  assign read_chan = in_chan;

  // ENGINE START
  if (ENGINES == 2) begin : g_select_two
    assign next_engine = {slot == 2'd1, slot == 2'd3};
  end else begin : g_select_one
    assign next_engine = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= '0;
    end else begin
      start <= {ENGINES{read_valid}} & next_engine;
    end
  end

  // The start register loads the input register at every edge after an accept, duplicates included;
  // only a start with read_valid uses it.
  trk_clock_gate u_start_cg (
    .clk(clk),
    .enable(in_valid | ~rst_n),
    .test_enable(scan_en),
    .gclk(start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_chan <= 7'd0;
      start_pi <= 18'd0;
      start_pq <= 18'd0;
      start_ei <= 18'd0;
      start_eq <= 18'd0;
      start_li <= 18'd0;
      start_lq <= 18'd0;
    end else begin
      start_chan <= in_chan;
      start_pi <= in_pi;
      start_pq <= in_pq;
      start_ei <= in_ei;
      start_eq <= in_eq;
      start_li <= in_li;
      start_lq <= in_lq;
    end
  end

  // ENGINE ACTIVITY
  for (genvar e = 0; e < ENGINES; e++) begin : g_active
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active_count[e] <= '0;
      end else if (start[e]) begin
        active_count[e] <= ACTIVE_WIDTH'(ACTIVE_CYCLES);
      end else if (engine_counting[e]) begin
        active_count[e] <= active_count[e] - 1'b1;
      end
    end

    assign engine_counting[e] = active_count[e] != '0;
    assign engine_enable[e] = start[e] | engine_counting[e];
  end

  assign pass_active = in_valid | (|engine_enable);

endmodule
