package trk_tb_pkg;

  localparam int ANTENNAS = 4;
  localparam int CHANNELS = 128;
  localparam real PI = 3.14159265358979;
  localparam real NOISE_SIGMA = 64.0;    // dump noise per component, LSB
  localparam real CARR_UNIT = 1.0 / 67108864.0;  // 2^-26 cycle/epoch
  localparam real CODE_UNIT = 1.0 / 4294967296.0; // 2^-32 chip/epoch
  localparam real PHASE_UNIT = 1.0 / 65536.0;     // 2^-16 cycle
  localparam real RATE_UNIT = 1.0 / 536870912.0;  // 2^-29 cycle/epoch^2

  // REGISTERS AND RESET VALUES, AS THE INTERFACE SPECIFIES THEM
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_RATE_CMD = 12'h004;
  localparam logic [11:0] REG_RATE_STATUS = 12'h008;
  localparam logic [11:0] REG_S4_WINDOW = 12'h00C;
  localparam logic [11:0] REG_GAIN_INTERVAL = 12'h010;
  localparam logic [11:0] REG_WR_ADDR = 12'h014;
  localparam logic [11:0] REG_WR_DATA = 12'h018;
  localparam logic [11:0] REG_WR_STATUS = 12'h01C;
  localparam logic [11:0] REG_DROPS = 12'h020;
  localparam logic [11:0] REG_SEQ_GAPS = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h54524B31;
  localparam logic [15:0] S4_WINDOW_RESET = 16'd6000;
  localparam logic [15:0] GAIN_INTERVAL_RESET = 16'd100;
  localparam logic [1:0]  PACKET_OBS = 2'b01;
  localparam logic [1:0]  PACKET_S4 = 2'b10;

  // NOISE BANDWIDTH OF THE DISCRETE CARRIER LOOP BY GAIN INDEX, HZ
  localparam real SPEC_LOOP_BANDWIDTH [8] = '{5.04, 6.57, 8.62, 11.20, 14.32, 18.54, 23.89, 31.53};

  // GAIN TABLE OF THE LOOP SPECIFICATION, {word1, word0} by index
  localparam logic [63:0] SPEC_GAINS [8] = '{
    64'h0116_0831_1F54_05DB, 64'h0263_0831_28BA_09E6, 64'h0556_1062_3541_10ED, 64'h0B90_1062_44EB_1C59,
    64'h17D6_1062_57B7_2DEB, 64'h32AA_1062_70C7_4BE7, 64'h69B3_20C5_901B_7BEE, 64'hEA8E_20C5_BBF6_D2D8
  };

  typedef struct packed {
    logic [17:0] pi;
    logic [17:0] pq;
    logic [17:0] ei;
    logic [17:0] eq;
    logic [17:0] li;
    logic [17:0] lq;
  } dump_t;

  // STIMULUS RANDOM SOURCE
  // The bench keeps its own generator, so that a run gives the same stimulus
  // whatever the simulator does with $urandom.
  class trk_tb_random;
    logic [63:0] state;
    real spare;
    bit has_spare;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'd1;
      has_spare = 0;
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function real uniform();
      return (real'(next()) + 0.5) / 4294967296.0;
    endfunction

    function real gauss();
      real radius;
      real angle;
      if (has_spare) begin
        has_spare = 0;
        return spare;
      end
      radius = $sqrt(-2.0 * $ln(uniform()));
      angle = 2.0 * PI * uniform();
      spare = radius * $sin(angle);
      has_spare = 1;
      return radius * $cos(angle);
    endfunction
  endclass

  // EXPECTED MAGNITUDES
  // erf after Abramowitz and Stegun 7.1.26, within 1.5e-7.
  function automatic real erf(real x);
    real magnitude;
    real t;
    real tail;
    magnitude = x < 0.0 ? -x : x;
    t = 1.0 / (1.0 + 0.3275911 * magnitude);
    tail = t * (0.254829592 + t * (-0.284496736 + t * (1.421413741 + t * (-1.453152027 + t * 1.061405429))));
    tail = tail * $exp(-magnitude * magnitude);
    return x < 0.0 ? tail - 1.0 : 1.0 - tail;
  endfunction

  // Mean of |mean + n| for Gaussian noise n of standard deviation sigma.
  function automatic real mean_magnitude(real mean, real sigma);
    real ratio;
    ratio = mean / sigma;
    return sigma * $sqrt(2.0 / PI) * $exp(-0.5 * ratio * ratio) + mean * erf(ratio / $sqrt(2.0));
  endfunction

  // Standard deviation of |mean + n|.
  function automatic real magnitude_deviation(real mean, real sigma);
    real average;
    average = mean_magnitude(mean, sigma);
    return $sqrt(mean * mean + sigma * sigma - average * average);
  endfunction

  // Quantile of the standard normal distribution, by bisection.
  function automatic real normal_quantile(real p);
    real low;
    real high;
    real middle;
    low = -8.0;
    high = 8.0;
    for (int n = 0; n < 60; n++) begin
      middle = 0.5 * (low + high);
      if (0.5 * (1.0 + erf(middle / $sqrt(2.0))) < p)
        low = middle;
      else
        high = middle;
    end
    return 0.5 * (low + high);
  endfunction

  // C/N0 LOAD TIMING
  // Counted by the checkers bound into every C/N0 estimator of the design.
  int cn0_estimators;
  int cn0_loads_checked;
  int cn0_load_errors;

  // SIMULATED SIGNAL OF ONE CHANNEL
  // Phases in cycles, frequencies in cycles per epoch, code in chips.
  class trk_tb_signal;
    real cn0_dbhz;
    real doppler;         // carrier Doppler, cycle/epoch
    real doppler_rate;    // cycle/epoch^2
    real carrier_phase;   // true carrier phase at the epoch start
    real replica_phase;   // correlator's replica phase at the epoch start
    real replica_freq;    // carrier NCO applied in the coming epoch
    real code_error;      // true code phase minus replica, chips
    real replica_code;    // code NCO applied in the coming epoch, chip/epoch
    real chips_per_cycle;
    int band;
    int bit_offset;       // epoch of the first data bit edge, 0 to 19
    int data_sign;
    bit data_on;
    real fade_depth;      // amplitude scintillation, 0 for none
    real fade_state;
    real phase_scint;     // phase scintillation, cycles rms, 0 for none
    real phase_scint_state;
    real amplitude_now;
    int start_epoch;      // NCO words of this epoch predate the start values
    trk_tb_random noise_source;  // own source of noise and data, or null for the correlator's
    real deviation_i;     // magnitude averages less their expected values, x128
    real deviation_q;
    bit sampling;         // deviations summed while set
    real deviation_sum_i;
    real deviation_sum_q;
    int deviation_count;
    real start_weight;    // share of the start values left in M and Q
    real start_weight_sum;
    real expected_sum_i;  // magnitudes expected for the prompts without noise
    real expected_sum_q;
    int expected_count;

    function new();
      cn0_dbhz = 0.0;
      doppler = 0.0;
      doppler_rate = 0.0;
      carrier_phase = 0.0;
      replica_phase = 0.0;
      replica_freq = 0.0;
      code_error = 0.0;
      replica_code = 0.0;
      chips_per_cycle = 1.0 / 1540.0;
      band = 0;
      bit_offset = 0;
      data_sign = 1;
      data_on = 1;
      fade_depth = 0.0;
      fade_state = 0.0;
      phase_scint = 0.0;
      phase_scint_state = 0.0;
      amplitude_now = 0.0;
      start_epoch = -1;
      noise_source = null;
      deviation_i = 0.0;
      deviation_q = 0.0;
      sampling = 0;
      deviation_sum_i = 0.0;
      deviation_sum_q = 0.0;
      deviation_count = 0;
      start_weight = 1.0;
      start_weight_sum = 0.0;
      expected_sum_i = 0.0;
      expected_sum_q = 0.0;
      expected_count = 0;
    endfunction

    // Start values as the acquisition would give them: the replica starts on
    // the signal, so the loop is in lock from its first pass.
    function void start(trk_tb_random rng, int chan_band, real dbhz, real hz, real hz_per_s, int epoch);
      band = chan_band;
      start_epoch = epoch;
      case (chan_band)
        0: chips_per_cycle = 1.0 / 1540.0;
        1: chips_per_cycle = 1.0 / 1200.0;
        2: chips_per_cycle = 1.0 / 115.0;
        default: chips_per_cycle = 1.0 / 118.0;
      endcase
      cn0_dbhz = dbhz;
      doppler = hz / 1000.0;
      doppler_rate = hz_per_s / 1.0e6;
      carrier_phase = rng.uniform();
      replica_phase = carrier_phase + 0.01 * rng.gauss();
      replica_freq = word_to_carrier(carrier_word(doppler));
      code_error = 0.05 * rng.gauss();
      replica_code = doppler * chips_per_cycle;
      bit_offset = rng.below(20);
      data_sign = 1;
    endfunction

    // Prompt amplitude of an epoch in LSB, without fade or losses.
    static function real amplitude_of(real dbhz);
      return NOISE_SIGMA * $sqrt(2.0 * (10.0 ** (dbhz / 10.0)) * 0.001);
    endfunction

    static function logic [31:0] carrier_word(real freq);
      return 32'(longint'(freq / CARR_UNIT));
    endfunction

    static function real word_to_carrier(logic [31:0] word);
      return real'($signed(word)) * CARR_UNIT;
    endfunction

    static function real word_to_code(logic [31:0] word);
      return real'($signed(word)) * CODE_UNIT;
    endfunction

    static function logic [17:0] to_dump(real value);
      longint rounded;
      rounded = longint'(value);
      if (rounded > 131071)
        rounded = 131071;
      if (rounded < -131072)
        rounded = -131072;
      return 18'(rounded);
    endfunction

    static function real correlation(real offset);
      real magnitude;
      magnitude = offset < 0.0 ? -offset : offset;
      return magnitude >= 1.0 ? 0.0 : 1.0 - magnitude;
    endfunction

    // One epoch of integration, then the true signal and the replica advance.
    function dump_t integrate(trk_tb_random rng, int epoch);
      dump_t dump;
      real amplitude;
      real residual;
      real offset;
      real coherence;
      real angle;
      real fade;
      real prompt_i;
      real prompt_q;
      real noise_i;
      real noise_q;
      trk_tb_random source;
      source = noise_source != null ? noise_source : rng;
      if (data_on && ((epoch - bit_offset) % 20 == 0) && source.below(2) == 1)
        data_sign = -data_sign;
      fade_state = 0.8 * fade_state + 0.6 * source.gauss();
      fade = 1.0 + fade_depth * fade_state;
      if (fade < 0.05)
        fade = 0.05;
      phase_scint_state = 0.8 * phase_scint_state + 0.6 * phase_scint * source.gauss();
      amplitude = amplitude_of(cn0_dbhz) * fade;
      amplitude_now = amplitude;
      offset = doppler + 0.5 * doppler_rate - replica_freq;
      residual = carrier_phase + 0.5 * (doppler + 0.5 * doppler_rate) - (replica_phase + 0.5 * replica_freq)
                 + phase_scint_state;
      coherence = (offset > 1.0e-6 || offset < -1.0e-6) ? $sin(PI * offset) / (PI * offset) : 1.0;
      amplitude = amplitude * coherence * real'(data_sign);
      angle = 2.0 * PI * residual;
      prompt_i = amplitude * correlation(code_error) * $cos(angle);
      prompt_q = amplitude * correlation(code_error) * $sin(angle);
      noise_i = NOISE_SIGMA * source.gauss();
      noise_q = NOISE_SIGMA * source.gauss();
      dump.pi = to_dump(prompt_i + noise_i);
      dump.pq = to_dump(prompt_q + noise_q);
      dump.ei = to_dump(amplitude * correlation(code_error - 0.5) * $cos(angle) + NOISE_SIGMA * source.gauss());
      dump.eq = to_dump(amplitude * correlation(code_error - 0.5) * $sin(angle) + NOISE_SIGMA * source.gauss());
      dump.li = to_dump(amplitude * correlation(code_error + 0.5) * $cos(angle) + NOISE_SIGMA * source.gauss());
      dump.lq = to_dump(amplitude * correlation(code_error + 0.5) * $sin(angle) + NOISE_SIGMA * source.gauss());

      // Each magnitude less its mean for the prompt without noise has a mean
      // of zero whatever the loop does, so the averages of these deviations
      // make exact control variates for the C/N0 estimate.
      expected_sum_i += mean_magnitude(prompt_i, NOISE_SIGMA);
      expected_sum_q += mean_magnitude(prompt_q, NOISE_SIGMA);
      expected_count++;
      deviation_i += (prompt_i + noise_i < 0.0 ? -(prompt_i + noise_i) : prompt_i + noise_i)
                     - mean_magnitude(prompt_i, NOISE_SIGMA) - deviation_i / 128.0;
      deviation_q += (prompt_q + noise_q < 0.0 ? -(prompt_q + noise_q) : prompt_q + noise_q)
                     - mean_magnitude(prompt_q, NOISE_SIGMA) - deviation_q / 128.0;
      start_weight -= start_weight / 128.0;
      if (sampling) begin
        deviation_sum_i += deviation_i;
        deviation_sum_q += deviation_q;
        start_weight_sum += start_weight;
        deviation_count++;
      end
      advance();
      return dump;
    endfunction

    // An epoch in which the correlator does not track the channel.
    function void advance();
      carrier_phase += doppler + 0.5 * doppler_rate;
      doppler += doppler_rate;
      replica_phase += replica_freq;
      code_error += (doppler * chips_per_cycle - replica_code);
      carrier_phase -= $floor(carrier_phase);
      replica_phase -= $floor(replica_phase);
    endfunction

    // NCO words committed for the next epoch.
    function void steer(logic [31:0] carr, logic [31:0] code);
      replica_freq = word_to_carrier(carr);
      replica_code = word_to_code(code);
    endfunction
  endclass

endpackage
