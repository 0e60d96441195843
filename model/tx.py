"""SOQPSK-TG transmitter and channel for the Hangzhou-DEM reference model.

The waveform follows *Hardware-based SOQPSK algorithms*: section 2.3
(SOQPSK), 2.3.1 (CPM description, eq. 2.13 to 2.17: modulation index 1/2,
phase pulse q(t) as the integral of the frequency pulse f(t), f(t) the
windowed spectral raised cosine), 2.3.1.1 (differential encoder eq. 2.18 and
the IRIG precoder eq. 2.19) and table 2.2 (SOQPSK-TG: rho 0.7, B 1.25,
T1 1.5, T2 0.5), giving a pulse of L = 8 bit times.

Times are in bit periods of the transmitter unless said otherwise.
"""
import numpy as np

RHO, B, T1, T2 = 0.7, 1.25, 1.5, 0.5
L = 8                      # pulse length in bits: 2 (T1 + T2) = 8
QRES = 4096                # phase pulse table points per bit


def freq_pulse(t):
    """f(t) of eq. 2.16 and 2.17, centred on t = 0 (t in bits), unnormalized."""
    t = np.asarray(t, dtype=float)
    x = t / 2.0                                 # t / (2 Tb)
    a = RHO * B * x
    den = 1.0 - 4.0 * a * a
    with np.errstate(divide="ignore", invalid="ignore"):
        n1 = np.where(np.abs(den) < 1e-9, np.pi / 4.0,
                      np.cos(np.pi * a) / np.where(np.abs(den) < 1e-9, 1.0, den))
    n2 = np.sinc(B * x)                          # sin(pi B x) / (pi B x)
    ax = np.abs(x)
    w = np.where(ax < T1, 1.0,
                 np.where(ax < T1 + T2, 0.5 + 0.5 * np.cos(np.pi / T2 * (ax - T1)), 0.0))
    return n1 * n2 * w


def _phase_table():
    u = (np.arange(L * QRES + 1)) / QRES         # 0 .. 8 bits, pulse centre at 4
    f = freq_pulse(u - L / 2)
    q = np.concatenate([[0.0], np.cumsum((f[1:] + f[:-1]) / 2) / QRES])
    return q * (0.5 / q[-1])                     # area 1/2 (amplitude A of eq. 2.16)


QTAB = _phase_table()


def q_pulse(u):
    """Phase pulse q(u) of eq. 2.15, u in bits from the pulse start; 1/2 after L."""
    u = np.clip(np.asarray(u, dtype=float), 0.0, L)
    pos = u * QRES
    i = np.minimum(pos.astype(np.int64), L * QRES - 1)
    fr = pos - i
    return QTAB[i] * (1 - fr) + QTAB[i + 1] * fr


def diff_encode(a):
    """Eq. 2.18: d_n = a_n xor d_(n-2), with d_(-1) = d_(-2) = 0."""
    a = np.asarray(a, dtype=np.int64)
    d = np.zeros(len(a), dtype=np.int64)
    for n in range(len(a)):
        d[n] = a[n] ^ (d[n - 2] if n >= 2 else 0)
    return d


def precode(d):
    """Eq. 2.19 (IRIG precoder): alpha_n = (-1)^(n+1) d'_(n-1) (d'_n - d'_(n-2)) / 2,
    d' = 2 d - 1, with d'_(-1) = d'_(-2) = -1. Returns ternary alpha in {-1, 0, 1}."""
    dp = 2 * np.asarray(d, dtype=np.int64) - 1
    dpe = np.concatenate([[-1, -1], dp])         # dpe[n + 2] = d'_n
    n = np.arange(len(dp))
    sgn = np.where((n + 1) % 2 == 0, 1, -1)
    return sgn * dpe[n + 1] * (dpe[n + 2] - dpe[n]) // 2


def phase(alpha, t):
    """phi(t) = 2 pi h sum alpha_i q(t - i), h = 1/2 (eq. 2.14); pulse i starts at t = i."""
    alpha = np.asarray(alpha, dtype=float)
    t = np.asarray(t, dtype=float)
    cum = np.concatenate([[0.0], np.cumsum(alpha)]) * 0.5     # cum[i] = sum_{<i} alpha / 2
    i0 = np.floor(t).astype(np.int64)
    ph = np.zeros_like(t)
    for j in range(L):
        i = i0 - j
        ok = (i >= 0) & (i < len(alpha))
        ph += np.where(ok, alpha[np.clip(i, 0, len(alpha) - 1)] * q_pulse(t - i), 0.0)
    full = np.clip(i0 - L + 1, 0, len(alpha))                  # pulses i <= i0 - L are complete
    ph += cum[full]
    return np.pi * ph


def modulate(bits, t):
    """Complex unit-envelope baseband s(t) for data bits (eq. 2.13, phi0 = 0)."""
    return np.exp(1j * phase(precode(diff_encode(bits)), t))


# Offset-QPSK view of the waveform (found numerically, see doc/plan.rst,
# Constants): in the frame u = s exp(-j pi / 4) the bit n sits on one rail for
# two bit times centred on t = n + ONTIME_OFFSET (its frequency pulse is
# centred on n + 4), with rail value Im u = +d'_n for even n and
# Re u = -d'_n for odd n.
ONTIME_OFFSET = 5.0
FRAME_ROTATION = -np.pi / 4


def rail_symbols(bits):
    """Rail symbol (+1/-1) of each bit in the frame above."""
    dp = 2 * diff_encode(bits) - 1
    n = np.arange(len(dp))
    return np.where(n % 2 == 0, dp, -dp)


def channel(bits, n_samples, fs_hz, rb_hz, ppm=0.0, f_off_hz=0.0, phase0=0.0,
            paths=((0.0, 1.0 + 0j),), ebn0_db=None, envelope=400.0, t0_bits=0.0,
            rng=None, quant_bits=10):
    """Converter samples of the received signal.

    Sample m is taken at m / fs seconds; the transmitter bit clock runs at
    rb (1 + ppm 1e-6), so the sample sits at t0 + m rb (1 + ppm 1e-6) / fs bits.
    paths: (delay in bits, complex gain) pairs. Returns (i, q) int arrays,
    the transmitter bit time of each sample, and the unquantized signal.
    """
    rng = np.random.default_rng(0) if rng is None else rng
    m = np.arange(n_samples)
    rb = rb_hz * (1 + ppm * 1e-6)
    tb = t0_bits + m * rb / fs_hz
    alpha = precode(diff_encode(bits))
    s = np.zeros(n_samples, dtype=complex)
    for delay, g in paths:
        s += g * np.exp(1j * phase(alpha, tb - delay))
    s *= np.exp(1j * (2 * np.pi * f_off_hz * m / fs_hz + phase0))
    s *= envelope / np.sqrt(np.mean(np.abs(s) ** 2))
    if ebn0_db is not None:
        sps = fs_hz / rb_hz
        p = envelope ** 2
        sigma2 = p * sps / 10 ** (ebn0_db / 10)
        s = s + np.sqrt(sigma2 / 2) * (rng.standard_normal(n_samples)
                                        + 1j * rng.standard_normal(n_samples))
    lim = (1 << (quant_bits - 1)) - 1
    i = np.clip(np.round(s.real), -lim - 1, lim).astype(np.int64)
    q = np.clip(np.round(s.imag), -lim - 1, lim).astype(np.int64)
    return i, q, tb, s
