#!/usr/bin/env python3
"""Power of the final layout by corner, mode and unit, from the power reports of scripts/power_report.tcl."""

import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from reset_domain_check import CheckError, Design, Netlist, read_liberty  # noqa: E402

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")
ANNOTATED_MIN = 0.95


def fail_to_run(message):
    print(f"power_summary: FAIL (cannot run): {message}")
    sys.exit(2)


def read_report(path):
    """Group rows (internal, switching, leakage, total in W) and the activity
    annotation counts of one power report log."""
    if not os.path.isfile(path):
        fail_to_run(f"missing report {path}")
    text = open(path).read()
    if "power_report: wrote" not in text:
        fail_to_run(f"{path} did not finish")
    rows = {}
    for name in GROUPS + ("Total",):
        match = re.search(rf"^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not match:
            fail_to_run(f"{path}: no {name} row")
        rows[name] = [float(value) for value in match.groups()]
    counts = {}
    for match in re.finditer(r"^(input|vcd|saif|user|unannotated)\s+(\d+)$", text, re.M):
        counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts or len(counts) < 2:
        fail_to_run(f"{path}: no activity annotation counts")
    pins = sum(counts.values())
    return rows, 1.0 - counts["unannotated"] / pins, pins


def read_instances(path):
    if not os.path.isfile(path):
        fail_to_run(f"missing instance table {path}")
    power = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            try:
                power[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                          float(row["leakage_w"]))
            except (KeyError, ValueError):
                fail_to_run(f"{path}: unparsed row {row}")
    if not power:
        fail_to_run(f"{path}: no instances")
    return power


def unit_of(name):
    first = name.split(".", 1)[0]
    if "." in name and first.startswith("u_"):
        return first
    if name.startswith("spare_") or name.startswith("port_diode_"):
        return "spare cells and port diodes"
    return None


def clock_network(design):
    """Cells that carry a clock: walked back from every clock pin through
    buffers, inverters, the data inputs of muxes and the clock pins of clock
    gates, to the ports."""
    cells = set()
    pending = []
    for name, cell in design.instances.items():
        for pin in cell.clock_pins:
            net = design.pins[name].get(pin)
            if net:
                pending.append(net)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design.driver.get(net)
        if not driver or driver[0] == "port":
            continue
        name = driver[0]
        cell = design.instances[name]
        if cell.kind == "clock_gate":
            cells.add(name)
            pending.append(design.pins[name][cell.gate_clock])
        elif cell.kind == "logic":
            inputs = cell.inputs()
            if len(inputs) == 1:
                through = inputs
            elif "mux2" in cell.name:
                through = ["A0", "A1"]
            else:
                continue
            cells.add(name)
            pending.extend(design.pins[name][pin] for pin in through if pin in design.pins[name])
    return cells


def attribute(design, clock_cells):
    """Units whose registers, clock gates and memories each combinational cell
    feeds, found by walking back from their data and control inputs."""
    reached = collections.defaultdict(set)
    for unit_name in sorted({unit_of(name) for name in design.instances} - {None}):
        pending = []
        for name, cell in design.instances.items():
            if unit_of(name) != unit_name or cell.kind == "logic":
                continue
            for pin, net in design.pins[name].items():
                if cell.direction.get(pin) == "input" and pin not in cell.clock_pins:
                    pending.append(net)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = design.driver.get(net)
            if not driver or driver[0] == "port":
                continue
            name = driver[0]
            cell = design.instances[name]
            if cell.kind != "logic" or name in clock_cells:
                continue
            if name not in reached or unit_name not in reached[name]:
                reached[name].add(unit_name)
                pending.extend(net for pin, net in design.pins[name].items() if cell.direction.get(pin) == "input")
    return reached


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True,
                        help="NAME:VOLTS:LOG:INSTANCES of one power report")
    parser.add_argument("--units", required=True, help="NAME of the run that is split by unit")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # corners and modes
    runs = {}
    for item in args.run:
        fields = item.split(":")
        if len(fields) != 4:
            fail_to_run(f"--run {item}: expected NAME:VOLTS:LOG:INSTANCES")
        name, volts, log, table = fields
        rows, annotated, pins = read_report(log)
        runs[name] = (float(volts), rows, annotated, pins, table)
    if args.units not in runs:
        fail_to_run(f"--units {args.units} is not a run")

    status = 0
    with open(os.path.join(args.out, "power_runs.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["run", "volts", "total_mw", "internal_mw", "switching_mw", "leakage_mw", "sequential_mw",
                         "combinational_mw", "clock_mw", "macro_mw", "current_ma", "annotated_pct"])
        print(f"{'run':12s} {'V':>5s} {'total':>8s} {'internal':>8s} {'switch':>8s} {'leakage':>8s} "
              f"{'seq':>7s} {'comb':>7s} {'clock':>7s} {'macro':>6s} {'I(VDD)':>7s} {'annot':>6s}  (mW, mA, %)")
        for name, (volts, rows, annotated, pins, _) in runs.items():
            total = rows["Total"]
            values = [total[3] * 1e3, total[0] * 1e3, total[1] * 1e3, total[2] * 1e3] + \
                [rows[group][3] * 1e3 for group in ("Sequential", "Combinational", "Clock", "Macro")]
            current = total[3] / volts * 1e3
            writer.writerow([name, volts] + [f"{value:.4f}" for value in values] + [f"{current:.3f}",
                                                                                   f"{100 * annotated:.2f}"])
            print(f"{name:12s} {volts:5.2f} {values[0]:8.3f} {values[1]:8.3f} {values[2]:8.3f} {values[3]:8.4f} "
                  f"{values[4]:7.3f} {values[5]:7.3f} {values[6]:7.3f} {values[7]:6.3f} {current:7.2f} "
                  f"{100 * annotated:6.2f}")
            if annotated < ANNOTATED_MIN:
                print(f"power_summary: FAIL, run {name} has activity on {100 * annotated:.2f}% of {pins} pins "
                      f"(at least {100 * ANNOTATED_MIN:.0f}%)")
                status = 1
    leakiest = max(runs, key=lambda name: runs[name][1]["Total"][2])
    print(f"leakage highest in run {leakiest}: {runs[leakiest][1]['Total'][2] * 1e3:.4f} mW")

    # units
    try:
        cells = read_liberty(args.liberty)
        design = Design(Netlist(args.netlist), cells, set(), {})
    except (CheckError, OSError) as error:
        fail_to_run(str(error))
    power = read_instances(runs[args.units][4])
    missing = [name for name in design.instances if name not in power]
    if missing:
        fail_to_run(f"{len(missing)} netlist instances have no power, e.g. {missing[:3]}")
    clock_cells = clock_network(design)
    reached = attribute(design, clock_cells)

    table = collections.defaultdict(lambda: collections.Counter())
    for name, cell in design.instances.items():
        watts = sum(power[name][1:])
        unit = unit_of(name)
        if name in clock_cells or cell.kind == "clock_gate":
            table["clock network"]["clock"] += watts
            table["clock network"]["cells"] += 1
        elif cell.kind == "register":
            table[unit or "top level"]["registers"] += watts
            table[unit or "top level"]["register_count"] += 1
        elif cell.kind == "macro":
            table[unit or "top level"]["macros"] += watts
        elif unit == "spare cells and port diodes":
            table[unit]["other"] += watts
        elif name in reached:
            share = watts / len(reached[name])
            for target in reached[name]:
                table[target]["logic"] += share
                table[target]["logic_cells"] += 1 / len(reached[name])
        else:
            table["output ports only"]["logic"] += watts
            table["output ports only"]["logic_cells"] += 1

    total = sum(sum(power[name][1:]) for name in design.instances)
    columns = ("register_count", "registers", "macros", "logic_cells", "logic", "clock", "other")
    with open(os.path.join(args.out, f"power_units_{args.units}.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", "registers", "register_mw", "macro_mw", "logic_cells", "logic_mw", "clock_mw",
                         "other_mw", "total_mw", "share_pct"])
        print(f"\nrun {args.units} by unit (logic: combinational cells by the units whose inputs they feed, "
              f"split equally where several)")
        print(f"{'unit':28s} {'regs':>5s} {'reg mW':>7s} {'mem mW':>7s} {'cells':>7s} {'logic mW':>8s} "
              f"{'clock mW':>8s} {'total':>7s} {'share':>6s}")
        order = sorted(table, key=lambda unit: -sum(v for k, v in table[unit].items() if not k.endswith("count")
                                                   and not k.endswith("cells")))
        for unit in order:
            entry = table[unit]
            unit_total = entry["registers"] + entry["macros"] + entry["logic"] + entry["clock"] + entry["other"]
            writer.writerow([unit, int(entry["register_count"]), f"{entry['registers'] * 1e3:.4f}",
                             f"{entry['macros'] * 1e3:.4f}", f"{entry['logic_cells']:.0f}",
                             f"{entry['logic'] * 1e3:.4f}", f"{entry['clock'] * 1e3:.4f}",
                             f"{entry['other'] * 1e3:.4f}", f"{unit_total * 1e3:.4f}",
                             f"{100 * unit_total / total:.2f}"])
            print(f"{unit:28s} {int(entry['register_count']):5d} {entry['registers'] * 1e3:7.3f} "
                  f"{entry['macros'] * 1e3:7.3f} {entry['logic_cells']:7.0f} {entry['logic'] * 1e3:8.3f} "
                  f"{entry['clock'] * 1e3:8.3f} {unit_total * 1e3:7.3f} {100 * unit_total / total:5.1f}%")
    reported = runs[args.units][1]["Total"][3]
    print(f"sum of instances {total * 1e3:.3f} mW, report total {reported * 1e3:.3f} mW; "
          f"clock network {table['clock network']['cells']:.0f} cells, "
          f"{table['clock network']['clock'] * 1e3:.3f} mW against the report's Clock group "
          f"{runs[args.units][1]['Clock'][3] * 1e3:.3f} mW")
    if abs(total - reported) > 0.001 * reported:
        print("power_summary: FAIL, the instances do not add up to the report's total")
        status = 1
    print("power_summary: " + ("PASS" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
