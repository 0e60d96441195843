#!/usr/bin/env python3
"""Highest current density on each layer of the power grid against the kit's electromigration limits."""

import argparse
import bisect
import collections
import csv
import os
import re
import sys

# Maximum DC current densities of SG13G2, from the kit's "SG13G2 Process
# Specification" (Rev. 1.2), section 2.15 "Maximum Current Densities", given
# for 11 years at 105 C. A line up to the narrow width takes a fixed current;
# a wider line takes the density times its width. Vias are per cut.
LINE_LIMITS = {
    # layer: (narrow width um, current of a narrow line mA, density mA/um)
    "Metal1": (0.36, 0.36, 1.0),
    "Metal2": (0.30, 0.6, 2.0),
    "Metal3": (0.30, 0.6, 2.0),
    "Metal4": (0.30, 0.6, 2.0),
    "Metal5": (0.30, 0.6, 2.0),
    "TopMetal1": (0.0, 0.0, 15.0),
    "TopMetal2": (0.0, 0.0, 16.0),
}
VIA_LIMITS = {
    # lower and upper layer: (cut layer, mA per cut)
    ("Metal1", "Metal2"): ("Via1", 0.4),
    ("Metal2", "Metal3"): ("Via2", 0.4),
    ("Metal3", "Metal4"): ("Via3", 0.4),
    ("Metal4", "Metal5"): ("Via4", 0.4),
    ("Metal5", "TopMetal1"): ("TopVia1", 1.4),
    ("TopMetal1", "TopMetal2"): ("TopVia2", 10.0),
}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def fail_to_run(message):
    print(f"grid_current: FAIL (cannot run): {message}")
    sys.exit(2)


def read_def(path, nets):
    """Wires (layer, x1, y1, x2, y2, width) and vias (lower layer, x, y, cuts)
    of the supply nets, in microns."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail_to_run(f"{path}: no UNITS")
    scale = float(units.group(1))
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for match in re.finditer(r"- (\S+)(.*?);", section.group(1) if section else "", re.S):
        layers = re.search(r"LAYERS (\S+) \S+ (\S+)", match.group(2))
        rows = re.search(r"ROWCOL (\d+) (\d+)", match.group(2))
        if layers:
            vias[match.group(1)] = (layers.group(1), int(rows.group(1)) * int(rows.group(2)) if rows else 1)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        fail_to_run(f"{path}: no SPECIALNETS")
    wires = collections.defaultdict(list)
    placed = collections.defaultdict(list)
    for block in re.split(r"\n\s*- ", section.group(1)):
        name = block.split()[0] if block.split() else ""
        if name not in nets:
            continue
        for part in re.split(r"\b(?:ROUTED|NEW)\b", block)[1:]:
            words = part.replace("(", " ").replace(")", " ").split()
            layer, width = words[0], int(words[1])
            numbers = []
            via = None
            for word in words[2:]:
                if re.fullmatch(r"-?\d+", word):
                    numbers.append(int(word))
                elif word == "*":
                    numbers.append(None)
                elif word in vias:
                    via = word
            if via:
                lower, cuts = vias[via]
                placed[(name, lower)].append((numbers[0] / scale, numbers[1] / scale, cuts))
            elif width > 0 and len(numbers) >= 4:
                x1, y1, x2, y2 = numbers[:4]
                x2 = x1 if x2 is None else x2
                y2 = y1 if y2 is None else y2
                wires[(name, layer)].append((min(x1, x2) / scale, min(y1, y2) / scale, max(x1, x2) / scale,
                                             max(y1, y2) / scale, width / scale))
    if not wires:
        fail_to_run(f"{path}: no wires of {', '.join(nets)}")
    return wires, placed


def read_min_widths(path):
    widths = {}
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif layer and words[:1] == ["WIDTH"] and layer not in widths:
            widths[layer] = float(words[1].rstrip(";"))
        elif words[:1] == ["END"]:
            layer = None
    return widths


class WireIndex:
    """Wires of one layer, found by the points they cover: horizontal ones by
    their y, vertical ones by their x."""

    def __init__(self, wires):
        self.horizontal = sorted((wire[1], wire) for wire in wires if wire[1] == wire[3])
        self.vertical = sorted((wire[0], wire) for wire in wires if wire[1] != wire[3])
        self.half = max((wire[4] / 2 for wire in wires), default=0.0)

    @staticmethod
    def covers(wire, x, y):
        left, bottom, right, top, width = wire
        half = width / 2 + 1e-3
        return left - half <= x <= right + half and bottom - half <= y <= top + half

    def width_at(self, x1, y1, x2, y2):
        best = None
        for axis, along in ((self.horizontal, y1), (self.vertical, x1)):
            keys = [key for key, _ in axis]
            first = bisect.bisect_left(keys, along - self.half - 1e-3)
            last = bisect.bisect_right(keys, along + self.half + 1e-3)
            for _, wire in axis[first:last]:
                if self.covers(wire, x1, y1) and self.covers(wire, x2, y2):
                    best = wire[4] if best is None else min(best, wire[4])
        return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--current", action="append", required=True, help="NET:CSV of segment currents")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", help="CSV of the worst segment of each layer")
    args = parser.parse_args()

    currents = {}
    for item in args.current:
        net, _, path = item.partition(":")
        if not os.path.isfile(path):
            fail_to_run(f"missing file {path}")
        currents[net] = path
    for path in (args.def_file, args.tech_lef):
        if not os.path.isfile(path):
            fail_to_run(f"missing file {path}")
    wires, placed = read_def(args.def_file, set(currents))
    min_widths = read_min_widths(args.tech_lef)
    indexes = {key: WireIndex(value) for key, value in wires.items()}

    worst = {}
    fallback = collections.Counter()
    for net, path in currents.items():
        with open(path) as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if not header or len(header) != 7 or "Current" not in header[6]:
                fail_to_run(f"{path}: unexpected header {header}")
            count = 0
            for number, row in enumerate(reader, 2):
                try:
                    layer1, x1, y1, layer2, x2, y2, amps = row[0], float(row[1]), float(row[2]), row[3], \
                        float(row[4]), float(row[5]), abs(float(row[6]))
                except (ValueError, IndexError):
                    fail_to_run(f"{path}:{number}: unparsed row {row}")
                count += 1
                milliamps = amps * 1e3
                if layer1 == layer2:
                    if layer1 not in LINE_LIMITS:
                        fail_to_run(f"{path}:{number}: no limit for layer {layer1}")
                    index = indexes.get((net, layer1))
                    width = index.width_at(x1, y1, x2, y2) if index else None
                    key = layer1
                    where = "grid wire"
                    if width is None:
                        # The analysis links each cell's supply pin to the
                        # rail by a segment of its own, and a memory's pins
                        # carry the grid inside it; neither is a grid wire,
                        # so these are judged at the layer's minimum width.
                        width = min_widths[layer1]
                        key = layer1 + " other"
                        where = "not on a grid wire, at the layer's minimum width"
                        fallback[layer1] += 1
                    narrow, narrow_current, density = LINE_LIMITS[layer1]
                    limit = narrow_current if width <= narrow else density * width
                    value = (milliamps / limit, milliamps, width, milliamps / width, limit, net, x1, y1, where)
                else:
                    pair = tuple(sorted((layer1, layer2), key=LAYER_ORDER.index))
                    if pair not in VIA_LIMITS:
                        fail_to_run(f"{path}:{number}: no via limit between {pair}")
                    cut, per_cut = VIA_LIMITS[pair]
                    near = [cuts for x, y, cuts in placed.get((net, pair[0]), [])
                            if abs(x - x1) <= 3.0 and abs(y - y1) <= 3.0]
                    cuts = min(near) if near else 1
                    where = f"{cuts} cuts" if near else "no via found, as one cut"
                    if not near:
                        fallback[cut] += 1
                    key = cut
                    value = (milliamps / cuts / per_cut, milliamps, cuts, milliamps / cuts, per_cut, net, x1, y1, where)
                if key not in worst or value[0] > worst[key][0]:
                    worst[key] = value
            if count == 0:
                fail_to_run(f"{path}: no segments")

    status = 0
    print(f"{'layer':16s} {'net':4s} {'I max mA':>9s} {'width/cuts':>10s} {'density':>12s} {'limit':>12s} "
          f"{'use':>6s}  place")
    rows = []
    keys = [key for layer in LAYER_ORDER for key in (layer, layer + " other")]
    for key in keys + ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]:
        if key not in worst:
            continue
        use, milliamps, size, density, limit, net, x, y, where = worst[key]
        is_via = key.split()[0] not in LINE_LIMITS
        unit = "mA/cut" if is_via else "mA/um"
        limit_text = f"{limit:.2f} {'mA/cut' if is_via else 'mA'}"
        size_text = f"{size:d}" if is_via else f"{size:.2f} um"
        print(f"{key:16s} {net:4s} {milliamps:9.4f} {size_text:>10s} {density:7.4f} {unit:6s} {limit_text:>12s} "
              f"{100 * use:5.1f}%  ({x:.2f}, {y:.2f}) {where}")
        rows.append([key, net, f"{milliamps:.5f}", size, f"{density:.5f}", unit, f"{limit:.3f}", f"{100 * use:.2f}",
                     x, y, where])
        if use >= 1.0:
            status = 1
    for layer, count in sorted(fallback.items()):
        print(f"note: {count} segments on {layer} taken {'as one cut' if layer not in LINE_LIMITS else 'at the minimum width'}")
    if args.out:
        with open(args.out, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["layer", "net", "current_ma", "width_um_or_cuts", "density", "unit", "limit",
                             "use_pct", "x_um", "y_um", "where"])
            writer.writerows(rows)
    print("grid_current: " + ("PASS" if status == 0 else "FAIL, a segment is over its limit"))
    return status


if __name__ == "__main__":
    sys.exit(main())
