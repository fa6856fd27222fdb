// -----------------------------------------------------------------------------
// tda_tb_pkg.sv: descriptor arithmetic of the testbench's scoreboard
// -----------------------------------------------------------------------------

package tda_tb_pkg;

  // ===========================================================================
  // Sizes
  // ===========================================================================

  localparam int          COLUMNS     = 1024;
  localparam int          LABELS      = 16;
  localparam int          BINS        = 64;
  localparam int unsigned BIN_MAX     = 65535;
  localparam int unsigned COUNT_MAX   = 1048575;
  localparam int unsigned PAIR_MAX    = 1048575;
  localparam int unsigned COUNTER_MAX = 65535;
  localparam int          BEATS       = 11;
  localparam int          MAX_BUSY    = 9;
  localparam logic [7:0]  MARKER      = 8'hD5;

  typedef logic [63:0]  beat_t;
  typedef logic [127:0] wide_t;

  typedef struct packed {
    logic [31:0] count;
    logic [15:0] contrast;
    logic [15:0] energy;
    logic [15:0] homogeneity;
    logic [15:0] entropy;
  } features_t;

  // ===========================================================================
  // Tables
  // ===========================================================================

  int unsigned lbp_code  [256];
  int unsigned log2_part [64];

  function automatic int unsigned transitions(int unsigned pattern);
    int unsigned count;
    count = 0;
    for (int k = 0; k < 8; k++) begin
      if (pattern[k] != pattern[(k + 1) % 8])
        count++;
    end
    return count;
  endfunction

  function automatic void build_tables();
    int unsigned code;
    real         value;
    code = 0;
    for (int pattern = 0; pattern < 256; pattern++) begin
      if (transitions(pattern) <= 2) begin
        lbp_code[pattern] = code;
        code++;
      end else begin
        lbp_code[pattern] = 58;
      end
    end
    for (int i = 0; i < 64; i++) begin
      value = 256.0 * $ln(1.0 + (2.0 * i + 1.0) / 128.0) / $ln(2.0);
      log2_part[i] = $rtoi($floor(value + 0.5));
    end
  endfunction

  // ===========================================================================
  // Quotient, log2 and fractions
  // ===========================================================================

  function automatic int unsigned bit_length(wide_t x);
    int unsigned length;
    length = 0;
    for (int i = 0; i < 128; i++) begin
      if (x[i])
        length = i + 1;
    end
    return length;
  endfunction

  function automatic wide_t quotient(wide_t x, wide_t divisor, int unsigned k);
    int unsigned e;
    int unsigned s;
    wide_t       reciprocal;
    wide_t       x_short;
    wide_t       product;
    if (divisor == 0)
      return '0;
    e = bit_length(divisor);
    reciprocal = (wide_t'(1) << (24 + e)) / divisor;
    s = (bit_length(x) > 26) ? bit_length(x) - 26 : 0;
    x_short = x >> s;
    product = (x_short * reciprocal) << (k + s);
    return product >> (24 + e);
  endfunction

  function automatic int unsigned log2_estimate(wide_t v);
    int unsigned e;
    int unsigned index;
    wide_t       shifted;
    if (v == 0)
      return 0;
    e = bit_length(v) - 1;
    shifted = (v << 6) >> e;
    index = int'(shifted[5:0]);
    return 256 * e + log2_part[index];
  endfunction

  function automatic int unsigned fraction(int unsigned bin_value, int unsigned count);
    longint unsigned value;
    if (count == 0)
      return 0;
    value = (longint'(bin_value) * 256) / count;
    return (value > 255) ? 255 : int'(value);
  endfunction

  function automatic int unsigned limit16(wide_t value);
    return (value > 65535) ? 65535 : int'(value[15:0]);
  endfunction

  // ===========================================================================
  // Pair features
  // ===========================================================================

  function automatic features_t features(int unsigned counts [64]);
    features_t result;
    wide_t     count;
    wide_t     sum_contrast;
    wide_t     sum_energy;
    wide_t     sum_homogeneity;
    wide_t     sum_entropy;
    wide_t     c;
    wide_t     inner;
    int        d;
    int        g_count;
    int        g_part;
    count = 0;
    sum_contrast = 0;
    sum_energy = 0;
    sum_homogeneity = 0;
    sum_entropy = 0;
    for (int reference = 0; reference < 8; reference++) begin
      for (int current = 0; current < 8; current++) begin
        c = counts[8 * reference + current];
        d = (reference > current) ? reference - current : current - reference;
        count += c;
        sum_contrast += c * (d * d);
        sum_energy += c * c;
        sum_homogeneity += c * (65536 / (1 + d));
        sum_entropy += c * log2_estimate(c);
      end
    end
    result.count = count[31:0];
    result.contrast = 16'(limit16(quotient(sum_contrast, count, 10)));
    inner = quotient(sum_energy, count, 16);
    result.energy = 16'(limit16(quotient(inner, count, 0)));
    result.homogeneity = 16'(limit16(quotient(sum_homogeneity, count, 0)));
    g_count = int'(log2_estimate(count));
    g_part = int'(quotient(sum_entropy, count, 0));
    result.entropy = (g_count > g_part) ? 16'(limit16(wide_t'(g_count - g_part))) : 16'd0;
    return result;
  endfunction

  function automatic beat_t feature_beat(features_t f);
    return {f.entropy, f.homogeneity, f.energy, f.contrast};
  endfunction

  // ===========================================================================
  // Descriptor beats
  // ===========================================================================

  function automatic void make_descriptor(
    input  int unsigned view,
    input  int unsigned label,
    input  int unsigned sequence_number,
    input  int unsigned count,
    input  int unsigned lbp [64],
    input  int unsigned pair0 [64],
    input  int unsigned pair90 [64],
    output beat_t       beats [BEATS]
  );
    features_t   f0;
    features_t   f90;
    int unsigned fractions [59];
    logic        lbp_saturated;
    logic        pair_saturated;
    beat_t       beat;
    lbp_saturated = 1'b0;
    pair_saturated = 1'b0;
    for (int i = 0; i < 64; i++) begin
      if (lbp[i] == BIN_MAX)
        lbp_saturated = 1'b1;
      if (pair0[i] == BIN_MAX || pair90[i] == BIN_MAX)
        pair_saturated = 1'b1;
    end

    // Header
    beat = '0;
    beat[63:56] = MARKER;
    beat[55] = view[0];
    beat[51:48] = label[3:0];
    beat[47:28] = count[19:0];
    beat[26] = (count == COUNT_MAX);
    beat[25] = pair_saturated;
    beat[24] = lbp_saturated;
    beat[23:16] = sequence_number[7:0];
    beats[0] = beat;

    // LBP fractions
    for (int i = 0; i < 59; i++)
      fractions[i] = fraction(lbp[i], count);
    for (int b = 1; b < 8; b++) begin
      beat = '0;
      for (int i = 0; i < 8; i++)
        beat[8 * i +: 8] = fractions[8 * (b - 1) + i][7:0];
      beats[b] = beat;
    end

    // Last fractions, pair counts and features
    f0 = features(pair0);
    f90 = features(pair90);
    beat = '0;
    beat[7:0] = fractions[56][7:0];
    beat[15:8] = fractions[57][7:0];
    beat[23:16] = fractions[58][7:0];
    beat[43:24] = (f0.count > PAIR_MAX) ? 20'(PAIR_MAX) : f0.count[19:0];
    beat[63:44] = (f90.count > PAIR_MAX) ? 20'(PAIR_MAX) : f90.count[19:0];
    beats[8] = beat;
    beats[9] = feature_beat(f0);
    beats[10] = feature_beat(f90);
  endfunction

  // ===========================================================================
  // Stimulus random numbers
  // ===========================================================================

  // Own generator so that every simulator draws the same stimulus
  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] x;
    x = (state == 0) ? 32'h1234_5678 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

endpackage
