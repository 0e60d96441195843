"""Fixed-point receiver model of Hangzhou-DEM, one class per unit of doc/plan.rst.

Every unit does exactly the integer arithmetic of the plan. What the model
does not reproduce is the cycle timing; the two loop latencies are modelled
in samples (TIMING_LATENCY popped samples, CARRIER_LATENCY interpolants),
which is what the plan's 10-cycle and 8-cycle budgets amount to at one
sample per two-cycle slot.
"""
from collections import deque
from dataclasses import dataclass, field
import numpy as np

ONE24 = 1 << 24


def sat(x, bits):
    lo = -(1 << (bits - 1))
    hi = (1 << (bits - 1)) - 1
    return lo if x < lo else hi if x > hi else x


def rnd(x, s):
    """Round: add half, shift right (arithmetic)."""
    return (x + (1 << (s - 1))) >> s


def wrap(x, bits):
    m = 1 << bits
    x &= m - 1
    return x - m if x >= (m >> 1) else x


@dataclass
class Config:
    timing_step: int = 0x780000          # 23 fraction bits
    timing_step_inv: int = 0x4444        # 14 fraction bits
    t_kp: int = 6
    t_ki: int = 12
    c_kp: int = 4
    c_ki: int = 10
    eq_mu: int = 14
    cma_modulus: int = 800
    eq_taps: int = 6
    eq_mode: int = 0                     # 0 CMA, 1 MMSE
    eq_freeze: int = 0
    mmse_taps: list = None               # complex ints, 1.0 = 1024 (12-bit fields)
    timing_lock_thr: int = 200
    carrier_lock_thr: int = 300
    mf_coef: list = None                 # [p][m], 6-bit signed
    mf_bias: list = None                 # E_p / 2 after MF_SHIFT
    mf_shift: int = 6
    timing_latency: int = 5              # popped samples
    carrier_latency: int = 4             # interpolants
    gardner_scale: int = 10              # the >>> 10 of the Gardner detector
    timing_err_shift: int = 8            # the <<< 8 of the timing loop filter
    carrier_err_shift: int = 10          # the <<< 10 of the carrier loop filter
    polarity: int = 0                    # xor applied by the differential decoder


# ----------------------------------------------------------------- timing_recovery
class TimingRecovery:
    """NCO, cubic Farrow interpolator, Gardner detector and PI loop filter."""

    def __init__(self, cfg):
        self.cfg = cfg
        self.W = cfg.timing_step << 1
        self.inv = cfg.timing_step_inv
        self.eta = 0
        self.p = [(0, 0)] * 4
        self.integral = 0
        self.v = 0
        self.hist = []                   # derotated on-time samples k-1, k-2
        self.pending = deque()           # (due sample, v)

    def nco(self):
        """Return list of mu (10 fraction bits) for the newest sample."""
        d = self.eta - (self.W + self.v)
        mus = []
        if d >= 0:
            self.eta = d
        elif d >= -ONE24:
            mus.append(min((self.eta * self.inv) >> 28, 1023))
            self.eta = d + ONE24
        else:
            mus.append(min((self.eta * self.inv) >> 28, 1023))
            mus.append(min(((self.eta + ONE24) * self.inv) >> 28, 1023))
            self.eta = d + 2 * ONE24
        self.eta &= ONE24 - 1
        return mus

    def push(self, m, sample):
        while self.pending and self.pending[0][0] <= m:
            self.v = self.pending.popleft()[1]
        self.p = self.p[1:] + [sample]
        return [(mu, self.interpolate(mu)) for mu in self.nco()]

    def interpolate(self, mu):
        out = []
        for c in (0, 1):
            p0, p1, p2, p3 = (x[c] for x in self.p)
            c3 = -p0 + 3 * p1 - 3 * p2 + p3
            c2 = 3 * p0 - 6 * p1 + 3 * p2
            c1 = -2 * p0 - 3 * p1 + 6 * p2 - p3
            c0 = 6 * p1
            acc = ((c3 * mu) >> 10) + c2
            acc = ((acc * mu) >> 10) + c1
            acc = ((acc * mu) >> 10) + c0
            out.append(sat(rnd(acc * 21845, 16), 12))
        return tuple(out)

    def gardner(self, y, rail):
        """Error from derotated on-time sample y; returns e."""
        r = y[rail]
        if len(self.hist) < 2:
            h = self.hist + [(0, 0)] * (2 - len(self.hist))
        else:
            h = self.hist
        r1, r2 = h[0][rail], h[1][rail]
        e = sat(((r - r2) * r1) >> self.cfg.gardner_scale, 16)
        self.hist = [y, h[0]]
        return e

    def loop(self, e, m):
        cfg = self.cfg
        es = e << cfg.timing_err_shift
        self.integral = sat(self.integral + (es >> cfg.t_ki), 24)
        v = sat(self.integral + (es >> cfg.t_kp), 24)
        self.pending.append((m + cfg.timing_latency, v))


# ----------------------------------------------------------------- carrier_recovery
def sine_quarter():
    return [int(round(2047 * np.sin(2 * np.pi * (a + 0.5) / 1024))) for a in range(256)]


QUARTER = sine_quarter()


def sin_lut(idx):
    idx &= 1023
    q, a = idx >> 8, idx & 255
    if q == 0:
        return QUARTER[a]
    if q == 1:
        return QUARTER[255 - a]
    if q == 2:
        return -QUARTER[a]
    return -QUARTER[255 - a]


class CarrierRecovery:
    def __init__(self, cfg):
        self.cfg = cfg
        self.theta = 0
        self.freq = 0
        self.steps = deque([0] * (cfg.carrier_latency - 1))

    def derotate(self, x):
        idx = self.theta >> 14
        s = sin_lut(idx)
        c = sin_lut(idx + 256)
        xi, xq = x
        yi = sat(rnd(xi * c + xq * s, 11), 12)
        yq = sat(rnd(xq * c - xi * s, 11), 12)
        return yi, yq

    @staticmethod
    def phase_detector(y, rail):
        yi, yq = y
        if rail == 0:
            return (1 if yi >= 0 else -1) * yq
        return -(1 if yq >= 0 else -1) * yi

    def update(self, e):
        """e is None on a mid sample. Advances theta by the step of CARRIER_LATENCY ago."""
        cfg = self.cfg
        if e is None:
            step = self.freq
        else:
            es = e << cfg.carrier_err_shift
            self.freq = sat(self.freq + (es >> cfg.c_ki), 24)
            step = self.freq + (es >> cfg.c_kp)
        self.steps.append(step)
        self.theta = (self.theta + self.steps.popleft()) & (ONE24 - 1)


# ----------------------------------------------------------------- equalizer
def cursor_index(eq_taps):
    return 2 * (eq_taps // 4)


class Equalizer:
    def __init__(self, cfg):
        self.cfg = cfg
        self.n_taps = cfg.eq_taps
        self.cursor = cursor_index(cfg.eq_taps)
        self.x = [(0, 0)] * self.n_taps                # x[j] = x_(n-j)
        self.flags = deque([(0, 0)] * self.cursor)     # (ontime, rail) line
        self.pending = deque()                          # (due output n, deltas)
        self.n = 0
        self.wr = [0] * self.n_taps                     # 24-bit accumulators
        self.wi = [0] * self.n_taps
        if cfg.eq_mode == 1 and cfg.mmse_taps is not None:
            self.load([complex(t) for t in cfg.mmse_taps])
        else:
            self.wr[self.cursor] = 1024 << 12

    def load(self, taps):
        for j, t in enumerate(taps):
            self.wr[j] = int(t.real) << 12
            self.wi[j] = int(t.imag) << 12
        self.pending.clear()

    def step(self, x, ontime, rail):
        cfg = self.cfg
        while self.pending and self.pending[0][0] <= self.n:
            _, dr, di = self.pending.popleft()
            for j in range(self.n_taps):
                self.wr[j] = sat(self.wr[j] - dr[j], 24)
                if j != self.cursor:
                    self.wi[j] = sat(self.wi[j] - di[j], 24)
        self.x = [x] + self.x[:-1]
        self.flags.append((ontime, rail))
        f_on, f_rail = self.flags.popleft()
        ar = ai = 0
        for j in range(self.n_taps):
            wr, wi = self.wr[j] >> 12, self.wi[j] >> 12
            xr, xq = self.x[j]
            ar += wr * xr - wi * xq
            ai += wr * xq + wi * xr
        y = (sat(rnd(ar, 10), 12), sat(rnd(ai, 10), 12))
        if f_on and cfg.eq_mode == 0 and not cfg.eq_freeze:
            a = cfg.cma_modulus
            d = sat((y[0] * y[0] + y[1] * y[1] - a * a) >> 12, 12)
            er = sat(rnd(y[0] * d, 11), 12)
            ei = sat(rnd(y[1] * d, 11), 12)
            dr, di = [], []
            for j in range(self.n_taps):
                xr, xq = self.x[j]
                dr.append((er * xr + ei * xq) >> cfg.eq_mu)
                di.append((ei * xr - er * xq) >> cfg.eq_mu)
            self.pending.append((self.n + 6, dr, di))
        self.n += 1
        return y, f_on, f_rail

    def taps(self):
        return [complex(self.wr[j] >> 12, self.wi[j] >> 12) for j in range(self.n_taps)]


# ----------------------------------------------------------------- matched_filter
class MatchedFilter:
    def __init__(self, cfg):
        self.cfg = cfg
        self.line = [((0, 0), 0, 0)] * 5   # (y, ontime, rail), oldest first
        self.k = 0

    def step(self, y, ontime, rail):
        """Returns the four z_p for the on-time sample two samples back, or None."""
        self.line = self.line[1:] + [(y, ontime, rail)]
        if not ontime:
            return None
        centre = self.line[2]
        if not centre[1]:
            # first on-time sample after reset: the centre is no on-time sample yet
            return None
        r = centre[2]
        R = [s[0][r] for s in self.line]
        z = []
        for p in range(4):
            acc = sum(h * v for h, v in zip(self.cfg.mf_coef[p], R))
            z.append(rnd(acc, self.cfg.mf_shift) if self.cfg.mf_shift else acc)
        return z


# ----------------------------------------------------------------- viterbi
class Viterbi:
    def __init__(self, cfg):
        self.cfg = cfg
        self.pm = [0] * 16
        self.max_spread = 0
        self.max_branch = 0

    def step(self, z):
        bias = self.cfg.mf_bias
        new = [0] * 16
        word = 0
        for sp in range(16):
            bk = (sp >> 1) & 1
            bk2 = (sp >> 3) & 1
            best = None
            for d in (0, 1):
                pred = ((sp & 7) << 1) | d
                p = ((d != bk) << 1) | (bk != bk2)
                lam = (z[p] if bk else -z[p]) - bias[p]
                if abs(lam) > self.max_branch:
                    self.max_branch = abs(lam)
                lam = wrap(lam, 16)
                m = wrap(self.pm[pred] + lam, 16)
                if best is None:
                    best, bd = m, 0
                elif wrap(m - best, 16) > 0:
                    best, bd = m, 1
            new[sp] = best
            word |= bd << sp
        self.pm = new
        # spread among metrics, measured without wrap ambiguity (diagnostic)
        ref = new[0]
        offs = [wrap(v - ref, 16) for v in new]
        spread = max(offs) - min(offs)
        if spread > self.max_spread:
            self.max_spread = spread
        return word


# ----------------------------------------------------------------- traceback
class Traceback:
    """Four banks of 256 decision words; merge 256, decode 256; differential decoder."""

    def __init__(self, cfg):
        self.cfg = cfg
        self.words = []
        self.prev = [0, 0]                 # rail symbols b(n-2), b(n-1) inside a block
        self.bits = []                     # output stream
        self.rails = []                    # decoded rail symbols, stream order

    def step(self, word):
        t = len(self.words)
        self.words.append(word)
        if (t & 255) == 255 and t >= 511:
            s = 0
            for u in range(t, t - 256, -1):
                s = ((s & 7) << 1) | ((self.words[u] >> s) & 1)
            block = []
            for u in range(t - 256, t - 512, -1):
                b = (self.words[u] >> s) & 1
                block.append(b)
                s = ((s & 7) << 1) | b
            block.reverse()                # rail symbols b(u - 2), u from t-511 to t-256

            # two more steps into the bank before give the block its own
            # history, so a dropped block never spoils the next one
            lead = [0, 0]
            if t >= 767:
                for k, u in enumerate((t - 512, t - 513)):
                    b = (self.words[u] >> s) & 1
                    lead[k] = b
                    s = ((s & 7) << 1) | b
            self.prev = [lead[1], lead[0]]
            for b in block:
                self.bits.append(b ^ self.prev[0] ^ self.cfg.polarity)
                self.prev = [self.prev[1], b]
                self.rails.append(b)


# ----------------------------------------------------------------- lock_detect
class LockDetect:
    """Per block of 256 on-time samples: the mean signed Gardner error g and
    the mean eye opening c = |R_on| - |R_off|. TIMING_LOCK = 2c - 4|g| >
    timing threshold; CARRIER_LOCK = c > carrier threshold."""

    def __init__(self, cfg):
        self.cfg = cfg
        self.count = 0
        self.t = 0
        self.c = 0
        self.timing_lock = 0
        self.carrier_lock = 0
        self.history = []                  # (on-time index, timing margin, carrier mean, tl, cl, mean error)
        self.k = 0

    def step(self, y, rail, eg):
        self.t += eg
        self.c += abs(y[rail]) - abs(y[1 - rail])
        self.count += 1
        self.k += 1
        if self.count == 256:
            tm, cm = self.t >> 8, self.c >> 8
            margin = 2 * cm - 4 * abs(tm)
            self.timing_lock = int(margin > self.cfg.timing_lock_thr)
            self.carrier_lock = int(cm > self.cfg.carrier_lock_thr)
            self.history.append((self.k, margin, cm, self.timing_lock, self.carrier_lock, tm))
            self.count = self.t = self.c = 0


# ----------------------------------------------------------------- top
@dataclass
class Result:
    bits: list
    rails: list
    lock: list
    derot: list = field(default_factory=list)      # capture-point samples
    ontime: list = field(default_factory=list)     # flags of derot samples
    interp_pos: list = field(default_factory=list) # ADC index of p1 + mu
    eq_out: list = field(default_factory=list)
    taps: list = None
    viterbi_spread: int = 0
    viterbi_branch: int = 0
    gardner: list = field(default_factory=list)
    freq: list = field(default_factory=list)


def run(cfg, adc_i, adc_q, keep=True):
    tr = TimingRecovery(cfg)
    cr = CarrierRecovery(cfg)
    eq = Equalizer(cfg)
    mf = MatchedFilter(cfg)
    vit = Viterbi(cfg)
    tb = Traceback(cfg)
    ld = LockDetect(cfg)
    res = Result([], [], [])
    n_interp = 0
    rail = 0
    for m in range(len(adc_i)):
        for mu, x in tr.push(m, (int(adc_i[m]), int(adc_q[m]))):
            ontime = 1 if n_interp % 2 == 0 else 0
            y = cr.derotate(x)
            this_rail = rail
            if ontime:
                e = cr.phase_detector(y, rail)
                eg = tr.gardner(y, rail)
                tr.loop(eg, m)
                ld.step(y, rail, eg)
                cr.update(e)
                rail ^= 1
                if keep:
                    res.gardner.append(eg)
                    res.freq.append(cr.freq)
            else:
                cr.update(None)
            if keep:
                res.derot.append(y)
                res.ontime.append(ontime)
                res.interp_pos.append(m - 2 + mu / 1024.0)
            n_interp += 1
            ye, f_on, f_rail = eq.step(y, ontime, this_rail)
            if keep:
                res.eq_out.append(ye)
            z = mf.step(ye, f_on, f_rail)
            if z is not None:
                tb.step(vit.step(z))
    res.bits = tb.bits
    res.rails = tb.rails
    res.lock = ld.history
    res.taps = eq.taps()
    res.viterbi_spread = vit.max_spread
    res.viterbi_branch = vit.max_branch
    return res
