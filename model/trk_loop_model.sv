// Reference model of one loop engine pass, bit exact to the loop specification.
package trk_loop_model;

  typedef struct packed {
    logic [191:0] state;
    logic [31:0]  nco_carr;
    logic [31:0]  nco_code;
    logic         rec_valid;
    logic [127:0] rec_data;  // zero when rec_valid is low
  } pass_result_t;

  localparam longint MAX_GAP = 4096;

  // CONSTANT TABLES
  function automatic longint atan_step(input int i);
    case (i)
      0: return 8192;
      1: return 4836;
      2: return 2555;
      3: return 1297;
      4: return 651;
      5: return 326;
      6: return 163;
      7: return 81;
      8: return 41;
      default: return 20;
    endcase
  endfunction

  function automatic longint slip_threshold(input longint bin);
    case (bin)
      10: return 11949;
      11: return 7431;
      12: return 4661;
      13: return 2934;
      14: return 1849;
      15: return 1166;
      default: return 12288;
    endcase
  endfunction

  // C/N0 for d <= 26, written by eco/cn0_table.py
  function automatic longint low_range_cn0(input longint d);
    case (d)
      1: return 75;
      2: return 77;
      3: return 80;
      4: return 83;
      5: return 85;
      6: return 88;
      7: return 90;
      8: return 91;
      9: return 93;
      10: return 95;
      11: return 96;
      12: return 98;
      13: return 100;
      14: return 102;
      15: return 103;
      16: return 105;
      17: return 107;
      18: return 108;
      19: return 110;
      20: return 111;
      21: return 112;
      22: return 114;
      23: return 115;
      24: return 116;
      25: return 117;
      26: return 118;
      default: return 72;
    endcase
  endfunction

  // Logarithm of 1 + f in 1/256 octave for d >= 27, written by eco/cn0_table_1_2.py
  function automatic longint fraction_log(input longint fraction);
    case (fraction)
      0: return 6;
      1: return 17;
      2: return 28;
      3: return 38;
      4: return 49;
      5: return 59;
      6: return 68;
      7: return 78;
      8: return 87;
      9: return 96;
      10: return 105;
      11: return 113;
      12: return 122;
      13: return 130;
      14: return 138;
      15: return 146;
      16: return 154;
      17: return 161;
      18: return 168;
      19: return 176;
      20: return 183;
      21: return 190;
      22: return 197;
      23: return 203;
      24: return 210;
      25: return 216;
      26: return 223;
      27: return 229;
      28: return 235;
      29: return 241;
      30: return 247;
      31: return 253;
      default: return 0;
    endcase
  endfunction

  // Offset of the refined estimate in 1/32 dB-Hz, written by eco/cn0_table_1_2.py
  function automatic longint refined_offset(input longint index);
    case (index)
      0: return 797;
      1: return 797;
      2: return 797;
      3: return 797;
      4: return 797;
      5: return 797;
      6: return 797;
      7: return 797;
      8: return 799;
      9: return 803;
      10: return 805;
      11: return 805;
      12: return 807;
      13: return 807;
      14: return 807;
      15: return 807;
      16: return 807;
      17: return 808;
      18: return 808;
      19: return 808;
      20: return 808;
      21: return 808;
      22: return 809;
      23: return 809;
      24: return 809;
      25: return 809;
      26: return 809;
      27: return 810;
      28: return 810;
      29: return 810;
      30: return 810;
      31: return 811;
      default: return 0;
    endcase
  endfunction

  function automatic longint aiding_ratio(input longint band);
    case (band)
      0: return 2724;
      1: return 3495;
      2: return 36472;
      default: return 35545;
    endcase
  endfunction

  function automatic longint envelope_scale(input longint m);
    case (m)
      0: return 7;
      1: return 6;
      2: return 5;
      default: return 4;
    endcase
  endfunction

  // ARITHMETIC HELPERS
  function automatic longint rnd(input longint x, input int s);
    return (x + (longint'(1) <<< (s - 1))) >>> s;
  endfunction

  function automatic longint inverse_abs(input longint x);
    return (x < 0) ? -x - 1 : x;
  endfunction

  // Two's complement value of the low w bits
  function automatic longint to_signed(input longint x, input int w);
    longint m;
    m = x & ((longint'(1) <<< w) - 1);
    if (m >= (longint'(1) <<< (w - 1)))
      m = m - (longint'(1) <<< w);
    return m;
  endfunction

  function automatic longint to_unsigned(input longint x, input int w);
    return x & ((longint'(1) <<< w) - 1);
  endfunction

  function automatic int leading_one(input longint x);
    int k;
    k = 0;
    for (int i = 0; i < 63; i++)
      if (x[i])
        k = i;
    return k;
  endfunction

  // Base-2 logarithm in 1/32 octave
  function automatic longint log2_mitchell(input longint x);
    int k;
    if (x == 0)
      return 0;
    k = leading_one(x);
    return 32 * longint'(k) + (((x <<< 5) >>> k) & 31);
  endfunction

  function automatic longint envelope(input longint i, input longint q);
    longint a;
    longint b;
    longint hi;
    longint lo;
    a = inverse_abs(i);
    b = inverse_abs(q);
    hi = (a > b) ? a : b;
    lo = (a > b) ? b : a;
    return hi + (lo >> 2) + (lo >> 3);
  endfunction

  // PARTS OF THE PASS
  function automatic longint discriminator(input longint pi, input longint pq);
    longint x;
    longint y;
    longint z;
    longint x_next;
    x = (pi < 0) ? -pi - 1 : pi;
    y = (pi < 0) ? -pq - 1 : pq;
    z = 0;
    for (int i = 0; i < 10; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y = y - (x >>> i);
        z = z + atan_step(i);
      end else begin
        x_next = x - (y >>> i);
        y = y + (x >>> i);
        z = z - atan_step(i);
      end
      x = x_next;
    end
    return z;
  endfunction

  function automatic longint code_discriminator(input longint ei, input longint eq,
                                                input longint li, input longint lq);
    longint early;
    longint late;
    longint sum;
    longint diff;
    longint m;
    int p;
    early = envelope(ei, eq);
    late = envelope(li, lq);
    sum = early + late;
    diff = early - late;
    if (sum == 0)
      return 0;
    p = leading_one(sum);
    if (p >= 2)
      m = (sum >> (p - 2)) & 3;
    else
      m = (sum << (2 - p)) & 3;
    return ((diff * envelope_scale(m)) <<< 12) >>> p;
  endfunction

  function automatic longint carrier_to_noise(input longint amp_i, input longint amp_q);
    longint log_i;
    longint log_q;
    longint d;
    longint fine;
    longint index;
    longint cn0;
    log_i = log2_mitchell(amp_i);
    log_q = log2_mitchell(amp_q);
    d = log_i - log_q;
    if (d < 27)
      return low_range_cn0(d);
    fine = (256 * (log_i >> 5) + fraction_log(log_i & 31)) - (256 * (log_q >> 5) + fraction_log(log_q & 31));
    index = fine >> 5;
    if (index > 31)
      index = 31;
    cn0 = (385 * fine + (refined_offset(index) << 9)) >>> 12;
    if (cn0 > 255)
      cn0 = 255;
    return cn0;
  endfunction

  // ONE ENGINE PASS
  function automatic pass_result_t engine_pass(
    input logic [191:0] state_in,
    input logic [63:0]  gains,
    input logic [17:0]  pi,
    input logic [17:0]  pq,
    input logic [17:0]  ei,
    input logic [17:0]  eq,
    input logic [17:0]  li,
    input logic [17:0]  lq,
    input logic [15:0]  epoch,
    input logic [3:0]   decim_count,
    input logic [6:0]   chan
  );
    pass_result_t result;
    longint prompt_i;
    longint prompt_q;
    longint stamp;
    longint lost_in;
    longint rate;
    longint phase;
    longint freq;
    longint sum;
    longint partial;
    longint amp_i;
    longint amp_q;
    longint start;
    longint restart_in;
    longint slip_in;
    longint band;
    longint g1;
    longint g2;
    longint g3;
    longint gc;
    longint gap;
    longint g;
    logic   lost;
    logic   restart;
    longint e;
    longint freq_pred;
    longint freq_new;
    longint u;
    longint rate_new;
    logic [31:0] phase_new;
    longint d;
    longint aid;
    logic [31:0] code;
    logic [23:0] amp_i_new;
    logic [23:0] amp_q_new;
    longint cn0;
    logic   slip;
    longint power;
    logic   close;
    logic [30:0] sum_open;
    logic   partial_open;
    logic   restart_open;
    logic   slip_open;
    logic   emit;
    logic [191:0] state_out;
    logic [31:0] beat0;
    logic [31:0] beat1;
    logic [31:0] beat2;
    logic [31:0] beat3;

    // FIELDS
    prompt_i = to_signed(longint'(pi), 18);
    prompt_q = to_signed(longint'(pq), 18);
    stamp = longint'(state_in[15:0]);
    lost_in = longint'(state_in[16]);
    rate = to_signed(longint'(state_in[31:17]), 15);
    phase = longint'(state_in[63:32]);
    freq = to_signed(longint'(state_in[95:64]), 32);
    sum = longint'(state_in[126:96]);
    partial = longint'(state_in[127]);
    amp_i = longint'(state_in[151:128]);
    start = longint'(state_in[152]);
    restart_in = longint'(state_in[153]);
    slip_in = longint'(state_in[154]);
    band = longint'(state_in[156:155]);
    amp_q = longint'(state_in[183:160]);
    g2 = longint'(gains[15:0]);
    g1 = longint'(gains[31:16]);
    gc = longint'(gains[47:32]);
    g3 = longint'(gains[63:48]);

    // PASS TYPE
    gap = to_unsigned(longint'(epoch) - stamp, 16);
    lost = (lost_in != 0) || (start == 0 && gap > MAX_GAP);
    restart = !lost && (start != 0 || gap >= 2);
    if (lost)
      g = 0;
    else if (start != 0)
      g = 1;
    else
      g = gap;

    // CARRIER LOOP
    e = lost ? 0 : discriminator(prompt_i, prompt_q);
    freq_pred = to_signed(freq + rnd(g * rate, 3), 32);
    freq_new = to_signed(freq_pred + rnd(g2 * e, 15), 32);
    u = to_signed(freq_new + rnd(g1 * e, 9), 32);
    rate_new = rate + rnd(g3 * e, 17);
    if (rate_new > 16383)
      rate_new = 16383;
    if (rate_new < -16384)
      rate_new = -16384;
    phase_new = 32'(lost ? phase : phase + rnd(u, 10));

    // CODE LOOP
    d = lost ? 0 : code_discriminator(to_signed(longint'(ei), 18), to_signed(longint'(eq), 18),
                                      to_signed(longint'(li), 18), to_signed(longint'(lq), 18));
    aid = rnd((freq >>> 14) * aiding_ratio(band), 2);
    code = 32'(aid + rnd(gc * d, 4));

    // ESTIMATORS
    amp_i_new = 24'(amp_i + inverse_abs(prompt_i) - (amp_i >> 7));
    amp_q_new = 24'(amp_q + inverse_abs(prompt_q) - (amp_q >> 7));
    cn0 = carrier_to_noise(amp_i, amp_q);

    // SLIP TEST
    slip = !lost && !restart && ((e < 0 ? -e : e) > slip_threshold(cn0 >> 4));

    // DECIMATOR
    power = (prompt_i * prompt_i + prompt_q * prompt_q) >> 8;
    close = longint'(decim_count) == (longint'(chan) % 10);
    sum_open = 31'(restart ? power : sum + power);
    partial_open = (partial != 0) || restart;
    restart_open = (restart_in != 0) || restart;
    slip_open = slip || (slip_in != 0 && !restart);
    emit = !lost && close && !partial_open;

    // STATE WRITE
    state_out = '0;
    if (lost) begin
      state_out = state_in;
      state_out[16] = 1'b1;
      state_out[159:157] = '0;
      state_out[191:184] = '0;
    end else begin
      state_out[15:0] = epoch;
      state_out[16] = 1'b0;
      state_out[31:17] = 15'(rate_new);
      state_out[63:32] = phase_new;
      state_out[95:64] = 32'(freq_new);
      state_out[126:96] = close ? 31'd0 : sum_open;
      state_out[127] = close ? 1'b0 : partial_open;
      state_out[151:128] = amp_i_new;
      state_out[152] = 1'b0;
      state_out[153] = emit ? 1'b0 : restart_open;
      state_out[154] = close ? 1'b0 : slip_open;
      state_out[156:155] = 2'(band);
      state_out[183:160] = amp_q_new;
    end

    // RECORD
    beat0 = {chan, 8'd0, 8'(cn0), slip_open, restart_open, 1'b0, epoch[5:0]};
    beat1 = {1'b0, sum_open};
    beat2 = 32'(phase + e);
    beat3 = {16'(rate_new), 16'd0};

    result.state = state_out;
    result.nco_carr = 32'(u);
    result.nco_code = code;
    result.rec_valid = emit;
    result.rec_data = emit ? {beat3, beat2, beat1, beat0} : 128'd0;
    return result;
  endfunction

endpackage
