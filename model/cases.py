"""Case definitions shared by gen_cases.py and test_model.py."""
from dataclasses import dataclass, field
import numpy as np
import tx
import rx
import consts


@dataclass
class Case:
    name: str
    rb: float                       # nominal bit rate, Hz
    fs: float                       # converter rate, Hz
    ppm: float = 0.0                # transmitter clock error
    f_off: float = 0.0              # carrier offset, Hz
    phase0: float = 0.0
    paths: tuple = ((0.0, 1.0 + 0j),)
    ebn0_db: float = None
    bits: int = 5200
    seed: int = 1
    t0_bits: float = 0.37
    eq_mode: int = 0
    preamble_start: int = 2048      # transmitted bit index of the preamble
    preamble_bits: int = 192
    note: str = ""


TWO_PATH = ((0.0, 1.0 + 0j), (1.0, 0.25 * np.exp(1j * 2.0)))

CASES = {
    "workload": Case("workload", 30e6, 64e6, ppm=40, f_off=50e3, phase0=2.1,
                     paths=TWO_PATH, ebn0_db=14.0, seed=11),
    "sps4": Case("sps4", 16e6, 64e6, ppm=-20, f_off=20e3, phase0=0.7, ebn0_db=14.0, seed=12),
    "sps2": Case("sps2", 1e12 / 16667 / 2, 1e12 / 16667, ppm=100, f_off=30e3, phase0=4.0, ebn0_db=14.0, seed=13),
    "mmse": Case("mmse", 30e6, 64e6, ppm=10, f_off=10e3, phase0=5.2, paths=TWO_PATH,
                 ebn0_db=14.0, seed=14, eq_mode=1),
    "clean": Case("clean", 30e6, 64e6, seed=15),
}


def make_bits(case):
    rng = np.random.default_rng(case.seed)
    bits = rng.integers(0, 2, case.bits)
    pre = consts.preamble(case.preamble_bits)
    bits[case.preamble_start:case.preamble_start + case.preamble_bits] = pre
    return bits


def signal(case):
    """Converter samples for the case; samples cover all bits but the last few."""
    rng = np.random.default_rng(case.seed + 1000)
    bits = make_bits(case)
    n_samples = int((case.bits - 12) * case.fs / (case.rb * (1 + case.ppm * 1e-6)))
    i, q, tb, _ = tx.channel(bits, n_samples, case.fs, case.rb, ppm=case.ppm,
                             f_off_hz=case.f_off, phase0=case.phase0, paths=case.paths,
                             ebn0_db=case.ebn0_db, t0_bits=case.t0_bits, rng=rng)
    return bits, i, q, tb


def config(case, **kw):
    cfg = consts.default_config()
    step = 2 * case.rb / case.fs
    cfg.timing_step = int(round(step * 2 ** 23))
    cfg.timing_step_inv = int(round(2 ** 14 / step))
    cfg.eq_mode = case.eq_mode
    for k, v in kw.items():
        setattr(cfg, k, v)
    return cfg


def align(out, bits, lo=0, hi=None, probe=64):
    """Offset o with out[j] == bits[j + o] over the whole stream (from bit lo);
    returns (o, errors after lo, compared)."""
    out = np.asarray(out)
    hi = len(out) if hi is None else hi
    seg = out[lo:lo + probe]
    best = None
    for o in range(-lo, len(bits) - lo - probe):
        e = np.count_nonzero(bits[lo + o:lo + o + probe] != seg)
        if best is None or e < best[1]:
            best = (o, e)
            if e == 0:
                break
    o = best[0]
    n = min(hi, len(bits) - o) - lo
    errs = np.count_nonzero(out[lo:lo + n] != bits[lo + o:lo + o + n])
    return o, errs, n


def count_errors(out, bits, offset, lo):
    """Errors of out[j] against bits[j + offset] for j >= lo where both exist."""
    out = np.asarray(out)
    j = np.arange(max(lo, -offset), min(len(out), len(bits) - offset))
    if len(j) == 0:
        return 0, 0
    return int(np.count_nonzero(out[j] != bits[j + offset])), len(j)
