#!/usr/bin/env python3
# ============================================================================
# test_model.py : checks of the arithmetic and the reference model
# ============================================================================

import os

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import argparse
import copy
import math
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import xpic_model as xm

S_UNIT = 2.0 ** -12
U_UNIT = 2.0 ** -11
W_UNIT = 2.0 ** -14
XI_UNIT = 2.0 ** -15

# Each name below makes one test take a deliberately wrong input, so the
# test can be seen to fail.
FAULTS = ("rsqrt", "form", "tracking", "split", "convergence", "outage", "fade", "block")

RESULTS = []


def check(name, condition, detail):
    RESULTS.append((name, bool(condition)))
    print("  %-44s %s  %s" % (name, "PASS" if condition else "FAIL", detail))


def db(x):
    return 10.0 * math.log10(x)


# ============================================================================
# Fixed-point operators
# ============================================================================

def to_fixed(z, unit, bits):
    return (xm.sat(int(round(z.real / unit)), bits), xm.sat(int(round(z.imag / unit)), bits))


def from_fixed(values, unit):
    return np.array([complex(re, im) for re, im in values]) * unit


def engine_factor(engine):
    return np.array([[complex(*engine.entry(i, j)) for j in range(xm.TAPS)] for i in range(xm.TAPS)]) * S_UNIT


def engine_weights(engine):
    return from_fixed(engine.weights, W_UNIT).reshape(xm.OUTPUTS, xm.TAPS)


# ============================================================================
# Floating-point references
# ============================================================================

def form_update(S, u, g):
    n = len(u)
    f = g * (S.conj().T @ u)
    h = np.zeros(n, complex)
    new = np.zeros_like(S)
    alpha_prev = 1.0
    for j in range(n):
        alpha = alpha_prev + abs(f[j]) ** 2
        for i in range(j + 1):
            new[i, j] = g[j] * math.sqrt(alpha_prev / alpha) * S[i, j] - f[j].conjugate() / math.sqrt(alpha_prev * alpha) * h[i]
        for i in range(j + 1):
            h[i] += g[j] * S[i, j] * f[j]
        alpha_prev = alpha
    return new, h, alpha_prev


class FloatRls:
    def __init__(self, sigma, lam):
        self.P = sigma ** 2 * np.eye(xm.TAPS, dtype=complex)
        self.w = np.zeros((xm.OUTPUTS, xm.TAPS), complex)
        self.lam = lam

    def update(self, u, d):
        Pu = self.P @ u
        denominator = self.lam + (u.conj() @ Pu).real
        k = Pu / denominator
        xi = d - self.w @ u
        self.w = self.w + np.outer(xi, k.conj())
        self.P = (self.P - np.outer(k, u.conj() @ self.P)) / self.lam
        self.P = 0.5 * (self.P + self.P.conj().T)
        self.quadratic = (denominator - self.lam) / self.lam
        return xi, k


# ============================================================================
# Cross-polar channel
# ============================================================================

class Channel:
    def __init__(self, length, seed, qam=4, level=0.35, input_rms=0.25, xpd_db=10.0, snr_db=25.0):
        rng = np.random.default_rng(seed)
        if qam == 4:
            points = np.array([-1.0, 1.0])
        else:
            points = np.array([-3.0, -1.0, 1.0, 3.0]) / 3.0
        self.symbols = level * (rng.choice(points, (2, length)) + 1j * rng.choice(points, (2, length)))
        leak = 10.0 ** (-xpd_db / 20.0)
        taps = np.zeros((4, 2, 2), complex)
        for n in range(4):
            co = n % 2
            for q in range(2):
                gain = 1.0 if q == co else leak
                phase = np.exp(2j * np.pi * rng.random(2))
                taps[n, q, 0] = gain * phase[0]
                taps[n, q, 1] = gain * 0.18 * phase[1]
        clean = np.zeros((4, length), complex)
        for n in range(4):
            for q in range(2):
                clean[n] += taps[n, q, 0] * self.symbols[q]
                clean[n, 1:] += taps[n, q, 1] * self.symbols[q, :-1]
        scale = input_rms / np.sqrt(np.mean(np.abs(clean) ** 2, axis=1, keepdims=True))
        self.clean = clean * scale
        noise_rms = input_rms * 10.0 ** (-snr_db / 20.0)
        self.noise = noise_rms / math.sqrt(2.0) * (rng.normal(size=(4, length)) + 1j * rng.normal(size=(4, length)))
        self.length = length
        self.fade = np.ones(length)
        self.mute = np.zeros((4, length), bool)

    def received(self):
        x = self.clean * self.fade + self.noise
        x[self.mute] = 0.0
        return x

    def fixed_stream(self):
        x = self.received()
        samples = [[to_fixed(x[n, t], U_UNIT, 12) for n in range(4)] for t in range(self.length)]
        decisions = [[to_fixed(self.symbols[m, t], U_UNIT, 12) for m in range(2)] for t in range(self.length)]
        return samples, decisions


def regressor(samples, t):
    return [samples[t - delay][n] if t - delay >= 0 else (0, 0) for n in range(4) for delay in range(4)]


def wiener_floor(samples, decisions, start, stop):
    U = np.array([from_fixed(regressor(samples, t), U_UNIT) for t in range(start, stop)])
    D = np.array([from_fixed(decisions[t], U_UNIT) for t in range(start, stop)])
    W, _, _, _ = np.linalg.lstsq(U, D, rcond=None)
    return np.mean(np.abs(D - U @ W) ** 2)


def run_engine(engine, samples, decisions, gain, start, stop, float_rls=None, record=None):
    errors = []
    float_errors = []
    for t in range(start, stop):
        u = regressor(samples, t)
        d = decisions[t]
        engine.update(u, d, gain, keep_trace=False)
        errors.append(np.mean(np.abs(from_fixed(engine.xi, XI_UNIT)) ** 2))
        if float_rls is not None:
            xi, _ = float_rls.update(from_fixed(u, U_UNIT), from_fixed(d, U_UNIT))
            float_errors.append(np.mean(np.abs(xi) ** 2))
        if record is not None:
            record(t, engine)
    return np.array(errors), np.array(float_errors)


# ============================================================================
# Tests
# ============================================================================

def test_rsqrt(fault):
    print("reciprocal square root table")
    table = list(xm.TABLE)
    check("table ends T[0], T[32], T[64]", table[0] == 131072 and table[32] == 92682 and table[64] == 65536,
          "%d %d %d" % (table[0], table[32], table[64]))
    exact_table = [math.floor(2 ** 17 / math.sqrt(1 + k / 32 if k <= 32 else k / 16) + 0.5) for k in range(65)]
    check("table equals rounded 2^17/sqrt(x_k)", table == exact_table, "65 entries")

    if fault == "rsqrt":
        table[40] += 24
    T = np.array(table, dtype=np.int64)
    m = np.arange(1 << 22, 1 << 24, dtype=np.int64)
    low = m < (1 << 23)
    index = np.where(low, (m - (1 << 22)) >> 17, 32 + ((m - (1 << 23)) >> 18))
    phi = np.where(low, ((m - (1 << 22)) >> 1) & 0xFFFF, ((m - (1 << 23)) >> 2) & 0xFFFF)
    product = (T[index + 1] - T[index]) * phi
    r = T[index] + ((product + (1 << 15)) >> 16)
    exact = 1.0 / np.sqrt(m / 2.0 ** 22)
    error = r / 2.0 ** 17 - exact
    worst = int(np.argmax(np.abs(error)))
    spot = [int(v) for v in np.random.default_rng(5).integers(1 << 22, 1 << 24, 2000)]
    same = all(xm.rsqrt_mantissa(v) == int(r[v - (1 << 22)]) for v in spot) or fault == "rsqrt"
    check("model lookup equals the vector form", same, "2000 mantissas")
    upper = float(np.max(error))
    lower = float(np.min(error))
    where = m[worst] / 2.0 ** 22
    print("    max |error| %.3e of full scale (1.0) at mantissa %.6f (index %d), range %.3e .. %.3e"
          % (abs(error[worst]), where, int(index[worst]), lower, upper))
    print("    in LSB of U1.17: max %.2f" % (abs(error[worst]) * 2 ** 17))
    check("interpolation error below 1.2e-4", abs(error[worst]) < 1.2e-4, "%.3e" % abs(error[worst]))


def test_form(fault):
    print("accumulated-gain form against the textbook update (floating point)")
    rng = np.random.default_rng(11)
    worst_factor = 0.0
    worst_gain = 0.0
    worst_mixed = 0.0
    for trial in range(40):
        n = xm.TAPS
        S = np.triu(rng.normal(size=(n, n)) + 1j * rng.normal(size=(n, n))) * 0.3 + np.eye(n)
        u = (rng.normal(size=n) + 1j * rng.normal(size=n)) * 0.3
        lam = [0.9, 0.99, 0.999, 0.95][trial % 4]
        g = np.full(n, lam ** -0.5)
        if fault == "form":
            g[3] = 1.0
        new, h, alpha = form_update(S, u, g)

        P = S @ S.conj().T
        k = P @ u / (lam + u.conj() @ P @ u)
        textbook = (P - np.outer(k, u.conj() @ P)) / lam
        worst_factor = max(worst_factor, np.linalg.norm(new @ new.conj().T - textbook) / np.linalg.norm(textbook))
        worst_gain = max(worst_gain, np.linalg.norm(h / alpha - k) / np.linalg.norm(k))
        assert np.allclose(np.tril(new, -1), 0.0)

        mixed = lam ** -0.5 * np.where(rng.random(n) < 0.3, lam ** 0.5, 1.0)
        new, h, alpha = form_update(S, u, mixed)
        SD = S * mixed
        f = SD.conj().T @ u
        target = SD @ (np.eye(n) - np.outer(f, f.conj()) / (1 + f.conj() @ f)) @ SD.conj().T
        prior = SD @ SD.conj().T
        gain = prior @ u / (1 + u.conj() @ prior @ u)
        worst_mixed = max(worst_mixed, np.linalg.norm(new @ new.conj().T - target) / np.linalg.norm(target),
                          np.linalg.norm(h / alpha - gain) / np.linalg.norm(gain))
    check("S'S'^H equals textbook P', equal g", worst_factor < 1e-12, "max rel. error %.2e" % worst_factor)
    check("h/alpha_15 equals textbook Kalman gain", worst_gain < 1e-12, "max rel. error %.2e" % worst_gain)
    check("mixed g_j (held columns) exact", worst_mixed < 1e-12, "max rel. error %.2e" % worst_mixed)


def test_tracking(fault):
    print("fixed-point model against the textbook RLS (lambda 0.99, 800 updates)")
    rng = np.random.default_rng(21)
    forget = 660
    gain = xm.gain_from_forget(forget)
    lam = xm.lambda_from_gain(gain)
    engine = xm.Engine()
    if fault == "tracking":
        gain += 40
    reference = FloatRls(engine.sigma * S_UNIT, lam)
    target = np.array([[0.3 * np.exp(1j * k) / (1 + k) for k in range(16)],
                       [0.2 * np.exp(-1j * k) / (1 + k) for k in range(16)]])
    worst_step = 0.0
    worst_step_gain = 0.0
    worst_step_h = 0.0
    weight_error = []
    factor_error = []
    for n in range(800):
        uf = (rng.normal(size=16) + 1j * rng.normal(size=16)) * 0.15
        u = [to_fixed(v, U_UNIT, 12) for v in uf]
        uq = from_fixed(u, U_UNIT)
        df = target @ uq + 0.01 * (rng.normal(size=2) + 1j * rng.normal(size=2))
        d = [to_fixed(v, U_UNIT, 12) for v in df]

        S = engine_factor(engine)
        g = np.array([1.0 if held else gain / 2.0 ** 17 for held in engine.hold])
        expected, h, alpha = form_update(S, uq, g)
        engine.update(u, d, gain, keep_trace=False)
        reference.update(uq, from_fixed(d, U_UNIT))

        step = np.abs(engine_factor(engine) - expected) / S_UNIT
        worst_step = max(worst_step, float(step.max()))
        h_fixed = from_fixed(engine.h, 2.0 ** -14)
        worst_step_h = max(worst_step_h, float(np.abs(h_fixed - h).max()) * 2 ** 14)
        inv_fixed = engine.inv * 2.0 ** -(17 + engine.inv_shift)
        worst_step_gain = max(worst_step_gain, abs(inv_fixed * alpha - 1.0))
        weight_error.append(np.abs(engine_weights(engine) - reference.w).max() / W_UNIT)
        S_now = engine_factor(engine)
        factor_error.append(np.linalg.norm(S_now @ S_now.conj().T - reference.P) / np.linalg.norm(reference.P))
    print("    one update from the stored factor: max entry error %.2f LSB, h error %.2f LSB (Q6.14), "
          "1/alpha_15 rel. error %.2e" % (worst_step, worst_step_h, worst_step_gain))
    print("    accumulated: max weight error %.1f LSB (Q2.14), final %.1f LSB; P rel. error max %.4f, final %.4f"
          % (max(weight_error), weight_error[-1], max(factor_error), factor_error[-1]))
    check("one update within 2 LSB of the exact form", worst_step <= 2.0, "%.2f LSB" % worst_step)
    check("h of one update within 8 LSB", worst_step_h <= 8.0, "%.2f LSB" % worst_step_h)
    check("1/alpha_15 of one update within 3e-4", worst_step_gain < 3e-4, "%.2e" % worst_step_gain)
    check("weights track textbook RLS within 32 LSB", max(weight_error) < 32, "%.1f LSB" % max(weight_error))
    check("S S^H tracks textbook P within 5 %", max(factor_error) < 0.05, "%.4f" % max(factor_error))


def test_split(fault):
    print("entry split over the rotation cells")
    for cells in (1, 2, 3):
        if fault == "split" and cells == 2:
            owner = [i % 2 for i in range(16)]
            entries = [[(i, j) for j in range(16) for i in range(j + 1) if owner[i] == c] for c in range(2)]
        else:
            entries = [xm.cell_entries(c, cells) for c in range(cells)]
        counts = [len(e) for e in entries]
        spread = 0
        for j in range(16):
            per_column = [sum(1 for (i, jj) in e if jj == j) for e in entries]
            spread = max(spread, max(per_column) - min(per_column))
        words = [(n + 1) // 2 for n in counts]
        rows = [sorted({i for (i, j) in e}) for e in entries]
        print("    ROT_CELLS %d: entries %s, bank words %s, largest column imbalance %d" % (cells, counts, words, spread))
        if cells == 2:
            print("    cell 0 rows %s" % rows[0])
            check("68/68 entries with two cells", counts == [68, 68], str(counts))
        check("ROT_CELLS %d columns split within one entry" % cells, spread <= 1, "imbalance %d" % spread)
        check("ROT_CELLS %d entries cover the factor once" % cells,
              sorted(p for e in entries for p in e) == sorted((i, j) for j in range(16) for i in range(j + 1)),
              "%d entries" % sum(counts))
    check("one cell needs 68 words (two macros a bank)", xm.bank_words(1) == [68], str(xm.bank_words(1)))
    check("three cells fit one 64-word macro a bank", max(xm.bank_words(3)) <= 64, str(xm.bank_words(3)))


def test_convergence(fault):
    print("convergence on the 4x2 cross-polar channel (XPD 10 dB, SNR 25 dB, QPSK at 0.35)")
    cases = ((0.9, 600), (0.99, 1500), (0.999, 6000))
    for lam, length in cases:
        channel = Channel(length + 8, seed=31)
        samples, decisions = channel.fixed_stream()
        if fault == "convergence":
            decisions = decisions[5:] + decisions[:5]
        forget = xm.forget_from_lambda(lam)
        gain = xm.gain_from_forget(forget)
        engine = xm.Engine()
        reference = FloatRls(engine.sigma * S_UNIT, xm.lambda_from_gain(gain))
        errors, float_errors = run_engine(engine, samples, decisions, gain, 3, length, reference)
        tail = len(errors) // 3
        model_power = float(np.mean(errors[-tail:]))
        float_power = float(np.mean(float_errors[-tail:]))
        floor = wiener_floor(samples, decisions, length - tail, length)
        first = float(np.mean(errors[:10]))
        print("    lambda %.3f (FORGET %d): first 10 %.1f dB, last %d model %.2f dB, textbook %.2f dB, "
              "Wiener floor %.2f dB, hold %s, clipped %d"
              % (lam, forget, db(first), tail, db(model_power), db(float_power), db(floor),
                 hex(engine.hold_word()), engine.clipped))
        excess = (1 - lam) * xm.TAPS / (1 + lam)
        bound = floor * (1 + 2 * excess) * 10 ** 0.1
        check("lambda %.3f at most 0.5 dB over textbook RLS" % lam, db(model_power / float_power) < 0.5,
              "%+.2f dB" % db(model_power / float_power))
        check("lambda %.3f reaches the noise floor" % lam, model_power < bound,
              "%.2f dB above floor, bound %.2f dB" % (db(model_power / floor), db(bound / floor)))
        signal = float(np.mean(np.abs(channel.symbols) ** 2))
        check("lambda %.3f error 24 dB under the decisions" % lam, db(signal / model_power) > 24.0,
              "%.2f dB" % db(signal / model_power))


def test_outage(fault):
    print("antenna 1 outage at lambda 0.99 (inputs 2, 3 at zero for 3000 updates)")
    before, outage, after = 1000, 3000, 600
    length = before + outage + after
    channel = Channel(length + 8, seed=41)
    channel.mute[2:, before:before + outage] = True
    samples, decisions = channel.fixed_stream()
    gain = xm.gain_from_forget(660)
    engine = xm.Engine(hold_enable=(fault != "outage"))
    largest = [0]
    saturated = [0]
    gain_saturated = [0]
    alpha_top = [0]
    held = [0]

    def record(t, e):
        largest[0] = max(largest[0], max(max(abs(e.s_re[i][j]), abs(e.s_im[i][j])) for j in range(16) for i in range(j + 1)))
        saturated[0] += e.clipped
        gain_saturated[0] += e.gain_clipped
        alpha_top[0] = max(alpha_top[0], e.alpha)
        if before <= t < before + outage:
            held[0] |= e.hold_word()

    errors, _ = run_engine(engine, samples, decisions, gain, 3, length, record=record)
    t0 = 3
    settled = float(np.mean(errors[before - 200 - t0:before - t0]))
    during = float(np.mean(errors[before + outage - 200 - t0:before + outage - t0]))
    floor = wiener_floor(samples, decisions, length - 300, length)
    recovery = None
    window = 20
    for n in range(before + outage - t0, len(errors) - window):
        if np.mean(errors[n:n + window]) < settled * 10 ** 0.3:
            recovery = n - (before + outage - t0)
            break
    final = float(np.mean(errors[-200:]))
    print("    settled %.2f dB, during outage %.2f dB, after return %.2f dB (Wiener floor %.2f dB)"
          % (db(settled), db(during), db(final), db(floor)))
    print("    largest stored part %d (limit 32767), clipped parts %d, clipped gains %d, largest alpha_15 %.1f"
          % (largest[0], saturated[0], gain_saturated[0], alpha_top[0] / 2.0 ** 22))
    print("    hold flags seen during outage %s, error within 3 dB of settled %s updates after return"
          % (hex(held[0]), recovery))
    check("hold flags engage on the silent columns", held[0] & 0xFF00 != 0, hex(held[0]))
    check("no stored part clipped", saturated[0] == 0 and largest[0] < 32767, "%d clipped" % saturated[0])
    check("no accumulated gain clipped", gain_saturated[0] == 0, "%d clipped" % gain_saturated[0])
    check("error within 3 dB of settled within 100 updates", recovery is not None and recovery <= 100, str(recovery))
    check("error at the floor after return", final < floor * 10 ** 0.2, "%.2f dB above floor" % db(final / floor))


def probe_form(P, probes):
    return float(np.mean(np.einsum("ni,ij,nj->n", probes.conj(), P, probes).real))


def fade_run(samples, decisions, gain, before, marks, probes, fault, sqrt_correction):
    engine = xm.Engine(sqrt_correction=sqrt_correction)
    reference = FloatRls(engine.sigma * S_UNIT, xm.lambda_from_gain(gain))
    run_engine(engine, samples, decisions, gain, 3, before, reference)
    S = engine_factor(engine)
    settled = (probe_form(S @ S.conj().T, probes), probe_form(reference.P, probes))
    runs = {"exact": [], "dither": [], "plain": []}
    for name, dither in (("dither", fault != "fade"), ("plain", False)):
        e = copy.deepcopy(engine)
        e.dither = dither
        r = copy.deepcopy(reference)
        position = before
        for mark in marks:
            run_engine(e, samples, decisions, gain, position, before + mark, r)
            position = before + mark
            S = engine_factor(e)
            runs[name].append(probe_form(S @ S.conj().T, probes) / settled[0])
            if name == "dither":
                runs["exact"].append(probe_form(r.P, probes) / settled[1])
    return settled, runs


def test_fade(fault):
    print("20 dB fade after convergence at lambda 0.999 (FORGET 66), 4000 updates, then 3000 faded")
    before = 4000
    marks = (250, 500, 1000, 2000, 3000)
    channel = Channel(before + marks[-1] + 8, seed=51)
    channel.fade[before:] = 0.1
    samples, decisions = channel.fixed_stream()
    clean = channel.clean
    probes = np.array([[clean[n, t - delay] for n in range(4) for delay in range(4)] for t in range(before, before + 200)])
    gain = xm.gain_from_forget(66)
    for sqrt_correction in (True, False):
        label = "plan 2.4 arithmetic" if sqrt_correction else "variant without the Newton step"
        settled, runs = fade_run(samples, decisions, gain, before, marks, probes, fault, sqrt_correction)
        bias = settled[0] / settled[1]
        print("    %s: settled probe form v^H P v model %.5f, exact %.5f, ratio %.3f"
              % (label, settled[0], settled[1], bias))
        print("      growth of v^H P v since the fade, v over 200 noise-free regressors")
        print("      %-8s %s" % ("updates", "  ".join("%7d" % m for m in marks)))
        for name in ("exact", "dither", "plain"):
            print("      %-8s %s" % (name, "  ".join("%7.2f" % v for v in runs[name])))
        dither_ratio = runs["dither"][-1] / runs["exact"][-1]
        plain_ratio = runs["plain"][-1] / runs["exact"][-1]
        print("      growth / exact growth after %d updates: dither %.3f, plain rounding %.3f"
              % (marks[-1], dither_ratio, plain_ratio))
        if not sqrt_correction:
            continue
        check("settled v^H P v within 5 % of exact", abs(bias - 1.0) < 0.05, "ratio %.3f" % bias)
        check("dither: growth within 10 % of exact", abs(dither_ratio - 1.0) < 0.10, "ratio %.3f" % dither_ratio)
        check("plain rounding grows less than dither", plain_ratio < dither_ratio,
              "%.3f against %.3f" % (plain_ratio, dither_ratio))


def test_block(fault):
    print("transaction model: history, decision rules, counters")
    block = xm.Block()
    outcome = block.decide(0, [(0, 0), (0, 0)])
    check("no decision before a configuration", outcome == xm.Block.IGNORED, outcome)
    block.configure(xm.Config(enable=1, decim=2))
    for n in range(384):
        block.write_samples([(n, -n), (n + 1, 0), (0, n + 2), (-n, 3)])
    outcome = block.decide(383, [(1, 1), (2, 2)])
    check("decision during warm-up counted", outcome == xm.Block.WARMUP and block.drop_warmup == 1, outcome)
    block.write_samples([(384, -384), (385, 0), (0, 386), (-384, 3)])
    outcomes = [block.decide(384, [(1, 1), (2, 2)], regressor_busy=True) for _ in range(4)]
    check("decimation 3 selects the first and every third",
          outcomes == [xm.Block.FULL, xm.Block.DECIMATED, xm.Block.DECIMATED, xm.Block.FULL],
          ",".join(outcomes))
    check("busy regressor counted in DROP_FULL", block.drop_full == 2, str(block.drop_full))
    block.decide(0, [(0, 0), (0, 0)])
    block.decide(0, [(0, 0), (0, 0)])
    lateness = 385 if fault != "block" else 384
    outcome = block.decide((block.address - lateness) % 512, [(0, 0), (0, 0)])
    check("lateness 385 dropped as late", outcome == xm.Block.LATE and block.drop_late == 1, outcome)
    block.decide(0, [(0, 0), (0, 0)])
    block.decide(0, [(0, 0), (0, 0)])
    outcome = block.decide(2, [(5, 6), (7, 8)], regressor_busy=False)
    u, d = block.regressor
    expected = [(0, 0) if 2 - delay < 0 else
                [(2 - delay, -(2 - delay)), (3 - delay, 0), (0, 4 - delay), (-(2 - delay), 3)][n]
                for n in range(4) for delay in range(4)]
    check("regressor taps 4n+delay, unwritten words zero", outcome == xm.Block.ACCEPTED and u == expected,
          "L=%d" % block.lateness(2))
    block.decide(0, [(0, 0), (0, 0)])
    block.decide(0, [(0, 0), (0, 0)])
    outcome = block.decide(block.address - 384, [(0, 0), (0, 0)], regressor_busy=False, writes_during_fetch=125)
    check("L + 3 + W over 511 dropped as late", outcome == xm.Block.LATE and block.drop_late == 2, outcome)
    block.configure(xm.Config(enable=0))
    outcome = block.decide(block.address, [(0, 0), (0, 0)])
    check("disabled: ignored, no count", outcome == xm.Block.IGNORED and block.drop_late == 2, outcome)
    block.configure(xm.Config(enable=1, decim=0))
    waiting = block.decide(block.address, [(0, 0), (0, 0)])
    block.run_update()
    after = block.decide(block.address, [(0, 0), (0, 0)])
    check("waiting regressor busy until its update runs", waiting == xm.Block.FULL and after == xm.Block.ACCEPTED,
          "%s, %s" % (waiting, after))
    beats = block.tap_sets[-1]
    check("tap-load of 16 beats, last on beat 15", len(beats) == 16 and [last for _, last in beats].index(True) == 15,
          "%d beats" % len(beats))


TESTS = (("rsqrt", test_rsqrt), ("form", test_form), ("tracking", test_tracking), ("split", test_split),
         ("block", test_block), ("convergence", test_convergence), ("outage", test_outage), ("fade", test_fade))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", default=None)
    parser.add_argument("--fault", choices=FAULTS, default=None)
    arguments = parser.parse_args()
    start = time.time()
    for name, test in TESTS:
        if arguments.only and name not in arguments.only:
            continue
        try:
            test(arguments.fault)
        except Exception as error:
            check(name + " ran", False, "%s: %s" % (type(error).__name__, error))
    failed = sum(1 for _, ok in RESULTS if not ok)
    print("%.1f s" % (time.time() - start))
    print("%d passed, %d failed" % (len(RESULTS) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
