"""Design of the constants that the model decides: matched filter templates,
coefficients and biases, and the MMSE tap solution. See doc/plan.rst, Constants."""
import numpy as np
import tx

MF_SHIFT = 6          # placeholder, set in Constants


def mf_templates(n_bits=20000, seed=7):
    """Averaged rail waveforms (unit envelope) at offsets -1, -1/2, 0, 1/2, 1 bit
    around an on-time sample, normalized to rail symbol +1, for the four
    categories p = {prev differs, next differs}."""
    rng = np.random.default_rng(seed)
    bits = rng.integers(0, 2, n_bits)
    alpha = tx.precode(tx.diff_encode(bits))
    rs = tx.rail_symbols(bits)
    n = np.arange(20, n_bits - 20)
    acc = np.zeros((4, 5))
    cnt = np.zeros(4)
    wav = np.zeros((len(n), 5))
    for mi, off in enumerate((-1.0, -0.5, 0.0, 0.5, 1.0)):
        u = np.exp(1j * tx.phase(alpha, n + tx.ONTIME_OFFSET + off)) * np.exp(1j * tx.FRAME_ROTATION)
        wav[:, mi] = np.where(n % 2 == 0, u.imag, u.real)
    wav *= rs[n][:, None]
    p = 2 * (rs[n - 2] != rs[n]) + (rs[n] != rs[n + 2])
    for q in range(4):
        acc[q] = wav[p == q].mean(axis=0)
        cnt[q] = (p == q).sum()
    return acc, cnt


def mf_coefficients(modulus, shift=MF_SHIFT, full_scale=31):
    """6-bit coefficients h_p and biases E_p / 2 in the units of z_p after the
    MF shift, for an equalized envelope `modulus` (12-bit units)."""
    t, _ = mf_templates()
    c = full_scale / np.abs(t).max()
    h = np.round(t * c).astype(int)
    # metric: z - A sum(h^2) / (2 c), then the MF shift
    bias = np.round(modulus * (h ** 2).sum(axis=1) / (2 * c) / 2 ** shift).astype(int)
    return h, bias, c


def mmse_taps(x, target, n_taps, cursor, reg=1e-3):
    """Least-squares taps w (complex, 1.0 = 1024, rounded to 12-bit fields):
    sum_j w_j x_(n-j) ~ target_(n-cursor)."""
    x = np.asarray(x)
    rows, rhs = [], []
    for n in range(n_taps - 1, len(x)):
        rows.append(x[n - np.arange(n_taps)])
        rhs.append(target[n - cursor])
    X = np.array(rows)
    t = np.array(rhs)
    R = X.conj().T @ X
    R += reg * np.trace(R).real / n_taps * np.eye(n_taps)
    w = np.linalg.solve(R, X.conj().T @ t)
    w = w * 1024
    wq = np.clip(np.round(w.real), -2048, 2047) + 1j * np.clip(np.round(w.imag), -2048, 2047)
    return wq


def mmse_from_capture(res, tb, bits, start, n_taps, cursor, modulus, n=512):
    """Taps from a 512-sample capture at `start` (capture-point index), as the
    firmware would compute them from the known preamble: the target is the
    ideal channel-free SOQPSK-TG waveform at the nominal on-time and mid
    instants nearest each captured interpolant, scaled to the modulus, in the
    quarter-turn frame closest to the capture."""
    x = np.array([complex(*v) for v in res.derot[start:start + n]])
    pos = np.array(res.interp_pos[start:start + n])
    ont = np.array(res.ontime[start:start + n])
    t = np.interp(pos, np.arange(len(tb)), tb) - tx.ONTIME_OFFSET
    # nominal instants: on-time on integers, mid on half integers
    k = np.round(np.where(ont == 1, t, t - 0.5))
    ti = np.where(ont == 1, k, k + 0.5) + tx.ONTIME_OFFSET
    alpha = tx.precode(tx.diff_encode(bits))
    s = np.exp(1j * tx.phase(alpha, ti)) * np.exp(1j * tx.FRAME_ROTATION) * modulus
    best = None
    for q in range(4):
        tq = s * 1j ** q
        g = np.vdot(tq, x)
        if best is None or g.real > best[0]:
            best = (g.real, tq)
    target = best[1]
    return mmse_taps(x, target, n_taps, cursor)
