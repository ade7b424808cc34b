// ===========================================================================
// ppe_ref_pkg.sv   Bit-exact reference of the tile arithmetic
// ===========================================================================
package ppe_ref_pkg;

  typedef logic signed [127:0] wide_t;

  localparam int ANGLE [12] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5};

  // ==========================================================================
  // Integer functions
  // ==========================================================================

  function automatic longint sext(longint x, int bits);
    return (x <<< (64 - bits)) >>> (64 - bits);
  endfunction

  function automatic wide_t sat(wide_t x, int bits);
    wide_t limit;
    limit = (wide_t'(1) <<< (bits - 1)) - 1;
    if (x > limit)
      return limit;
    if (x < -limit)
      return -limit;
    return x;
  endfunction

  function automatic wide_t rnd(wide_t v, int r);
    if (r > 0)
      return (v + (wide_t'(1) <<< (r - 1))) >>> r;
    return v <<< (-r);
  endfunction

  function automatic int lz(wide_t x, int bits);
    for (int i = bits - 1; i >= 0; i--)
      if (x[i])
        return bits - 1 - i;
    return bits;
  endfunction

  function automatic longint isqrt(longint w);
    longint root;
    longint bit_value;
    root = 0;
    bit_value = longint'(1) <<< 24;
    while (bit_value > 0) begin
      if ((root + bit_value) * (root + bit_value) <= w)
        root = root + bit_value;
      bit_value = bit_value >>> 1;
    end
    return root;
  endfunction

  function automatic longint clamp(longint x, longint low, longint high);
    if (x < low)
      return low;
    if (x > high)
      return high;
    return x;
  endfunction

  // ==========================================================================
  // Probe pattern
  // ==========================================================================

  bit pattern_bits [4096];
  int pattern_seed = -1;

  function automatic bit pattern(int seed, int k);
    logic [11:0] state;
    if (seed != pattern_seed) begin
      state = seed[11:0];
      for (int i = 0; i < 4096; i++) begin
        pattern_bits[i] = state[11];
        state = {state[10:0], state[11] ^ state[8] ^ state[7] ^ state[4]};
      end
      pattern_seed = seed;
    end
    return pattern_bits[k];
  endfunction

  // ==========================================================================
  // Ingest and inclusion
  // ==========================================================================

  function automatic void strip(input int i, input int q, input bit minus, output int is, output int qs, output int p);
    longint i_signed;
    longint q_signed;
    i_signed = minus ? -longint'(i) : longint'(i);
    q_signed = minus ? -longint'(q) : longint'(q);
    is = int'(clamp(i_signed, -32767, 32767));
    qs = int'(clamp(q_signed, -32767, 32767));
    p = int'((longint'(is) * is + longint'(qs) * qs + 2048) >>> 12);
  endfunction

  function automatic bit included(longint i, longint q, longint p, int m, int theta);
    longint energy;
    energy = i * i + q * q;
    return p != 0 && energy != 0 && energy >= ((longint'(theta) * m * p) <<< 4);
  endfunction

  // ==========================================================================
  // CORDIC
  // ==========================================================================

  function automatic int cordic_vector(longint i, longint q);
    longint x;
    longint y;
    longint z;
    longint x_next;
    x = 4 * i;
    y = 4 * q;
    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 32768;
    end
    for (int step = 0; step < 12; step++) begin
      if (y >= 0) begin
        x_next = x + (y >>> step);
        y = y - (x >>> step);
        z = z + ANGLE[step];
      end else begin
        x_next = x - (y >>> step);
        y = y + (x >>> step);
        z = z - ANGLE[step];
      end
      x = x_next;
    end
    return int'(((z + 8) >>> 4) & 4095);
  endfunction

  function automatic void cordic_rotate(input longint i, input longint q, input int phi, output longint x_out, output longint y_out);
    longint x;
    longint y;
    longint z;
    longint x_next;
    z = sext(-longint'(phi), 16);
    x = 4 * i;
    y = 4 * q;
    if (z >= 16384 || z < -16384) begin
      x = -x;
      y = -y;
      z = sext(z + 32768, 16);
    end
    for (int step = 0; step < 12; step++) begin
      if (z >= 0) begin
        x_next = x - (y >>> step);
        y = y + (x >>> step);
        z = z - ANGLE[step];
      end else begin
        x_next = x + (y >>> step);
        y = y - (x >>> step);
        z = z + ANGLE[step];
      end
      x = x_next;
    end
    x_out = x;
    y_out = y;
  endfunction

  // ==========================================================================
  // One response: sums in, ranging record, header and beats out
  // ==========================================================================

  class ppe_response;

    // Working registers and identity
    int channel;
    int sequence_number;
    int m;
    int seed;
    int theta;
    int floor_shift;
    int size;

    // Slot sums
    int i_sum [4096];
    int q_sum [4096];
    int p_sum [4096];

    // Bank enables of the accumulation
    int symbols;
    longint accumulate_reads;
    longint accumulate_writes;

    // Results
    bit fit_failed;
    int included_count;
    int timing;
    int phase;
    int power;
    wide_t coefficient_energy;
    bit [63:0] header;
    bit [51:0] record;
    bit [63:0] beats [];

    // Test bookkeeping
    string name;
    bit record_seen;
    longint last_in_cycle;

    // threshold is the THRESHOLD register: theta in bits 7:0, the floor shift in bits 11:8
    function new(int channel, int m, int seed, int threshold);
      this.channel = channel;
      this.m = m;
      this.seed = seed;
      theta = threshold & 255;
      floor_shift = (threshold >> 8) & 15;
      size = 2048;
      symbols = 0;
      accumulate_reads = 0;
      accumulate_writes = 0;
      record_seen = 0;
      name = "";
      for (int k = 0; k < 4096; k++) begin
        i_sum[k] = 0;
        q_sum[k] = 0;
        p_sum[k] = 0;
      end
    endfunction

    // Adds one probe subcarrier as received on the bus
    function void add(int k, int i, int q);
      int is;
      int qs;
      int p;
      strip(i, q, pattern(seed, k), is, qs, p);
      i_sum[k] += is;
      q_sum[k] += qs;
      p_sum[k] += p;
    endfunction

    // Bank enables of one symbol from its touched words: the first symbol writes without a read
    function void end_symbol(int touched_words);
      if (symbols > 0)
        accumulate_reads += touched_words;
      accumulate_writes += touched_words;
      symbols++;
    endfunction

    // Fit reads N / 2 words, equalize and output each read and write N / 2
    function longint bank_reads();
      return accumulate_reads + 3 * size / 2;
    endfunction

    function longint bank_writes();
      return accumulate_writes + size;
    endfunction

    function void finalize();
      bit use_slot [];
      longint reference;
      longint step;
      longint predicted;
      longint unwrapped;
      longint error;
      bit first;
      longint count;
      longint sum_k;
      longint sum_kk;
      longint sum_u;
      longint sum_ku;
      longint sum_p;
      wide_t den;
      wide_t num;
      wide_t quotient;
      wide_t slope;
      wide_t value;
      wide_t intercept;
      longint angle;
      longint x;
      longint y;
      wide_t energy;
      int shift;
      wide_t mantissa;
      wide_t reciprocal;
      wide_t excess;
      wide_t excess_norm;
      int noise [];
      int coef_i [];
      int coef_q [];
      wide_t coef_energy;
      int even_shift;
      longint root;
      wide_t gain;
      wide_t out_i;
      wide_t out_q;

      use_slot = new[size];
      noise = new[size];
      coef_i = new[size];
      coef_q = new[size];
      beats = new[size];

      // Pass 1: inclusion, phase unwrap and sums
      reference = 0;
      step = 0;
      first = 1;
      count = 0;
      sum_k = 0;
      sum_kk = 0;
      sum_u = 0;
      sum_ku = 0;
      sum_p = 0;
      for (int k = 0; k < size; k++) begin
        use_slot[k] = included(i_sum[k], q_sum[k], p_sum[k], m, theta);
        predicted = sext(reference + step, 28);
        if (!use_slot[k]) begin
          reference = predicted;
        end else begin
          int p;
          p = cordic_vector(i_sum[k], q_sum[k]);
          if (first) begin
            unwrapped = sext(p, 12);
            error = 0;
            first = 0;
          end else begin
            error = sext(p - (predicted >>> 8), 12);
            unwrapped = sext((predicted >>> 8) + error, 20);
          end
          reference = sext(unwrapped <<< 8, 28);
          step = sext(step + 4 * error, 24);
          count++;
          sum_k += k;
          sum_kk += longint'(k) * k;
          sum_u += unwrapped;
          sum_ku += longint'(k) * unwrapped;
          sum_p += p_sum[k];
        end
      end
      included_count = int'(count);

      // Fit solve
      if (count < 2) begin
        fit_failed = 1;
        timing = 0;
        phase = 0;
        power = 0;
        slope = 0;
        intercept = 0;
      end else begin
        fit_failed = 0;
        den = wide_t'(count) * sum_kk - wide_t'(sum_k) * sum_k;
        num = wide_t'(count) * sum_ku - wide_t'(sum_k) * sum_u;
        quotient = ((num < 0 ? -num : num) <<< 12) / den;
        if (quotient > 24'hFFFFFF)
          quotient = 24'hFFFFFF;
        slope = (num < 0) ? -quotient : quotient;
        value = wide_t'(sum_u) * 4096 - slope * sum_k;
        intercept = (value < 0) ? -((-value) / count) : value / count;
        timing = int'(clamp(longint'(slope >>> 4), -32768, 32767));
        phase = int'((intercept >>> 8) & 16'hFFFF);
        power = int'(clamp(sum_p / (8 * count * m), 0, 65535));
      end

      // Pass 2: rotation, reciprocal and noise ratio
      angle = longint'(intercept) & 24'hFFFFFF;
      coef_energy = 0;
      for (int k = 0; k < size; k++) begin
        energy = wide_t'(i_sum[k]) * i_sum[k] + wide_t'(q_sum[k]) * q_sum[k];
        if (fit_failed || !use_slot[k] || (energy <<< floor_shift) < ((wide_t'(m) * m * power) <<< 15)) begin
          coef_i[k] = 0;
          coef_q[k] = 0;
          noise[k] = 65535;
        end else begin
          cordic_rotate(i_sum[k], q_sum[k], int'(angle >>> 8), x, y);
          shift = lz(energy, 40);
          mantissa = (energy <<< shift) >>> 24;
          reciprocal = (wide_t'(1) <<< 31) / mantissa;
          coef_i[k] = int'(sat(rnd(wide_t'(x) * reciprocal, 29 - shift), 24));
          coef_q[k] = int'(sat(rnd(-wide_t'(y) * reciprocal, 29 - shift), 24));
          excess = wide_t'(m) * p_sum[k] * 4096 - energy;
          if (excess <= 0) begin
            noise[k] = 0;
          end else begin
            excess_norm = (excess <<< shift) >>> 20;
            if (excess_norm >= (1 << 22))
              noise[k] = 65535;
            else
              noise[k] = int'(clamp(longint'((excess_norm * reciprocal + (1 << 20)) >>> 21), 0, 65535));
          end
          coef_energy += wide_t'(coef_i[k]) * coef_i[k] + wide_t'(coef_q[k]) * coef_q[k];
        end
        angle = (angle + longint'(slope)) & 24'hFFFFFF;
      end

      // Pass 3: unit-energy scaling
      coefficient_energy = coef_energy;
      if (coef_energy == 0) begin
        gain = 0;
        even_shift = 0;
      end else begin
        even_shift = lz(coef_energy, 64) & ~1;
        root = isqrt(longint'(((coef_energy <<< even_shift) >>> 32) & 64'hFFFFFFFF));
        gain = (wide_t'(1) <<< 31) / root;
      end
      for (int k = 0; k < size; k++) begin
        out_i = sat(rnd(wide_t'(coef_i[k]) * gain, 25 - even_shift / 2), 24);
        out_q = sat(rnd(wide_t'(coef_q[k]) * gain, 25 - even_shift / 2), 24);
        beats[k] = {noise[k][15:0], out_q[23:0], out_i[23:0]};
      end

      header = '0;
      header[15:0] = sequence_number[15:0];
      header[16] = fit_failed;
      header[17] = (size == 4096);
      header[22:18] = m[4:0];
      header[35:23] = included_count[12:0];
      header[51:36] = timing[15:0];
      record = {power[15:0], phase[15:0], timing[15:0], fit_failed, channel[2:0]};
    endfunction

  endclass

endpackage
