#!/usr/bin/env python3
# ===========================================================================
# ppe_model.py   Bit-exact reference model of the PPE tile
# ===========================================================================

from dataclasses import dataclass, field
from math import isqrt

WORDS = 2048
BANKS = 8
CLEAR_ENABLES = 2048

CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5]


# ---------------------------------------------------------------------------
# Notation
# ---------------------------------------------------------------------------

def clamp(x, low, high):
    return max(low, min(high, x))


def sat(x, bits):
    limit = (1 << (bits - 1)) - 1
    return clamp(x, -limit, limit)


def rnd(v, r):
    if r > 0:
        return (v + (1 << (r - 1))) >> r
    return v << -r


def sext(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def lz(x, bits):
    assert 0 <= x < (1 << bits)
    return bits - x.bit_length()


def sign(x):
    return (x > 0) - (x < 0)


def fits(x, bits):
    return -(1 << (bits - 1)) <= x < (1 << (bits - 1))


# ---------------------------------------------------------------------------
# Probe pattern
# ---------------------------------------------------------------------------

def lfsr_step(s):
    f = (s >> 11 ^ s >> 8 ^ s >> 7 ^ s >> 4) & 1
    return ((s << 1) & 0xFFF) | f


def lfsr_state_stepped(seed, k):
    s = seed & 0xFFF
    for _ in range(k):
        s = lfsr_step(s)
    return s


def apply_matrix(columns, s):
    result = 0
    for j in range(12):
        if s >> j & 1:
            result ^= columns[j]
    return result


def jump_matrices():
    # columns of A^(2^j), each the image of one basis state
    step = [lfsr_step(1 << j) for j in range(12)]
    matrices = []
    for _ in range(12):
        matrices.append(step)
        step = [apply_matrix(step, column) for column in step]
    return matrices


JUMP = jump_matrices()


def lfsr_state(seed, k):
    assert 0 <= k < 4096
    s = seed & 0xFFF
    for j in range(12):
        if k >> j & 1:
            s = apply_matrix(JUMP[j], s)
    return s


def pattern_bit(seed, k):
    return lfsr_state(seed, k) >> 11 & 1


# ---------------------------------------------------------------------------
# Ingest
# ---------------------------------------------------------------------------

def strip(bit, i, q):
    i_stripped = clamp(-i if bit else i, -32767, 32767)
    q_stripped = clamp(-q if bit else q, -32767, 32767)
    return i_stripped, q_stripped


def power(i_stripped, q_stripped):
    return (i_stripped * i_stripped + q_stripped * q_stripped + 2048) >> 12


def accumulate(seed, symbols):
    """Return the (I, Q, P) sums of all 4,096 slots after the probe symbols."""
    slots = [(0, 0, 0)] * 4096
    for symbol in symbols:
        previous = -1
        for k, i, q in symbol:
            assert previous < k < 4096
            assert fits(i, 16) and fits(q, 16)
            previous = k
            i_stripped, q_stripped = strip(pattern_bit(seed, k), i, q)
            i_sum, q_sum, p_sum = slots[k]
            slots[k] = (sext(i_sum + i_stripped, 20),
                        sext(q_sum + q_stripped, 20),
                        (p_sum + power(i_stripped, q_stripped)) & 0xFFFFFF)
    return slots


# ---------------------------------------------------------------------------
# Bank words
# ---------------------------------------------------------------------------

def bank_location(word):
    return word % BANKS, word // BANKS


def pack_accumulated(i_sum, q_sum, p_sum):
    return (i_sum & 0xFFFFF) | (q_sum & 0xFFFFF) << 20 | p_sum << 40


def unpack_accumulated(slot):
    return (sext(slot, 20), sext(slot >> 20, 20), slot >> 40 & 0xFFFFFF)


def pack_equalized(c_i, c_q, nr):
    return (c_i & 0xFFFFFF) | (c_q & 0xFFFFFF) << 24 | nr << 48


def unpack_equalized(slot):
    return (sext(slot, 24), sext(slot >> 24, 24), slot >> 48 & 0xFFFF)


def words_of(slot_values):
    words = []
    for w in range(WORDS):
        words.append(slot_values[2 * w] | slot_values[2 * w + 1] << 64)
    return words


def slots_of(words):
    values = []
    for word in words:
        values.append(word & (1 << 64) - 1)
        values.append(word >> 64)
    return values


# ---------------------------------------------------------------------------
# Inclusion
# ---------------------------------------------------------------------------

def included(i_sum, q_sum, p_sum, m, theta):
    e = i_sum * i_sum + q_sum * q_sum
    return p_sum != 0 and e != 0 and e >= (theta * m * p_sum) << 4


# ---------------------------------------------------------------------------
# CORDIC
# ---------------------------------------------------------------------------

def cordic_vector(i, q):
    x, y, z = 4 * i, 4 * q, 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for n, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> n), y - (x >> n), z + angle
        else:
            x, y, z = x - (y >> n), y + (x >> n), z - angle
        assert fits(x, 24) and fits(y, 24)
    return ((z + 8) >> 4) % 4096


def cordic_rotate(i, q, phi):
    z, x, y = sext(-phi, 16), 4 * i, 4 * q
    if z >= 16384 or z < -16384:
        x, y, z = -x, -y, sext(z + 32768, 16)
    for n, angle in enumerate(CORDIC_ANGLES):
        if z >= 0:
            x, y, z = x - (y >> n), y + (x >> n), z - angle
        else:
            x, y, z = x + (y >> n), y - (x >> n), z + angle
        assert fits(x, 24) and fits(y, 24)
    return x, y


# ---------------------------------------------------------------------------
# Phase unwrap
# ---------------------------------------------------------------------------

@dataclass
class Unwrap:
    reference: int = 0
    step: int = 0
    first: bool = True


def unwrap(state, is_included, p):
    """Advance the unwrap by one slot and return u, or None when excluded."""
    pred = sext(state.reference + state.step, 28)
    u = None
    if not is_included:
        state.reference = pred
    elif state.first:
        u = sext(p, 12)
        e = 0
        state.first = False
    else:
        e = sext(p - (pred >> 8), 12)
        u = sext((pred >> 8) + e, 20)
    if is_included:
        state.reference = u << 8
        state.step = sext(state.step + 4 * e, 24)
    return u


# ---------------------------------------------------------------------------
# Least-squares fit and ranging record
# ---------------------------------------------------------------------------

@dataclass
class FitSums:
    n: int = 0
    sk: int = 0
    skk: int = 0
    su: int = 0
    sku: int = 0
    sp: int = 0


@dataclass
class Fit:
    failed: bool
    n: int
    slope: int = 0
    intercept: int = 0
    timing: int = 0
    phase: int = 0
    power: int = 0


def fit_pass(slots, n_size, m, theta):
    state = Unwrap()
    sums = FitSums()
    for k in range(n_size):
        i_sum, q_sum, p_sum = slots[k]
        is_included = included(i_sum, q_sum, p_sum, m, theta)
        p = cordic_vector(i_sum, q_sum) if is_included else 0
        u = unwrap(state, is_included, p)
        if is_included:
            sums.n += 1
            sums.sk += k
            sums.skk += k * k
            sums.su += u
            sums.sku += k * u
            sums.sp += p_sum
    for value in (sums.sk, sums.skk, sums.su, sums.sku, sums.sp):
        assert fits(value, 64)
    return sums


def fit_solve(sums, m):
    n = sums.n
    if n < 2:
        return Fit(failed=True, n=n)
    den = n * sums.skk - sums.sk * sums.sk
    num = n * sums.sku - sums.sk * sums.su
    q = min((abs(num) << 12) // den, (1 << 24) - 1)
    slope = sign(num) * q
    v = (sums.su << 12) - slope * sums.sk
    b = sign(v) * (abs(v) // n)
    return Fit(failed=False, n=n, slope=slope, intercept=b,
               timing=clamp(slope >> 4, -32768, 32767),
               phase=(b >> 8) % (1 << 16),
               power=min(sums.sp // (8 * n * m), 65535))


def tile_ranging_record(fit):
    return (int(fit.failed)
            | (fit.timing & 0xFFFF) << 1
            | fit.phase << 17
            | fit.power << 33)


def ranging_word(fit, channel):
    return channel & 7 | tile_ranging_record(fit) << 3


# ---------------------------------------------------------------------------
# Equalize
# ---------------------------------------------------------------------------

def reciprocal(e):
    s = lz(e, 40)
    mt = (e << s) >> 24
    assert 1 << 15 <= mt < 1 << 16
    return s, (1 << 31) // mt


def coefficients(x, y, s, rm):
    return sat(rnd(x * rm, 29 - s), 24), sat(rnd(-y * rm, 29 - s), 24)


def noise_ratio(m, p_sum, e, s, rm):
    d = m * p_sum * 4096 - e
    if d <= 0:
        return 0
    dn = (d << s) >> 20
    if dn >= 1 << 22:
        return 65535
    return min((dn * rm + (1 << 20)) >> 21, 65535)


def equalize_slot(i_sum, q_sum, p_sum, m, phi):
    x, y = cordic_rotate(i_sum, q_sum, phi)
    e = i_sum * i_sum + q_sum * q_sum
    s, rm = reciprocal(e)
    c_i, c_q = coefficients(x, y, s, rm)
    return c_i, c_q, noise_ratio(m, p_sum, e, s, rm)


def above_floor(i_sum, q_sum, m, power, floor_shift):
    """Equalize floor: the slot's power is within 2^f of the response's mean."""
    e = i_sum * i_sum + q_sum * q_sum
    return (e << floor_shift) >= (m * m * power) << 15


def equalize_pass(slots, n_size, m, theta, fit, floor_shift=8):
    """Return the (C_I, C_Q, NR) of every visited slot and the energy."""
    theta_angle = fit.intercept % (1 << 24)
    equalized = []
    energy = 0
    for k in range(n_size):
        i_sum, q_sum, p_sum = slots[k]
        phi = theta_angle >> 8
        if (not fit.failed and included(i_sum, q_sum, p_sum, m, theta)
                and above_floor(i_sum, q_sum, m, fit.power, floor_shift)):
            c_i, c_q, nr = equalize_slot(i_sum, q_sum, p_sum, m, phi)
            energy += c_i * c_i + c_q * c_q
        else:
            c_i, c_q, nr = 0, 0, 65535
        equalized.append((c_i, c_q, nr))
        theta_angle = (theta_angle + fit.slope) % (1 << 24)
    assert energy < 1 << 64
    return equalized, energy


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------

def output_gain(energy):
    """Return (g, e2) for the unit-energy scaling."""
    if energy == 0:
        return 0, 0
    e2 = lz(energy, 64) & ~1
    w = (energy << e2) >> 32
    assert 1 << 30 <= w < 1 << 32
    qs = isqrt(w)
    return (1 << 31) // qs, e2


def output_coefficients(c_i, c_q, g, e2):
    return (sat(rnd(c_i * g, 25 - e2 // 2), 24),
            sat(rnd(c_q * g, 25 - e2 // 2), 24))


def coefficient_beat(c_i, c_q, nr):
    return pack_equalized(c_i, c_q, nr)


def header_beat(sequence, fit, n_size, m):
    return (sequence & 0xFFFF
            | int(fit.failed) << 16
            | int(n_size == 4096) << 17
            | m << 18
            | fit.n << 23
            | (fit.timing & 0xFFFF) << 36)


# ---------------------------------------------------------------------------
# Response
# ---------------------------------------------------------------------------

@dataclass
class Response:
    accumulated_words: list
    fit_sums: FitSums
    fit: Fit
    tile_ranging: int
    ranging: int
    equalized: list
    equalized_words: list
    energy: int
    gain: int
    gain_shift: int
    header: int
    beats: list = field(default_factory=list)


def response(n_size, m, seed, threshold, sequence, symbols, channel=0):
    """Model one response from its M probe symbols of (index, I, Q).

    threshold is the THRESHOLD register: theta in bits 7:0 and the equalize
    floor shift in bits 11:8.
    """
    assert n_size in (2048, 4096) and 1 <= m <= 16 and len(symbols) == m
    assert 0 <= threshold < 1 << 12
    theta = threshold & 0xFF
    floor_shift = threshold >> 8 & 0xF
    slots = accumulate(seed, symbols)
    accumulated_words = words_of([pack_accumulated(*slot) for slot in slots])

    sums = fit_pass(slots, n_size, m, theta)
    fit = fit_solve(sums, m)

    equalized, energy = equalize_pass(slots, n_size, m, theta, fit, floor_shift)
    equalized_slots = [pack_equalized(*slot) for slot in equalized]
    equalized_slots += [pack_accumulated(*slot) for slot in slots[n_size:]]
    equalized_words = words_of(equalized_slots)

    g, e2 = output_gain(energy)
    beats = []
    for c_i, c_q, nr in equalized:
        beats.append(coefficient_beat(*output_coefficients(c_i, c_q, g, e2), nr))

    return Response(accumulated_words=accumulated_words, fit_sums=sums, fit=fit,
                    tile_ranging=tile_ranging_record(fit),
                    ranging=ranging_word(fit, channel),
                    equalized=equalized, equalized_words=equalized_words,
                    energy=energy, gain=g, gain_shift=e2,
                    header=header_beat(sequence, fit, n_size, m), beats=beats)


def bank_enable_count(n_size, symbols):
    """Bank enables of one response, from its first probe subcarrier to its last beat."""
    touched = [len({k // 2 for k, _, _ in symbol}) for symbol in symbols]
    return touched[0] + 2 * sum(touched[1:]) + 5 * n_size // 2
