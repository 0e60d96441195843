"""Block statistics of the lock detector for the cases of the lock requirement
(doc/plan.rst, lock_detect and Constants). Run from the repository root:

    python3 model/lock_study.py [--bits N] [--workers W] [--seed-base N] [--runs R]

Each run goes through the receiver model (rx.py) with its own seed. The
sampling phase of every on-time interpolant is taken from the converter
sample position that the model records, against the eye centre of its
channel: the mean on-time phase of a noiseless run whose timing loop has
settled (AWGN about +0.002 bit, workload channel about -0.030 bit; printed).
Phase errors are taken modulo one bit, since the receiver may lock with
rail 0 on either rail.

Run seeds are the seed base + 100 s + {0, 10} + {1, 2, 3, 4}, for run s of a
row (R runs a row, two by default), and cases.py draws the noise from seed +
1000. The default base of 1000 gives the plan's table. Base 7000 gives its
held-out table, whose data and noise seeds no tuning run, default run or
testbench case has used. Base 9000 with six runs a row gives the long
held-out table, whose seeds (9001 to 9513, noise 10001 to 10513) no earlier
run has used either. Base 30000 with nine runs of 300,000 bits, pooled with
base 9000 (--pool-with 9000:6:60000), gives its extension. The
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
import math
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


def runs(seed_base=SEED_BASE, per_row=2):
    out = []
    for e in EBN0:
        for s in range(per_row):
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


def upper_bound(misses, n, confidence=0.95):
    """One-sided Clopper-Pearson upper bound of a miss rate: the rate at which
    no more than `misses` of `n` blocks would miss with probability
    1 - confidence."""
    if misses >= n:
        return 1.0

    def cdf(p):
        # P(X <= misses) for X ~ Binomial(n, p), summed in logs
        logs = [math.lgamma(n + 1) - math.lgamma(k + 1) - math.lgamma(n - k + 1)
                + (k * math.log(p) if k else 0.0) + (n - k) * math.log1p(-p) for k in range(misses + 1)]
        top = max(logs)
        return math.exp(top) * sum(math.exp(v - top) for v in logs)

    lo, hi = 0.0, 1.0
    for _ in range(100):
        mid = (lo + hi) / 2
        if cdf(mid) > 1 - confidence:
            lo = mid
        else:
            hi = mid
    return hi


# Seeds that earlier runs of the project drew from, data and noise alike:
# tuning runs and model tests below 2,700, the first table (base 1000, two
# runs), the testbench cases (3001 to 3008, noise 4001 to 4008), the held-out
# table (base 7000, two runs), the long held-out table (base 9000, six runs)
# a 3,000-bit trial of the pooled mode (base 40000, one run) and the
# extension of the long table (base 30000, nine runs). The eye centre runs
# keep seed 90 at every base.
USED_SEEDS = [(1, 2700), (3001, 3008), (4001, 4008), (7001, 7114), (8001, 8114), (9001, 9514), (10001, 10514),
              (40001, 40014), (41001, 41014), (30001, 30814), (31001, 31814)]
POOLED_BAR = 0.01


def seeds_of(seed_base, per_row):
    data = sorted({r.seed for r in runs(seed_base, per_row)})
    return data, [seed + 1000 for seed in data]


def fresh(seed_base, per_row):
    """Seeds of the base that no earlier run used."""
    data, noise = seeds_of(seed_base, per_row)
    return not any(lo <= seed <= hi for seed in data + noise for lo, hi in USED_SEEDS)


def judge(misses, n):
    """The pooled verdict of a row: its one-sided 95% bound within the bar."""
    bound = upper_bound(misses, n)
    return bound, bound <= POOLED_BAR


def study(ex, seed_base, per_row, bits):
    centres = dict(zip(("awgn", "workload"), ex.map(centre_of, ("awgn", "workload"), (bits, bits))))
    rs = runs(seed_base, per_row)
    results = list(ex.map(job, [(r, bits, centres[r.channel]) for r in rs]))
    table = {}
    for run, bl in results:
        key = (run.kind, run.channel, run.ebn0_db)
        table.setdefault(key, []).extend(classify(run, bl))
    return centres, rs, table


def row_misses(key, rows):
    n = len(rows)
    tl = sum(b[6] for b, _ in rows)
    cl = sum(b[7] for b, _ in rows)
    if key[0] == "locked":
        return n - tl, n
    if key[0] in ("held", "slip"):
        return tl, n
    return cl, n


def print_table(table, bits, per_row, seed_base, centres, rs):
    print("eye centre (bit): " + ", ".join(f"{k} {v:+.4f}" for k, v in centres.items()))
    thr_t, thr_c = consts.TIMING_LOCK_THRESHOLD, consts.CARRIER_LOCK_THRESHOLD
    print(f"thresholds: timing margin > {thr_t}, carrier mean > {thr_c}; {bits} bits a run, {per_row} runs a row")
    if seed_base != SEED_BASE:
        seeds = sorted(r.seed for r in rs)
        print(f"seed base {seed_base}: data seeds {seeds[0]}..{seeds[-1]}, "
              f"noise seeds {seeds[0] + 1000}..{seeds[-1] + 1000}, eye centre seed 90")
    print(f"{'case':9s} {'channel':9s} {'Eb/N0':>6s} {'blocks':>6s} {'margin':>13s} {'carrier':>13s} "
          f"{'TIMING_LOCK':>11s} {'CARRIER_LOCK':>12s} {'1.0 flag':>9s} {'misses':>6s} {'95% bound':>9s}")
    worst = []
    bounds = []
    for key in sorted(table, key=lambda k: (k[0], k[1], -(k[2] or 99))):
        rows = table[key]
        m = [b[4] for b, _ in rows]
        c = [b[5] for b, _ in rows]
        tl = sum(b[6] for b, _ in rows)
        cl = sum(b[7] for b, _ in rows)
        old = sum(b[8] for b, _ in rows)
        e = "none" if key[2] is None else f"{key[2]:.0f} dB"
        misses, n = row_misses(key, rows)
        bound = upper_bound(misses, n)
        print(f"{key[0]:9s} {key[1]:9s} {e:>6s} {n:6d} {min(m):6d}..{max(m):5d} {min(c):6d}..{max(c):5d} "
              f"{tl:7d} set {cl:8d} set {old:5d} set {misses:6d} {100 * bound:8.2f}%")
        if key[0] == "locked":
            worst.append((misses / n, f"{key}: TIMING_LOCK missed {misses} of {n}"))
        elif key[0] in ("held", "slip"):
            worst.append((misses / n, f"{key}: TIMING_LOCK set {misses} of {n}"))
        else:
            worst.append((misses / n, f"{key}: CARRIER_LOCK set {misses} of {n}"))
        bounds.append((bound, key, misses, n))
    w = max(worst, key=lambda item: item[0])
    if w[0] == 0:
        print("worst: no block of any row misses its bar")
    else:
        print(f"worst: {w[1]} ({100 * w[0]:.2f}%)")
    b = max(bounds, key=lambda item: item[0])
    over = [x for x in bounds if x[0] > 0.01]
    print(f"95% bounds: highest {100 * b[0]:.2f}% ({b[1]}: {b[2]} of {b[3]}); "
          f"{len(over)} of {len(bounds)} rows bound their miss rate above 1%")
    return w[0]


def print_pooled(first, second):
    """Each row judged once, on the blocks of both runs together."""
    print(f"{'case':9s} {'channel':9s} {'Eb/N0':>6s} {'first':>13s} {'extension':>13s} {'pooled':>13s} "
          f"{'rate':>7s} {'95% bound':>9s}  verdict")
    failed = 0
    for key in sorted(first, key=lambda k: (k[0], k[1], -(k[2] or 99))):
        m1, n1 = row_misses(key, first[key])
        m2, n2 = row_misses(key, second.get(key, []))
        misses, n = m1 + m2, n1 + n2
        bound, meets = judge(misses, n)
        failed += not meets
        e = "none" if key[2] is None else f"{key[2]:.0f} dB"
        print(f"{key[0]:9s} {key[1]:9s} {e:>6s} {m1:4d} of {n1:5d} {m2:4d} of {n2:5d} {misses:4d} of {n:5d} "
              f"{100 * misses / n:6.2f}% {100 * bound:8.2f}%  {'meets' if meets else 'MISSES'}")
    print(f"pooled: {len(first) - failed} of {len(first)} rows bound their miss rate within "
          f"{100 * POOLED_BAR:.0f}% at 95%, {failed} miss")
    return failed


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--bits", type=int, default=60000)
    ap.add_argument("--workers", type=int, default=8)
    ap.add_argument("--seed-base", type=int, default=SEED_BASE)
    ap.add_argument("--runs", type=int, default=2, help="runs a row, at most 9")
    ap.add_argument("--pool-with", metavar="BASE:RUNS:BITS",
                    help="judge each row on its blocks pooled with those of this earlier run")
    a = ap.parse_args()
    if not 1 <= a.runs <= 9:
        ap.error("--runs takes 1 to 9, so that the rows' seeds stay apart")
    earlier = None
    if a.pool_with:
        try:
            earlier = tuple(int(field) for field in a.pool_with.split(":"))
        except ValueError:
            ap.error("--pool-with takes BASE:RUNS:BITS")
        if len(earlier) != 3 or not 1 <= earlier[1] <= 9:
            ap.error("--pool-with takes BASE:RUNS:BITS with 1 to 9 runs")
        if not fresh(a.seed_base, a.runs):
            ap.error(f"seed base {a.seed_base} with {a.runs} runs shares seeds with an earlier run")
    with ProcessPoolExecutor(a.workers) as ex:
        if earlier:
            first = study(ex, *earlier)
        centres, rs, table = study(ex, a.seed_base, a.runs, a.bits)
    if earlier:
        print(f"== earlier run, repeated: seed base {earlier[0]}, {earlier[1]} runs a row")
        print_table(first[2], earlier[2], earlier[1], earlier[0], first[0], first[1])
        print(f"\n== extension: seed base {a.seed_base}, {a.runs} runs a row")
    worst = print_table(table, a.bits, a.runs, a.seed_base, centres, rs)
    if earlier:
        print(f"\n== pooled: each row judged once on both runs' blocks")
        return 1 if print_pooled(first[2], table) else 0
    return 0 if worst <= 0.01 else 1


if __name__ == "__main__":
    sys.exit(main())
