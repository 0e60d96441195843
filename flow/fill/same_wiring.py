#!/usr/bin/env python3
"""Every net of a start DEF keeps its wiring in a final DEF.

    python3 flow/fill/same_wiring.py START.def FINAL.def

Stands in for sign-off's nets_rerouted figure on a fill-only ECO: sign-off
counts all fill shapes as one net of their own, so that figure is 1 for any
fill (signoff/pending). This compares the NETS and SPECIALNETS sections of
the two files net by net, connections and wiring, and passes only if every
net of either file is in both and the same. It fails on a file without both
sections.
"""
import sys


def nets(path):
    """Text of each net, by section and name."""
    out = {}
    section = None
    name = None
    found = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith(("NETS ", "SPECIALNETS ")):
                section = line.split()[0]
                found.add(section)
                continue
            if line.startswith(("END NETS", "END SPECIALNETS")):
                section = None
                continue
            if section is None:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = (section, stripped.split()[1])
                out[name] = []
            if name is None:
                sys.exit(f"same_wiring: FAIL unread line in {path}: {stripped}")
            out[name].append(stripped)
    if found != {"NETS", "SPECIALNETS"}:
        sys.exit(f"same_wiring: FAIL {path} lacks {sorted({'NETS', 'SPECIALNETS'} - found)}")
    return out


def main(start, final):
    a, b = nets(start), nets(final)
    changed = sorted(n for n in a.keys() | b.keys() if a.get(n) != b.get(n))
    counts = {s: sum(1 for n in a if n[0] == s) for s in ("NETS", "SPECIALNETS")}
    if changed:
        print(f"same_wiring: FAIL {len(changed)} nets differ between {start} and {final}, e.g. "
              + ", ".join(f"{s} {n}" for s, n in changed[:5]))
        return 1
    print(f"same_wiring: PASS 0 nets rerouted: {counts['NETS']} nets and {counts['SPECIALNETS']} special nets "
          f"of {start} are the same in {final}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1], sys.argv[2]))
