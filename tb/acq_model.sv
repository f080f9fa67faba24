// ============================================================================
// acq_model.sv
// Untimed bit-exact reference model of the bank
// ============================================================================

`include "acq_bank_defaults.svh"

package acq_model;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int HYPOTHESES   = `ACQ_HYPOTHESES;
  localparam int CODE_CHIPS   = 256;
  localparam int WINDOW_SPAN  = 510;
  localparam int PERIOD_LAGS  = 512;
  localparam int HISTORY      = 1024;
  localparam int FACTOR_RESET = 16'h0800;
  localparam int GAP_BIT      = 57;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct {
    logic [1:0]            code [CODE_CHIPS];
    logic [23:0]           step [HYPOTHESES];
    logic [15:0]           factor;
    logic [HYPOTHESES-1:0] enable;
  } acq_config_t;

  typedef struct {
    longint      lag;
    int          hypothesis;
    int          shift;
    int          centre;
    int          earlier;
    int          later;
    int          lower;
    int          upper;
    int          fine_timing;
    int          fine_frequency;
    longint      power;
    longint      threshold;
    logic [63:0] descriptor;
  } acq_candidate_t;

  typedef struct {
    bit     valid;
    bit     armed;
    longint power;
    longint threshold;
  } acq_lag_t;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic acq_config_t acq_reset_config();
    acq_config_t configuration;
    foreach (configuration.code[k])
      configuration.code[k] = 2'b00;
    foreach (configuration.step[h])
      configuration.step[h] = 24'd0;
    configuration.factor = FACTOR_RESET;
    configuration.enable = '0;
    return configuration;
  endfunction

  function automatic int acq_round(real value);
    return $rtoi($floor(value + 0.5));
  endfunction

  function automatic int acq_saturate(int value);
    if (value > 7)
      return 7;
    if (value < -8)
      return -8;
    return value;
  endfunction

  // Scale by 2^-7, round half away from zero, saturate to 4 bits
  function automatic int acq_scale(int value);
    int magnitude;
    int scaled;
    magnitude = (value < 0) ? -value : value;
    scaled    = (magnitude + 64) / 128;
    if (value < 0)
      scaled = -scaled;
    return acq_saturate(scaled);
  endfunction

  function automatic int acq_bit_length(longint value);
    int length;
    length = 0;
    while (value > 0) begin
      length++;
      value = value >> 1;
    end
    return length;
  endfunction

  function automatic int acq_interpolate(int centre, int first, int second);
    int denominator;
    denominator = 2 * centre - first - second;
    if (denominator == 0)
      return 0;
    return (128 * (second - first)) / denominator;
  endfunction

  function automatic int acq_chip_sign(logic chip_bit);
    return chip_bit ? -1 : 1;
  endfunction

  // ==========================================================================
  // Reference
  // ==========================================================================

  class acq_reference;

    int             cosine_table [64];
    int             sine_table   [64];

    acq_config_t    working;
    longint         count;
    longint         restart      [HYPOTHESES];
    longint         noise_sum    [HYPOTHESES];
    longint         noise_last   [HYPOTHESES];
    int             history_i    [HYPOTHESES][HISTORY];
    int             history_q    [HYPOTHESES][HISTORY];
    acq_lag_t       lags         [HYPOTHESES][HISTORY];

    acq_candidate_t candidates   [$];
    longint         flagged_lags [$];

    function new();
      for (int k = 0; k < 64; k++) begin
        cosine_table[k] = acq_round(127.0 * $cos(2.0 * 3.14159265358979323846 * k / 64.0));
        sine_table[k]   = acq_round(127.0 * $sin(2.0 * 3.14159265358979323846 * k / 64.0));
      end
      reset();
    endfunction

    // Compute reset: every hypothesis disabled, counts and sums cleared
    function void reset();
      working = acq_reset_config();
      count   = 0;
      for (int h = 0; h < HYPOTHESES; h++) begin
        restart[h]    = 0;
        noise_sum[h]  = 0;
        noise_last[h] = 0;
        for (int i = 0; i < HISTORY; i++) begin
          history_i[h][i]       = 0;
          history_q[h][i]       = 0;
          lags[h][i].valid      = 1'b0;
          lags[h][i].armed      = 1'b0;
          lags[h][i].power      = 0;
          lags[h][i].threshold  = 0;
        end
      end
      candidates.delete();
      flagged_lags.delete();
    endfunction

    // Load at the next sample; restart every hypothesis whose step or enable changes
    function void apply(acq_config_t next);
      for (int h = 0; h < HYPOTHESES; h++) begin
        if (next.step[h] != working.step[h] || next.enable[h] != working.enable[h]) begin
          restart[h]    = count;
          noise_sum[h]  = 0;
          noise_last[h] = 0;
        end
      end
      working = next;
    endfunction

    function int table_index(int h, longint n);
      longint phase;
      phase = (longint'(working.step[h]) * (n - restart[h])) & 64'hFF_FFFF;
      return int'(phase >> 18);
    endfunction

    function longint neighbour_power(int h, longint n);
      acq_lag_t entry;
      if (h < 0 || h >= HYPOTHESES || n < 0 || n >= count)
        return 0;
      entry = lags[h][n % HISTORY];
      return entry.valid ? entry.power : 0;
    endfunction

    function void push_sample(logic [7:0] data);
      int     sample_i;
      int     sample_q;
      longint n;
      n        = count;
      sample_i = $signed(data[3:0]);
      sample_q = $signed(data[7:4]);

      for (int h = 0; h < HYPOTHESES; h++) begin
        int       k;
        int       rotated_i;
        int       rotated_q;
        acq_lag_t entry;

        // Derotation
        if (working.enable[h]) begin
          k         = table_index(h, n);
          rotated_i = sample_i * cosine_table[k] + sample_q * sine_table[k];
          rotated_q = sample_q * cosine_table[k] - sample_i * sine_table[k];
          history_i[h][n % HISTORY] = acq_scale(rotated_i);
          history_q[h][n % HISTORY] = acq_scale(rotated_q);
        end else begin
          history_i[h][n % HISTORY] = 0;
          history_q[h][n % HISTORY] = 0;
        end

        // Correlation and noise period of lag n
        entry.valid     = working.enable[h] && (n - restart[h] >= WINDOW_SPAN);
        entry.armed     = 1'b0;
        entry.power     = 0;
        entry.threshold = 0;
        if (entry.valid) begin
          longint correlation_i;
          longint correlation_q;
          longint position;
          correlation_i = 0;
          correlation_q = 0;
          for (int chip = 0; chip < CODE_CHIPS; chip++) begin
            int chip_i;
            int chip_q;
            int value_i;
            int value_q;
            position = (n - WINDOW_SPAN + 2 * chip) % HISTORY;
            chip_i   = acq_chip_sign(working.code[chip][0]);
            chip_q   = acq_chip_sign(working.code[chip][1]);
            value_i  = history_i[h][position];
            value_q  = history_q[h][position];
            correlation_i += value_i * chip_i + value_q * chip_q;
            correlation_q += value_q * chip_i - value_i * chip_q;
          end
          entry.power = correlation_i * correlation_i + correlation_q * correlation_q;

          begin
            longint offset;
            offset = n - restart[h] - WINDOW_SPAN;
            if (offset >= PERIOD_LAGS) begin
              entry.armed     = 1'b1;
              entry.threshold = ((noise_last[h] >> 9) * longint'(working.factor)) >> 8;
            end
            noise_sum[h] += entry.power;
            if (offset % PERIOD_LAGS == PERIOD_LAGS - 1) begin
              noise_last[h] = noise_sum[h];
              noise_sum[h]  = 0;
            end
          end
        end
        lags[h][n % HISTORY] = entry;
      end

      count++;

      // Lag n-1 is judged now that lag n exists
      if (n >= 1)
        judge(n - 1);
    endfunction

    function void judge(longint n);
      bit found;
      found = 1'b0;
      for (int h = 0; h < HYPOTHESES; h++) begin
        acq_lag_t       entry;
        longint         power;
        longint         earlier;
        longint         later;
        longint         lower;
        longint         upper;
        acq_candidate_t candidate;

        entry = lags[h][n % HISTORY];
        if (!entry.armed)
          continue;
        power   = entry.power;
        earlier = neighbour_power(h, n - 1);
        later   = neighbour_power(h, n + 1);
        lower   = neighbour_power(h - 1, n);
        upper   = neighbour_power(h + 1, n);
        if (!(power > entry.threshold))
          continue;
        if (!(power > earlier && power >= later && power > lower && power >= upper))
          continue;

        // Candidate record
        candidate.lag        = n;
        candidate.hypothesis = h;
        candidate.power      = power;
        candidate.threshold  = entry.threshold;
        candidate.shift      = acq_bit_length(power) > 16 ? acq_bit_length(power) - 16 : 0;
        candidate.centre     = int'((power   >> candidate.shift) & 16'hFFFF);
        candidate.earlier    = int'((earlier >> candidate.shift) & 16'hFFFF);
        candidate.later      = int'((later   >> candidate.shift) & 16'hFFFF);
        candidate.lower      = int'((lower   >> candidate.shift) & 16'hFFFF);
        candidate.upper      = int'((upper   >> candidate.shift) & 16'hFFFF);

        // Estimator
        candidate.fine_timing    = acq_interpolate(candidate.centre, candidate.earlier, candidate.later);
        candidate.fine_frequency = acq_interpolate(candidate.centre, candidate.lower, candidate.upper);

        // Descriptor
        candidate.descriptor          = '0;
        candidate.descriptor[31:0]    = n[31:0];
        candidate.descriptor[34:32]   = h[2:0];
        candidate.descriptor[38:35]   = candidate.shift[3:0];
        candidate.descriptor[47:39]   = candidate.fine_timing[8:0];
        candidate.descriptor[56:48]   = candidate.fine_frequency[8:0];
        candidate.descriptor[63:58]   = candidate.centre[15:10];

        // The gap bit stays 0 here. It follows from drops in the queue,
        // which this model has no timing for, so the bench derives it.
        candidate.descriptor[GAP_BIT] = 1'b0;

        candidates.push_back(candidate);
        found = 1'b1;
      end
      if (found)
        flagged_lags.push_back(n);
    endfunction

  endclass

endpackage
