"""Worst slack from the hand-off views beside a sign-off run's figures for the same corner and mode."""

import argparse
import json
import re
import sys

LINE = re.compile(r"^slack: (\w+)\s+(\w+)\s+setup ([-+\d.]+) hold ([-+\d.]+)$", re.M)


def cannot_run(message):
    sys.exit(f"slack_table: FAIL (cannot run): {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="logs of the hand-off slack sessions")
    parser.add_argument("--report", required=True, help="report.json of a sign-off run")
    parser.add_argument("--corner", action="append", default=[], help="HANDOFF=SIGNOFF corner names")
    args = parser.parse_args()

    names = dict(entry.split("=", 1) for entry in args.corner)
    try:
        with open(args.report) as stream:
            figures = json.load(stream)["figures"]
    except (OSError, ValueError, KeyError) as error:
        cannot_run(f"no figures in {args.report}: {error}")

    rows = []
    for path in args.logs:
        found = LINE.findall(open(path).read())
        if len(found) != 1:
            cannot_run(f"{path} has {len(found)} slack lines")
        mode, corner, setup, hold = found[0]
        if corner not in names:
            cannot_run(f"no sign-off name for corner {corner}")
        theirs = []
        for kind in ("setup", "hold"):
            key = f"{kind}_slack_{mode}_{names[corner]}_ns"
            if key not in figures:
                cannot_run(f"{args.report} has no {key}")
            theirs.append(figures[key])
        rows.append((mode, corner, float(setup), theirs[0], float(hold), theirs[1]))

    print(f"{'mode':<7}{'corner':<9}{'setup':>9}{'sign-off':>10}{'diff_ps':>9}{'hold':>9}{'sign-off':>10}{'diff_ps':>9}")
    for mode, corner, setup, their_setup, hold, their_hold in rows:
        print(f"{mode:<7}{corner:<9}{setup:>+9.3f}{their_setup:>+10.3f}{round(1000 * (setup - their_setup)):>+9d}"
              f"{hold:>+9.3f}{their_hold:>+10.3f}{round(1000 * (hold - their_hold)):>+9d}")


if __name__ == "__main__":
    main()
