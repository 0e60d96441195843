#!/usr/bin/env python3
"""Registers without a clock gate that load in fewer than half the cycles of a
simulated workload, their share of sequential and clock power, and what a clock
gate on each enable would save."""

import argparse
import collections
import csv
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from reset_domain_check import CheckError, Design, Netlist, evaluate, function_pins, parse_function, \
    read_liberty, read_sdc, register_name  # noqa: E402

LOAD_LIMIT = 0.5
PIN_COVERAGE = 0.95
IMPLICATION_LIMIT = 20000


# workload activity

ACTIVITY_LINE = re.compile(r'set "::so::activity\(((?:[^()\\]|\\.)+)\)" \{(\S+) (\S+)\}')


def read_activity(path):
    activity = {}
    loader = False
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if loader:
            loader = line.rstrip("\n") != "}"
            continue
        if not text or text.startswith("#"):
            continue
        match = ACTIVITY_LINE.fullmatch(text)
        if match:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed activity line: {text[:120]}")
            continue

        # The file ends with its own loader, a foreach block closed by a brace
        # in the first column. Skip it whole and take nothing else that is not data.
        if line.startswith("foreach "):
            loader = True
            continue
        raise CheckError(f"{path}:{number}: unparsed activity line: {text[:120]}")
    if loader:
        raise CheckError(f"{path}: file ends inside its loader block")
    if not activity:
        raise CheckError(f"{path}: no activity lines")
    return activity


def read_power(path):
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    table = {}
    with open(path) as source:
        rows = csv.reader(source, delimiter="\t")
        header = next(rows, None)
        if header != columns:
            raise CheckError(f"{path}: header is not {' '.join(columns)}")
        for number, row in enumerate(rows, 2):
            if len(row) != len(columns):
                raise CheckError(f"{path}:{number}: {len(row)} columns")
            try:
                table[row[0]] = (row[1], float(row[5]))
            except ValueError:
                raise CheckError(f"{path}:{number}: total_w is not a number")
    return table


# Liberty power tables

LIBERTY_TOKEN = re.compile(r'\s*("[^"]*"|[^\s(){}:;,"]+|[(){}:;,])')


class LibertyGroup:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.lists = {}
        self.groups = []

    def find(self, kind, args=None):
        return [group for group in self.groups if group.kind == kind and (args is None or group.args == args)]


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = []
    pos = 0
    while True:
        match = LIBERTY_TOKEN.match(text, pos)
        if not match:
            if text[pos:].strip():
                raise CheckError(f"cannot read Liberty text near '{text[pos:pos + 40]}'")
            return tokens
        tokens.append(match.group(1))
        pos = match.end()


def liberty_group(tokens, start):
    kind = tokens[start]
    index = start + 2
    args = []
    while tokens[index] != ")":
        if tokens[index] != ",":
            args.append(tokens[index].strip('"'))
        index += 1
    group = LibertyGroup(kind, ",".join(args))
    index += 2
    while tokens[index] != "}":
        name = tokens[index]
        if tokens[index + 1] == ":":
            group.attrs[name] = tokens[index + 2].strip('"')
            index += 3
            if tokens[index] == ";":
                index += 1
        elif tokens[index + 1] == "(":
            close = tokens.index(")", index)
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                child, index = liberty_group(tokens, index)
                group.groups.append(child)
            else:
                group.lists[name] = [token.strip('"') for token in tokens[index + 2:close] if token != ","]
                index = close + 1
                if tokens[index] == ";":
                    index += 1
        else:
            raise CheckError(f"cannot read Liberty attribute '{name}' in {kind} {group.args}")
    return group, index + 1


def read_liberty_cells(paths, names):
    found = {}
    voltage = None
    for path in paths:
        text = open(path).read()
        if voltage is None:
            match = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", text)
            if match and re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text):
                voltage = float(match.group(1))
        for name in names:
            match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", text)
            if not match or name in found:
                continue
            depth = 0
            for end in range(match.end() - 1, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            tokens = liberty_tokens(text[match.start():end + 1])
            found[name], _ = liberty_group(tokens, 0)
    missing = sorted(set(names) - set(found))
    if missing:
        raise CheckError(f"no power data for cells {', '.join(missing)}")
    if voltage is None:
        raise CheckError("no Liberty gives nom_voltage with a 1 pF capacitance unit")
    return found, voltage


def numbers(items):
    return [float(value) for item in items for value in item.replace(",", " ").split()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if point <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            weight = (point - low) / (high - low)
            return values[index] + weight * (values[index + 1] - values[index])


def table_value(table, transition, load=0.0):
    values = numbers(table.lists["values"])
    if "index_1" not in table.lists:
        if len(values) != 1:
            raise CheckError(f"power table {table.kind} without an index")
        return values[0]
    first = numbers(table.lists["index_1"])
    if "index_2" not in table.lists:
        return interpolate(first, values, transition)
    second = numbers(table.lists["index_2"])
    rows = [interpolate(second, values[row * len(second):(row + 1) * len(second)], load)
            for row in range(len(first))]
    return interpolate(first, rows, transition)


def cycle_energy(cell_group, pin, related, state, transition, load=0.0):
    """Rise plus fall internal energy (pJ) on pin for one clock cycle, averaged over the states given."""
    pin_group = next(iter(cell_group.find("pin", pin)), None)
    if pin_group is None:
        raise CheckError(f"{cell_group.args} has no pin {pin} in its Liberty")
    tables = [group for group in pin_group.find("internal_power") if group.attrs.get("related_pin") == related]
    if not tables:
        raise CheckError(f"{cell_group.args}/{pin} has no internal power related to {related}")
    energies = []
    for values in state:
        chosen = next((group for group in tables if "when" not in group.attrs), None)
        for group in tables:
            if "when" in group.attrs:
                when = parse_function(group.attrs["when"])
                if function_pins(when) <= set(values) and evaluate(when, values):
                    chosen = group
                    break
        if chosen is None:
            raise CheckError(f"{cell_group.args}/{pin}: no internal power table for state {values}")
        energies.append(sum(table_value(next(iter(chosen.find(edge))), transition, load)
                            for edge in ("rise_power", "fall_power")))
    return sum(energies) / len(energies)


def pin_capacitance(cell_group, pin):
    pin_group = next(iter(cell_group.find("pin", pin)), None)
    if pin_group is None or "capacitance" not in pin_group.attrs:
        raise CheckError(f"{cell_group.args}/{pin} has no capacitance")
    return float(pin_group.attrs["capacitance"])


# clock paths

def clock_source(design, net, cache, tree):
    """Clock port behind a clock net and the nearest clock gate on the way, if any."""
    if net not in cache:
        driver = design.driver.get(net)
        if driver is None:
            raise CheckError(f"clock net {net} has no driver")
        source, pin = driver
        if source == "port":
            cache[net] = (pin, None)
            return cache[net]
        cell = design.instances[source]
        tree.add(source)
        if cell.kind == "clock_gate" and pin == cell.gate_output:
            port, _ = clock_source(design, design.pins[source][cell.gate_clock], cache, tree)
            cache[net] = (port, source)
        elif cell.kind == "logic":
            inputs = design.active_inputs(source, pin)
            if len(inputs) != 1:
                raise CheckError(f"clock net {net} from {source} depends on {len(inputs)} inputs")
            cache[net] = clock_source(design, design.pins[source][inputs[0]], cache, tree)
        else:
            raise CheckError(f"clock net {net} is driven by {source} ({cell.name})")
    return cache[net]


# enables

def data_pin(cell_group, cell, values):
    """The one input that the flop's next state follows with the tied pins at their values."""
    ff = next(iter(cell_group.find("ff")), None)
    if ff is None or "next_state" not in ff.attrs:
        raise CheckError(f"{cell.name} has no next_state")
    tree = parse_function(ff.attrs["next_state"])
    for pin in sorted(function_pins(tree)):
        fixed = {name: value for name, value in values.items() if name != pin}
        free = sorted(function_pins(tree) - set(fixed))
        same = True
        for code in range(1 << len(free)):
            assignment = {name: (code >> index) & 1 for index, name in enumerate(free)}
            if evaluate(tree, {**fixed, **assignment}) != assignment[pin]:
                same = False
                break
        if same:
            return pin
    raise CheckError(f"{cell.name}: next state {ff.attrs['next_state']} follows no single pin in this mode")


def quiet_values(design, instance):
    """Tied inputs at their values and asynchronous clear and set pins at rest."""
    cell = design.instances[instance]
    values = {pin: design.value(net) for pin, net in design.pins[instance].items() if design.value(net) is not None}
    for pin, tree in cell.async_pins.items():
        if function_pins(tree) != {pin}:
            raise CheckError(f"{cell.name}: clear or set {pin} depends on other pins")
        values.setdefault(pin, 0 if evaluate(tree, {pin: 0}) == 0 else 1)
    return values


def build_cone(design, root, max_leaves, max_depth):
    depth = {root: 0}
    drivers = {}
    leaves = {root}
    queue = collections.deque([root])
    while queue:
        net = queue.popleft()
        source = design.driver.get(net)
        if source is None or source[0] == "port" or depth[net] >= max_depth or design.value(net) is not None:
            continue
        instance, output = source
        cell = design.instances[instance]
        if cell.kind != "logic" or output not in cell.functions:
            continue
        inputs = [design.pins[instance][pin] for pin in design.active_inputs(instance, output)]
        new = sorted({other for other in inputs if other not in depth})
        if len(leaves) - 1 + len(new) > max_leaves:
            continue
        leaves.discard(net)
        drivers[net] = (instance, output)
        for other in new:
            depth[other] = depth[net] + (len(inputs) > 1)
            leaves.add(other)
            queue.append(other)
    return sorted(leaves), drivers, depth


PATTERNS = {}


def leaf_patterns(count):
    if count not in PATTERNS:
        size = 1 << count
        PATTERNS[count] = [sum(1 << code for code in range(size) if code >> index & 1) for index in range(count)]
    return PATTERNS[count]


def evaluate_masks(tree, values, full):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return full if tree[1] else 0
    if kind == "not":
        return full ^ evaluate_masks(tree[1], values, full)
    left = evaluate_masks(tree[1], values, full)
    right = evaluate_masks(tree[2], values, full)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def cone_masks(design, leaves, drivers, forced=None):
    full = (1 << (1 << len(leaves))) - 1
    masks = dict(zip(leaves, leaf_patterns(len(leaves))))
    for net, value in (forced or {}).items():
        if net in masks or net in drivers:
            masks[net] = full if value else 0

    def mask(net):
        if net not in masks:
            constant = design.value(net)
            if constant is not None:
                masks[net] = full if constant else 0
            else:
                instance, output = drivers[net]
                cell = design.instances[instance]
                tree = cell.functions[output]
                values = {}
                for pin in function_pins(tree):
                    other = design.pins[instance].get(pin)
                    if other is None:
                        raise CheckError(f"{instance}: input {pin} is open")
                    if other in masks or other in drivers or design.value(other) is not None:
                        values[pin] = mask(other)
                    else:
                        values[pin] = 0
                masks[net] = evaluate_masks(tree, values, full)
        return masks[net]

    for net in drivers:
        mask(net)
    return masks, full


def implications(design, net, value, cache):
    """Nets that a value on one net forces, found forward through the logic up to the registers."""
    key = (net, value)
    if key not in cache:
        known = {net: value}
        pending = [net]
        while pending and len(known) < IMPLICATION_LIMIT:
            current = pending.pop()
            for instance, _ in design.loads.get(current, []):
                cell = design.instances[instance]
                if cell.kind != "logic":
                    continue
                values = design.input_values(instance)
                values.update({pin: known[other] for pin, other in design.pins[instance].items()
                               if other in known and cell.direction[pin] == "input"})
                for output in cell.outputs():
                    out = design.pins[instance].get(output)
                    if out is None or out in known or design.value(out) is not None or output not in cell.functions:
                        continue
                    result = design.output_constant(cell, output, values)
                    if result is not None:
                        known[out] = result
                        pending.append(out)
        cache[key] = known
    return cache[key]


def canonical(design, net, value):
    """Walk an enable back through buffers and inverters, so that copies of one signal share a gate."""
    seen = set()
    while net not in seen:
        seen.add(net)
        source = design.driver.get(net)
        if source is None or source[0] == "port":
            break
        instance, output = source
        cell = design.instances[instance]
        if cell.kind != "logic" or output not in cell.functions:
            break
        inputs = design.active_inputs(instance, output)
        if len(inputs) != 1:
            break
        tree = cell.functions[output]
        fixed = {pin: design.value(design.pins[instance][pin]) or 0 for pin in function_pins(tree)
                 if pin != inputs[0] and pin in design.pins[instance]}
        low = evaluate(tree, {**fixed, inputs[0]: 0})
        high = evaluate(tree, {**fixed, inputs[0]: 1})
        if (low, high) == (1, 0):
            value = 1 - value
        elif (low, high) != (0, 1):
            break
        net = design.pins[instance][inputs[0]]
    return net, value


def net_duty(design, activity, net):
    names = []
    source = design.driver.get(net)
    if source is not None:
        names.append(source[1] if source[0] == "port" else f"{source[0]}.{source[1]}")
    names += [f"{instance}.{pin}" for instance, pin in design.loads.get(net, [])]
    for name in names:
        if name in activity:
            return activity[name][1]
    return None


def find_enable(design, activity, instance, data, q_net, max_leaves, max_depth, implied_cache):
    """Hold conditions on one net, or failing that on two nets, that force D to Q.

    Each condition found bounds the load fraction from above, so the tightest
    measured one is kept. Returns (conditions, load fraction, status)."""
    root = design.pins[instance][data]
    if design.value(root) is not None:
        return None, None, "tied"
    leaves, drivers, depth = build_cone(design, root, max_leaves, max_depth)
    if q_net not in depth:
        return None, None, "none"
    masks, full = cone_masks(design, leaves, drivers)
    change = masks[root] ^ masks[q_net]
    if change == 0:
        return None, None, "none"

    holds = []
    for net in depth:
        if net in (root, q_net) or design.value(net) is not None:
            continue
        for value in (0, 1):
            hold = masks[net] if value else full ^ masks[net]
            if hold:
                holds.append((net, value, hold))

    def load_of(conditions):
        total = 0.0
        for net, value in conditions:
            duty = net_duty(design, activity, net)
            if duty is None:
                net, value = canonical(design, net, value)
                duty = net_duty(design, activity, net)
            if duty is None:
                return None
            total += duty if value == 0 else 1 - duty
        return min(total, 1.0)

    single = [((net, value),) for net, value, hold in holds if hold & change == 0]
    implied = False

    # An enable folded into an adder reaches D again through carries from
    # other bits, which are free leaves here. Force what the enable implies
    # forward through the logic, and test again.
    if not single:
        for net, value, _ in holds:
            known = implications(design, net, value, implied_cache)
            if not any(other in known for other in depth if other != net):
                continue
            forced, _ = cone_masks(design, leaves, drivers, known)
            if forced[root] == forced[q_net]:
                single.append(((net, value),))
        implied = bool(single)
    pairs = []
    if not single:
        for first in range(len(holds)):
            for second in range(first + 1, len(holds)):
                a, b = holds[first], holds[second]
                if a[0] != b[0] and a[2] & b[2] and a[2] & b[2] & change == 0:
                    pairs.append(((a[0], a[1]), (b[0], b[1])))
    options = single or pairs
    if not options:
        return None, None, "none"
    measured = [(load_of(conditions), conditions) for conditions in options]
    measured = [(load, conditions) for load, conditions in measured if load is not None]
    if not measured:
        return tuple(sorted(options[0])), None, "unmeasured"
    load, conditions = min(measured, key=lambda item: (item[0], len(item[1]), item[1]))
    conditions = tuple(sorted(canonical(design, net, value) for net, value in conditions))
    if len(conditions) == 2:
        return conditions, load, "two nets"
    return conditions, load, "one net, implied" if implied else "one net"


# report

def unit_of(instance):
    return instance.split(".", 1)[0]


def rtl_kind(instance):
    match = re.search(r"\$_(\w+?)_[A-Z0-9]*_?$", instance)
    if not match:
        return "other"
    return "enable" if match.group(1).endswith("E") else "plain"


def microwatts(value):
    return f"{value * 1e6:.1f}"


def run(args):
    started = time.time()
    for path in [args.netlist, args.sdc, args.activity, args.power] + args.liberty:
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")

    cells = read_liberty(args.liberty)
    clock_ports, case_values = read_sdc(args.sdc)
    design = Design(Netlist(args.netlist), cells, clock_ports, case_values)
    activity = read_activity(args.activity)
    power = read_power(args.power)

    registers = sorted(name for name, cell in design.instances.items() if cell.kind == "register")
    gates = sorted(name for name, cell in design.instances.items() if cell.kind == "clock_gate")
    spare = [name for name in registers if name.startswith("spare_")]
    functional = [name for name in registers if not name.startswith("spare_")]
    if not functional:
        raise CheckError("no functional registers in the netlist")
    for name in registers + gates:
        if name not in power:
            raise CheckError(f"{name} is not in the instance power table")
        if power[name][0] != design.instances[name].name:
            raise CheckError(f"{name} is {power[name][0]} in the power table, "
                             f"{design.instances[name].name} in the netlist")
    gate_cell = args.gate_cell
    if gate_cell not in cells or cells[gate_cell].kind != "clock_gate":
        raise CheckError(f"{gate_cell} is not a clock gate in the Liberty")
    used = sorted({design.instances[name].name for name in registers} | {gate_cell})
    groups, voltage = read_liberty_cells(args.liberty, used)
    transition = args.transition

    # clock sources and the clock network
    cache = {}
    tree = set()
    clock_of = {}
    gated_by = {}
    for name in registers + gates + [name for name, cell in design.instances.items() if cell.kind == "macro"]:
        cell = design.instances[name]
        for pin in sorted(cell.clock_pins):
            net = design.pins[name].get(pin)
            if net is None or design.value(net) is not None:
                continue
            port, gate = clock_source(design, net, cache, tree)
            if cell.kind == "register":
                clock_of[name] = clock_ports.get(port, port)
                gated_by[name] = gate
    tree |= set(gates)

    # clock pin of each register
    needed = 0
    found = 0
    frequency = {}
    clock_pin = {}
    clock_internal = {}
    for name in registers:
        cell = design.instances[name]
        group = groups[cell.name]
        (pin,) = cell.clock_pins
        needed += name in functional
        key = f"{name}.{pin}"
        if key not in activity:
            continue
        found += name in functional
        frequency[name] = activity[key][0] / 2
        fixed = quiet_values(design, name)
        state = []
        for q in (0, 1):
            values = {other: q for other in cell.inputs() if other not in cell.clock_pins}
            values.update({other: q for other in cell.outputs()})
            values.update(fixed)
            state.append(values)
        energy = cycle_energy(group, pin, None, state, transition) * 1e-12
        capacitance = pin_capacitance(group, pin) * 1e-12
        clock_internal[name] = energy * frequency[name]
        clock_pin[name] = (energy + capacitance * voltage ** 2) * frequency[name]

    # enables of the ungated registers
    enables = {}
    implied_cache = {}
    status = collections.Counter()
    for name in functional:
        if gated_by.get(name) or name not in frequency:
            continue
        cell = design.instances[name]
        data = data_pin(groups[cell.name], cell, quiet_values(design, name))
        (q_pin,) = [pin for pin in cell.outputs() if pin in design.pins[name]]
        conditions, load, kind = find_enable(design, activity, name, data, design.pins[name][q_pin],
                                             args.max_leaves, args.max_depth, implied_cache)
        status[kind] += 1
        if conditions is not None:
            needed += 1
            found += load is not None
        enables[name] = (conditions, load, kind)

    coverage = found / needed
    if coverage < PIN_COVERAGE:
        raise CheckError(f"{found} of {needed} register and enable pins found in the activity file "
                         f"({coverage:.1%}, needs {PIN_COVERAGE:.0%})")

    # candidates and their enable groups
    candidates = [name for name, (conditions, load, kind) in enables.items()
                  if load is not None and load < LOAD_LIMIT]
    by_group = collections.defaultdict(list)
    for name in candidates:
        by_group[(clock_of[name], enables[name][0])].append(name)

    gate_group = groups[gate_cell]
    gate_clock = cells[gate_cell].gate_clock
    gate_output = cells[gate_cell].gate_output
    gate_energy = cycle_energy(gate_group, gate_clock, None, [{}], transition) * 1e-12
    gate_capacitance = pin_capacitance(gate_group, gate_clock) * 1e-12
    saving = {}
    group_saving = {}
    for key, members in by_group.items():
        rate = frequency[members[0]]
        load = enables[members[0]][1]
        fanout = 0.0
        for name in members:
            cell = design.instances[name]
            fanout += pin_capacitance(groups[cell.name], next(iter(cell.clock_pins)))
        output_energy = cycle_energy(gate_group, gate_output, gate_clock, [{}], transition, fanout) * 1e-12
        cost = (gate_energy + gate_capacitance * voltage ** 2) * rate + output_energy * rate * load
        for name in members:
            saving[name] = (1 - enables[name][1]) * clock_pin[name]
        group_saving[key] = (sum(saving[name] for name in members), cost)

    # totals
    block_power = sum(total for _, total in power.values())
    sequential = sum(power[name][1] for name in registers)
    clock_total = sum(power[name][1] for name in tree) + sum(clock_internal.values())
    candidate_power = sum(power[name][1] for name in candidates)
    candidate_clock = sum(clock_pin[name] for name in candidates)
    gross = sum(saving.values())
    costs = sum(cost for _, cost in group_saving.values())
    worth = [key for key, (saved, cost) in group_saving.items() if saved > cost]
    worth_net = sum(group_saving[key][0] - group_saving[key][1] for key in worth)
    worth_count = sum(len(by_group[key]) for key in worth)

    # output
    gated = [name for name in functional if gated_by.get(name)]
    ungated = [name for name in functional if not gated_by.get(name)]
    kinds = collections.Counter(rtl_kind(name) for name in ungated)
    found_kind = collections.Counter(rtl_kind(name) for name in ungated if enables.get(name, (None,))[0] is not None)
    missed = kinds["enable"] - found_kind["enable"]
    unmeasured = status["unmeasured"] + sum(name not in frequency for name in functional)
    print(f"gating_candidates: {len(functional)} functional registers ({len(spare)} spare flops left out), "
          f"{len(gated)} behind the {len(gates)} clock gates, {len(ungated)} ungated")
    print("  clocks in the workload: " + ", ".join(
        f"{clock} {activity[port][0] / 2e6:.2f} MHz" if port in activity else f"{clock} not in the activity file"
        for port, clock in sorted(clock_ports.items(), key=lambda item: item[1])))
    print(f"  activity: {found} of {needed} register and enable pins found ({coverage:.1%}); "
          f"{unmeasured} registers not measured")
    print(f"  enables (cone of the data input, up to {args.max_leaves} leaves and {args.max_depth} levels):")
    print(f"    on one net {status['one net'] + status['one net, implied']} ({status['one net, implied']} of them only "
          f"with what the enable forces through the carries),")
    print(f"    on two nets {status['two nets']}, none {status['none']}, tied input {status['tied']}")
    print(f"    RTL enable ($_DFFE_, $_SDFFE_): {found_kind['enable']} of {kinds['enable']} found, {missed} missed; "
          f"no RTL enable ($_DFF_, $_SDFF_): {found_kind['plain']} of {kinds['plain']} found with one")
    print("  load fraction: the share of time the enable sits at its load value, from its duty. A signal launched")
    print("    by the register's own clock holds for whole cycles in a zero-delay simulation, so this is the share")
    print("    of cycles; for a hold on two nets it is the sum of both nets' shares, an upper bound.")
    print(f"  candidates (ungated, load fraction < {LOAD_LIMIT}): {len(candidates)} registers "
          f"in {len(by_group)} enable groups")

    # A register's output can change only in a load cycle, so its changes per
    # cycle must not exceed its load fraction; more means a wrong enable.
    changes = {}
    for name in enables:
        q_key = next((f"{name}.{pin}" for pin in design.instances[name].outputs()), None)
        if enables[name][1] is not None and q_key in activity and frequency[name] > 0:
            changes[name] = activity[q_key][0] / frequency[name]
    broken = [name for name, rate in changes.items() if rate > enables[name][1] + 1e-3]
    print(f"    check: {len(broken)} of {len(changes)} registers with an enable change in more cycles than "
          f"their load fraction")
    for name in sorted(broken)[:5]:
        print(f"      {name}: changes in {changes[name]:.4f} of cycles, load fraction {enables[name][1]:.4f}")
    per_clock = collections.Counter(clock_of[name] for name in candidates)
    print("    per clock: " + ", ".join(f"{clock} {count}" for clock, count in sorted(per_clock.items())))
    print(f"    sequential power: {candidate_power * 1e3:.3f} of {sequential * 1e3:.3f} mW "
          f"({candidate_power / sequential:.1%}; all {len(registers)} flops, instance table)")
    print(f"    clock power: {candidate_clock * 1e3:.3f} of {clock_total * 1e3:.3f} mW "
          f"({candidate_clock / clock_total:.1%})")
    print(f"      a flop's clock pin: Liberty internal energy at a {transition * 1e3:.0f} ps edge plus C*V^2*f "
          f"at {voltage:.2f} V")
    print("      clock power: the clock network's cells in the table plus every flop's clock-pin internal energy")
    spare_live = [name for name in spare if name in frequency and not gated_by.get(name) and frequency[name] > 0]
    if spare_live:
        table = sum(power[name][1] / frequency[name] for name in spare_live) / len(spare_live)
        estimate = sum(clock_pin[name] / frequency[name] for name in spare_live) / len(spare_live)
        print(f"    check: the {len(spare_live)} spare flops on ungated clocks (clock only) take {table * 1e12:.4f} pJ "
              f"a cycle in the table, this estimate {estimate * 1e12:.4f} pJ")
    print(f"  saving with a {gate_cell} per enable group: {gross * 1e3:.3f} mW of flop clock pins less "
          f"{costs * 1e3:.3f} mW for {len(by_group)} gates = {(gross - costs) * 1e3:.3f} mW "
          f"({(gross - costs) / block_power:.2%} of the block's {block_power * 1e3:.2f} mW)")
    print(f"    groups that pay for their gate: {len(worth)} ({worth_count} registers), "
          f"{worth_net * 1e3:.3f} mW ({worth_net / block_power:.2%})")
    print("    a gate costs its clock pin every cycle and its output stage in load cycles")
    print("    left out: the clock tree's leaf wires and buffers, the hold feedback logic a gate makes redundant, "
          "and glitches")
    print("  largest groups:")
    ranked = sorted(by_group, key=lambda key: group_saving[key][1] - group_saving[key][0])
    for key in ranked[:args.top]:
        members = by_group[key]
        saved, cost = group_saving[key]
        hold = " & ".join(f"{net}={value}" for net, value in key[1])
        word = re.sub(r"\[\d+\]$", "", register_name(members[0]))
        print(f"    {(saved - cost) * 1e6:7.1f} uW  {len(members):4} x {word}"
              f"  {key[0]}, load {enables[members[0]][1]:.3f}, hold on {hold}")

    units = sorted({unit_of(name) for name in functional})
    rows = []
    for unit in units:
        members = [name for name in functional if unit_of(name) == unit]
        chosen = [name for name in candidates if unit_of(name) == unit]
        rows.append({
            "unit": unit,
            "registers": len(members),
            "gated": sum(bool(gated_by.get(name)) for name in members),
            "enable_found": sum(enables.get(name, (None,))[0] is not None for name in members),
            "candidates": len(chosen),
            "candidate_power_uw": microwatts(sum(power[name][1] for name in chosen)),
            "candidate_clock_pin_uw": microwatts(sum(clock_pin[name] for name in chosen)),
            "flop_clock_saving_uw": microwatts(sum(saving[name] for name in chosen)),
        })
    print("  per unit (saved: flop clock pins, before the gates' own cost)")
    print(f"  {'unit':<20}{'regs':>6}{'gated':>7}{'enable':>8}{'cand':>6}"
          f"{'power uW':>10}{'clock uW':>10}{'saved uW':>10}")
    for row in rows:
        print(f"  {row['unit']:<20}{row['registers']:>6}{row['gated']:>7}{row['enable_found']:>8}"
              f"{row['candidates']:>6}{row['candidate_power_uw']:>10}{row['candidate_clock_pin_uw']:>10}"
              f"{row['flop_clock_saving_uw']:>10}")

    if args.out:
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "gating_units.csv"), "w", newline="") as target:
            writer = csv.DictWriter(target, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)
        with open(os.path.join(args.out, "gating_candidates.csv"), "w", newline="") as target:
            writer = csv.writer(target)
            writer.writerow(["register", "unit", "clock", "enable", "hold_value", "load_fraction", "power_uw",
                             "clock_pin_uw", "saving_uw", "group_registers"])
            for name in sorted(candidates):
                conditions, load, _ = enables[name]
                key = (clock_of[name], conditions)
                writer.writerow([name, unit_of(name), clock_of[name], " & ".join(net for net, _ in conditions),
                                 " & ".join(str(value) for _, value in conditions), f"{load:.4f}",
                                 microwatts(power[name][1]), microwatts(clock_pin[name]), microwatts(saving[name]),
                                 len(by_group[key])])
    print(f"  run time {time.time() - started:.0f} s")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat routed netlist")
    parser.add_argument("--liberty", action="append", required=True, help="cell and macro Liberty, typical corner")
    parser.add_argument("--sdc", required=True, help="functional-mode constraints (clock ports and case values)")
    parser.add_argument("--activity", required=True, help="per-pin switching activity of the workload")
    parser.add_argument("--power", required=True, help="per-instance power table of the workload")
    parser.add_argument("--transition", type=float, default=0.05, help="clock transition at the pins, ns")
    parser.add_argument("--gate-cell", default="sg13g2_slgcp_1", help="clock gate cell of the estimate")
    parser.add_argument("--max-leaves", type=int, default=8, help="inputs of the cone searched in front of D")
    parser.add_argument("--max-depth", type=int, default=6,
                        help="logic levels of that cone; buffers and inverters are not counted")
    parser.add_argument("--top", type=int, default=10, help="enable groups listed")
    parser.add_argument("--out", help="folder for the candidate and unit tables")
    args = parser.parse_args()
    try:
        status = run(args)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"gating_candidates: FAIL (cannot run): {error}")
        status = 2
    sys.exit(status)


if __name__ == "__main__":
    main()
