#!/usr/bin/env python3
# ===========================================================================
# check_model.py   Self-check of the PPE reference model
# ===========================================================================

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ppe_model as pm

SEED = 3071
THETA = 0x840


# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

def fault_pattern_index():
    original = pm.pattern_bit
    pm.pattern_bit = lambda seed, k: original(seed, (k + 1) % 4096)


def fault_lfsr_tap():
    def step(s):
        f = (s >> 11 ^ s >> 8 ^ s >> 7) & 1
        return ((s << 1) & 0xFFF) | f
    pm.lfsr_step = step
    pm.JUMP = pm.jump_matrices()


def fault_strip_clamp():
    pm.strip = lambda bit, i, q: (-i, -q) if bit else (i, q)


def fault_power_round():
    pm.power = lambda i, q: (i * i + q * q) >> 12


def fault_inclusion_zero():
    pm.included = lambda i, q, p, m, theta: p != 0 and i * i + q * q >= (theta * m * p) << 4


def fault_cordic_quadrant():
    def vector(i, q):
        x, y, z = 4 * i, 4 * q, 0
        for n, angle in enumerate(pm.CORDIC_ANGLES):
            if y >= 0:
                x, y, z = x + (y >> n), y - (x >> n), z + angle
            else:
                x, y, z = x - (y >> n), y + (x >> n), z - angle
        return ((z + 8) >> 4) % 4096
    pm.cordic_vector = vector


def fault_unwrap_sign():
    def unwrap(state, is_included, p):
        pred = pm.sext(state.reference + state.step, 28)
        u = None
        if not is_included:
            state.reference = pred
        elif state.first:
            u, e, state.first = pm.sext(p, 12), 0, False
        else:
            e = pm.sext((pred >> 8) - p, 12)
            u = pm.sext((pred >> 8) + e, 20)
        if is_included:
            state.reference = u << 8
            state.step = pm.sext(state.step + 4 * e, 24)
        return u
    pm.unwrap = unwrap


def fault_output_shift():
    pm.output_coefficients = lambda c_i, c_q, g, e2: (
        pm.sat(pm.rnd(c_i * g, 24 - e2 // 2), 24),
        pm.sat(pm.rnd(c_q * g, 24 - e2 // 2), 24))


FAULTS = {
    "pattern-index": (fault_pattern_index, "pattern bit taken from index k + 1 instead of k"),
    "lfsr-tap": (fault_lfsr_tap, "LFSR feedback without the s[4] tap"),
    "strip-clamp": (fault_strip_clamp, "stripped samples not clamped to +/-32,767"),
    "power-round": (fault_power_round, "per-symbol power truncated instead of rounded"),
    "inclusion-zero": (fault_inclusion_zero, "the E != 0 term dropped from the inclusion test"),
    "cordic-quadrant": (fault_cordic_quadrant, "vectoring without the half-turn pre-rotation"),
    "unwrap-sign": (fault_unwrap_sign, "unwrap error taken with the wrong sign"),
    "output-shift": (fault_output_shift, "output scaling one bit short"),
}


# ---------------------------------------------------------------------------
# Stimulus
# ---------------------------------------------------------------------------

def reference_pattern(seed):
    # stepped apart from the model, so a fault in the model cannot hide in the stimulus
    bits = []
    s = seed
    for _ in range(4096):
        bits.append(s >> 11 & 1)
        f = (s >> 11 ^ s >> 8 ^ s >> 7 ^ s >> 4) & 1
        s = ((s << 1) & 0xFFF) | f
    return bits


PATTERN = reference_pattern(SEED)


def band(n_size, edge=0, holes=()):
    excluded = set()
    for start, stop in holes:
        excluded.update(range(start, stop))
    return [k for k in range(edge, n_size - edge) if k not in excluded]


def to_sample(value):
    return pm.clamp(round(value), -32768, 32767)


def probe_symbols(n_size, m, channel, indices, noise=0.0, rng=None):
    """Bus samples of M probe symbols: the pattern applied to H(k) plus noise."""
    symbols = []
    for _ in range(m):
        symbol = []
        for k in indices:
            h = channel(k)
            if noise:
                h += complex(rng.gauss(0, noise), rng.gauss(0, noise))
            i, q = to_sample(h.real), to_sample(h.imag)
            if PATTERN[k]:
                i, q = to_sample(-i), to_sample(-q)
            symbol.append((k, i, q))
        symbols.append(symbol)
    return symbols


def linear_phase(amplitude, offset, phase, n_size, ripple=0.0):
    def channel(k):
        gain = amplitude * (1 + ripple * math.cos(2 * math.pi * k / 700))
        return gain * cmath.exp(2j * math.pi * (phase - offset * k / n_size))
    return channel


def beat_fields(beat):
    return pm.unpack_equalized(beat)


def output_energy(result):
    total = 0
    for beat in result.beats:
        c_i, c_q, _ = beat_fields(beat)
        total += c_i * c_i + c_q * c_q
    return total


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

results = []


def check(name, condition, detail=""):
    results.append(bool(condition))
    print(f"{'ok  ' if condition else 'FAIL'}  {name}  {detail}")


def check_lfsr():
    states = []
    s = SEED
    for _ in range(4095):
        states.append(s)
        s = pm.lfsr_step(s)
    check("LFSR period 4,095", s == SEED and len(set(states)) == 4095,
          f"({len(set(states))} distinct states)")

    mismatches = 0
    for seed in (SEED, 1, 0xABC, 0xFFF):
        s = seed
        for k in range(4096):
            mismatches += pm.lfsr_state(seed, k) != s
            s = pm.lfsr_step(s)
    mismatches += pm.lfsr_state(SEED, 4095) != pm.lfsr_state_stepped(SEED, 4095)
    check("jump-ahead equals stepping", mismatches == 0, f"({mismatches} mismatches)")


def check_cordic():
    # Below a magnitude of about 256 the floored shifts cost more than 2 LSB
    worst = 0.0
    for magnitude in (256, 1000, 5000, 300000, 524287):
        for step in range(0, 4096, 7):
            angle = 2 * math.pi * step / 4096 + 0.0003
            i = round(magnitude * math.cos(angle))
            q = round(magnitude * math.sin(angle))
            expected = math.atan2(q, i) / (2 * math.pi) * 4096
            error = (pm.cordic_vector(i, q) - expected + 2048) % 4096 - 2048
            worst = max(worst, abs(error))
    check("CORDIC vectoring against atan2 within 2 LSB", worst <= 2, f"(worst {worst:.2f} t12)")

    worst = 0.0
    gain = 4 * math.prod(math.sqrt(1 + 2.0 ** (-2 * n)) for n in range(12))
    for phi in range(0, 65536, 97):
        h = complex(300000, -200000)
        x, y = pm.cordic_rotate(int(h.real), int(h.imag), phi)
        expected = gain * h * cmath.exp(-2j * math.pi * phi / 65536)
        worst = max(worst, abs(complex(x, y) - expected) / abs(expected))
    check("CORDIC rotation within 1e-3", worst < 1e-3, f"(worst relative {worst:.1e})")


def check_timing():
    cases = [
        (4096, 0, 0.10, 0, ()),
        (4096, 32, -0.30, 0, ()),
        (4096, -100, 0.45, 148, ((1900, 2000),)),
        (4096, 32, 0.20, 148, ((1000, 1100),)),
        (2048, 20, -0.05, 74, ((600, 650),)),
    ]
    for n_size, offset, phase, edge, holes in cases:
        indices = band(n_size, edge, holes)
        channel = linear_phase(12000, offset, phase, n_size, ripple=0.3)
        result = pm.response(n_size, 2, SEED, THETA, 0, probe_symbols(n_size, 2, channel, indices))
        fit = result.fit
        recovered = -fit.timing * n_size / 2 ** 20
        phase_error = ((fit.phase / 65536 - phase + 0.5) % 1 - 0.5) * 65536
        check(f"timing {offset:+d} at N = {n_size}, edges {edge}, holes {len(holes)}",
              not fit.failed and fit.n == len(indices) and abs(recovered - offset) < 0.02
              and abs(phase_error) < 16,
              f"(offset {recovered:+.4f}, phase error {phase_error:+.1f} t16)")

        energy = output_energy(result)
        check("  output energy near 2^44", abs(energy / 2 ** 44 - 1) < 1e-3,
              f"({energy / 2 ** 44:.6f} of 2^44)")


def check_noise_ratio():
    indices = band(4096)
    channel = lambda k: complex(1000, 0)
    result = pm.response(4096, 4, SEED, THETA, 0, probe_symbols(4096, 4, channel, indices))
    ratios = {beat_fields(beat)[2] for beat in result.beats}
    check("noise ratio of a clean subcarrier (1000, 0), M = 4, is 0", ratios == {0},
          f"(values {sorted(ratios)[:4]})")

    m = 16
    true_ratio = (1 - 1 / m) * 1e-4 * 2 ** 14
    for level in (-6, -18, -30):
        amplitude = 32767 * 10 ** (level / 20)
        rng = random.Random(level)
        channel = linear_phase(amplitude, 5, 0.3, 4096)
        symbols = probe_symbols(4096, m, channel, indices, amplitude / 100 / math.sqrt(2), rng)
        result = pm.response(4096, m, SEED, THETA, 0, symbols)
        ratios = [nr for _, _, nr in result.equalized]
        mean = sum(ratios) / len(ratios)
        check(f"noise ratio at 40 dB SNR, M = 16, {level} dBFS",
              abs(mean - true_ratio) < 1.5 and max(ratios) < 64,
              f"(mean {mean:.3f} LSB, true {true_ratio:.3f} LSB)")


def check_degenerate():
    m = 2
    indices = band(4096, 148)
    channel = linear_phase(9000, 10, 0.0, 4096)
    symbols = probe_symbols(4096, m, channel, indices)
    zero_slots = (500, 501, 2222)
    for k in zero_slots:
        for symbol_number, value in enumerate((16000, -16000)):
            sample = -value if PATTERN[k] else value
            position = indices.index(k)
            symbols[symbol_number][position] = (k, sample, 0)
    for theta in (THETA, THETA & 0xF00):
        result = pm.response(4096, m, SEED, theta, 0, symbols)
        zero_beats = [beat_fields(result.beats[k]) for k in zero_slots]
        check(f"zero response (+16000, 0) then (-16000, 0) excluded, theta {theta}",
              result.fit.n == len(indices) - len(zero_slots)
              and all(fields == (0, 0, 65535) for fields in zero_beats),
              f"(n = {result.fit.n})")

    for count in (0, 1):
        few = [symbol[:count] for symbol in probe_symbols(4096, m, channel, [1000])]
        result = pm.response(4096, m, SEED, THETA, 9, few, channel=6)
        coefficients = {beat_fields(beat)[:2] for beat in result.beats}
        header_failed = result.header >> 16 & 1
        check(f"{count} included slots: fit failed, zero coefficients",
              result.fit.failed and result.ranging == 6 | 1 << 3 and header_failed
              and coefficients == {(0, 0)} and result.energy == 0,
              f"(ranging {result.ranging:#x}, header {result.header:#x})")


def check_equalize_floor():
    m = 2
    indices = band(4096, 148)
    channel = linear_phase(30000, 10, 0.0, 4096)
    symbols = probe_symbols(4096, m, channel, indices)
    weak = 1500
    position = indices.index(weak)
    for symbol in symbols:
        symbol[position] = (weak, -46 if PATTERN[weak] else 46, 0)
    result = pm.response(4096, m, SEED, THETA, 0, symbols)
    share = sum(value * value for value in beat_fields(result.beats[weak])[:2]) / 2 ** 44
    check("weak coherent slot (46, 0) counts in the fit but not in the output",
          result.fit.n == len(indices) and beat_fields(result.beats[weak]) == (0, 0, 65535),
          f"(n = {result.fit.n}, energy share {share:.3f})")
    floor = pm.above_floor
    pm.above_floor = lambda *arguments: True
    unfloored = pm.response(4096, m, SEED, THETA, 0, symbols)
    pm.above_floor = floor
    share = sum(value * value for value in beat_fields(unfloored.beats[weak])[:2]) / 2 ** 44
    check("  without the floor it would take most of the energy", share > 0.5,
          f"(energy share {share:.3f})")


def check_full_scale():
    m = 16
    k = next(k for k in range(4096) if PATTERN[k])
    symbols = [[(k, -32768, -32768), (k + 2, 32767, 0)] for _ in range(m)]
    result = pm.response(4096, m, SEED, THETA, 0, symbols)
    word = result.accumulated_words[k // 2] >> (64 * (k % 2)) & (1 << 64) - 1
    i_sum, q_sum, p_sum = pm.unpack_accumulated(word)
    check("M = 16 at full scale, -32,768 under a -1 bit, does not wrap",
          i_sum == 16 * 32767 and q_sum == 16 * 32767 and p_sum == 16 * 524256,
          f"(sums {i_sum}, {q_sum}, {p_sum})")


def check_header_and_enables():
    m = 3
    indices = band(2048, 74, ((300, 400),))
    channel = linear_phase(8000, -12, 0.0, 2048)
    symbols = probe_symbols(2048, m, channel, indices)
    result = pm.response(2048, m, SEED, THETA, 0x1234, symbols, channel=2)
    header = result.header
    fields = (header & 0xFFFF, header >> 16 & 1, header >> 17 & 1, header >> 18 & 31,
              header >> 23 & 0x1FFF, pm.sext(header >> 36, 16), header >> 52)
    expected = (0x1234, 0, 0, m, len(indices), result.fit.timing, 0)
    check("header beat fields", fields == expected, f"({header:#018x})")

    words = len({k // 2 for k in indices})
    enables = pm.bank_enable_count(2048, symbols)
    check("bank enables W (2M - 1) + 5N/2", enables == words * (2 * m - 1) + 5 * 2048 // 2,
          f"({enables})")


def main():
    faults = "\n".join(f"  {name:16} {text}" for name, (_, text) in FAULTS.items())
    parser = argparse.ArgumentParser(
        description="Check the PPE reference model. Prints one line per check and a final "
                    "PASS or FAIL line, and exits 1 on any failure.",
        epilog="Each fault perturbs one step of the model, and the check must then fail:\n"
               + faults,
        formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--inject-fault", choices=sorted(FAULTS), metavar="NAME",
                        help="perturb one model step before the checks run")
    arguments = parser.parse_args()
    if arguments.inject_fault:
        FAULTS[arguments.inject_fault][0]()
        print(f"fault injected: {arguments.inject_fault}")

    for step in (check_lfsr, check_cordic, check_timing, check_noise_ratio,
                 check_degenerate, check_equalize_floor, check_full_scale,
                 check_header_and_enables):
        try:
            step()
        except AssertionError as error:
            check(step.__name__, False, f"(assertion {error!r})")

    failed = results.count(False)
    if failed:
        print(f"model check FAIL: {failed} of {len(results)} checks failed")
        return 1
    print(f"model check PASS: {len(results)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
