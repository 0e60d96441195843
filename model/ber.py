"""Bit error rate of the model (the chosen widths) against Eb/N0, on the clean
30 Mbit/s, 64 MHz channel with every loop running, next to the bound of
*Hardware-based SOQPSK algorithms* eq. 2.21 for the optimal receiver with
differential decoding, and next to the same model with 8-bit matched filter
coefficients. python3 model/ber.py [bits per point]"""
import dataclasses
import math
import os
import sys
from concurrent.futures import ProcessPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cases  # noqa: E402
import consts  # noqa: E402
import design  # noqa: E402
import rx  # noqa: E402

SKIP = 2048      # stream bits left out for acquisition


def qfunc(x):
    return 0.5 * math.erfc(x / math.sqrt(2))


def bound(ebn0_db):
    g = 10 ** (ebn0_db / 10)
    return qfunc(math.sqrt(1.60 * g)) + qfunc(math.sqrt(2.59 * g))


def measure(ebn0_db, n_bits, coef_bits=6, seed=101):
    c = dataclasses.replace(cases.CASES["clean"], ebn0_db=ebn0_db, bits=n_bits,
                            seed=seed + int(ebn0_db * 10))
    bits, i, q, _ = cases.signal(c)
    kw = {}
    if coef_bits != 6:
        shift = consts.MF_SHIFT + coef_bits - 6
        h, b, _ = design.mf_coefficients(consts.CMA_MODULUS, shift,
                                         full_scale=(1 << (coef_bits - 1)) - 1)
        kw = dict(mf_coef=h.tolist(), mf_bias=b.tolist(), mf_shift=shift)
    r = rx.run(cases.config(c, **kw), i, q, keep=False)
    _, errs, n = cases.align(r.bits, bits, lo=SKIP)
    return errs, n


def _job(a):
    return a, measure(*a)


def table(points=(4.0, 6.0, 8.0, 10.0), n_bits=40000, workers=4):
    jobs = [(eb, n_bits, cb) for eb in points for cb in (6, 8)]
    with ProcessPoolExecutor(workers) as ex:
        res = dict(ex.map(_job, jobs))
    rows = []
    for eb in points:
        e6, n6 = res[(eb, n_bits, 6)]
        e8, n8 = res[(eb, n_bits, 8)]
        rows.append((eb, bound(eb), e6 / n6, e8 / n8, n6))
    return rows


if __name__ == "__main__":
    n = int(sys.argv[1]) if len(sys.argv) > 1 else 40000
    print("Eb/N0 dB | bound eq. 2.21 | model, 6-bit MF | model, 8-bit MF | bits")
    for eb, bd, b6, b8, nb in table(n_bits=n):
        print(f"{eb:4.1f} | {bd:.2e} | {b6:.2e} | {b8:.2e} | {nb}")
