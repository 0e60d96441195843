#!/usr/bin/env python3
"""Table of the fill's timing bound: worst slack and path of each mode, corner
and check, without fill (release 1.1) and with every fill shape tied to
ground (release 1.2's upper bound).

    python3 flow/fill/bound_table.py BOUND_DIR/timing_*.log

Each log is named timing_SIDE_MODE_CORNER.log (SIDE before or after) and
holds one 'bound:' line for setup and one for hold. The table fails on a log
without both lines, and on a mode and corner that lacks either side.
"""
import os
import re
import sys

LINE = re.compile(r"^bound: (\w+)\s+(\w+)\s+(setup|hold)\s+([-+]\d+\.\d+) ns from (\S+) to (\S+)$")
NAME = re.compile(r"^timing_(before|after)_(\w+)_(\w+)\.log$")


def main(paths):
    rows = {}
    for path in paths:
        name = NAME.match(os.path.basename(path))
        if not name:
            sys.exit(f"bound_table: FAIL unexpected log name {path}")
        side, mode, corner = name.groups()
        found = {}
        with open(path) as handle:
            for line in handle:
                m = LINE.match(line.strip())
                if m:
                    if (m.group(1), m.group(2)) != (mode, corner):
                        sys.exit(f"bound_table: FAIL {path} reports {m.group(1)} {m.group(2)}")
                    found[m.group(3)] = (float(m.group(4)), m.group(5), m.group(6))
        for kind in ("setup", "hold"):
            if kind not in found:
                sys.exit(f"bound_table: FAIL no {kind} line in {path}")
            rows.setdefault((mode, corner, kind), {})[side] = found[kind]
    if not rows:
        sys.exit("bound_table: FAIL no logs")
    print(f"{'mode':6s} {'corner':6s} {'check':6s} {'no fill':>9s} {'fill tied':>9s} {'change':>8s}")
    worst = None
    for key in sorted(rows):
        sides = rows[key]
        if set(sides) != {"before", "after"}:
            sys.exit(f"bound_table: FAIL {key} lacks a side: {sorted(sides)}")
        b, a = sides["before"][0], sides["after"][0]
        print(f"{key[0]:6s} {key[1]:6s} {key[2]:6s} {b:+9.3f} {a:+9.3f} {a - b:+8.3f}")
        for side in ("before", "after"):
            print(f"    {side:6s} {sides[side][1]} -> {sides[side][2]}")
        if worst is None or a < worst[0]:
            worst = (a, key)
    verdict = "PASS" if worst[0] >= 0 else "FAIL"
    print(f"bound_table: {verdict} lowest slack with fill tied to ground {worst[0]:+.3f} ns "
          f"({' '.join(worst[1])})")
    return 0 if worst[0] >= 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
