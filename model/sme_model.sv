package sme_model_pkg;

  localparam int BINS = 1024;
  localparam int ROWS = 8;

  typedef logic signed [127:0] wide_t;
  typedef logic [127:0]        uwide_t;

  typedef logic signed [23:0] bin_t;
  typedef logic signed [31:0] average_t;

  // FLAG BITS OF RECORD WORD 0
  localparam int FLAG_FIT_DEGENERATE    = 56;
  localparam int FLAG_FIT_SATURATED     = 57;
  localparam int FLAG_SPECTRUM_DARK     = 58;
  localparam int FLAG_TRUNCATED         = 59;
  localparam int FLAG_TABLE_FULL        = 60;
  localparam int FLAG_AVERAGE_RESTARTED = 61;

  typedef struct {
    logic [31:0] shot_id;
    logic [15:0] normalization;       // unsigned Q1.15
    logic [15:0] pixel_threshold;     // signed
    logic [22:0] spike_threshold;
    logic [3:0]  avg_shift;
    logic [9:0]  window_a_first;
    logic [9:0]  window_a_last;
    logic [9:0]  window_b_first;
    logic [9:0]  window_b_last;
    bit          restart;
    bit          truncated;
  } shot_settings_t;

  typedef struct {
    longint n;
    longint sx;
    longint sxx;
    longint sy;
    longint sxy;
  } fit_sums_t;

  typedef struct {
    logic signed [47:0] slope;        // Q.16
    logic signed [47:0] intercept;    // Q.8
    bit                 degenerate;
    bit                 saturated;
  } fit_t;

  typedef struct {
    logic [9:0]  first_bin;
    logic [9:0]  last_bin;
    logic [33:0] s0;
    logic [43:0] s1;
    logic [53:0] s2;
  } spike_t;

  typedef struct {
    logic [33:0] s0;
    logic [43:0] s1;
    logic [53:0] s2;
  } moment_sums_t;

  // ARITHMETIC HELPERS

  function automatic wide_t saturate(wide_t value, int bits, output bit clamped, input bit symmetric = 1'b0);
    wide_t high;
    wide_t low;
    high = (wide_t'(1) <<< (bits - 1)) - 1;
    low  = symmetric ? -high : -high - 1;
    clamped = 1'b0;
    if (value > high) begin
      clamped = 1'b1;
      return high;
    end
    if (value < low) begin
      clamped = 1'b1;
      return low;
    end
    return value;
  endfunction

  function automatic wide_t sat(wide_t value, int bits);
    bit clamped;
    return saturate(value, bits, clamped);
  endfunction

  // Division is done on magnitudes so that no simulator's wide signed division is relied on
  function automatic wide_t divide_trunc(wide_t numerator, wide_t denominator);
    uwide_t magnitude;
    uwide_t divisor;
    uwide_t quotient;
    bit     negative;
    negative  = (numerator < 0) != (denominator < 0);
    magnitude = uwide_t'((numerator < 0) ? -numerator : numerator);
    divisor   = uwide_t'((denominator < 0) ? -denominator : denominator);
    quotient  = magnitude / divisor;
    return negative ? -wide_t'(quotient) : wide_t'(quotient);
  endfunction

  // PIXEL CORRECTION

  function automatic logic signed [15:0] pixel(logic [15:0] sample, logic [15:0] pedestal,
                                               logic [15:0] gain, logic [15:0] threshold);
    longint difference;
    longint rounded;
    longint corrected;
    difference = longint'(sample) - longint'(pedestal);
    rounded    = (difference * longint'(gain) + (longint'(1) <<< 13)) >>> 14;
    corrected  = longint'(sat(wide_t'(rounded), 16));
    if (corrected >= longint'($signed(threshold)))
      return corrected[15:0];
    return '0;
  endfunction

  // COLUMN SUM AND NORMALIZATION

  // Calibration row r is gain [32r+31:32r+16] and pedestal [32r+15:32r]
  function automatic bin_t column_bin(logic [127:0] samples, logic [255:0] calibration,
                                      logic [15:0] pixel_threshold, logic [15:0] normalization);
    longint sum;
    longint scaled;
    sum = 0;
    for (int r = 0; r < ROWS; r++)
      sum += longint'(pixel(samples[16*r +: 16], calibration[32*r +: 16],
                            calibration[32*r+16 +: 16], pixel_threshold));
    scaled = (sum * longint'(normalization) + (longint'(1) <<< 14)) >>> 15;
    return scaled[23:0];
  endfunction

  // BACKGROUND FIT

  function automatic bit in_fit_set(int x, shot_settings_t settings);
    return (x >= int'(settings.window_a_first) && x <= int'(settings.window_a_last)) ||
           (x >= int'(settings.window_b_first) && x <= int'(settings.window_b_last));
  endfunction

  function automatic fit_sums_t fit_sums(bin_t bin_values[BINS], shot_settings_t settings);
    fit_sums_t sums;
    sums = '{default: 0};
    for (int x = 0; x < BINS; x++) begin
      if (in_fit_set(x, settings)) begin
        sums.n   += 1;
        sums.sx  += x;
        sums.sxx += longint'(x) * x;
        sums.sy  += longint'(bin_values[x]);
        sums.sxy += longint'(bin_values[x]) * x;
      end
    end
    return sums;
  endfunction

  function automatic fit_t fit_solve(fit_sums_t sums);
    fit_t   result;
    wide_t  divisor;
    wide_t  slope_dividend;
    wide_t  intercept_dividend;
    bit     slope_clamped;
    bit     intercept_clamped;
    result = '{slope: '0, intercept: '0, degenerate: 1'b0, saturated: 1'b0};
    divisor = wide_t'(sums.n) * wide_t'(sums.sxx) - wide_t'(sums.sx) * wide_t'(sums.sx);
    if (divisor == 0) begin
      result.degenerate = 1'b1;
      return result;
    end
    slope_dividend     = (wide_t'(sums.n) * wide_t'(sums.sxy) - wide_t'(sums.sx) * wide_t'(sums.sy)) <<< 16;
    intercept_dividend = (wide_t'(sums.sxx) * wide_t'(sums.sy) - wide_t'(sums.sx) * wide_t'(sums.sxy)) <<< 8;
    // The fit clamps to plus and minus (2^47 - 1)
    result.slope     = saturate(divide_trunc(slope_dividend, divisor), 48, slope_clamped, 1'b1);
    result.intercept = saturate(divide_trunc(intercept_dividend, divisor), 48, intercept_clamped, 1'b1);
    result.saturated = slope_clamped || intercept_clamped;
    return result;
  endfunction

  // POST PASS

  function automatic wide_t baseline(fit_t fit, int x);
    return (wide_t'(fit.intercept) * 256 + wide_t'(fit.slope) * x + (wide_t'(1) <<< 15)) >>> 16;
  endfunction

  function automatic bin_t corrected_bin(bin_t y, fit_t fit, int x);
    wide_t difference;
    difference = wide_t'(y) - baseline(fit, x);
    return bin_t'(sat(difference, 24));
  endfunction

  function automatic logic [22:0] thresholded_bin(bin_t v, logic [22:0] spike_threshold);
    longint limit;
    limit = (spike_threshold == 0) ? 1 : longint'(spike_threshold);
    if (longint'(v) >= limit)
      return v[22:0];
    return '0;
  endfunction

  function automatic average_t average_update(average_t average, bin_t v, logic [3:0] shift, bit restart);
    longint target;
    longint step;
    longint updated;
    target = longint'(v) * 256;
    if (restart)
      return target[31:0];
    step    = (target - longint'(average)) >>> shift;
    updated = longint'(average) + step;
    return updated[31:0];
  endfunction

  // MOMENTS

  function automatic logic [31:0] centroid(moment_sums_t sums);
    uwide_t quotient;
    if (sums.s0 == 0)
      return '0;
    quotient = (uwide_t'(sums.s1) << 16) / uwide_t'(sums.s0);
    return quotient[31:0];
  endfunction

  function automatic logic [31:0] variance(moment_sums_t sums);
    uwide_t dividend;
    uwide_t divisor;
    uwide_t quotient;
    if (sums.s0 == 0)
      return '0;
    dividend = (uwide_t'(sums.s0) * uwide_t'(sums.s2) - uwide_t'(sums.s1) * uwide_t'(sums.s1)) << 12;
    divisor  = uwide_t'(sums.s0) * uwide_t'(sums.s0);
    quotient = dividend / divisor;
    return quotient[31:0];
  endfunction

  // SEGMENTATION

  function automatic void segment(logic [22:0] t[BINS], output spike_t spikes[$], output moment_sums_t spectrum);
    spike_t current;
    bit     open;
    spikes   = {};
    spectrum = '{s0: '0, s1: '0, s2: '0};
    open     = 1'b0;
    current  = '{first_bin: '0, last_bin: '0, s0: '0, s1: '0, s2: '0};
    for (int x = 0; x < BINS; x++) begin
      longint unsigned value;
      value = longint'(t[x]);
      spectrum.s0 += value;
      spectrum.s1 += value * x;
      spectrum.s2 += value * x * x;
      if (value != 0) begin
        if (!open) begin
          open = 1'b1;
          current = '{first_bin: x[9:0], last_bin: x[9:0], s0: '0, s1: '0, s2: '0};
        end
        current.last_bin = x[9:0];
        current.s0 += value;
        current.s1 += value * x;
        current.s2 += value * x * x;
      end else if (open) begin
        spikes.push_back(current);
        open = 1'b0;
      end
    end
    if (open)
      spikes.push_back(current);
  endfunction

  // SPIKE TABLE
  // The depth is a parameter of the design, set at synthesis. The engine keeps every spike of a shot, and a table
  // of any depth holds the first entries of that list, since it is sorted by S0 and keeps bin order on ties.
  localparam int DEPTH_MIN  = 12;
  localparam int DEPTH_MAX  = 64;
  localparam int SPIKES_MAX = BINS / 2;

  function automatic void table_insert(ref spike_t entries[$], input spike_t spike, input int depth);
    int position;
    if (entries.size() == depth && spike.s0 <= entries[depth-1].s0)
      return;
    position = entries.size();
    while (position > 0 && entries[position-1].s0 < spike.s0)
      position--;
    entries.insert(position, spike);
    if (entries.size() > depth)
      void'(entries.pop_back());
  endfunction

  // RECORD WORDS

  function automatic logic [63:0] moment_word(moment_sums_t sums);
    return {variance(sums), centroid(sums)};
  endfunction

  function automatic moment_sums_t spike_sums(spike_t spike);
    return '{s0: spike.s0, s1: spike.s1, s2: spike.s2};
  endfunction

  function automatic int found_of(logic [63:0] first_word);
    return int'(first_word[41:32]);
  endfunction

  function automatic int kept_of(logic [63:0] first_word);
    return int'(first_word[54:48]);
  endfunction

  // Cuts the records of the whole table to a table of the given depth: KEPT, TABLE_FULL and the spike words
  function automatic void cut_to_depth(ref logic [63:0] words[$], input int depth);
    int found = found_of(words[0]);
    int kept  = (found < depth) ? found : depth;
    words[0][54:48]           = 7'(kept);
    words[0][FLAG_TABLE_FULL] = found > depth;
    while (words.size() > 5 + 2 * kept)
      void'(words.pop_back());
  endfunction

  class sme_engine;

    average_t    average[BINS];
    bit          average_known;

    // last shot, kept for reports
    fit_sums_t    last_sums;
    fit_t         last_fit;
    moment_sums_t last_spectrum;
    spike_t       last_spikes[$];
    spike_t       last_table[$];
    bin_t         last_corrected[BINS];
    logic [22:0]  last_thresholded[BINS];

    function new();
      this.average_known = 1'b0;
      foreach (average[x])
        average[x] = '0;
    endfunction

    function void core_reset();
      average_known = 1'b0;
    endfunction

    // One shot from its 1,024 bins to the record words of a table that keeps every spike, moving the running
    // average on
    function void run_shot(shot_settings_t settings, bin_t bin_values[BINS], output logic [63:0] words[$]);
      logic [7:0]  flags;
      logic [9:0]  found;

      last_sums = fit_sums(bin_values, settings);
      last_fit  = fit_solve(last_sums);

      for (int x = 0; x < BINS; x++) begin
        last_corrected[x]   = corrected_bin(bin_values[x], last_fit, x);
        last_thresholded[x] = thresholded_bin(last_corrected[x], settings.spike_threshold);
        average[x] = average_update(average[x], last_corrected[x], settings.avg_shift, settings.restart);
      end
      average_known = 1'b1;

      segment(last_thresholded, last_spikes, last_spectrum);
      last_table = {};
      foreach (last_spikes[k])
        table_insert(last_table, last_spikes[k], SPIKES_MAX);

      found = 10'(last_spikes.size());
      flags = '0;
      flags[FLAG_FIT_DEGENERATE - 56]    = last_fit.degenerate;
      flags[FLAG_FIT_SATURATED - 56]     = last_fit.saturated;
      flags[FLAG_SPECTRUM_DARK - 56]     = (last_spectrum.s0 == 0);
      flags[FLAG_TRUNCATED - 56]         = settings.truncated;
      flags[FLAG_AVERAGE_RESTARTED - 56] = settings.restart;

      words = {};
      words.push_back({flags, 1'b0, 7'b0, 6'b0, found, settings.shot_id});
      words.push_back(64'(last_fit.slope));
      words.push_back(64'(last_fit.intercept));
      words.push_back(moment_word(last_spectrum));
      words.push_back({30'b0, last_spectrum.s0});
      foreach (last_table[k]) begin
        words.push_back(moment_word(spike_sums(last_table[k])));
        words.push_back({last_table[k].s0, 4'b0, last_table[k].last_bin, 6'b0, last_table[k].first_bin});
      end
    endfunction

  endclass

endpackage
