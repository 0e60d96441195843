#!/usr/bin/env python3
"""Gate between global and detailed routing: no overflow, and timing within reach of the ECO."""

import argparse
import json
import re
import sys

# Detailed routing takes long and an ECO reroutes only what it touches, so a
# global route goes on only when the ECO can take the rest.
SETUP_FLOOR_NS = -0.10
HOLD_FLOOR_NS = -0.10


def overflow(log_path):
    """Total overflow from the final congestion table, or None if it is missing."""
    lines = open(log_path, errors="replace").read().splitlines()
    starts = [n for n, line in enumerate(lines) if "Final congestion report" in line]
    if not starts:
        return None
    for line in lines[starts[-1]:starts[-1] + 20]:
        if line.startswith("Total"):
            match = re.search(r"(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", line)
            if match:
                return int(match.group(3))
    return None


def markers(report_paths):
    """Congestion markers left in the route's reports; stale ones are removed before the route."""
    count = 0
    for path in report_paths:
        count = max(count, open(path, errors="replace").read().count("violation type:"))
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--metrics", required=True)
    parser.add_argument("--reports", nargs="*", default=[], help="congestion reports of this route")
    args = parser.parse_args()

    try:
        tracks = overflow(args.log)
        marked = markers(args.reports)
        metrics = json.load(open(args.metrics))
    except (OSError, ValueError) as error:
        print(f"route gate: FAIL (cannot run): {error}")
        return 2
    setup = metrics.get("globalroute__timing__setup__ws")
    hold = metrics.get("globalroute__timing__hold__ws")
    if tracks is None or setup is None or hold is None:
        print("route gate: FAIL (cannot run): congestion table or slack missing")
        return 2

    failures = []
    if tracks > 0:
        failures.append(f"overflow {tracks} tracks")
    if marked > 0:
        failures.append(f"{marked} congestion markers")
    if setup < SETUP_FLOOR_NS:
        failures.append(f"setup {setup:.3f} ns")
    if hold < HOLD_FLOOR_NS:
        failures.append(f"hold {hold:.3f} ns")
    print(f"global route: overflow {tracks} tracks, {marked} markers, setup {setup:+.3f} ns, hold {hold:+.3f} ns "
          f"(floors {SETUP_FLOOR_NS} and {HOLD_FLOOR_NS} ns)")
    if failures:
        print("route gate: FAIL, " + ", ".join(failures))
        return 1
    print("route gate: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
