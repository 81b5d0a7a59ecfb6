// Window-end square roots and the S4 packet.
module trk_s4_result
  import trk_pkg::*;
  import trk_s4_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load,
  input  logic [1:0]   antenna,
  input  logic [6:0]   channel,
  input  logic [13:0]  count,
  input  logic [16:0]  phase_mantissa,
  input  logic [4:0]   phase_exponent,
  input  logic [16:0]  ratio_mantissa,
  input  logic [4:0]   ratio_exponent,
  output logic         busy,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [127:0] result_data
);

  typedef enum logic [1:0] {
    IDLE,
    PHASE,
    RATIO,
    OUTPUT
  } stage_t;

  stage_t      stage;
  logic        root_start;
  logic        root_done;
  logic [19:0] root;
  logic [1:0]  antenna_q;
  logic [6:0]  channel_q;
  logic [13:0] count_q;
  logic [16:0] ratio_mantissa_q;
  logic [4:0]  ratio_exponent_q;
  logic [15:0] sigma_q;
  logic [35:0] sigma_full;
  logic [15:0] sigma;
  logic [16:0] s4_full;
  logic [15:0] s4;
  logic [63:0] beat0;
  logic [63:0] beat1;

  // One root engine serves the phase and then the intensity.
  assign root_start = load | ((stage == PHASE) & root_done);

  trk_s4_root u_root (
    .clk(clk),
    .rst_n(rst_n),
    .start(root_start),
    .mantissa(load ? phase_mantissa : ratio_mantissa_q),
    .exponent(load ? phase_exponent : ratio_exponent_q),
    .count(load ? count : count_q),
    .done(root_done),
    .root(root)
  );

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= IDLE;
      result_valid <= 1'b0;
    end else begin
      case (stage)
        IDLE: begin
          if (load) begin
            stage <= PHASE;
          end
        end
        PHASE: begin
          if (root_done) begin
            stage <= RATIO;
          end
        end
        RATIO: begin
          if (root_done) begin
            stage <= OUTPUT;
            result_valid <= 1'b1;
          end
        end
        default: begin
          if (result_ready) begin
            stage <= IDLE;
            result_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  assign busy = (stage != IDLE);

  always_ff @(posedge clk) begin
    if (load) begin
      antenna_q <= antenna;
      channel_q <= channel;
      count_q <= count;
      ratio_mantissa_q <= ratio_mantissa;
      ratio_exponent_q <= ratio_exponent;
    end
    if ((stage == PHASE) && root_done) begin
      sigma_q <= sigma;
    end
  end

  // SCALING
  // sigma-phi is the phase root (2^-16 cycle) times 2 pi, S4 the ratio root, both in units of 2^-12.
  assign sigma_full = (36'(root) * 36'(TWO_PI) + 36'd65536) >> 17;
  assign sigma = (sigma_full > 36'd65535) ? 16'hFFFF : sigma_full[15:0];
  assign s4_full = 17'((21'(root) + 21'd8) >> 4);
  assign s4 = s4_full[16] ? 16'hFFFF : s4_full[15:0];

  always_comb begin
    beat0 = '0;
    beat0[PKT_TYPE_MSB:PKT_TYPE_LSB] = PACKET_S4;
    beat0[PKT_ANT_MSB:PKT_ANT_LSB] = antenna_q;
    beat0[PKT_CHAN_MSB:PKT_CHAN_LSB] = channel_q;
    beat0[PKT_COUNT_MSB:PKT_COUNT_LSB] = 16'(count_q);
    beat1 = '0;
    beat1[PKT_S4_MSB:PKT_S4_LSB] = s4;
    beat1[PKT_SIGMA_MSB:PKT_SIGMA_LSB] = sigma_q;
  end

  assign result_data = {beat1, beat0};

endmodule
