#!/usr/bin/env python3
# ===========================================================================
# make_vectors.py   Unit vectors for the finalize passes
# ===========================================================================

import argparse
import cmath
import importlib.util
import math
import os
import random

MODEL = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', 'model', 'ppe_model.py')


def load_model(path):
    spec = importlib.util.spec_from_file_location('ppe_model', path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


model = None

LIMIT = 16 * 32767


def write_lines(path, lines):
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def field(value, bits):
    return value & ((1 << bits) - 1)


# CORDIC: rotate(1) i(20) q(20) angle(16) x(24) y(24) phase(12), 117 bits
def cordic_vectors(rng, count):
    lines = []
    for index in range(count):
        rotate = index % 2
        scale = rng.choice([LIMIT, 4096, 64, 2])
        i = rng.randint(-scale, scale)
        q = rng.randint(-scale, scale)
        phi = rng.randrange(1 << 16)
        angle = field(-phi, 16)
        if rotate:
            x, y = model.cordic_rotate(i, q, phi)
            phase = 0
        else:
            x, y = 0, 0
            phase = model.cordic_vector(i, q)
        word = rotate
        word = word << 20 | field(i, 20)
        word = word << 20 | field(q, 20)
        word = word << 16 | angle
        word = word << 24 | field(x, 24)
        word = word << 24 | field(y, 24)
        word = word << 12 | phase
        lines.append('%030x' % word)
    return lines


# Reciprocal: mantissa(16) reciprocal(17)
def reciprocal_vectors(rng, count):
    lines = []
    specials = [0x8000, 0x8001, 0xFFFF, 0xFFFE, 0xAAAA]
    for index in range(count):
        mt = specials[index] if index < len(specials) else rng.randrange(0x8000, 0x10000)
        rm = (1 << 31) // mt
        lines.append('%09x' % (mt << 17 | rm))
    return lines


# Solver: m(5) n(13) sk(23) skk(35) su(32) sku(44) sp(36) energy(59), then
# failed(1) slope(25) intercept(24) timing(16) power(16) gain(17) shift(5)
def solver_vectors(rng, count):
    lines = []
    for index in range(count):
        m = rng.randint(1, 16)
        n_size = rng.choice([2048, 4096])
        n = [0, 1, 2, 3][index] if index < 4 else rng.choice([2, 3, 5, 40, rng.randint(2, n_size)])
        indices = sorted(rng.sample(range(n_size), n))
        if index % 7 == 6:
            # Neighbours with a wide phase step, so the slope saturates
            first = rng.randrange(n_size - 1)
            indices = [first, first + 1]
        slope = rng.uniform(-0.02, 0.02) * rng.choice([1, 0.01, 20])
        start = rng.uniform(-4000, 4000)
        noise = 400000 if index % 7 == 6 else rng.choice([0, 3, 300, 100000])
        sums = model.FitSums()
        for k in indices:
            u = int(start + slope * k * 4096 + rng.uniform(-noise, noise))
            u = max(-(1 << 19), min((1 << 19) - 1, u))
            sums.n += 1
            sums.sk += k
            sums.skk += k * k
            sums.su += u
            sums.sku += k * u
            sums.sp += rng.randrange(1 << rng.randint(1, 24))
        fit = model.fit_solve(sums, m)
        energy = rng.choice([0, 1, rng.randrange(1 << rng.randint(1, 59))])
        gain, e2 = model.output_gain(energy)
        word = m
        for value, bits in ((sums.n, 13), (sums.sk, 23), (sums.skk, 35), (sums.su, 32), (sums.sku, 44),
                            (sums.sp, 36), (energy, 59), (int(fit.failed), 1), (fit.slope, 25),
                            (fit.intercept, 24), (fit.timing, 16), (fit.power, 16), (gain, 17), (e2 // 2, 5)):
            word = word << bits | field(value, bits)
        lines.append('%088x' % word)
    return lines


# Responses: probe symbols of (k, I, Q) as they arrive, pattern applied
def channel_symbols(rng, seed, indices, m, amplitude, delay, phase, noise):
    symbols = []
    for _ in range(m):
        symbol = []
        for k in indices:
            h = amplitude * cmath.exp(2j * math.pi * (phase - delay * k / 4096.0))
            h += complex(rng.gauss(0, noise), rng.gauss(0, noise))
            i = max(-32767, min(32767, int(round(h.real))))
            q = max(-32767, min(32767, int(round(h.imag))))
            if model.pattern_bit(seed, k):
                i, q = -i, -q
            symbol.append((k, i, q))
        symbols.append(symbol)
    return symbols


def random_symbols(rng, indices, m, scale):
    return [[(k, rng.randint(-scale, scale), rng.randint(-scale, scale)) for k in indices]
            for _ in range(m)]


def response_cases(rng):
    cases = []
    seed = 3071

    # Smooth channel, band edges and an interior band excluded
    indices = [k for k in range(100, 1948) if not 900 <= k < 960]
    cases.append((2048, 2, seed, 0x840, 17, channel_symbols(rng, seed, indices, 2, 9000, 12.0, 0.3, 300)))

    # Full band at N = 4096, another seed and threshold
    cases.append((4096, 1, 1234, 0xF28, 65535,
                  channel_symbols(rng, 1234, range(4096), 1, 20000, -37.5, -0.1, 900)))

    # A single included slot, so the fit fails
    cases.append((2048, 1, seed, 0x840, 5, channel_symbols(rng, seed, [700], 1, 12000, 0.0, 0.2, 0)))

    # Random responses at full scale, M = 16
    cases.append((2048, 16, seed, 0x303, 300, random_symbols(rng, range(2048), 16, 32767)))

    # Zero, near-zero and weak slots among full-scale ones
    symbols = channel_symbols(rng, seed, range(2048), 2, 30000, 3.0, 0.0, 50)
    for k, pair in ((10, (16000, 0)), (11, (1, 0)), (12, (46, 0)), (13, (0, 1))):
        for n, symbol in enumerate(symbols):
            i, q = pair if n == 0 else ((-pair[0], -pair[1]) if k == 10 else pair)
            if model.pattern_bit(seed, k):
                i, q = -i, -q
            symbol[k] = (k, i, q)
    cases.append((2048, 2, seed, 0x800, 4242, symbols))
    cases.append((2048, 2, seed, 0xC00, 4243, symbols))

    # Random phases over a narrow band, large steps for the unwrap
    cases.append((4096, 3, 77, 0x480, 9, random_symbols(rng, range(1000, 3100), 3, 2000)))
    return cases


def hex_lines(values, digits):
    return ['%0*x' % (digits, value) for value in values]


def write_case(folder, n_size, m, seed, threshold, sequence, symbols):
    os.makedirs(folder, exist_ok=True)
    result = model.response(n_size, m, seed, threshold, sequence, symbols)
    config = (threshold >> 8) << 30 | (n_size == 4096) << 29 | m << 24 | (threshold & 0xFF) << 16 | sequence
    write_lines(os.path.join(folder, 'config.hex'), ['%09x' % config])
    write_lines(os.path.join(folder, 'memory.hex'), hex_lines(result.accumulated_words, 32))
    write_lines(os.path.join(folder, 'equalized.hex'), hex_lines(result.equalized_words, 32))
    beats = [result.header] + result.beats
    flagged = [beat | (n == len(beats) - 1) << 64 for n, beat in enumerate(beats)]
    write_lines(os.path.join(folder, 'beats.hex'), hex_lines(flagged, 17))
    write_lines(os.path.join(folder, 'ranging.hex'), ['%013x' % result.tile_ranging])
    return result


def main():
    global model
    parser = argparse.ArgumentParser()
    parser.add_argument('folder')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--model', default=MODEL)
    arguments = parser.parse_args()
    model = load_model(arguments.model)
    rng = random.Random(arguments.seed)
    os.makedirs(arguments.folder, exist_ok=True)
    write_lines(os.path.join(arguments.folder, 'cordic.hex'), cordic_vectors(rng, 4000))
    write_lines(os.path.join(arguments.folder, 'reciprocal.hex'), reciprocal_vectors(rng, 4000))
    write_lines(os.path.join(arguments.folder, 'solver.hex'), solver_vectors(random.Random(arguments.seed), 2000))
    for number, case in enumerate(response_cases(rng)):
        result = write_case(os.path.join(arguments.folder, 'case%d' % number), *case)
        print('case%d n=%d failed=%d timing=%d power=%d' % (
            number, result.fit.n, result.fit.failed, result.fit.timing, result.fit.power))


if __name__ == '__main__':
    main()
