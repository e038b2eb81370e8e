#!/usr/bin/env python3
# ============================================================================
# gen_vectoring_vectors.py : vectoring unit test vectors and golden check
# ============================================================================

import argparse
import os
import random
import sys

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import gen_rsqrt_table
import xpic_model

COLUMNS       = 16
PRODUCT_BITS  = 34
WORD_BITS     = 256
ERROR_LIMIT   = 1.2e-4


# ============================================================================
# Independent golden of the vectoring steps
# ============================================================================

def rnd(x, s):
    return x if s == 0 else (x + (1 << (s - 1))) >> s


def sat(x, n):
    return max(-(1 << (n - 1)), min((1 << (n - 1)) - 1, x))


def usat(x, n):
    return max(0, min((1 << n) - 1, x))


TABLE = gen_rsqrt_table.rsqrt_table()


def mantissa_fields(m):
    if m < (1 << 23):
        return (m - (1 << 22)) >> 17, ((m - (1 << 22)) >> 1) % (1 << 16)
    return 32 + ((m - (1 << 23)) >> 18), ((m - (1 << 23)) >> 2) % (1 << 16)


def golden_column(state, q, gain):
    alpha_prev, e_prev, s_prev, r_prev = state
    fr = sat(rnd(q[0] * gain, 19), 20)
    fi = sat(rnd(q[1] * gain, 19), 20)
    fgr = sat(rnd(fr * gain, 17), 20)
    fgi = sat(rnd(fi * gain, 17), 20)
    alpha = usat(alpha_prev + rnd(fr * fr + fi * fi, 8), 32)
    exponent = max(e for e in range(5) if alpha >= 1 << (22 + 2 * e))
    m = alpha // (1 << (2 * exponent))
    index, phi = mantissa_fields(m)
    r = TABLE[index] + rnd((TABLE[index + 1] - TABLE[index]) * phi, 16)
    s0 = usat(rnd((m >> 6) * r, 16), 18)
    v = rnd(s0 * r, 17)
    s = usat(rnd(s0 * ((1 << 18) - v), 17), 18)
    a = rnd(gain * s_prev, 17)
    cp = usat(rnd(a * r, 17 + exponent - e_prev), 18)
    t = rnd(r_prev * r, 17)
    chr_ = sat(rnd(fr * t, 16 + e_prev + exponent), 18)
    chi_ = sat(rnd(-fi * t, 16 + e_prev + exponent), 18)
    return (cp, chr_, chi_, fgr, fgi), (alpha, exponent, s, r)


def golden_inv(state):
    return rnd(state[3] * state[3], 17), 2 * state[1]


# ============================================================================
# Reciprocal square root error over every mantissa
# ============================================================================

def rsqrt_error():
    table = numpy.array(TABLE, dtype=numpy.int64)
    m = numpy.arange(1 << 22, 1 << 24, dtype=numpy.int64)
    high = m >= (1 << 23)
    index = numpy.where(high, 32 + ((m - (1 << 23)) >> 18), (m - (1 << 22)) >> 17)
    phi = numpy.where(high, (m - (1 << 23)) >> 2, (m - (1 << 22)) >> 1) & 0xFFFF
    r = table[index] + (((table[index + 1] - table[index]) * phi + (1 << 15)) >> 16)
    error = numpy.abs(r / 2.0 ** 17 - 1.0 / numpy.sqrt(m / 2.0 ** 22))
    worst = int(numpy.argmax(error))
    probe = random.Random(7)
    for value in [int(m[worst]), 1 << 22, (1 << 24) - 1] + [probe.randrange(1 << 22, 1 << 24) for _ in range(2000)]:
        fields = mantissa_fields(value)
        scalar = TABLE[fields[0]] + rnd((TABLE[fields[0] + 1] - TABLE[fields[0]]) * fields[1], 16)
        if scalar != int(r[value - (1 << 22)]) or scalar != xpic_model.rsqrt_mantissa(value):
            raise SystemExit("rsqrt sweep disagrees with the golden at m = %d" % value)
    return float(error[worst]), int(m[worst])


# ============================================================================
# Stimulus
# ============================================================================

def partial_sums(rng, cells, level, extreme):
    sums = []
    for _ in range(cells):
        choice = rng.random()
        if choice < extreme:
            sums.append((rng.choice([-(1 << 33), (1 << 33) - 1]), rng.choice([-(1 << 33), (1 << 33) - 1])))
        elif choice < extreme + 0.04:
            sums.append((0, 0))
        else:
            bits = max(1, min(PRODUCT_BITS - 1, level + rng.randint(-3, 2)))
            sums.append((rng.randint(-(1 << bits), (1 << bits) - 1), rng.randint(-(1 << bits), (1 << bits) - 1)))
    return sums


def update_setup(rng, number):
    forget = rng.choice([0, 66, 660, 7090, 8191, rng.randrange(1 << 13)])
    hold = rng.choice([0, 0xFFFF, rng.randrange(1 << 16), rng.randrange(1 << 16)])
    if number == 0:
        forget, hold = 660, 0
    return (1 << 17) + forget, hold


def to_field(value, bits):
    return value & ((1 << bits) - 1)


def main():
    parser = argparse.ArgumentParser(description="vectoring unit vectors")
    parser.add_argument("--cells", type=int, default=2)
    parser.add_argument("--updates", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit, to see the bench fail")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    words = [args.updates | (args.cells << 16)]
    mismatches = 0
    exponents = set()
    saturated = 0
    for number in range(args.updates):
        gain, hold = update_setup(rng, number)
        level = rng.randint(6, 31)
        extreme = rng.choice([0.0, 0.0, 0.0, 0.03])
        words.append(gain | (hold << 18))
        state = (1 << 22, 0, 1 << 17, 1 << 17)
        model_state = xpic_model.VectorState()
        for j in range(COLUMNS):
            sums = partial_sums(rng, args.cells, level, extreme)
            total_re = sum(part[0] for part in sums)
            total_im = sum(part[1] for part in sums)
            q = (sat(rnd(total_re, 6), 24), sat(rnd(total_im, 6), 24))
            column_gain = (1 << 17) if (hold >> j) & 1 else gain
            coefficients, state = golden_column(state, q, column_gain)
            exponents.add(state[1])
            saturated += state[0] == (1 << 32) - 1
            cp, chr_, chi_, fgr, fgi = coefficients
            model_cp, model_ch, model_fg, _, model_state = xpic_model.vectoring_column(model_state, q, column_gain)
            if (model_cp, model_ch, model_fg) != (cp, (chr_, chi_), (fgr, fgi)):
                mismatches += 1
                print("MODEL MISMATCH update %d column %d: golden %s model %s" %
                      (number, j, coefficients, (model_cp, model_ch, model_fg)))
            packed = 0
            for c, part in enumerate(sums):
                packed |= (to_field(part[0], 34) | (to_field(part[1], 34) << 34)) << (68 * c)
            words.append(packed)
            expected = cp | (to_field(chr_, 18) << 18) | (to_field(chi_, 18) << 36)
            expected |= (to_field(fgr, 20) << 54) | (to_field(fgi, 20) << 74)
            words.append(expected)
        inv, shift = golden_inv(state)
        if (inv, shift) != xpic_model.final_inv(model_state):
            mismatches += 1
            print("MODEL MISMATCH update %d inverse: golden %s model %s" % (number, (inv, shift), xpic_model.final_inv(model_state)))
        words.append(inv | (shift << 18))

    if args.corrupt:
        words[3] ^= 1 << 5

    with open(args.out, "w") as handle:
        for word in words:
            handle.write("%064x\n" % word)

    worst, where = rsqrt_error()
    print("golden and model agree on %d updates of %d columns, %d mismatches" % (args.updates, COLUMNS, mismatches))
    print("exponents seen %s, saturated alpha in %d columns" % (sorted(exponents), saturated))
    print("FIGURE rsqrt_max_error %.3e (m = 0x%06x, limit %.1e)" % (worst, where, ERROR_LIMIT))
    if mismatches or worst >= ERROR_LIMIT or sorted(exponents) != [0, 1, 2, 3, 4] or not saturated:
        print("VECTORS FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
