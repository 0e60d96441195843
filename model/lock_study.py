"""Block statistics of the lock detector for the cases of the lock requirement
(doc/plan.rst, lock_detect and Constants). Run from the repository root:

    python3 model/lock_study.py [--bits N] [--workers W] [--seed-base N]

Each run goes through the receiver model (rx.py) with its own seed. The
sampling phase of every on-time interpolant is taken from the converter
sample position that the model records, against the eye centre of its
channel: the mean on-time phase of a noiseless run whose timing loop has
settled (AWGN about +0.002 bit, workload channel about -0.030 bit; printed).
Phase errors are taken modulo one bit, since the receiver may lock with
rail 0 on either rail.

Run seeds are the seed base + 100 s + {0, 10} + {1, 2, 3, 4}, for run s of a
row, and cases.py draws the noise from seed + 1000. The default base of 1000
gives the plan's table. Base 7000 gives its held-out table, whose data and
noise seeds no tuning run, default run or testbench case has used. The
noiseless eye centre runs keep seed 90 at every base, because they are a
reference and judge no block.

  locked block    the timing loop is closed, the block starts 2,048 on-time
                  samples or more after the start, and the phase error stays
                  within 1/8 bit through the block
  unlocked block  the phase error exceeds 1/4 bit throughout the block, in a
                  run whose timing loop is opened (TIMING_GAIN shifts 31, 31)
                  and either started half a bit off the eye centre with no
                  rate offset ("held") or given a rate offset ("slip")
  carrier free    CARRIER_GAIN shifts 31, 31 and a 50 kHz carrier offset,
                  blocks from the ninth on

The table gives, per case and Eb/N0, the number of blocks, the range of the
timing margin 2c - 4|g| and of the carrier mean c, and how many blocks set
each flag at the thresholds of consts.py; the last column is the timing flag
of release 1.0 (mean |Gardner error| below the same threshold) on the same
blocks.
"""
import argparse
import dataclasses
import os
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import cases  # noqa: E402
import consts  # noqa: E402
import rx  # noqa: E402

SETTLE = 2048            # on-time samples before the first judged locked block
EBN0 = (8.0, 10.0, 12.0, 14.0, None)
OPEN = (31, 31)
SEED_BASE = 1000


@dataclasses.dataclass(frozen=True)
class Run:
    kind: str            # locked, held, slip, cfree
    channel: str         # awgn, workload
    ebn0_db: float
    seed: int
    ppm: float = 0.0
    t0_bits: float = 0.37


def case_of(run, bits):
    base = cases.CASES["workload"] if run.channel == "workload" else cases.CASES["clean"]
    f_off = 50e3 if run.channel == "workload" or run.kind == "cfree" else 20e3
    return dataclasses.replace(base, name=f"{run.kind}_{run.channel}", ebn0_db=run.ebn0_db, bits=bits,
                               seed=run.seed, ppm=run.ppm, t0_bits=run.t0_bits, f_off=f_off)


def simulate(run, bits):
    """Per block: (min |phase error|, max |phase error|, margin, carrier mean,
    timing flag, carrier flag); with the on-time phases for the eye centre."""
    case = case_of(run, bits)
    _, i, q, tb = cases.signal(case)
    cfg = cases.config(case, eq_mode=0)
    if run.kind in ("held", "slip"):
        cfg.t_kp, cfg.t_ki = OPEN
    if run.kind == "cfree":
        cfg.c_kp, cfg.c_ki = OPEN
    res = rx.run(cfg, i, q)
    on = np.nonzero(np.array(res.ontime) == 1)[0]
    t_on = np.interp(np.array(res.interp_pos)[on], np.arange(len(tb)), tb)
    return t_on, res.lock, np.array(res.gardner)


def blocks(t_on, lock, gardner, centre):
    """The last field is release 1.0's timing flag: mean |Gardner error| below
    the same threshold."""
    pe = np.abs(((t_on - centre + 0.5) % 1.0) - 0.5)
    out = []
    for b, (k, margin, cm, tl, cl, _) in enumerate(lock):
        seg = pe[k - 256:k]
        old = int(int(np.abs(gardner[k - 256:k]).sum()) >> 8 < consts.TIMING_LOCK_THRESHOLD)
        out.append((b, k - 256, seg.min(), seg.max(), margin, cm, tl, cl, old))
    return out


def centre_of(channel, bits):
    t_on, _, _ = simulate(Run("locked", channel, None, 90), bits)
    t = t_on[SETTLE:]
    return float(np.angle(np.mean(np.exp(2j * np.pi * t))) / (2 * np.pi))


def runs(seed_base=SEED_BASE):
    out = []
    for e in EBN0:
        for s in range(2):
            for ch in ("awgn", "workload"):
                base = seed_base + 100 * s + (0 if ch == "awgn" else 10)
                out.append(Run("locked", ch, e, base + 1, ppm=0.0 if ch == "awgn" else 40.0))
                out.append(Run("held", ch, e, base + 2, t0_bits=0.5))
                out.append(Run("slip", ch, e, base + 3, ppm=300.0 if ch == "awgn" else -150.0))
            out.append(Run("cfree", "awgn", e, seed_base + 100 * s + 4))
    return out


def job(args):
    run, bits, centre = args
    t_on, lock, gardner = simulate(run, bits)
    return run, blocks(t_on, lock, gardner, centre)


def classify(run, bl):
    """Judged blocks of the run and the flag that each should show."""
    if run.kind == "locked":
        return [(b, 1) for b in bl if b[1] >= SETTLE and b[3] < 1 / 8]
    if run.kind in ("held", "slip"):
        return [(b, 0) for b in bl if b[2] > 1 / 4]
    return [(b, 0) for b in bl if b[1] >= SETTLE]


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--bits", type=int, default=60000)
    ap.add_argument("--workers", type=int, default=8)
    ap.add_argument("--seed-base", type=int, default=SEED_BASE)
    a = ap.parse_args()
    with ProcessPoolExecutor(a.workers) as ex:
        centres = dict(zip(("awgn", "workload"), ex.map(centre_of, ("awgn", "workload"), (a.bits, a.bits))))
        print("eye centre (bit): " + ", ".join(f"{k} {v:+.4f}" for k, v in centres.items()))
        rs = runs(a.seed_base)
        results = list(ex.map(job, [(r, a.bits, centres[r.channel]) for r in rs]))
    table = {}
    for run, bl in results:
        key = (run.kind, run.channel, run.ebn0_db)
        table.setdefault(key, []).extend(classify(run, bl))
    thr_t, thr_c = consts.TIMING_LOCK_THRESHOLD, consts.CARRIER_LOCK_THRESHOLD
    print(f"thresholds: timing margin > {thr_t}, carrier mean > {thr_c}; {a.bits} bits a run, two runs a row")
    if a.seed_base != SEED_BASE:
        seeds = sorted(r.seed for r in rs)
        print(f"seed base {a.seed_base}: data seeds {seeds[0]}..{seeds[-1]}, "
              f"noise seeds {seeds[0] + 1000}..{seeds[-1] + 1000}, eye centre seed 90")
    print(f"{'case':9s} {'channel':9s} {'Eb/N0':>6s} {'blocks':>6s} {'margin':>13s} {'carrier':>13s} "
          f"{'TIMING_LOCK':>11s} {'CARRIER_LOCK':>12s} {'1.0 flag':>9s}")
    worst = []
    for key in sorted(table, key=lambda k: (k[0], k[1], -(k[2] or 99))):
        rows = table[key]
        n = len(rows)
        m = [b[4] for b, _ in rows]
        c = [b[5] for b, _ in rows]
        tl = sum(b[6] for b, _ in rows)
        cl = sum(b[7] for b, _ in rows)
        old = sum(b[8] for b, _ in rows)
        e = "none" if key[2] is None else f"{key[2]:.0f} dB"
        print(f"{key[0]:9s} {key[1]:9s} {e:>6s} {n:6d} {min(m):6d}..{max(m):5d} {min(c):6d}..{max(c):5d} "
              f"{tl:7d} set {cl:8d} set {old:5d} set")
        if key[0] == "locked":
            worst.append((1 - tl / n, f"{key}: TIMING_LOCK missed {n - tl} of {n}"))
        elif key[0] in ("held", "slip"):
            worst.append((tl / n, f"{key}: TIMING_LOCK set {tl} of {n}"))
        else:
            worst.append((cl / n, f"{key}: CARRIER_LOCK set {cl} of {n}"))
    w = max(worst, key=lambda item: item[0])
    if w[0] == 0:
        print("worst: no block of any row misses its bar")
    else:
        print(f"worst: {w[1]} ({100 * w[0]:.2f}%)")
    return 0 if w[0] <= 0.01 else 1


if __name__ == "__main__":
    sys.exit(main())
