#!/usr/bin/env python3
"""Net capacitance of one extraction without fill and one with it.

    python3 flow/fill/compare_caps.py BEFORE.spef AFTER.spef --clock-nets FILE --expect sees|blind

Both SPEF files must come from the same extractor and corner and hold the
same nets. The clock nets (one name a line, as the fill stage writes them
from the timer) are summed apart from the others.
The report gives the total capacitance of each class of nets before and
after, the share of nets whose capacitance rose, and the nets that gained
most, and whether the extraction sees the fill: it does if any net gained
capacitance. It fails on a file it cannot read whole, on nets that are not
the same in both, and when the finding is not the one expected, so that a
change of extractor that starts or stops seeing fill is noticed.
"""
import argparse
import sys


def read_spef(path):
    """Total capacitance in pF of each net, by name."""
    names = {}
    caps = {}
    unit = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET") and " " in line:
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"compare_caps: unread line in {path}: {line.strip()}")
                caps[names.get(fields[1], fields[1])] = float(fields[2])
            elif line.startswith(("*PORTS", "*POWER_NETS", "*GROUND_NETS")):
                in_map = False
    if unit is None or not caps:
        sys.exit(f"compare_caps: no C_UNIT or no nets in {path}")
    return {net: cap * unit for net, cap in caps.items()}


def clock_nets(path):
    """Names of the clock nets, one a line."""
    with open(path) as handle:
        out = {line.strip() for line in handle if line.strip()}
    if not out:
        sys.exit(f"compare_caps: no clock net in {path}")
    return out


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("before")
    ap.add_argument("after")
    ap.add_argument("--clock-nets", required=True)
    ap.add_argument("--top", type=int, default=5)
    ap.add_argument("--expect", choices=("sees", "blind"), required=True)
    a = ap.parse_args()
    before, after = read_spef(a.before), read_spef(a.after)
    if set(before) != set(after):
        only = sorted(set(before) ^ set(after))
        sys.exit(f"compare_caps: FAIL the extractions hold different nets, e.g. {only[:3]}")
    clocks = {n.replace("\\", "") for n in clock_nets(a.clock_nets)}
    unknown = clocks - {n.replace("\\", "") for n in before}
    if unknown:
        sys.exit(f"compare_caps: FAIL {len(unknown)} clock nets are not in the extraction, e.g. {sorted(unknown)[:3]}")
    print(f"compare_caps: {a.before} -> {a.after}")
    rose_total = 0
    for label, members in (("clock", [n for n in before if n.replace("\\", "") in clocks]),
                           ("signal", [n for n in before if n.replace("\\", "") not in clocks])):
        if not members:
            sys.exit(f"compare_caps: FAIL no {label} net in both extractions")
        b = sum(before[n] for n in members)
        f = sum(after[n] for n in members)
        rose = sum(1 for n in members if after[n] > before[n] * (1 + 1e-6))
        rose_total += rose
        print(f"compare_caps: {label} nets {len(members)}: {b:.3f} pF -> {f:.3f} pF ({100 * (f - b) / b:+.2f}%), "
              f"{rose} rose")
        gains = sorted(members, key=lambda n: after[n] - before[n], reverse=True)[:a.top]
        for n in gains:
            print(f"  {label} {n}: {1e3 * before[n]:.1f} fF -> {1e3 * after[n]:.1f} fF "
                  f"({100 * (after[n] - before[n]) / before[n]:+.1f}%)")
    finding = "sees" if rose_total else "blind"
    text = (f"the extraction sees the fill ({rose_total} of {len(before)} nets rose)" if rose_total
            else "the extraction does not see the fill (no net gained capacitance)")
    verdict = "PASS" if finding == a.expect else f"FAIL (expected: {a.expect})"
    print(f"compare_caps: {verdict} {text}")
    return 0 if finding == a.expect else 1


if __name__ == "__main__":
    sys.exit(main())
