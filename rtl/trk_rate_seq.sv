// Rate sequencer: moves the five clock muxes between CLKH and CLKS between epochs.
module trk_rate_seq
  import trk_pkg::*;
(
  input  logic       clk,            // TCLK_T
  input  logic       rst_n,          // rst_n on TCLK_T
  input  logic       clear_n,        // clock source clear
  input  logic       epoch,
  input  logic [3:0] busy_ant,       // partitions' busy
  input  logic       s4_busy,        // top macro sweep
  input  logic       rate_pending,   // from the register crossing
  input  logic       rate_target,    // 1 survey
  output logic       rate_take,      // one cycle, the pending request has started
  input  logic       rate_ack_cor,   // asynchronous
  input  logic       rate_ack_fmt,   // asynchronous
  input  logic [4:0] active_h,       // mux enables on TCLK_T
  input  logic [4:0] active_s,
  output logic       hold,
  output logic       bus_open,       // not hold, low in reset
  output logic       rate_req,
  output logic       rate_sel,
  output logic       select_s,
  output logic       changing
);

  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    ACKNOWLEDGE,
    SWITCH,
    TRAIL,
    RELEASE
  } state_t;

  state_t     state;
  logic [2:0] count;
  logic       target;
  logic [3:0] busy_q;
  logic       s4_busy_q;
  logic       pending_s;
  logic       pending_q;
  logic       target_s;
  logic       target_q;
  logic       idle;
  logic [3:0] busy_seen;
  logic       armed;
  logic       window;
  logic       ack_cor;
  logic       ack_fmt;
  logic       on_target;
  logic       count_done;

  // NEIGHBOUR ACKNOWLEDGES
  trk_sync u_sync_cor (
    .clk(clk),
    .rst_n(rst_n),
    .d(rate_ack_cor),
    .q(ack_cor)
  );

  trk_sync u_sync_fmt (
    .clk(clk),
    .rst_n(rst_n),
    .d(rate_ack_fmt),
    .q(ack_fmt)
  );

  // INPUT REGISTERS
  // The request passes two flops, because hresetn clears it at any moment and the sequencer is not in that reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 4'hF;
      s4_busy_q <= 1'b1;
      pending_s <= 1'b0;
      pending_q <= 1'b0;
      target_s <= 1'b0;
      target_q <= 1'b0;
    end else begin
      busy_q <= busy_ant;
      s4_busy_q <= s4_busy;
      pending_s <= rate_pending;
      pending_q <= pending_s;
      target_s <= rate_target;
      target_q <= target_s;
    end
  end

  // EPOCH WINDOW
  // The window opens once per epoch, when every partition has raised busy after the tick and dropped it again.
  // A tick during the top's own sweep does not count, because the partitions ignore it too.
  assign window = armed & (&busy_seen) & ~(|busy_q) & ~s4_busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      busy_seen <= 4'h0;
    end else if (epoch & ~s4_busy_q) begin
      armed <= 1'b1;
      busy_seen <= 4'h0;
    end else if (window) begin
      armed <= 1'b0;
    end else begin
      busy_seen <= busy_seen | busy_q;
    end
  end

  // SEQUENCE
  assign on_target = target ? ((&active_s) & ~(|active_h)) : ((&active_h) & ~(|active_s));
  assign count_done = count == 3'd0;
  // Every term of the take and of bus_open is a register that rst_n clears to 0, because the take reaches the
  // register slave and bus_open the host's acknowledge, which rst_n does not clear. Its assertion can raise one
  // only from a clock edge between two of the clears until the later one, never at the next edge.
  assign rate_take = idle & window & pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      idle <= 1'b0;
      count <= 3'd0;
      target <= 1'b0;
      hold <= 1'b0;
      bus_open <= 1'b0;
      rate_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          idle <= ~rate_take;
          bus_open <= ~rate_take;
          if (rate_take) begin
            state <= LEAD;
            count <= 3'(HOLD_LEAD_CYCLES - 1);
            target <= target_q;
            hold <= 1'b1;
          end
        end
        LEAD: begin
          if (count_done) begin
            state <= ACKNOWLEDGE;
            rate_req <= 1'b1;
          end else begin
            count <= count - 3'd1;
          end
        end
        ACKNOWLEDGE: begin
          if (ack_cor & ack_fmt) begin
            state <= SWITCH;
          end
        end
        SWITCH: begin
          if (on_target) begin
            state <= TRAIL;
            count <= 3'(HOLD_TRAIL_CYCLES - 1);
          end
        end
        TRAIL: begin
          if (count_done) begin
            state <= RELEASE;
            hold <= 1'b0;
            bus_open <= 1'b1;
            rate_req <= 1'b0;
          end else begin
            count <= count - 3'd1;
          end
        end
        default: begin
          if (~ack_cor & ~ack_fmt) begin
            state <= IDLE;
            idle <= 1'b1;
          end
        end
      endcase
    end
  end

  assign changing = state != IDLE;

  // MUX SELECT
  // Only the clock-source clear resets the select, so that rst_n alone keeps the rate. TCLK_T runs on CLKH through
  // the clear, and the release needs no synchronizer: rst_n is low whenever clear_n is, and holds the sequence idle
  // until two TCLK_T cycles after the release, so both registers load their own cleared value meanwhile.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      select_s <= 1'b0;
      rate_sel <= 1'b0;
    end else begin
      if ((state == ACKNOWLEDGE) & ack_cor & ack_fmt) begin
        select_s <= target;
      end
      rate_sel <= changing ? target : select_s;
    end
  end

endmodule
