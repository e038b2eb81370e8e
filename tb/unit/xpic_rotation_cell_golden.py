#!/usr/bin/env python3
# ============================================================================
# xpic_rotation_cell_golden.py : vectors and expected results, rotation cells
# ============================================================================

import argparse
import os
import random
import sys

TAPS = 16


# ============================================================================
# Arithmetic
# ============================================================================

def rnd(x, s):
    return x if s == 0 else (x + (1 << (s - 1))) >> s


def sat(x, n):
    top = (1 << (n - 1)) - 1
    return max(-top - 1, min(top, x))


def lfsr_step16(state):
    for _ in range(16):
        bit = ((state >> 15) ^ (state >> 14) ^ (state >> 12) ^ (state >> 3)) & 1
        state = ((state << 1) | bit) & 0xFFFF
    return state


def row_cell(row, cells):
    p = row % (2 * cells)
    return p if p < cells else 2 * cells - 1 - p


def field(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ============================================================================
# Cells
# ============================================================================

class Cells:
    def __init__(self, cells):
        self.cells = cells
        self.rows = [[i for i in range(TAPS) if row_cell(i, cells) == c] for c in range(cells)]
        self.init(1 << 13)

    def init(self, scale):
        self.s = [[(scale if i == j else 0, 0) for j in range(TAPS)] for i in range(TAPS)]
        self.lfsr = [0xACE1 ^ (c << 8) for c in range(self.cells)]

    def column(self, cell, j):
        return [i for i in self.rows[cell] if i <= j]

    def products(self, u):
        result = []
        for c in range(self.cells):
            column_sums = []
            for j in range(TAPS):
                p_re = 0
                p_im = 0
                for i in self.column(c, j):
                    sr, si = self.s[i][j]
                    ur, ui = u[i]
                    p_re += sr * ur + si * ui
                    p_im += sr * ui - si * ur
                column_sums.append((p_re, p_im))
            result.append(column_sums)
        return result

    def rotate(self, coefs):
        h = [(0, 0)] * TAPS
        new = [row[:] for row in self.s]
        hold = [0] * self.cells
        for j in range(TAPS):
            cp, (chr_, chi_), (fgr, fgi) = coefs[j]
            for c in range(self.cells):
                for i in self.column(c, j):
                    self.lfsr[c] = lfsr_step16(self.lfsr[c])
                    dither_re = (self.lfsr[c] & 0xFF) << 10
                    dither_im = (self.lfsr[c] >> 8) << 10
                    sr, si = self.s[i][j]
                    hr, hi = h[i]
                    x_re = 2 * cp * sr - (chr_ * hr - chi_ * hi)
                    x_im = 2 * cp * si - (chr_ * hi + chi_ * hr)
                    nr = sat((x_re + dither_re) >> 18, 16)
                    ni = sat((x_im + dither_im) >> 18, 16)
                    new[i][j] = (nr, ni)
                    if max(abs(nr), abs(ni)) >= 1 << 14:
                        hold[c] |= 1 << j
                    h[i] = (sat(hr + rnd(sr * fgr - si * fgi, 13), 20),
                            sat(hi + rnd(sr * fgi + si * fgr, 13), 20))
        self.s = new
        return h, hold


# ============================================================================
# Stimulus
# ============================================================================

def random_regressor(rng):
    return [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(TAPS)]


def random_coefs(rng):
    coefs = []
    for _ in range(TAPS):
        if rng.random() < 0.5:
            cp = rng.randint(0, (1 << 18) - 1)
            ch = (rng.randint(-(1 << 17), (1 << 17) - 1), rng.randint(-(1 << 17), (1 << 17) - 1))
            fg = (rng.randint(-(1 << 19), (1 << 19) - 1), rng.randint(-(1 << 19), (1 << 19) - 1))
        else:
            cp = rng.randint(115000, 140000)
            ch = (rng.randint(-4096, 4096), rng.randint(-4096, 4096))
            fg = (rng.randint(-(1 << 15), 1 << 15), rng.randint(-(1 << 15), 1 << 15))
        coefs.append((cp, ch, fg))
    return coefs


def build_random(args, rng):
    steps = []
    scale = rng.randint(1 << 12, (1 << 15) - 1)
    steps.append(("init", 0, scale))
    bank = 0
    for update in range(args.updates):
        if update == args.updates // 2:
            bank = 1
            steps.append(("init", bank, rng.randint(0, (1 << 15) - 1)))
        steps.append(("update", bank, random_regressor(rng), random_coefs(rng)))
        bank ^= 1
    return steps, None


def build_model(args, rng):
    # coefficients from the reference model, which also gives results to compare
    sys.path.insert(0, os.path.join(args.root, "model"))
    import xpic_model
    engine = xpic_model.Engine(args.cells)
    scale = 0x2000
    engine.init(scale)
    steps = [("init", 0, scale)]
    reference = []
    bank = 0
    gain = xpic_model.gain_from_forget(660 if args.seed % 2 else 7090)
    for _ in range(args.updates):
        u = random_regressor(rng)
        d = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(2)]
        engine.update(u, d, gain)
        coefs = [(col["c_p"], col["c_h"], col["fg"]) for col in engine.trace]
        steps.append(("update", bank, u, coefs))
        reference.append(dict(partial=engine.partial, factor=engine.factor(),
                              h=list(engine.h), cell_hold=list(engine.cell_hold)))
        bank ^= 1
    return steps, reference


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", type=int, default=2)
    parser.add_argument("--updates", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--source", choices=["random", "model"], default="random")
    parser.add_argument("--root", default=".")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    steps, reference = (build_model if args.source == "model" else build_random)(args, rng)

    cells = Cells(args.cells)
    step_lines = []
    regressor_lines = []
    coef_lines = []
    product_lines = []
    gain_lines = []
    hold_lines = []
    disagreements = 0
    update = 0
    for step in steps:
        if step[0] == "init":
            _, bank, scale = step
            cells.init(scale)
            step_lines.append("%06x" % (0x100000 | bank << 16 | scale))
            continue
        _, bank, u, coefs = step
        step_lines.append("%06x" % (0x200000 | bank << 16))
        regressor_lines.append("%096x" % sum((field(ur, 12) | field(ui, 12) << 12) << (24 * k)
                                             for k, (ur, ui) in enumerate(u)))
        for cp, (chr_, chi_), (fgr, fgi) in coefs:
            coef_lines.append("%024x" % (cp | field(chr_, 18) << 18 | field(chi_, 18) << 36
                                         | field(fgr, 20) << 54 | field(fgi, 20) << 74))
        products = cells.products(u)
        for j in range(TAPS):
            for c in range(args.cells):
                p_re, p_im = products[c][j]
                product_lines.append("%017x" % (field(p_re, 34) | field(p_im, 34) << 34))
        h, hold = cells.rotate(coefs)
        for hr, hi in h:
            gain_lines.append("%010x" % (field(hr, 20) | field(hi, 20) << 20))
        for c in range(args.cells):
            hold_lines.append("%04x" % hold[c])

        if reference is not None:
            expected = reference[update]
            for c in range(args.cells):
                if [tuple(p) for p in expected["partial"][c]] != products[c]:
                    disagreements += 1
                    print("model disagrees: update %d cell %d products" % (update, c))
            if expected["factor"] != [[tuple(e) for e in row] for row in cells.s]:
                disagreements += 1
                print("model disagrees: update %d factor" % update)
            if [tuple(e) for e in expected["h"]] != h:
                disagreements += 1
                print("model disagrees: update %d gains" % update)
            if expected["cell_hold"] != hold:
                disagreements += 1
                print("model disagrees: update %d hold flags" % update)
        update += 1
    step_lines.append("000000")

    os.makedirs(args.out, exist_ok=True)
    for name, lines in (("steps", step_lines), ("regressor", regressor_lines), ("coef", coef_lines),
                        ("product", product_lines), ("gain", gain_lines), ("hold", hold_lines)):
        with open(os.path.join(args.out, name + ".hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if reference is not None:
        print("model cross-check: %d updates, %d disagreements" % (update, disagreements))
    return 1 if disagreements else 0


if __name__ == "__main__":
    sys.exit(main())
