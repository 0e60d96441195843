#!/usr/bin/env python3
"""Compares the front-end RTL dump of tb_frontend with the receiver model.

Usage: compare.py CASE.adc.hex RTL_DUMP [LIMIT]

Both sides run with the reset values of rtl/soqpsk_pkg.sv and the case's NCO
step. The model's loop latencies are counted in samples, the RTL's in cycles,
so the two agree exactly only while every slot carries one interpolant. We
therefore also run the model's arithmetic on the RTL's slot schedule (first
slot without a pop, loop updates five and four slots after the launch, the
second interpolant in the next slot), which must agree exactly. The script
reports where each stream first differs and how far they agree, and exits 1
when the slot-timed run differs.
"""
import os
import re
import sys
from collections import deque

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import rx  # noqa: E402


def package_values():
    text = open(os.path.join(ROOT, "rtl", "soqpsk_pkg.sv")).read()
    values = {}
    for name, value in re.findall(r"localparam\s+logic\s*\[[^]]*\]\s*(\w+)\s*=\s*\d+'([hd]\w+);", text):
        base = 16 if value[0] == "h" else 10
        values[name] = int(value[1:], base)
    return values


def read_case(path):
    info = {}
    info_path = path.replace(".adc.hex", ".info")
    if os.path.exists(info_path):
        for line in open(info_path):
            parts = line.split()
            if len(parts) == 2 and not line.startswith("#"):
                info[parts[0]] = parts[1]
    samples = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        word = int(line, 16)
        i = (word >> 10) & 0x3FF
        q = word & 0x3FF
        samples.append((i - 1024 if i >= 512 else i, q - 1024 if q >= 512 else q))
    return samples, info


def record_lock(ld, y, rail, eg, streams):
    before = (ld.timing_lock, ld.carrier_lock)
    ld.step(y, rail, eg)
    if ld.timing_lock != before[0]:
        streams["timing_lock"].append((ld.timing_lock,))
    if ld.carrier_lock != before[1]:
        streams["carrier_lock"].append((ld.carrier_lock,))


def model_streams(samples, cfg, limit):
    tr = rx.TimingRecovery(cfg)
    cr = rx.CarrierRecovery(cfg)
    ld = rx.LockDetect(cfg)
    streams = {"interp": [], "drot": [], "gardner": [], "timing_lock": [], "carrier_lock": []}
    n_interp = 0
    rail = 0
    for m, sample in enumerate(samples[:limit]):
        for _, x in tr.push(m, sample):
            ontime = 1 if n_interp % 2 == 0 else 0
            streams["interp"].append((x[0], x[1], ontime))
            y = cr.derotate(x)
            streams["drot"].append((y[0], y[1], ontime, rail))
            if ontime:
                e = cr.phase_detector(y, rail)
                eg = tr.gardner(y, rail)
                tr.loop(eg, m)
                record_lock(ld, y, rail, eg, streams)
                cr.update(e)
                streams["gardner"].append((eg,))
                rail ^= 1
            else:
                cr.update(None)
            n_interp += 1
    return streams


class SlotCarrier(rx.CarrierRecovery):
    """Model carrier arithmetic with the phase step applied four slots after the launch."""

    def __init__(self, cfg):
        one = rx.Config(**{**cfg.__dict__, "carrier_latency": 1})
        super().__init__(one)
        self.queue = deque()

    def update_at(self, e, slot):
        before = self.theta
        self.update(e)
        step = (self.theta - before) & (rx.ONE24 - 1)
        self.theta = before
        self.queue.append((slot + 4, step))

    def advance(self, slot):
        while self.queue and self.queue[0][0] <= slot:
            self.theta = (self.theta + self.queue.popleft()[1]) & (rx.ONE24 - 1)


def slot_streams(samples, cfg, limit):
    tr = rx.TimingRecovery(cfg)
    cr = SlotCarrier(cfg)
    ld = rx.LockDetect(cfg)
    streams = {"interp": [], "drot": [], "gardner": [], "timing_lock": [], "carrier_lock": []}
    n_interp = 0
    rail = 0
    m = 0
    slot = 0
    second = None
    while m < limit or second is not None:
        launched = None
        if slot == 0:
            pass
        elif second is not None:
            launched, second = second, None
        else:
            results = tr.push(slot, samples[m])
            m += 1
            if results:
                launched = results[0][1]
            if len(results) == 2:
                second = results[1][1]
        if launched is not None:
            cr.advance(slot)
            x = launched
            ontime = 1 if n_interp % 2 == 0 else 0
            streams["interp"].append((x[0], x[1], ontime))
            y = cr.derotate(x)
            streams["drot"].append((y[0], y[1], ontime, rail))
            if ontime:
                e = cr.phase_detector(y, rail)
                eg = tr.gardner(y, rail)
                tr.loop(eg, slot)
                record_lock(ld, y, rail, eg, streams)
                cr.update_at(e, slot)
                streams["gardner"].append((eg,))
                rail ^= 1
            else:
                cr.update_at(None, slot)
            n_interp += 1
        slot += 1
    return streams


def compare(title, model, rtl):
    print(title)
    exact = True
    for name in ("interp", "drot", "gardner", "timing_lock", "carrier_lock"):
        a, b = model[name], rtl[name]
        n = min(len(a), len(b))
        first = next((k for k in range(n) if a[k] != b[k]), None)
        same = sum(1 for k in range(n) if a[k] == b[k])
        where = "none" if first is None else f"{first} (model {a[first]}, RTL {b[first]})"
        print(f"  {name:8s} model {len(a):6d} RTL {len(b):6d} equal {same:6d} first difference {where}")
        if first is not None or len(a) != len(b):
            exact = False
    return exact


def rtl_streams(path, pops):
    streams = {"interp": [], "drot": [], "gardner": [], "timing_lock": [], "carrier_lock": []}
    popped = 0
    for line in open(path):
        parts = line.split()
        if parts[0] == "pop":
            popped += 1
            if popped > pops:
                break
        elif parts[0] == "lock":
            value = tuple(int(p) for p in parts[1:])
            for flag, name in enumerate(("timing_lock", "carrier_lock")):
                last = streams[name][-1][0] if streams[name] else 0
                if value[flag] != last:
                    streams[name].append((value[flag],))
        else:
            streams[parts[0]].append(tuple(int(p) for p in parts[1:]))
    return streams


def main():
    case, dump = sys.argv[1], sys.argv[2]
    samples, info = read_case(case)
    limit = int(sys.argv[3]) if len(sys.argv) > 3 else len(samples)
    pkg = package_values()
    cfg = rx.Config(timing_step=int(info.get("timing_step", "0x780000"), 16),
                    timing_step_inv=int(info.get("timing_step_inv", "0x4444"), 16),
                    t_kp=pkg["TIMING_KP_RESET"], t_ki=pkg["TIMING_KI_RESET"],
                    c_kp=pkg["CARRIER_KP_RESET"], c_ki=pkg["CARRIER_KI_RESET"],
                    timing_lock_thr=pkg["TIMING_LOCK_THRESHOLD_RESET"],
                    carrier_lock_thr=pkg["CARRIER_LOCK_THRESHOLD_RESET"])
    rtl = rtl_streams(dump, limit)
    print(f"{os.path.basename(case)}: {limit} samples, gains timing {cfg.t_kp}/{cfg.t_ki}, carrier {cfg.c_kp}/{cfg.c_ki}")
    compare("model, latencies in samples", model_streams(samples, cfg, limit), rtl)
    exact = compare("model arithmetic on the slot schedule", slot_streams(samples, cfg, limit), rtl)
    sys.exit(0 if exact else 1)


if __name__ == "__main__":
    main()
