#!/usr/bin/env python3
"""Compares two port traces of soqpsk_demod written by port_trace.sv.

Usage: compare_traces.py NAME REFERENCE_TRACE REFERENCE_LOG TRACE LOG

Prints one line for the run and exits 0 when the ports are equal in every
cycle, 1 on a mismatch and 2 when the comparison cannot be made (a trace that
is missing, empty or cut short, or a bench without BENCH PASS).
"""
import sys

EQUAL = 0
MISMATCH = 1
UNCHECKED = 2


class TraceError(Exception):
    pass


def read_trace(path):
    """Yields the port list, then (time, core_cycle, value) with the changes of
    one time step folded into their last value and repeats dropped, then
    ("end", fields of the end line)."""
    with open(path) as handle:
        header = handle.readline().split()
        if not header or header[0] != "ports":
            raise TraceError(f"{path}: no header line")
        yield [(name, int(width)) for name, width in (field.split(":") for field in header[1:])]

        pending = None
        last_value = None
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "end":
                if pending is not None and pending[2] != last_value:
                    yield pending
                yield ("end", fields)
                return
            if len(fields) != 3:
                raise TraceError(f"{path}: unreadable line: {line.strip()}")
            record = (int(fields[0]), int(fields[1]), int(fields[2], 16))
            if pending is not None and record[0] != pending[0]:
                if pending[2] != last_value:
                    yield pending
                    last_value = pending[2]
            pending = record
        raise TraceError(f"{path}: cut short (no end line)")


def port_fields(ports, value):
    fields = {}
    shift = sum(width for _, width in ports)
    for name, width in ports:
        shift -= width
        fields[name] = ((value >> shift) & ((1 << width) - 1), width)
    return fields


def show(value, width):
    return f"{width}'h{value:0{(width + 3) // 4}x}"


def bench_passed(path):
    try:
        lines = open(path).read().splitlines()
    except OSError:
        return False
    return "BENCH PASS" in lines and "exit 0" in lines


def compare(reference_path, trace_path):
    """Walks both change lists in time order. Returns the first time at which
    the ports differ, or the two end lines."""
    reference = read_trace(reference_path)
    trace = read_trace(trace_path)
    ports = next(reference)
    if next(trace) != ports:
        raise TraceError("the two traces list different ports")

    values = [None, None]
    cycles = [0, 0]
    cycle = 0
    streams = [reference, trace]
    heads = [next(reference), next(trace)]
    changes = 0
    while True:
        live = [k for k in (0, 1) if heads[k][0] != "end"]
        if not live:
            break
        time = min(heads[k][0] for k in live)
        for k in live:
            if heads[k][0] == time:
                _, cycles[k], values[k] = heads[k]
                heads[k] = next(streams[k])
                cycle = cycles[k]
        changes += 1
        if values[0] != values[1]:
            return ports, (time, cycle, values), None, changes
    ends = [heads[0][1], heads[1][1]]
    return ports, None, ends, changes


def main():
    name, reference_path, reference_log, trace_path, trace_log = sys.argv[1:6]
    try:
        ports, mismatch, ends, changes = compare(reference_path, trace_path)
    except (OSError, TraceError, StopIteration, ValueError) as error:
        print(f"UNCHECKED {name}: {error or 'empty trace'}")
        return UNCHECKED

    # A mismatch found before any other fault is reported as such.
    if mismatch is not None:
        time, cycle, values = mismatch
        reference_fields = port_fields(ports, values[0])
        fields = port_fields(ports, values[1])
        differing = [port for port, _ in ports if reference_fields[port] != fields[port]]
        port = differing[0]
        more = f" (also {', '.join(differing[1:])})" if len(differing) > 1 else ""
        print(f"MISMATCH {name}: at {time / 1000:.3f} ns, core_clk cycle {cycle}, {port} "
              f"1.1 {show(*reference_fields[port])} 2.0 {show(*fields[port])}{more}")
        return MISMATCH

    if ends[0] != ends[1]:
        print(f"UNCHECKED {name}: the runs end differently ({' '.join(ends[0])} against {' '.join(ends[1])})")
        return UNCHECKED
    for log in (reference_log, trace_log):
        if not bench_passed(log):
            print(f"UNCHECKED {name}: no BENCH PASS and exit 0 in {log}")
            return UNCHECKED
    counts = dict(zip(ends[0][2::2], ends[0][3::2]))
    if changes == 0 or int(counts["core_clk"]) == 0 or int(counts["axi_clk"]) == 0:
        print(f"UNCHECKED {name}: no port values or no clock cycles in the traces")
        return UNCHECKED
    print(f"equal    {name}: {counts['core_clk']} core_clk and {counts['axi_clk']} axi_clk cycles, "
          f"{changes} times with a port change, to {int(ends[0][1]) / 1000:.3f} ns")
    return EQUAL


if __name__ == "__main__":
    sys.exit(main())
