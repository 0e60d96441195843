#!/usr/bin/env python3
"""Check that a synthesized netlist still fills the frozen core to 53%."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from cells import lef_sizes, masters  # noqa: E402

TARGET = 0.53
TOLERANCE = 0.02


def core_area(path):
    with open(path) as handle:
        match = re.search(r"^export CORE_AREA\s*=\s*(.+)$", handle.read(), re.M)
    if not match:
        raise SystemExit(f"outline: FAIL no CORE_AREA in {path}")
    left, bottom, right, top = (float(value) for value in match.group(1).split())
    return right - left, top - bottom


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("outline")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    cell_area = 0.0
    macro_area = 0.0
    for master in masters(args.netlist):
        if master not in sizes:
            raise SystemExit(f"outline: FAIL no LEF size for {master}")
        width, height = sizes[master]
        if master.startswith("RM_"):
            macro_area += width * height
        else:
            cell_area += width * height
    width, height = core_area(args.outline)
    utilization = (cell_area + macro_area) / (width * height)
    verdict = "PASS" if abs(utilization - TARGET) <= TOLERANCE else "FAIL"
    print(f"outline: {verdict} cells {cell_area:.0f} um2 and macros {macro_area:.0f} um2 fill "
          f"{utilization:.3f} of the frozen {width:.2f} x {height:.2f} um core "
          f"(limits {TARGET - TOLERANCE:.2f} to {TARGET + TOLERANCE:.2f})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
