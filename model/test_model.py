"""Model tests: python3 -m pytest -q model/test_model.py  (under a minute on 4 workers)

MODEL_FAULT=<name> injects a bad input, to see each test fail once:
  polarity  the differential decoder inverts its output
  cursor    the equalizer's on-time mark is delayed by an odd cursor
  rail      the rail Gardner reads the other rail
  lock10    the timing lock flag is release 1.0's (mean |Gardner error| below the threshold)
  eye       the timing lock flag leaves out the Gardner term (2c > threshold)
  swap      the eye opening takes the other rail as the sample's own (c negated)
"""
import dataclasses
import os
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy as np
import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import ber  # noqa: E402
import cases  # noqa: E402
import lock_study  # noqa: E402
import rx  # noqa: E402
import tx  # noqa: E402

ROOT = os.path.dirname(HERE)
CASEDIR = os.path.join(ROOT, "tests", "cases")
FAULT = os.environ.get("MODEL_FAULT", "")
WORKERS = 4


def faulty(cfg):
    if FAULT == "polarity":
        cfg.polarity ^= 1
    return cfg


# The lock faults rewrite each block's flags after the model's own step. The
# patch is made at import, so worker processes that import this file get it.
_lock_step = rx.LockDetect.step


def _faulty_lock_step(self, y, rail, eg):
    self.fault_error = getattr(self, "fault_error", 0) + abs(eg)
    self.fault_swap = getattr(self, "fault_swap", 0) + abs(y[1 - rail]) - abs(y[rail])
    _lock_step(self, y, rail, eg)
    if self.count != 0:
        return
    k, margin, cm, tl, cl, tm = self.history[-1]
    if FAULT == "lock10":
        tl = int(self.fault_error >> 8 < self.cfg.timing_lock_thr)
    elif FAULT == "eye":
        tl = int(2 * cm > self.cfg.timing_lock_thr)
    else:
        cm = self.fault_swap >> 8
        margin = 2 * cm - 4 * abs(tm)
        tl = int(margin > self.cfg.timing_lock_thr)
        cl = int(cm > self.cfg.carrier_lock_thr)
    self.timing_lock, self.carrier_lock = tl, cl
    self.history[-1] = (k, margin, cm, tl, cl, tm)
    self.fault_error = self.fault_swap = 0


if FAULT in ("lock10", "eye", "swap"):
    rx.LockDetect.step = _faulty_lock_step


def read_hex(path):
    with open(path) as f:
        return [int(line, 16) for line in f if line.strip() and not line.startswith("//")]


def read_info(path):
    info = {}
    with open(path) as f:
        for line in f:
            if line.startswith("#") or not line.strip():
                continue
            k, v = line.split(None, 1)
            info[k] = v.strip()
    return info


def signed(v, bits):
    return v - (1 << bits) if v & (1 << (bits - 1)) else v


def run_case_files(name):
    info = read_info(os.path.join(CASEDIR, f"{name}.info"))
    words = read_hex(os.path.join(CASEDIR, f"{name}.adc.hex"))
    i = np.array([signed(w >> 10, 10) for w in words])
    q = np.array([signed(w & 0x3FF, 10) for w in words])
    bits = np.array(read_hex(os.path.join(CASEDIR, f"{name}.bits.hex")))
    case = cases.CASES[name]
    cfg = cases.config(case)
    cfg.timing_step = int(info["timing_step"], 16)
    cfg.timing_step_inv = int(info["timing_step_inv"], 16)
    cfg.eq_mode = int(info["eq_mode"])
    if cfg.eq_mode == 1:
        taps = read_hex(os.path.join(CASEDIR, f"{name}.taps.hex"))
        cfg.mmse_taps = [complex(signed(t >> 16, 16), signed(t & 0xFFFF, 16)) for t in taps]
    res = rx.run(faulty(cfg), i, q, keep=False)
    return info, bits, res


def _case_job(name):
    info, bits, res = run_case_files(name)
    o, _, _ = cases.align(res.bits, bits, lo=1024)
    lock_bit = int(info["model_lock_bit"])
    errs, n = cases.count_errors(res.bits, bits, o, lock_bit)
    return name, o, errs, n // 256, res.lock[-1]


@pytest.fixture(scope="module")
def case_results():
    with ProcessPoolExecutor(WORKERS) as ex:
        return {r[0]: r[1:] for r in ex.map(_case_job, list(cases.CASES))}


@pytest.mark.parametrize("name", list(cases.CASES))
def test_case_locks_without_errors(case_results, name):
    o, errs, blocks, last_lock = case_results[name]
    print(f"{name}: offset {o}, errors after lock {errs}, blocks after lock {blocks}, "
          f"last lock block {last_lock}")
    assert errs == 0
    assert blocks >= 12
    assert last_lock[3] == 1 and last_lock[4] == 1


def _phase_job(ph):
    c = dataclasses.replace(cases.CASES["clean"], phase0=ph, bits=2600, ebn0_db=14.0,
                            f_off=20e3, seed=40)
    bits, i, q, _ = cases.signal(c)
    res = rx.run(faulty(cases.config(c)), i, q, keep=False)
    o, errs, n = cases.align(res.bits, bits, lo=1024)
    return ph, o, errs, n


def test_decoder_every_carrier_phase():
    """Output bits equal the data bits for carrier phases in all four quadrants."""
    phases = [0.3 + k * np.pi / 4 for k in range(8)]
    with ProcessPoolExecutor(WORKERS) as ex:
        res = list(ex.map(_phase_job, phases))
    for ph, o, errs, n in res:
        print(f"phase {ph:.2f}: offset {o}, errors {errs} of {n}")
    assert all(errs == 0 and n > 1000 for _, _, errs, n in res)


def _ber_job(eb):
    c = dataclasses.replace(cases.CASES["clean"], ebn0_db=eb, bits=14000, seed=202)
    bits, i, q, _ = cases.signal(c)
    res = rx.run(faulty(cases.config(c)), i, q, keep=False)
    _, errs, n = cases.align(res.bits, bits, lo=ber.SKIP)
    return eb, errs / n


def test_ber_against_bound():
    """Chosen widths within a factor 3.5 of the optimal receiver's bound (eq. 2.21)."""
    with ProcessPoolExecutor(WORKERS) as ex:
        res = list(ex.map(_ber_job, [6.0, 8.0]))
    for eb, b in res:
        print(f"Eb/N0 {eb} dB: BER {b:.2e}, bound {ber.bound(eb):.2e}")
        assert ber.bound(eb) / 3 < b < 3.5 * ber.bound(eb)


def _mark_job(n_taps):
    cur = rx.cursor_index(n_taps)
    if FAULT == "cursor":
        rx.cursor_index = lambda n: 2 * (n // 4) + 1
    # 1. unit cursor tap: output n is input n - CURSOR with its flags
    cfg = dataclasses.replace(cases.config(cases.CASES["clean"]), eq_taps=n_taps, eq_freeze=1)
    eq = rx.Equalizer(cfg)
    rng = np.random.default_rng(n_taps)
    xs = [(int(a), int(b)) for a, b in rng.integers(-900, 900, (64, 2))]
    outs = [eq.step(x, 1 - (n % 2), (n // 2) % 2) for n, x in enumerate(xs)]
    first_on = next(n for n, o in enumerate(outs) if o[1])
    passthru = all(outs[n][0] == xs[n - cur] for n in range(cur, 64))
    flags_ok = all(outs[n][1] == 1 - ((n - cur) % 2) and outs[n][2] == ((n - cur) // 2) % 2
                   for n in range(cur, 64))
    # 2. the clean case decodes with this EQ_TAPS
    c = dataclasses.replace(cases.CASES["clean"], bits=2600)
    bits, i, q, _ = cases.signal(c)
    res = rx.run(cases.config(c, eq_taps=n_taps), i, q, keep=False)
    _, errs, n = cases.align(res.bits, bits, lo=1024)
    return n_taps, cur, first_on, passthru, flags_ok, errs, n


def test_ontime_mark_offset():
    with ProcessPoolExecutor(WORKERS) as ex:
        res = list(ex.map(_mark_job, range(6, 13)))
    for n_taps, cur, first_on, passthru, flags_ok, errs, n in res:
        print(f"EQ_TAPS {n_taps}: CURSOR {cur}, first on-time output {first_on} "
              f"(mark offset {cur} samples = {cur // 2} bits), pass-through {passthru}, "
              f"flags {flags_ok}, clean-case errors {errs} of {n}")
        assert cur % 2 == 0 and first_on == cur
        assert passthru and flags_ok and errs == 0 and n > 1000


def gardner_scurves(taus, n_bits=20000, amp=800):
    """Mean detector error against timing offset (bits, positive = late), both
    normalized to a unit envelope: the plan's rail Gardner after the derotator
    (integer arithmetic, >>> 10, on 12-bit samples) and the rotation-invariant
    complex Gardner ahead of it, Re{conj(y(k-1)) (y(k) - y(k-2))} on the on-time
    samples, the latter with an unknown carrier phase."""
    rng = np.random.default_rng(5)
    bits = rng.integers(0, 2, n_bits)
    alpha = tx.precode(tx.diff_encode(bits))
    n = np.arange(20, n_bits - 20)
    rail_sel = (n % 2 == 0) if FAULT != "rail" else (n % 2 == 1)
    out = []
    for tau in taus:
        u = np.exp(1j * tx.phase(alpha, n + tx.ONTIME_OFFSET + tau)) * np.exp(1j * tx.FRAME_ROTATION)
        yi = np.round(amp * u.real).astype(np.int64)
        yq = np.round(amp * u.imag).astype(np.int64)
        r = np.where(rail_sel, yq, yi)                       # rail of on-time n
        r1 = np.where(rail_sel[2:], yq[1:-1], yi[1:-1])     # same rail at k - 1, k - 2
        r2 = np.where(rail_sel[2:], yq[:-2], yi[:-2])
        e_rail = ((r[2:] - r2) * r1) >> 10
        x = u * np.exp(1j * 1.234)                           # ahead of the derotator
        e_cplx = np.real(np.conj(x[1:-1]) * (x[2:] - x[:-2]))
        out.append((tau, e_rail.mean() * 1024 / amp ** 2, e_cplx.mean()))
    return out


def test_gardner_placement():
    taus = [-0.5, -0.375, -0.25, -0.125, -0.0625, 0.0, 0.0625, 0.125, 0.25, 0.375, 0.5]
    sc = gardner_scurves(taus)
    for tau, er, ec in sc:
        print(f"tau {tau:+.4f} bit: rail Gardner {er:+.4f}, complex Gardner ahead {ec:+.6f}")
    assert max(abs(ec) for _, _, ec in sc) < 0.001        # the claim
    slope = (sc[taus.index(0.0625)][1] - sc[taus.index(-0.0625)][1]) / 0.125
    assert slope > 0.5                                    # positive when late
    assert all(er > 0 for t, er, _ in sc if t > 0) and all(er < 0 for t, er, _ in sc if t < 0)


# Lock requirement: the first run of each row of model/lock_study.py's table,
# shorter, at 8 dB, 10 dB and noiseless; the carrier loop open only at 8 dB.
LOCK_BITS = 24000
LOCK_EBN0 = (8.0, 10.0, None)
LOCK_IDS = ["8dB", "10dB", "noiseless"]
LOCK_RUNS = [r for r in lock_study.runs()
             if r.seed < 1100 and r.ebn0_db in LOCK_EBN0 and (r.kind != "cfree" or r.ebn0_db == 8.0)]
CHANNELS = ("awgn", "workload")
TIMING = 6
CARRIER = 7


def _lock_job(args):
    run, bl = lock_study.job(args)
    return run, lock_study.classify(run, bl)


@pytest.fixture(scope="module")
def lock_blocks():
    with ProcessPoolExecutor(WORKERS) as ex:
        centres = dict(zip(CHANNELS, ex.map(lock_study.centre_of, CHANNELS, (LOCK_BITS,) * 2)))
        results = list(ex.map(_lock_job, [(r, LOCK_BITS, centres[r.channel]) for r in LOCK_RUNS]))
    table = {}
    for run, judged in results:
        table.setdefault((run.kind, run.channel, run.ebn0_db), []).extend(b for b, _ in judged)
    return table


def flag_count(blocks, field):
    return sum(b[field] for b in blocks)


@pytest.mark.parametrize("ebn0", LOCK_EBN0, ids=LOCK_IDS)
@pytest.mark.parametrize("channel", CHANNELS)
def test_timing_lock_locked_blocks(lock_blocks, channel, ebn0):
    """TIMING_LOCK set in at least 99% of locked blocks."""
    blocks = lock_blocks[("locked", channel, ebn0)]
    n = len(blocks)
    hits = flag_count(blocks, TIMING)
    print(f"locked, {channel}, Eb/N0 {ebn0}: TIMING_LOCK set in {hits} of {n} blocks")
    assert n >= 50
    assert n - hits <= n // 100


@pytest.mark.parametrize("ebn0", LOCK_EBN0, ids=LOCK_IDS)
def test_timing_lock_unlocked_blocks(lock_blocks, ebn0):
    """TIMING_LOCK set in at most 1% of the unlocked blocks at each Eb/N0,
    held and rate offset on both channels together."""
    n = 0
    hits = 0
    for kind in ("held", "slip"):
        for channel in CHANNELS:
            blocks = lock_blocks[(kind, channel, ebn0)]
            print(f"unlocked {kind}, {channel}, Eb/N0 {ebn0}: TIMING_LOCK set in "
                  f"{flag_count(blocks, TIMING)} of {len(blocks)} blocks")
            n += len(blocks)
            hits += flag_count(blocks, TIMING)
    assert n >= 100
    assert hits <= n // 100


def test_carrier_lock_8db(lock_blocks):
    """CARRIER_LOCK set in at least 99% of locked blocks at 8 dB, and in at
    most 1% of the blocks with the carrier loop open."""
    locked = lock_blocks[("locked", "awgn", 8.0)] + lock_blocks[("locked", "workload", 8.0)]
    free = lock_blocks[("cfree", "awgn", 8.0)]
    on = flag_count(locked, CARRIER)
    off = flag_count(free, CARRIER)
    print(f"8 dB: CARRIER_LOCK set in {on} of {len(locked)} locked blocks, "
          f"in {off} of {len(free)} blocks with the carrier loop open")
    assert len(locked) >= 100 and len(free) >= 50
    assert len(locked) - on <= len(locked) // 100
    assert off <= len(free) // 100


# Pooled verdicts of the lock study's extension
def test_pooled_judge():
    assert not lock_study.judge(2, 401)[1]
    assert lock_study.judge(0, 300)[1]
    assert lock_study.judge(13, 2600)[1]
    assert not lock_study.judge(18, 2600)[1]


def test_extension_seeds_fresh():
    assert lock_study.fresh(50000, 9)
    assert not lock_study.fresh(30000, 9)
    assert not lock_study.fresh(9000, 6)
    assert not lock_study.fresh(7000, 2)
    assert not lock_study.fresh(1000, 2)
