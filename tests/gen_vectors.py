#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : expected weight sets for the top-level testbench
# ============================================================================

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import xpic_model as model  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
COMMAND = "python3 tests/gen_vectors.py"

# The testbench repeats a sample pattern of this period, so a regressor depends
# only on its tag modulo the period. The period is odd and does not divide 512,
# so an address error in the history cannot alias onto the same data.
PERIOD = 61

FORGET_DEFAULT = 660
SCALE_DEFAULT  = 0x2000

# Configuration values of the scenarios (the testbench uses the same)
FORGET_CONFIG  = 1500
SCALE_CONFIG   = 0x7000
FORGET_RESETS  = 300
SCALE_RESETS   = 0x3000
FORGET_APB     = 66
FORGET_EXTREME = 7090
SCALE_EXTREME  = 0x7FFF
SCALE_STRONG   = 0x6000

# Antenna outage: updates before, during and after inputs 2 and 3 fall silent
OUTAGE_BEFORE  = 4
OUTAGE_SETS    = 500
OUTAGE_AFTER   = 40

# Saturation of f: updates on inputs that sum to zero, then along the
# direction that they left out
BALANCED_SETS  = 16
ALIGNED_SETS   = 2
ALIGNED_TAG    = 10


# ============================================================================
# Scenarios
# ============================================================================

# Each step is ("init", sigma), ("update", forget), ("cut", forget) or
# ("pattern", name). A cut update is sent to the engine but abandoned by a
# core reset, so it has a decision entry and no expected weights. A pattern
# step switches the sample pattern of the updates that follow.

def repeat(count, forget=FORGET_DEFAULT):
    return [("update", forget)] * count


SCENARIOS = {
    "workload":  [("init", SCALE_DEFAULT)] + repeat(16),
    "stall":     [("init", SCALE_DEFAULT)] + repeat(10),
    "config":    [("init", SCALE_DEFAULT),
                  ("update", FORGET_DEFAULT),
                  ("update", FORGET_CONFIG),
                  ("update", FORGET_CONFIG),
                  ("update", FORGET_CONFIG),
                  ("init", SCALE_CONFIG),
                  ("update", FORGET_CONFIG),
                  ("update", FORGET_CONFIG),
                  ("update", FORGET_CONFIG),
                  ("init", SCALE_CONFIG),
                  ("update", FORGET_CONFIG)],
    "resets":    [("init", SCALE_DEFAULT),
                  ("update", FORGET_RESETS),
                  ("update", FORGET_RESETS),
                  ("cut", FORGET_RESETS),
                  ("init", SCALE_RESETS),
                  ("update", FORGET_RESETS),
                  ("update", FORGET_RESETS),
                  ("update", FORGET_RESETS),
                  ("update", FORGET_DEFAULT),
                  ("update", FORGET_APB)],
    "reset_min": [("init", SCALE_DEFAULT)] + repeat(1),
    "dr7":       [("init", SCALE_DEFAULT)] + repeat(1),
    "dr9":       [("init", SCALE_DEFAULT)] + repeat(1),
    "dr10":      [("init", SCALE_DEFAULT)] + repeat(3),
    "extremes":  [("init", SCALE_EXTREME)] + repeat(6, FORGET_EXTREME)
                 + [("init", SCALE_STRONG)] + repeat(8, FORGET_EXTREME),
    "outage":    [("init", SCALE_DEFAULT)] + repeat(OUTAGE_BEFORE)
                 + [("pattern", "outage")] + repeat(OUTAGE_SETS)
                 + [("pattern", "regular")] + repeat(OUTAGE_AFTER),
    "saturation": [("init", SCALE_EXTREME), ("pattern", "balanced")] + repeat(BALANCED_SETS, FORGET_EXTREME)
                  + [("pattern", "aligned")] + repeat(ALIGNED_SETS, FORGET_EXTREME),
}

# Tests that use the full-scale pattern, whose fourth input is silent, and
# decisions at full scale, so that every saturation of the update is reached
FULL_SCALE = {"extremes"}

# A seed whose draw saturates the errors and the weights as well
SEEDS = {"extremes": 103}

# Fixed residues, where the testbench needs a particular tag
FIXED_RESIDUE = {
    ("dr7", 0): 3,
}
for number in range(ALIGNED_SETS):
    FIXED_RESIDUE[("saturation", BALANCED_SETS + number)] = ALIGNED_TAG


# ============================================================================
# Signals
# ============================================================================

def clip12(value):
    return max(-2048, min(2047, int(round(value))))


def make_samples(rng):
    # Two polarizations on two antennas with cross-polar leakage and noise
    symbols = [(rng.choice((-1, 1)), rng.choice((-1, 1))) for _ in range(2 * PERIOD)]
    samples = []
    for n in range(PERIOD):
        own = [symbols[2 * n], symbols[2 * n + 1]]
        row = []
        for antenna in range(2):
            for polar in range(2):
                main = own[polar]
                cross = own[1 - polar]
                leak = 0.25 if antenna == 0 else 0.35
                re = 620 * main[0] + 620 * leak * cross[1] + rng.gauss(0, 40)
                im = 620 * main[1] - 620 * leak * cross[0] + rng.gauss(0, 40)
                row.append((clip12(re), clip12(im)))
        samples.append(row)
    return samples


def true_weights(rng):
    weights = []
    for output in range(model.OUTPUTS):
        row = []
        for k in range(model.TAPS):
            scale = 0.08 / (1 + (k % 4))
            row.append(complex(rng.gauss(0, scale), rng.gauss(0, scale)))
        row[4 * output] += 1.1
        row[4 * (output + 2)] += 0.4
        weights.append(row)
    return weights


def make_full_scale(rng):
    samples = []
    for n in range(PERIOD):
        row = []
        for index in range(4):
            if index == 3:
                row.append((0, 0))
                continue
            level = 2047 if rng.random() < 0.5 else 600
            row.append((rng.choice((-level - 1, level)), rng.choice((-level - 1, level))))
        samples.append(row)
    return samples


def make_outage(samples):
    return [row[:2] + [(0, 0), (0, 0)] for row in samples]


# The four inputs sum to zero at every sample, so the update never sees the
# directions that take one delay from all four inputs alike, and the factor
# keeps its initial scale there.
def make_balanced(rng):
    samples = []
    for n in range(PERIOD):
        while True:
            row = [(rng.randint(-680, 680), rng.randint(-680, 680)) for _ in range(3)]
            last = (-sum(part[0] for part in row), -sum(part[1] for part in row))
            if max(abs(last[0]), abs(last[1])) <= 2047:
                break
        samples.append(row + [last])
    return samples


# Zero except the four samples of the tag ALIGNED_TAG, where all inputs are at
# full scale, negative at delays 0 to 2 and positive at delay 3. This regressor
# lies mostly in the directions that the balanced pattern left out, so f
# saturates at both ends in the first update on it.
def make_aligned():
    samples = [[(0, 0)] * 4 for _ in range(PERIOD)]
    for delay in range(4):
        level = 2047 if delay == 3 else -2048
        samples[ALIGNED_TAG - delay] = [(level, level)] * 4
    return samples


def full_scale_decisions(rng):
    return [(rng.choice((-2048, 2047)), rng.choice((-2048, 2047))) for _ in range(model.OUTPUTS)]


def regressor(samples, residue):
    taps = []
    for n in range(4):
        for delay in range(4):
            taps.append(samples[(residue - delay) % PERIOD][n])
    return taps


def decisions(rng, weights, taps):
    result = []
    for output in range(model.OUTPUTS):
        total = 0j
        for k in range(model.TAPS):
            total += weights[output][k] * complex(*taps[k])
        total += complex(rng.gauss(0, 20), rng.gauss(0, 20))
        result.append((clip12(total.real), clip12(total.imag)))
    return result


# ============================================================================
# Files
# ============================================================================

def write_hex(name, words, digits, note):
    path = os.path.join(CASES, name)
    with open(path, "w") as handle:
        handle.write("// generated by %s (%s)\n" % (COMMAND, note))
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def samples_word(row):
    return model.pack_vector(row, 12)


def build(test, steps, patterns, seed):
    rng = random.Random(seed)
    samples = patterns["full_scale" if test in FULL_SCALE else "regular"]
    weights = true_weights(rng)
    engine = model.Engine(rot_cells=2)
    dec_words = []
    tap_words = []
    hold_words = []
    index = 0
    for kind, value in steps:
        if kind == "init":
            engine.init(value)
            continue
        if kind == "pattern":
            samples = patterns[value]
            continue
        residue = FIXED_RESIDUE.get((test, index), rng.randrange(PERIOD))
        taps = regressor(samples, residue)
        if test in FULL_SCALE:
            decided = full_scale_decisions(rng)
        else:
            decided = decisions(rng, weights, taps)
        dec_words.append((residue << 48) | model.pack_vector(decided, 12))
        if kind == "cut":
            tap_words.extend([0] * 16)
            hold_words.append(0)
        else:
            result = engine.update(taps, decided, model.gain_from_forget(value))
            for beat in range(16):
                low = model.pack_complex(result[2 * beat], 16)
                high = model.pack_complex(result[2 * beat + 1], 16)
                tap_words.append(low | (high << 32))
            hold_words.append(engine.hold_word())
        index += 1
    write_hex("%s_dec.hex" % test, dec_words, 16, "residue [63:48], dec_data [47:0], one line per update")
    write_hex("%s_tap.hex" % test, tap_words, 16, "tap_data of beats 0 to 15, sixteen lines per update")
    write_hex("%s_hold.hex" % test, hold_words, 4, "HOLD after each update")


def main():
    os.makedirs(CASES, exist_ok=True)
    rng = random.Random(2026)
    samples = make_samples(rng)
    full_scale = make_full_scale(rng)
    outage = make_outage(samples)
    balanced = make_balanced(rng)
    aligned = make_aligned()
    patterns = {"regular": samples, "full_scale": full_scale, "outage": outage, "balanced": balanced,
                "aligned": aligned}
    rows = samples + full_scale + outage + balanced + aligned
    write_hex("samples.hex", [samples_word(row) for row in rows], 24,
              "smp_data of sample n modulo %d, regular, full-scale, outage, balanced and aligned patterns" % PERIOD)
    for number, (test, steps) in enumerate(SCENARIOS.items()):
        build(test, steps, patterns, SEEDS.get(test, 100 + number))
    return 0


if __name__ == "__main__":
    sys.exit(main())
