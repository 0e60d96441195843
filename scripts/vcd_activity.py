#!/usr/bin/env python3
"""Net activity of one scope of a VCD dump, over the dumped window, as transitions per second and duty."""

import argparse
import re
import sys


def fail_to_run(message):
    print(f"vcd_activity: FAIL (cannot run): {message}")
    sys.exit(2)


def read_header(handle, scope):
    """Bit names of each identifier code declared directly in scope, most
    significant first."""
    path = []
    codes = {}
    timescale = None
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:]).replace("$end", "").strip() or next(handle).strip()
            timescale = text
        elif words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var" and ".".join(path) == scope:
            width = int(words[2])
            if width == 1:
                codes.setdefault(words[3], []).append([words[4].lstrip("\\")])
                continue
            match = re.fullmatch(r"\[(\d+):(\d+)\]", words[5])
            if not match:
                fail_to_run(f"vector {words[4]} without a range")
            high, low = int(match.group(1)), int(match.group(2))
            step = -1 if high >= low else 1
            bits = [f"{words[4].lstrip(chr(92))}[{index}]" for index in range(high, low + step, step)]
            if len(bits) != width:
                fail_to_run(f"vector {words[4]}: range and width differ")
            codes.setdefault(words[3], []).append(bits)
        elif words[0] == "$enddefinitions":
            break
    if timescale is None:
        fail_to_run("no $timescale")
    units = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
    number = "".join(ch for ch in timescale if ch.isdigit()) or "1"
    unit = timescale.lstrip("0123456789 ").strip()
    if unit not in units:
        fail_to_run(f"unknown timescale {timescale}")
    if not codes:
        fail_to_run(f"no one-bit variable in scope {scope}")
    return codes, int(number) * units[unit]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("--scope", required=True, help="dotted scope of the design, e.g. tb.dut")
    parser.add_argument("--clock", help="net whose period is printed as a check of the window")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        handle = open(args.vcd)
    except OSError as error:
        fail_to_run(str(error))
    codes, seconds_per_tick = read_header(handle, args.scope)

    # The window runs from $dumpvars or the last $dumpon before any change to
    # the first $dumpoff after it, or to the end of the file.
    keys = [(code, index) for code, aliases in codes.items() for index in range(len(aliases[0]))]
    value = {}
    high_since = {}
    high_time = dict.fromkeys(keys, 0)
    toggles = dict.fromkeys(keys, 0)
    start = None
    now = 0
    in_block = False
    for number, line in enumerate(handle, 1):
        line = line.strip()
        if not line:
            continue
        if line[0] == "#":
            now = int(line[1:])
            continue
        if line.startswith("$dumpoff"):
            if start is not None and now > start:
                break
            start = None
            in_block = True
            continue
        if line.startswith("$dumpon") or line.startswith("$dumpvars"):
            start = now
            value.clear()
            high_since.clear()
            in_block = False
            continue
        if line.startswith("$end"):
            in_block = False
            continue
        if line.startswith("$"):
            continue
        if line[0] in "01xzXZ":
            bits, code = line[0], line[1:]
        elif line[0] in "bB":
            bits, code = line[1:].split()
        else:
            fail_to_run(f"line {number}: unparsed '{line[:40]}'")
        if code not in codes or in_block or start is None:
            continue
        width = len(codes[code][0])
        if len(bits) < width:
            bits = (bits[0] if bits[0] in "xzXZ" else "0") * (width - len(bits)) + bits
        for index, bit in enumerate(bits):
            key = (code, index)
            old = value.get(key)
            if old == bit:
                continue
            if old is not None and old in "01" and bit in "01":
                toggles[key] += 1
            if old == "1" and key in high_since:
                high_time[key] += now - high_since.pop(key)
            if bit == "1":
                high_since[key] = now
            value[key] = bit
    end = now
    if start is None or end <= start:
        fail_to_run("empty window")
    for key, since in high_since.items():
        high_time[key] += end - since

    window = (end - start) * seconds_per_tick
    unknown = [codes[code][0][index] for code, index in keys if value.get((code, index)) not in ("0", "1")]
    names = {}
    with open(args.out, "w") as out:
        for code, index in keys:
            density = toggles[(code, index)] / window
            duty = high_time[(code, index)] / (end - start)
            for aliases in codes[code]:
                names[aliases[index]] = toggles[(code, index)]
                out.write(f"{aliases[index]} {density:.6g} {duty:.6g}\n")
    print(f"vcd_activity: {len(keys)} bits of {args.scope}, window {window * 1e6:.3f} us, "
          f"{len(unknown)} unknown at the end")
    if args.clock:
        if not names.get(args.clock):
            fail_to_run(f"clock {args.clock} does not toggle in the window")
        print(f"vcd_activity: {args.clock} period {2 * window / names[args.clock] * 1e9:.3f} ns in the window")
    if len(unknown) > 0.01 * len(keys):
        print(f"vcd_activity: FAIL, {len(unknown)} nets unknown at the end, e.g. {unknown[:5]}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
