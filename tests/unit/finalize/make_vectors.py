#!/usr/bin/env python3
# ===========================================================================
# make_vectors.py   Unit vectors for the finalize passes
# ===========================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', '..', 'model'))
import ppe_model as model  # noqa: E402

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('folder')
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    os.makedirs(arguments.folder, exist_ok=True)
    write_lines(os.path.join(arguments.folder, 'cordic.hex'), cordic_vectors(rng, 4000))
    write_lines(os.path.join(arguments.folder, 'reciprocal.hex'), reciprocal_vectors(rng, 4000))


if __name__ == '__main__':
    main()
