// ===========================================================================
// ppe_stim_pkg.sv   Probe symbols from a channel response
// ===========================================================================
package ppe_stim_pkg;

  localparam real TWO_PI = 6.283185307179586;

  function automatic int clamp16(real value);
    longint rounded;
    rounded = longint'(value);
    if (rounded > 32767)
      return 32767;
    if (rounded < -32768)
      return -32768;
    return int'(rounded);
  endfunction

  function automatic real gauss();
    real u1;
    real u2;
    u1 = (real'($urandom_range(1000000, 1)) / 1000001.0);
    u2 = (real'($urandom_range(1000000, 0)) / 1000001.0);
    return $sqrt(-2.0 * $ln(u1)) * $cos(TWO_PI * u2);
  endfunction

  // ==========================================================================
  // One probe: its band, its channel and any forced samples
  // ==========================================================================

  class ppe_stimulus;

    int size;
    bit sparse;

    // Channel seen by the pattern: H(k) = A (1 + tilt x) e^(j 2 pi (phase - delay k / N))
    real amplitude;
    real delay;
    real phase;
    real tilt;
    real noise;

    bit probe [4096];

    // Forced values: stripped (sign follows the pattern) or raw bus samples
    bit forced [4096];
    bit forced_raw [4096];
    int forced_i [4096];
    int forced_q [4096];

    // Forced values change sign on odd symbols
    bit alternate [4096];

    // Slots half a turn off the channel
    bit inverted [4096];

    function new(int size);
      this.size = size;
      sparse = 0;
      amplitude = 8000.0;
      delay = 0.0;
      phase = 0.0;
      tilt = 0.0;
      noise = 0.0;
      for (int k = 0; k < 4096; k++) begin
        probe[k] = (k < size);
        forced[k] = 0;
        forced_raw[k] = 0;
        forced_i[k] = 0;
        forced_q[k] = 0;
        alternate[k] = 0;
        inverted[k] = 0;
      end
    endfunction

    function void randomize_channel(real low, real high);
      amplitude = low + (high - low) * real'($urandom_range(1000, 0)) / 1000.0;
      delay = real'($urandom_range(4000, 0)) / 100.0 - 20.0;
      phase = real'($urandom_range(1000, 0)) / 1000.0;
      tilt = real'($urandom_range(400, 0)) / 1000.0 - 0.2;
    endfunction

    function void exclude(int first, int last);
      for (int k = first; k <= last && k < 4096; k++)
        probe[k] = 0;
    endfunction

    function void only(int first, int last);
      for (int k = 0; k < 4096; k++)
        probe[k] = (k >= first && k <= last && k < size);
    endfunction

    function void force_slot(int k, int i, int q, bit raw);
      forced[k] = 1;
      forced_raw[k] = raw;
      forced_i[k] = i;
      forced_q[k] = q;
    endfunction

    // Bus sample of probe subcarrier k in the given symbol
    function void sample(int symbol, int k, bit minus, output int i, output int q);
      real angle;
      real gain;
      real sign;
      sign = minus ? -1.0 : 1.0;
      if (forced[k]) begin
        int fi;
        int fq;
        fi = forced_i[k];
        fq = forced_q[k];
        if (alternate[k] && symbol % 2 == 1) begin
          fi = -fi;
          fq = -fq;
        end
        if (forced_raw[k]) begin
          i = fi;
          q = fq;
        end else begin
          i = clamp16(sign * real'(fi));
          q = clamp16(sign * real'(fq));
        end
        return;
      end
      if (inverted[k])
        sign = -sign;
      angle = TWO_PI * (phase - delay * real'(k) / real'(size));
      gain = amplitude * (1.0 + tilt * (real'(k) - real'(size) / 2.0) / real'(size));
      i = clamp16(sign * gain * $cos(angle) + noise * gauss());
      q = clamp16(sign * gain * $sin(angle) + noise * gauss());
    endfunction

  endclass

endpackage
