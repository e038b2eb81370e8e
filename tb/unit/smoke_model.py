#!/usr/bin/env python3
# ============================================================================
# smoke_model.py : smoke stimulus and comparison against the model
# ============================================================================

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))


# ============================================================================
# Stimulus
# ============================================================================

def clip12(x):
    return max(-2048, min(2047, int(round(x))))


def make_stimulus(directory, symbols, seed, silent):
    rng = random.Random(seed)
    level = 724
    sent = []
    for _ in range(symbols):
        sent.append([(rng.choice((-level, level)), rng.choice((-level, level))) for _ in range(2)])

    # Two polarizations on two antennas with cross-polar leakage and one echo
    mix = [[(0.9, 0.05), (0.2, -0.1)], [(-0.15, 0.1), (0.85, 0.0)],
           [(0.7, -0.3), (0.1, 0.25)], [(0.2, 0.05), (0.75, 0.35)]]
    echo = 0.2
    samples = []
    for t in range(symbols):
        row = []
        for n in range(4):
            re = 0.0
            im = 0.0
            for m in range(2):
                a, b = mix[n][m]
                sr, si = sent[t][m]
                re += a * sr - b * si
                im += a * si + b * sr
                if t > 0:
                    pr, pi = sent[t - 1][m]
                    re += echo * (a * pr - b * pi)
                    im += echo * (a * pi + b * pr)
            re += rng.gauss(0, 20)
            im += rng.gauss(0, 20)
            if n == silent:
                re = im = 0
            row.append((clip12(re), clip12(im)))
        samples.append(row)

    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "samples.hex"), "w") as out:
        for row in samples:
            word = 0
            for n, (re, im) in enumerate(row):
                word |= ((re & 0xFFF) | ((im & 0xFFF) << 12)) << (24 * n)
            out.write("%024x\n" % word)
    with open(os.path.join(directory, "decisions.hex"), "w") as out:
        for row in sent:
            word = 0
            for m, (re, im) in enumerate(row):
                word |= ((re & 0xFFF) | ((im & 0xFFF) << 12)) << (24 * m)
            out.write("%012x\n" % word)


# ============================================================================
# Comparison
# ============================================================================

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def complex_field(word, bits):
    return signed(word, bits), signed(word >> bits, bits)


def read_stimulus(directory):
    samples = [int(line, 16) for line in open(os.path.join(directory, "samples.hex"))]
    decisions = [int(line, 16) for line in open(os.path.join(directory, "decisions.hex"))]
    return samples, decisions


def find_symbol(samples, decisions, u, d):
    # Symbol whose four delays of every input and whose decisions form this regressor
    taps = [[(u >> (24 * (4 * n + delay))) & 0xFFFFFF for delay in range(4)] for n in range(4)]
    for t in range(3, len(samples)):
        if all(((samples[t - delay] >> (24 * n)) & 0xFFFFFF) == taps[n][delay]
               for n in range(4) for delay in range(4)):
            if decisions[t] == d:
                return t
    return None


def check(log_path, rot_cells, init_scale, limit):
    import xpic_model as xm

    stimulus = read_stimulus(os.path.dirname(log_path))

    engine = xm.Engine(rot_cells)
    engine.init(init_scale)
    updates = {}
    products = {}
    coefs = {}
    gains = {}
    taps = {}
    inits = {}
    reads = []
    for line in open(log_path):
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if key == "UPD":
            n = int(fields[1])
            u_word = int(fields[13], 16)
            d_word = int(fields[11], 16)
            u = [complex_field(u_word >> (24 * k), 12) for k in range(16)]
            d = [complex_field(d_word >> (24 * m), 12) for m in range(2)]
            updates[n] = dict(gain=int(fields[5], 16), hold=int(fields[7], 16), u=u, d=d,
                              symbol=find_symbol(stimulus[0], stimulus[1], u_word, d_word))
        elif key == "PROD":
            n, j = int(fields[1]), int(fields[2])
            products[(n, j)] = [complex_field(int(f, 16), 34) for f in fields[3:]]
        elif key == "COEF":
            n, j = int(fields[1]), int(fields[2])
            coefs[(n, j)] = (int(fields[3], 16), complex_field(int(fields[4], 16), 18),
                             complex_field(int(fields[5], 16), 20))
        elif key == "GAIN":
            gains[int(fields[1])] = (int(fields[2], 16), int(fields[3]))
        elif key == "TAP":
            taps[int(fields[1])] = [int(f, 16) for f in fields[2:18]]
        elif key == "WREAD":
            reads.append((int(fields[1]), int(fields[2], 16), int(fields[3]), int(fields[4])))
        elif key == "INIT":
            inits[int(fields[1])] = int(fields[5], 16)

    mismatches = 0
    compared = 0
    history = [list(engine.weights)]
    for n in sorted(updates):
        if n >= limit:
            break
        record = updates[n]
        report = []
        if n in inits:
            engine.init(inits[n])
        if record["symbol"] is None:
            report.append("regressor and decisions match no symbol of the stimulus")
        if record["hold"] != engine.hold_word():
            report.append("hold %04x, model %04x" % (record["hold"], engine.hold_word()))
        engine.update(record["u"], record["d"], record["gain"])
        for j in range(16):
            if (n, j) in products:
                for c in range(rot_cells):
                    if products[(n, j)][c] != engine.partial[c][j]:
                        report.append("product column %d cell %d: rtl %s model %s"
                                      % (j, c, products[(n, j)][c], engine.partial[c][j]))
            else:
                report.append("product column %d not traced" % j)
                break
            if (n, j) in coefs:
                trace = engine.trace[j]
                model = (trace["c_p"], trace["c_h"], trace["fg"])
                if coefs[(n, j)] != model:
                    report.append("coefficients column %d: rtl c_p %d c_h %s fg %s, model c_p %d c_h %s fg %s "
                                  "(q %s f %s alpha %d E %d r %d s %d G %d)"
                                  % ((j,) + coefs[(n, j)] + model
                                     + (trace["q"], trace["f"], trace["alpha"], trace["exponent"],
                                        trace["r"], trace["s"], trace["gain"])))
            else:
                report.append("coefficients column %d not traced" % j)
                break
        if n in gains and gains[n] != (engine.inv, engine.inv_shift):
            report.append("gain: rtl %s model %s" % (gains[n], (engine.inv, engine.inv_shift)))
        model_beats = [xm.pack_complex(engine.weights[2 * b], 16) | (xm.pack_complex(engine.weights[2 * b + 1], 16) << 32)
                       for b in range(16)]
        if n not in taps:
            report.append("no tap-load")
        for b in range(16 if n in taps else 0):
            if taps[n][b] != model_beats[b]:
                for half in range(2):
                    k = 2 * b + half
                    rtl = complex_field(taps[n][b] >> (32 * half), 16)
                    if rtl != engine.weights[k]:
                        report.append("weight %d: rtl %s model %s" % (k, rtl, engine.weights[k]))
        history.append(list(engine.weights))
        compared += 1
        if report:
            mismatches += 1
            print("update %d: %d differences (xi %s eps %s inv %s shift %d)"
                  % (n, len(report), engine.xi, engine.eps, engine.inv, engine.inv_shift))
            for text in report[:24]:
                print("  " + text)
            if mismatches >= 3:
                break
    # A weight read returns the weight of one update, before or after the one in progress
    bad_reads = 0
    for index, value, first, last in reads:
        if last + 1 >= len(history):
            continue
        allowed = [xm.pack_complex(history[n][index], 16) for n in range(first, last + 2)]
        if value not in allowed:
            bad_reads += 1
            if bad_reads <= 5:
                print("WEIGHT[%d] read %08x during updates %d..%d, model %s"
                      % (index, value, first, last, " ".join("%08x" % a for a in allowed)))
    if reads:
        print("weight reads in traffic: %d, %d not from one update" % (len(reads), bad_reads))
        mismatches += bad_reads
    print("model comparison: %d updates compared, %d with differences" % (compared, mismatches))
    return 0 if compared > 0 and mismatches == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    stim = sub.add_parser("stimulus")
    stim.add_argument("directory")
    stim.add_argument("--symbols", type=int, default=6000)
    stim.add_argument("--seed", type=int, default=1)
    stim.add_argument("--silent", type=int, default=-1, help="input held at zero")
    comp = sub.add_parser("check")
    comp.add_argument("log")
    comp.add_argument("--rot-cells", type=int, default=2)
    comp.add_argument("--init-scale", type=lambda text: int(text, 0), default=0x2000)
    comp.add_argument("--limit", type=int, default=1000)
    args = parser.parse_args()
    if args.command == "stimulus":
        make_stimulus(args.directory, args.symbols, args.seed, args.silent)
        return 0
    return check(args.log, args.rot_cells, args.init_scale, args.limit)


if __name__ == "__main__":
    sys.exit(main())
