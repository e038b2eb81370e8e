#!/usr/bin/env python3
# ============================================================================
# xpic_model.py : bit-exact reference of the RLS engine
# ============================================================================

import sys

TAPS       = 16
OUTPUTS    = 2
WEIGHTS    = TAPS * OUTPUTS
DEPTH      = 512
WARMUP     = 385
MAX_LATE   = 384
GAIN_ONE   = 1 << 17
LFSR_SEED  = 0xACE1
HOLD_LEVEL = 1 << 14
COUNT_MAX  = 0xFFFF
DECIM_MAX  = 0xFF


# ============================================================================
# Operators
# ============================================================================

def rnd(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def sat(x, n):
    top = (1 << (n - 1)) - 1
    if x > top:
        return top
    if x < -top - 1:
        return -top - 1
    return x


def usat(x, n):
    top = (1 << n) - 1
    if x > top:
        return top
    if x < 0:
        return 0
    return x


def gain_from_forget(forget):
    return GAIN_ONE + forget


def forget_from_lambda(lam):
    return int(round(GAIN_ONE / lam ** 0.5)) - GAIN_ONE


def lambda_from_gain(gain):
    return (GAIN_ONE / gain) ** 2


# ============================================================================
# Packing of complex fields
# ============================================================================

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_complex(value, bits):
    re, im = value
    mask = (1 << bits) - 1
    return (re & mask) | ((im & mask) << bits)


def unpack_complex(word, bits):
    return (to_signed(word, bits), to_signed(word >> bits, bits))


def pack_vector(values, bits):
    word = 0
    for n, value in enumerate(values):
        word |= pack_complex(value, bits) << (2 * bits * n)
    return word


def unpack_vector(word, bits, count):
    return [unpack_complex(word >> (2 * bits * n), bits) for n in range(count)]


# ============================================================================
# Reciprocal square root
# ============================================================================

def rsqrt_table():
    table = []
    for k in range(65):
        if k <= 32:
            num, den = 32 + k, 32
        else:
            num, den = k, 16
        table.append(_sqrt_ratio_round((1 << 34) * den, num))
    return table


def _sqrt_ratio_round(numerator, denominator):
    # Integer test of floor(sqrt(a / b) + 1/2) >= n, so no entry depends on
    # the float library: 4a >= b (2n - 1)^2
    guess = int((numerator / denominator) ** 0.5) + 2
    while 4 * numerator < denominator * (2 * guess - 1) ** 2:
        guess -= 1
    return guess


TABLE = rsqrt_table()


def rsqrt_index(m):
    if m < (1 << 23):
        return (m - (1 << 22)) >> 17, ((m - (1 << 22)) >> 1) & 0xFFFF
    return 32 + ((m - (1 << 23)) >> 18), ((m - (1 << 23)) >> 2) & 0xFFFF


def rsqrt_mantissa(m):
    index, phi = rsqrt_index(m)
    return TABLE[index] + rnd((TABLE[index + 1] - TABLE[index]) * phi, 16)


# ============================================================================
# Vectoring
# ============================================================================

class VectorState:
    __slots__ = ("alpha", "exponent", "s", "r")

    def __init__(self, alpha=1 << 22, exponent=0, s=1 << 17, r=1 << 17):
        self.alpha = alpha
        self.exponent = exponent
        self.s = s
        self.r = r

    def __repr__(self):
        return "VectorState(alpha=%d, E=%d, s=%d, r=%d)" % (self.alpha, self.exponent, self.s, self.r)


def vectoring_column(state, q, G, sqrt_correction=True):
    qr, qi = q
    fr = sat(rnd(qr * G, 19), 20)
    fi = sat(rnd(qi * G, 19), 20)
    fgr = sat(rnd(fr * G, 17), 20)
    fgi = sat(rnd(fi * G, 17), 20)

    alpha = usat(state.alpha + rnd(fr * fr + fi * fi, 8), 32)
    exponent = 0
    while exponent < 4 and alpha >= (1 << (24 + 2 * exponent)):
        exponent += 1
    m = alpha >> (2 * exponent)

    r = rsqrt_mantissa(m)
    s = usat(rnd((m >> 6) * r, 16), 18)
    if sqrt_correction:
        # one Newton step gives sqrt(m) with the opposite error of r, so the
        # interpolation error cancels in c_p instead of adding
        v = rnd(s * r, 17)
        s = usat(rnd(s * ((1 << 18) - v), 17), 18)
    a = rnd(G * state.s, 17)
    c_p = usat(rnd(a * r, 17 + exponent - state.exponent), 18)
    t = rnd(state.r * r, 17)
    shift = 16 + state.exponent + exponent
    chr_ = sat(rnd(fr * t, shift), 18)
    chi_ = sat(rnd(-fi * t, shift), 18)

    new_state = VectorState(alpha, exponent, s, r)
    return c_p, (chr_, chi_), (fgr, fgi), (fr, fi), new_state


def final_inv(state):
    return rnd(state.r * state.r, 17), 2 * state.exponent


# ============================================================================
# Dither source
# ============================================================================

def lfsr_step(state):
    bit = ((state >> 15) ^ (state >> 14) ^ (state >> 12) ^ (state >> 3)) & 1
    return ((state << 1) | bit) & 0xFFFF


_STEP16 = None


def lfsr_step16(state):
    global _STEP16
    if _STEP16 is None:
        _STEP16 = _build_step16()
    low, high = _STEP16
    return low[state & 0xFF] ^ high[state >> 8]


def _build_step16():
    # 16 steps are linear over GF(2), so two byte tables give the whole map
    images = []
    for bit in range(16):
        state = 1 << bit
        for _ in range(16):
            state = lfsr_step(state)
        images.append(state)
    tables = []
    for base in (0, 8):
        table = []
        for byte in range(256):
            value = 0
            for bit in range(8):
                if byte >> bit & 1:
                    value ^= images[base + bit]
            table.append(value)
        tables.append(table)
    return tables


def lfsr_seed(cell):
    return LFSR_SEED ^ (cell << 8)


# ============================================================================
# Row assignment and bank layout
# ============================================================================

def row_cell(row, rot_cells):
    p = row % (2 * rot_cells)
    return p if p < rot_cells else 2 * rot_cells - 1 - p


def cell_entries(cell, rot_cells):
    return [(i, j) for j in range(TAPS) for i in range(j + 1) if row_cell(i, rot_cells) == cell]


def entry_address(n):
    return n >> 1, n & 1


def bank_words(rot_cells):
    return [(len(cell_entries(c, rot_cells)) + 1) // 2 for c in range(rot_cells)]


# ============================================================================
# Engine
# ============================================================================

class Engine:
    def __init__(self, rot_cells=2, dither=True, hold_enable=True, sqrt_correction=True):
        self.sqrt_correction = sqrt_correction
        self.rot_cells = rot_cells
        self.dither = dither
        self.hold_enable = hold_enable
        self.cell_of_row = [row_cell(i, rot_cells) for i in range(TAPS)]
        self.entries = [cell_entries(c, rot_cells) for c in range(rot_cells)]
        self.columns = [[[i for (i, jj) in self.entries[c] if jj == j] for j in range(TAPS)]
                        for c in range(rot_cells)]
        self.init(2 << 12)

    # ------------------------------------------------------------------------
    # Factor initialization
    # ------------------------------------------------------------------------

    def init(self, sigma):
        self.sigma = sigma
        self.s_re = [[0] * TAPS for _ in range(TAPS)]
        self.s_im = [[0] * TAPS for _ in range(TAPS)]
        for i in range(TAPS):
            self.s_re[i][i] = sigma
        self.weights = [(0, 0)] * WEIGHTS
        self.hold = [False] * TAPS
        self.cell_hold = [0] * self.rot_cells
        self.h = [(0, 0)] * TAPS
        self.lfsr = [lfsr_seed(c) for c in range(self.rot_cells)]
        self.updates = 0
        self.trace = None

    def factor(self):
        return [[(self.s_re[i][j], self.s_im[i][j]) for j in range(TAPS)] for i in range(TAPS)]

    def entry(self, i, j):
        return self.s_re[i][j], self.s_im[i][j]

    def bank_image(self, cell):
        words = [0] * ((len(self.entries[cell]) + 1) // 2)
        for n, (i, j) in enumerate(self.entries[cell]):
            word, half = entry_address(n)
            words[word] |= pack_complex(self.entry(i, j), 16) << (32 * half)
        return words

    # ------------------------------------------------------------------------
    # One update
    # ------------------------------------------------------------------------

    def update(self, u, d, G, keep_trace=True):
        s_re = self.s_re
        s_im = self.s_im
        gains = [GAIN_ONE if self.hold[j] else G for j in range(TAPS)]

        # column products from the read bank
        partial = [[None] * TAPS for _ in range(self.rot_cells)]
        q = [None] * TAPS
        for j in range(TAPS):
            total_re = 0
            total_im = 0
            for c in range(self.rot_cells):
                p_re = 0
                p_im = 0
                for i in self.columns[c][j]:
                    sr = s_re[i][j]
                    si = s_im[i][j]
                    ur, ui = u[i]
                    p_re += sr * ur + si * ui
                    p_im += sr * ui - si * ur
                partial[c][j] = (p_re, p_im)
                total_re += p_re
                total_im += p_im
            q[j] = (sat(rnd(total_re, 6), 24), sat(rnd(total_im, 6), 24))

        # vectoring and rotation, column by column
        state = VectorState()
        h_re = [0] * TAPS
        h_im = [0] * TAPS
        new_re = [row[:] for row in s_re]
        new_im = [row[:] for row in s_im]
        cell_hold = [[False] * TAPS for _ in range(self.rot_cells)]
        clipped = 0
        gain_clipped = 0
        columns = []
        step16 = lfsr_step16
        for j in range(TAPS):
            previous = state
            c_p, c_h, fg, f, state = vectoring_column(state, q[j], gains[j], self.sqrt_correction)
            chr_, chi_ = c_h
            fgr, fgi = fg
            cp2 = 2 * c_p
            if keep_trace:
                columns.append(dict(q=q[j], f=f, fg=fg, alpha=state.alpha, exponent=state.exponent,
                                    r=state.r, s=state.s, c_p=c_p, c_h=c_h, gain=gains[j],
                                    previous=previous))
            for c in range(self.rot_cells):
                lfsr = self.lfsr[c]
                for i in self.columns[c][j]:
                    lfsr = step16(lfsr)
                    if self.dither:
                        dither_re = (lfsr & 0xFF) << 10
                        dither_im = (lfsr >> 8) << 10
                    else:
                        dither_re = dither_im = 1 << 17
                    sr = s_re[i][j]
                    si = s_im[i][j]
                    hr = h_re[i]
                    hi = h_im[i]
                    x_re = cp2 * sr - (chr_ * hr - chi_ * hi)
                    x_im = cp2 * si - (chr_ * hi + chi_ * hr)
                    nr = (x_re + dither_re) >> 18
                    ni = (x_im + dither_im) >> 18
                    if not (-32768 <= nr <= 32767 and -32768 <= ni <= 32767):
                        clipped += 1
                        nr = sat(nr, 16)
                        ni = sat(ni, 16)
                    new_re[i][j] = nr
                    new_im[i][j] = ni
                    if (abs(nr) >= HOLD_LEVEL or abs(ni) >= HOLD_LEVEL) and self.hold_enable:
                        cell_hold[c][j] = True
                    hr += rnd(sr * fgr - si * fgi, 13)
                    hi += rnd(sr * fgi + si * fgr, 13)
                    if not (-524288 <= hr <= 524287 and -524288 <= hi <= 524287):
                        gain_clipped += 1
                        hr = sat(hr, 20)
                        hi = sat(hi, 20)
                    h_re[i] = hr
                    h_im[i] = hi
                self.lfsr[c] = lfsr

        # gain, a priori errors and weights
        inv, inv_shift = final_inv(state)
        xi = []
        eps = []
        for m in range(OUTPUTS):
            acc_re = d[m][0] << 14
            acc_im = d[m][1] << 14
            for k in range(TAPS):
                wr, wi = self.weights[TAPS * m + k]
                ur, ui = u[k]
                acc_re -= wr * ur - wi * ui
                acc_im -= wr * ui + wi * ur
            x = (sat(rnd(acc_re, 10), 18), sat(rnd(acc_im, 10), 18))
            xi.append(x)
            eps.append((sat(rnd(x[0] * inv, 17 + inv_shift), 18), sat(rnd(x[1] * inv, 17 + inv_shift), 18)))

        weights = list(self.weights)
        for m in range(OUTPUTS):
            er, ei = eps[m]
            for k in range(TAPS):
                wr, wi = weights[TAPS * m + k]
                hr = h_re[k]
                hi = h_im[k]
                weights[TAPS * m + k] = (sat(wr + rnd(hr * er + hi * ei, 15), 16),
                                         sat(wi + rnd(hr * ei - hi * er, 15), 16))

        # commit
        self.s_re = new_re
        self.s_im = new_im
        self.h = list(zip(h_re, h_im))
        self.cell_hold = [sum(1 << j for j in range(TAPS) if cell_hold[c][j]) for c in range(self.rot_cells)]
        self.hold = [any(cell_hold[c][j] for c in range(self.rot_cells)) for j in range(TAPS)]
        self.weights = weights
        self.gains = gains
        self.q = q
        self.partial = partial
        self.alpha = state.alpha
        self.exponent = state.exponent
        self.inv = inv
        self.inv_shift = inv_shift
        self.xi = xi
        self.eps = eps
        self.trace = columns if keep_trace else None
        self.clipped = clipped
        self.gain_clipped = gain_clipped
        self.updates += 1
        return weights

    def hold_word(self):
        return sum(1 << j for j in range(TAPS) if self.hold[j])


# ============================================================================
# Transaction-level block
# ============================================================================

class Config:
    def __init__(self, enable=1, forget=660, decim=0, init_scale=0x2000):
        self.enable = enable
        self.forget = forget
        self.decim = decim
        self.init_scale = init_scale


class Block:
    IGNORED  = "ignored"
    WARMUP   = "warmup"
    DECIMATED = "decimated"
    LATE     = "late"
    FULL     = "full"
    ACCEPTED = "accepted"

    def __init__(self, rot_cells=2, dither=True, hold_enable=True):
        self.engine = Engine(rot_cells, dither, hold_enable)
        self.reset()

    def reset(self):
        self.history = [None] * DEPTH
        self.address = DEPTH - 1
        self.written = 0
        self.config = None
        self.init_pending = True
        self.skipped = DECIM_MAX
        self.drop_full = 0
        self.drop_late = 0
        self.drop_warmup = 0
        self.updates = 0
        self.regressor = None
        self.tap_sets = []

    # ------------------------------------------------------------------------
    # Configuration transfer
    # ------------------------------------------------------------------------

    def configure(self, config, init=False, clear=False):
        self.config = config
        if init:
            self.init_pending = True
        if clear:
            self.drop_full = 0
            self.drop_late = 0
            self.drop_warmup = 0
            self.updates = 0
        if self.init_pending:
            self.engine.init(config.init_scale)
            self.init_pending = False

    # ------------------------------------------------------------------------
    # Samples
    # ------------------------------------------------------------------------

    def write_samples(self, samples):
        self.address = (self.address + 1) % DEPTH
        self.history[self.address] = tuple(samples)
        self.written = min(self.written + 1, DEPTH)
        return self.address

    def read_tap(self, address, input_index):
        word = self.history[address % DEPTH]
        return (0, 0) if word is None else word[input_index]

    def lateness(self, tag):
        return (self.address - tag) % DEPTH

    def build_regressor(self, tag):
        return [self.read_tap(tag - delay, n) for n in range(4) for delay in range(4)]

    # ------------------------------------------------------------------------
    # Decisions
    # ------------------------------------------------------------------------

    def decide(self, tag, decisions, regressor_busy=None, writes_during_fetch=0):
        # The register is busy for a cycle-dependent time, so a caller with
        # the timing passes regressor_busy. Without it, a waiting regressor
        # makes the register busy.
        if regressor_busy is None:
            regressor_busy = self.regressor is not None
        config = self.config
        if config is None or not config.enable:
            return self.IGNORED
        if self.written < WARMUP:
            self.drop_warmup = min(self.drop_warmup + 1, COUNT_MAX)
            return self.WARMUP
        if self.skipped < config.decim:
            self.skipped += 1
            return self.DECIMATED
        self.skipped = 0
        late = self.lateness(tag)
        if late > MAX_LATE:
            self.drop_late = min(self.drop_late + 1, COUNT_MAX)
            return self.LATE
        if regressor_busy:
            self.drop_full = min(self.drop_full + 1, COUNT_MAX)
            return self.FULL
        if late + 3 + writes_during_fetch > DEPTH - 1:
            self.drop_late = min(self.drop_late + 1, COUNT_MAX)
            return self.LATE
        self.regressor = (self.build_regressor(tag), list(decisions))
        return self.ACCEPTED

    # ------------------------------------------------------------------------
    # Update and tap-load
    # ------------------------------------------------------------------------

    def run_update(self):
        u, d = self.regressor
        self.regressor = None
        weights = self.engine.update(u, d, gain_from_forget(self.config.forget))
        self.updates = (self.updates + 1) & 0xFFFF
        beats = [(pack_complex(weights[2 * b], 16) | (pack_complex(weights[2 * b + 1], 16) << 32), b == 15)
                 for b in range(16)]
        self.tap_sets.append(beats)
        return weights

    def status(self):
        held = int(any(self.engine.hold))
        return (int(self.config is not None) | (held << 3) | (self.updates << 16))


# ============================================================================
# Self-test
# ============================================================================

def _selftest():
    import random
    engine = Engine()
    rng = random.Random(1)
    for _ in range(20):
        u = [(rng.randint(-600, 600), rng.randint(-600, 600)) for _ in range(TAPS)]
        d = [(rng.choice((-700, 700)), rng.choice((-700, 700))) for _ in range(OUTPUTS)]
        engine.update(u, d, gain_from_forget(660))
    print("T[0] T[32] T[64] =", TABLE[0], TABLE[32], TABLE[64])
    print("after 20 updates: alpha_15 =", engine.alpha, "hold =", hex(engine.hold_word()),
          "w[0] =", engine.weights[0])
    return 0


if __name__ == "__main__":
    if "--selftest" in sys.argv[1:]:
        sys.exit(_selftest())
    print("usage: xpic_model.py --selftest")
    sys.exit(2)
