#!/usr/bin/env python3
"""Join collinear wire segments that meet where four segment ends of a net meet.

The extractor that reads the final DEF lost one segment of net6342 in the
first layout of release 2.0, where two collinear Metal2 segments met at a via
together with two more segments, and the fill stage of that layout (commit
749d2c5) ran this script. It rewrites the DEF in place, and at each such point
of a net joins one pair of collinear segments of the same layer and width into
one, so every shape stays where it was. The present layout extracts whole
without it, and a join can leave the other pair's ends on the middle of the
joined segment, which the same extractor does not connect, so the build no
longer runs it.
"""

import argparse
import collections
import re
import sys

SEGMENT = re.compile(r'^(\s*)(\+ ROUTED|NEW) (\w+) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)\s*$')


def segment_of(line):
    match = SEGMENT.match(line)
    if not match:
        return None
    indent, keyword, layer, x1, y1, x2, y2 = match.groups()
    x1, y1 = int(x1), int(y1)
    x2 = x1 if x2 == '*' else int(x2)
    y2 = y1 if y2 == '*' else int(y2)
    if (x1, y1) == (x2, y2) or (x1 != x2 and y1 != y2):
        return None
    return {"indent": indent, "keyword": keyword, "layer": layer, "a": (x1, y1), "b": (x2, y2)}


def text_of(segment):
    (x1, y1), (x2, y2) = segment["a"], segment["b"]
    second = f"( * {y2} )" if x1 == x2 else f"( {x2} * )"
    return f"{segment['indent']}{segment['keyword']} {segment['layer']} ( {x1} {y1} ) {second}\n"


def join_net(lines):
    """Returns the net's lines with the pairs joined, and the points joined."""
    if any(token in line for line in lines for token in ("NONDEFAULTRULE", "MASK", "STYLE", "TAPER", "SHAPE")):
        return lines, []
    segments = {index: segment_of(line) for index, line in enumerate(lines)}
    segments = {index: segment for index, segment in segments.items() if segment}
    ends = collections.defaultdict(list)
    for index, segment in segments.items():
        ends[(segment["layer"], segment["a"])].append(index)
        ends[(segment["layer"], segment["b"])].append(index)
    joined = []
    removed = set()
    for (layer, point), members in sorted(ends.items()):
        members = [index for index in members if index not in removed]
        if len(members) < 4:
            continue
        pair = None
        for first in members:
            for second in members:
                if first >= second:
                    continue
                one, other = segments[first], segments[second]
                vertical = one["a"][0] == one["b"][0]
                if vertical != (other["a"][0] == other["b"][0]):
                    continue
                axis = 0 if vertical else 1
                if one["a"][axis] != other["a"][axis]:
                    continue
                far = [end for end in (one["a"], one["b"], other["a"], other["b"]) if end != point]
                if len(far) != 2:
                    continue
                index = 1 if vertical else 0
                if (far[0][index] - point[index]) * (far[1][index] - point[index]) >= 0:
                    continue
                pair = (first, second, sorted(far))
                break
            if pair:
                break
        if not pair:
            continue
        first, second, (start, end) = pair
        keyword = "+ ROUTED" if "+ ROUTED" in (segments[first]["keyword"], segments[second]["keyword"]) else "NEW"
        keep = first if segments[first]["keyword"] == keyword else second
        segments[keep] = dict(segments[keep], a=start, b=end)
        lines[keep] = text_of(segments[keep])
        drop = second if keep == first else first
        removed.add(drop)
        joined.append((layer, point))
    return [line for index, line in enumerate(lines) if index not in removed], joined


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    args = parser.parse_args()

    with open(args.def_file) as source:
        lines = source.readlines()
    out = []
    net = []
    name = None
    in_nets = False
    report = []
    for line in lines:
        if line.startswith("NETS "):
            in_nets = True
            out.append(line)
            continue
        if in_nets and line.startswith("END NETS"):
            in_nets = False
            out.append(line)
            continue
        if not in_nets:
            out.append(line)
            continue
        net.append(line)
        if line.lstrip().startswith("- "):
            name = line.split()[1]
        if line.rstrip().endswith(";"):
            joined_lines, joined = join_net(net)
            out.extend(joined_lines)
            report.extend((name, layer, point) for layer, point in joined)
            net = []
    if net or in_nets:
        print("join_segments: FAIL, the NETS section does not end", file=sys.stderr)
        return 1
    with open(args.def_file, "w") as target:
        target.writelines(out)
    for name, layer, (x, y) in report:
        print(f"join_segments: {name} {layer} at ({x / 1000:.3f}, {y / 1000:.3f}) um")
    print(f"join_segments: {len(report)} points joined")
    return 0


if __name__ == "__main__":
    sys.exit(main())
