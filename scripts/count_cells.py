#!/usr/bin/env python3
"""Count the cells of a netlist or DEF by class; logic excludes buffers and ties."""

import argparse
import collections
import json
import sys

from cells import classify, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="gate netlist (.v) or placed DEF (.def)")
    parser.add_argument("--json", help="write the counts here too")
    args = parser.parse_args()

    counts = collections.Counter(classify(master) for master in masters(args.design))
    if not counts:
        sys.exit(f"no cells found in {args.design}")
    counts["total"] = sum(counts.values())
    for name in ("logic", "buffer", "tie", "physical", "macro", "total"):
        print(f"{name:9s} {counts.get(name, 0):8d}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(dict(counts), handle, indent=1)


if __name__ == "__main__":
    main()
