"""Hold-buffer area and worst hold slack per corner and mode, from the hold buffer reports."""

import argparse
import re
import sys

FIELDS = {
    "buffers": re.compile(r"^hold buffers\s+(\d+)", re.M),
    "area": re.compile(r"^hold buffer area\s+([\d.]+) um2", re.M),
    "share": re.compile(r"^hold buffer share\s+([\d.]+) %", re.M),
    "slack": re.compile(r"^worst hold slack \(\w+\)\s+(-?[\d.]+) ns", re.M),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="CORNER:MODE=FILE")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    for entry in args.reports:
        scene, path = entry.split("=", 1)
        corner, mode = scene.split(":")
        text = open(path).read()
        if "hold_buffer_report: PASS" not in text:
            sys.exit(f"hold_table: FAIL (cannot run): {path} has no passing verdict")
        values = {}
        for name, pattern in FIELDS.items():
            match = pattern.search(text)
            if not match:
                sys.exit(f"hold_table: FAIL (cannot run): no {name} in {path}")
            values[name] = match.group(1)
        rows.append((corner, mode, values))

    with open(args.out, "w") as out:
        out.write(f"{'corner':<10}{'mode':<7}{'buffers':>8}{'area_um2':>11}{'share_pct':>11}{'worst_hold_ns':>15}\n")
        for corner, mode, values in rows:
            out.write(f"{corner:<10}{mode:<7}{values['buffers']:>8}{values['area']:>11}"
                      f"{values['share']:>11}{float(values['slack']):>+15.3f}\n")


if __name__ == "__main__":
    main()
