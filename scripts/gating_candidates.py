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


# planned clock gates

GROUP_COLUMNS = ["group", "unit", "clock", "gates", "registers", "enable"]


def read_groups(path):
    try:
        with open(path, newline="") as source:
            rows = list(csv.reader(source))
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        raise CheckError(f"cannot read the groups file {path}: {error}")
    if not rows or rows[0] != GROUP_COLUMNS:
        raise CheckError(f"{path}: header is not {','.join(GROUP_COLUMNS)}")
    plan = []
    for number, row in enumerate(rows[1:], 2):
        if not row:
            continue
        if len(row) != len(GROUP_COLUMNS):
            raise CheckError(f"{path}:{number}: {len(row)} columns, not {len(GROUP_COLUMNS)}")
        entry = dict(zip(GROUP_COLUMNS, row))
        try:
            entry["gates"] = int(entry["gates"])
            entry["pattern"] = re.compile(entry["registers"])
        except (ValueError, re.error) as error:
            raise CheckError(f"{path}:{number}: {error}")
        if entry["gates"] < 1:
            raise CheckError(f"{path}:{number}: group {entry['group']} has no gate")
        if any(other["group"] == entry["group"] for other in plan):
            raise CheckError(f"{path}:{number}: group {entry['group']} is given twice")
        plan.append(entry)
    if not plan:
        raise CheckError(f"{path}: no groups")
    return plan


def read_internal(path):
    with open(path) as source:
        rows = csv.reader(source, delimiter="\t")
        next(rows)
        return {row[0]: float(row[2]) for row in rows}


def clock_path(design, net, cache):
    """Buffers, inverters and clock gates from a clock pin's net back to the port."""
    if net not in cache:
        driver = design.driver.get(net)
        if driver is None or driver[0] == "port":
            cache[net] = ()
        else:
            source, pin = driver
            cell = design.instances[source]
            if cell.kind == "clock_gate":
                cache[net] = (source,) + clock_path(design, design.pins[source][cell.gate_clock], cache)
            else:
                (through,) = design.active_inputs(source, pin)
                cache[net] = (source,) + clock_path(design, design.pins[source][through], cache)
    return cache[net]


def logic_driver(design, net):
    source = design.driver.get(net)
    if source is None or source[0] == "port":
        return None
    instance, output = source
    cell = design.instances[instance]
    if cell.kind != "logic" or output not in cell.functions:
        return None
    return instance, output


def cone_nets(design, root, max_depth):
    depth = {root: 0}
    pending = [root]
    while pending:
        net = pending.pop()
        driver = logic_driver(design, net)
        if driver is None or depth[net] >= max_depth or design.value(net) is not None:
            continue
        for pin in design.active_inputs(*driver):
            other = design.pins[driver[0]][pin]
            if other not in depth or depth[other] > depth[net] + 1:
                depth[other] = depth[net] + 1
                pending.append(other)
    return set(depth)


def held_by(design, root, q_net, forced, max_depth, max_leaves=12):
    """Whether D equals Q in every state in which the forced nets hold their values."""
    value = {}
    expanded = set()

    def resolve(net, depth):
        if net in value:
            return value[net]
        result = forced.get(net, design.value(net))
        driver = logic_driver(design, net)
        if result is None and net != q_net and driver is not None and depth < max_depth:
            instance, output = driver
            known = {}
            for pin in sorted(function_pins(design.instances[instance].functions[output])):
                other = design.pins[instance].get(pin)
                bit = None if other is None else resolve(other, depth + 1)
                if bit is not None:
                    known[pin] = bit
            result = design.output_constant(design.instances[instance], output, known)
            expanded.add(net)
        value[net] = result
        return result

    if resolve(root, 0) is not None:
        return False

    # the cone that still matters with the constants in place
    leaves = []
    drivers = {}
    pending = [root]
    while pending:
        net = pending.pop()
        if net in drivers or net in leaves or value.get(net) is not None:
            continue
        if net not in expanded:
            leaves.append(net)
            if len(leaves) > max_leaves:
                return False
            continue
        instance, output = logic_driver(design, net)
        cell = design.instances[instance]
        tree = cell.functions[output]
        known = {pin: value[design.pins[instance][pin]] for pin in function_pins(tree)
                 if pin in design.pins[instance] and value.get(design.pins[instance][pin]) is not None}
        active = [pin for pin in function_pins(tree) if pin in design.pins[instance]
                  and design.depends(cell, output, pin, known)]
        drivers[net] = (instance, output, known, active)
        pending.extend(design.pins[instance][pin] for pin in active)
    if q_net not in leaves:
        return False

    full = (1 << (1 << len(leaves))) - 1
    masks = dict(zip(leaves, leaf_patterns(len(leaves))))

    def mask(net):
        if net not in masks:
            instance, output, known, active = drivers[net]
            tree = design.instances[instance].functions[output]
            values = {pin: full if bit else 0 for pin, bit in known.items()}
            values.update({pin: mask(design.pins[instance][pin]) for pin in active})
            values.update({pin: 0 for pin in function_pins(tree) if pin not in values})
            masks[net] = evaluate_masks(tree, values, full)
        return masks[net]

    return mask(root) == masks[q_net]


def match_groups(plan, registers):
    members = {}
    for entry in plan:
        members[entry["group"]] = [name for name in registers if entry["pattern"].search(name)]
        if not members[entry["group"]]:
            raise CheckError(f"group {entry['group']}: pattern {entry['registers']} matches no register")
    return members


def estimate_groups(plan, context):
    """Saving of the planned gates: each group's flop clock pins in the cycles its gate is closed, less the
    gates, with the flop energy taken from the Liberty and again from the power table."""
    design = context["design"]
    activity = context["activity"]
    power = context["power"]
    frequency = context["frequency"]
    gated_by = context["gated_by"]
    clock_of = context["clock_of"]
    enables = context["enables"]
    clock_pin = context["clock_pin"]
    liberty = context["groups"]
    voltage = context["voltage"]
    transition = context["transition"]
    block_power = context["block_power"]
    functional = context["functional"]
    candidates = set(context["candidates"])
    max_depth = context["cone_depth"]

    def pin_cap(name):
        cell = design.instances[name]
        return pin_capacitance(liberty[cell.name], next(iter(cell.clock_pins))) * 1e-12

    def change_rate(name):
        cell = design.instances[name]
        key = next((f"{name}.{pin}" for pin in cell.outputs() if pin in design.pins[name]), None)
        if key not in activity or not frequency.get(name):
            return 0.0
        return activity[key][0] / frequency[name]

    # members of each group
    members = context["members"]
    owner = {}
    overlap = collections.Counter()
    for entry in plan:
        for name in members[entry["group"]]:
            if name in owner:
                overlap[entry["group"]] += 1
            else:
                owner[name] = entry["group"]

    # Calibration. A flop on a running, ungated clock whose other pins never
    # toggle spends only clock-pin internal energy in the table. The table
    # books the pin's C*V^2 to the driver of the clock net, so it is added back.
    samples = collections.defaultdict(list)
    for name in context["registers"]:
        if gated_by.get(name) or not frequency.get(name):
            continue
        cell = design.instances[name]
        quiet = True
        for pin, net in design.pins[name].items():
            if pin in cell.clock_pins or design.value(net) is not None:
                continue
            key = f"{name}.{pin}"
            if key not in activity or activity[key][0] > 0:
                quiet = False
                break
        if quiet:
            table = power[name][1] / frequency[name]
            model = clock_pin[name] / frequency[name] - pin_cap(name) * voltage ** 2
            samples[cell.name].append((name, table, model))
    calibrated_energy = {}
    print(f"  planned gates ({context['groups_path']})")
    print("    flop clock pin, pJ a cycle, from the table's clock-only flops (ungated, every other pin still):")
    print(f"    {'cell':<20}{'flops':>6}{'spare':>6}{'table':>8}{'Liberty':>9}{'factor':>8}"
          f"{'C*V^2':>8}{'pin':>8}{'was':>8}{'factor':>8}")
    for cell_name in sorted({design.instances[name].name for name in functional}):
        rows = samples.get(cell_name)
        if not rows:
            raise CheckError(f"no clock-only {cell_name} in the power table to calibrate on")
        table = sum(row[1] for row in rows) / len(rows)
        model = sum(row[2] for row in rows) / len(rows)
        switched = pin_cap(rows[0][0]) * voltage ** 2
        calibrated_energy[cell_name] = table + switched
        spare_count = sum(row[0].startswith("spare_") for row in rows)
        print(f"    {cell_name:<20}{len(rows):>6}{spare_count:>6}{table * 1e12:>8.4f}{model * 1e12:>9.4f}"
              f"{table / model:>8.2f}{switched * 1e12:>8.4f}{(table + switched) * 1e12:>8.4f}"
              f"{(model + switched) * 1e12:>8.4f}{(table + switched) / (model + switched):>8.2f}")
    print("    table: the flops' power over their clock rate; Liberty: the internal energy of this report; "
          "pin: table plus C*V^2, the calibrated energy; was: the energy of this report")

    # The gate model against the table's own gates: clock pin every cycle,
    # output stage in the cycles in which the gated clock runs.
    gate_group = context["gate_group"]
    gate_cell = context["cells"][context["gate_cell"]]
    gate_clock = gate_cell.gate_clock
    gate_output = gate_cell.gate_output
    gate_energy = cycle_energy(gate_group, gate_clock, None, [{}], transition) * 1e-12
    gate_switched = pin_capacitance(gate_group, gate_clock) * 1e-12 * voltage ** 2
    internal = read_internal(context["power_path"])
    table_total = 0.0
    model_total = 0.0
    for name in context["gates"]:
        clock_key = f"{name}.{gate_clock}"
        output_key = f"{name}.{gate_output}"
        if design.instances[name] is not gate_cell or not activity.get(clock_key, (0,))[0] \
                or output_key not in activity:
            continue
        rate = activity[clock_key][0] / 2
        open_share = activity[output_key][0] / activity[clock_key][0]
        fanout = sum(pin_capacitance(liberty[design.instances[load].name], pin)
                     for load, pin in design.loads.get(design.pins[name][gate_output], [])
                     if design.instances[load].kind == "register")
        output_energy = cycle_energy(gate_group, gate_output, gate_clock, [{}], transition, fanout) * 1e-12
        table_total += internal[name]
        model_total += (gate_energy + output_energy * open_share) * rate
    gate_factor = table_total / model_total if model_total else 1.0
    print(f"    the table's {context['gate_cell']} take {table_total * 1e6:.1f} uW internal, the gate model "
          f"{model_total * 1e6:.1f} uW, factor {gate_factor:.2f} (applied to the calibrated gate cost)")

    # clock cells above each sink
    path_cache = {}
    sinks = collections.Counter()
    paths = {}
    for name, cell in design.instances.items():
        if cell.kind not in ("register", "macro"):
            continue
        for pin in sorted(cell.clock_pins):
            net = design.pins[name].get(pin)
            if net is None or design.value(net) is not None:
                continue
            path = tuple(other for other in clock_path(design, net, path_cache)
                         if design.instances[other].kind != "clock_gate")
            paths[name, pin] = path
            for other in path:
                sinks[other] += 1

    rows = []
    member_rows = []
    unheld_saving = [0.0, 0.0]
    for entry in plan:
        group = entry["group"]
        found = members[group]
        usable = [name for name in found if owner[name] == group and not gated_by.get(name)
                  and clock_of.get(name) == entry["clock"] and frequency.get(name)]

        # Covers. Each enable found in the group is tried on every member: it
        # holds a member when forcing it makes D equal Q whatever the other
        # inputs do. The most common enables are tried first.
        inputs = {}
        cones = {}
        for name in usable:
            cell = design.instances[name]
            data = data_pin(liberty[cell.name], cell, quiet_values(design, name))
            (q_pin,) = [pin for pin in cell.outputs() if pin in design.pins[name]]
            inputs[name] = (design.pins[name][data], design.pins[name][q_pin])
            cones[name] = cone_nets(design, inputs[name][0], max_depth)
        load_of = {}
        users = collections.Counter()
        for name in usable:
            conditions, load, _ = enables.get(name, (None, None, None))
            if load is not None:
                load_of[conditions] = load
                users[conditions] += 1
        cover = {}
        covers = collections.Counter()

        def try_cover(conditions, forced):
            taken = [name for name in usable if name not in cover and any(net in cones[name] for net in forced)
                     and held_by(design, *inputs[name], forced, max_depth)]
            for name in taken:
                cover[name] = conditions
            if taken and conditions is not None:
                covers[conditions] += len(taken)

        ranked = sorted(users, key=lambda item: (len(item), -users[item], load_of[item], item))
        for conditions in [item for item in ranked if len(item) == 1]:
            try_cover(conditions, dict(conditions))

        # A member that no single enable holds may still hold when every
        # enable chosen so far is off, and then adds nothing to the union.
        def try_combined():
            combined = {}
            for conditions in covers:
                for net, value in conditions:
                    combined[net] = value if combined.get(net, value) == value else None
            if combined and None not in combined.values():
                try_cover(None, combined)

        try_combined()
        for conditions in [item for item in ranked if len(item) > 1]:
            try_cover(conditions, dict(conditions))
        try_combined()
        for name in usable:
            if name not in cover and name in enables and enables[name][1] is not None:
                cover[name] = enables[name][0]
                covers[cover[name]] += 1
        unheld = [name for name in usable if name not in cover]

        # Open share of each member's gate. One enable on one net holding the
        # group gives its union. Otherwise the largest share is a lower bound
        # (a hold on two nets counts with its larger net, a free member with
        # its change rate) and the sum of the loads, shared over the gates,
        # an upper one. The sum for two nets is itself an upper bound.
        def lowest(conditions):
            if len(conditions) == 1:
                return load_of[conditions]
            shares = []
            for net, value in conditions:
                duty = net_duty(design, activity, net)
                if duty is not None:
                    shares.append(duty if value == 0 else 1 - duty)
            return max(shares, default=0.0)

        plain = all(len(conditions) == 1 for conditions in covers)
        lows = [lowest(conditions) for conditions in covers] + [change_rate(name) for name in unheld]
        single = len(covers) == 1 and plain and not unheld
        per_gate = entry["gates"] > 1 and len(covers) <= entry["gates"] and plain and not unheld
        largest = max(lows, default=1.0)
        upper = max(largest, min(1.0, sum(load_of[conditions] for conditions in covers) / entry["gates"]))
        member_load = {}
        member_upper = {}
        for name in usable:
            own = load_of[cover[name]] if cover.get(name) is not None else largest
            member_load[name] = own if per_gate else largest
            member_upper[name] = own if per_gate else upper
        method = "union" if single or per_gate else "bound"
        for name in usable:
            if name not in cover:
                held = "no"
            elif cover[name] is None:
                held = "every enable off"
            else:
                held = " & ".join(f"{net}={value}" for net, value in cover[name])
            member_rows.append([name, group, held, f"{member_load[name]:.4f}", f"{change_rate(name):.4f}"])

        pins = sum(clock_pin[name] for name in usable)
        saving = sum((1 - member_load[name]) * clock_pin[name] for name in usable)
        energy = {name: calibrated_energy[design.instances[name].name] * frequency[name] for name in usable}
        calibrated = sum((1 - member_load[name]) * energy[name] for name in usable)
        pessimistic = sum((1 - member_upper[name]) * energy[name] for name in usable)
        unheld_saving[0] += sum((1 - member_load[name]) * clock_pin[name] for name in unheld)
        unheld_saving[1] += sum((1 - member_load[name]) * energy[name] for name in unheld)
        mean_load = sum(member_load.values()) / len(usable) if usable else 0.0
        mean_upper = sum(member_upper.values()) / len(usable) if usable else 0.0
        rate = frequency[usable[0]] if usable else 0.0
        fanout = sum(pin_cap(name) for name in usable) * 1e12 / entry["gates"]
        output_energy = cycle_energy(gate_group, gate_output, gate_clock, [{}], transition, fanout) * 1e-12
        cost = entry["gates"] * rate * (gate_energy + gate_switched + output_energy * mean_load)
        cost_calibrated = entry["gates"] * rate * (gate_energy * gate_factor + gate_switched
                                                   + output_energy * gate_factor * mean_load)
        cost_pessimistic = entry["gates"] * rate * (gate_energy * gate_factor + gate_switched
                                                    + output_energy * gate_factor * mean_upper)

        # Clock cells pro rata by sink count in closed cycles, less the flop
        # pins' own C*V^2, which the flop figure already holds.
        last_level = 0.0
        every_level = 0.0
        for name in usable:
            closed = 1 - member_load[name]
            path = paths[name, next(iter(design.instances[name].clock_pins))]
            own = closed * pin_cap(name) * voltage ** 2 * frequency[name]
            if not path:
                continue
            shares = [power[other][1] / sinks[other] * closed for other in path]
            last_level += shares[0] - own
            every_level += sum(shares) - own
        rows.append({
            "group": group,
            "unit": entry["unit"],
            "clock": entry["clock"],
            "gates": entry["gates"],
            "registers": len(found),
            "excluded": len(found) - len(usable),
            "candidates": sum(name in candidates for name in usable),
            "enables": len(covers),
            "not_held": len(unheld),
            "load_fraction": f"{largest:.4f}",
            "load_method": method,
            "load_upper": f"{upper if not (single or per_gate) else largest:.4f}",
            "clock_pin_uw": microwatts(pins),
            "saving_uw": microwatts(saving),
            "saving_calibrated_uw": microwatts(calibrated),
            "gate_cost_uw": microwatts(cost),
            "gate_cost_calibrated_uw": microwatts(cost_calibrated),
            "net_calibrated_uw": microwatts(calibrated - cost_calibrated),
            "net_upper_load_uw": microwatts(pessimistic - cost_pessimistic),
            "leaf_last_level_uw": microwatts(max(last_level, 0.0)),
            "leaf_every_level_uw": microwatts(max(every_level, 0.0)),
            "values": (saving, calibrated, cost, cost_calibrated, pessimistic - cost_pessimistic,
                       max(last_level, 0.0), max(every_level, 0.0)),
        })

    print(f"    {'group':<20}{'gates':>6}{'regs':>6}{'excl':>5}{'cand':>6}{'enab':>5}{'free':>5}"
          f"{'load':>8}{'upper':>7}{'saved':>8}{'calib':>8}{'gate':>7}{'calib':>7}{'net':>8}{'leaf':>7}")
    for row in rows:
        mark = " " if row["load_method"] == "union" else "*"
        print(f"    {row['group']:<20}{row['gates']:>6}{row['registers']:>6}{row['excluded']:>5}"
              f"{row['candidates']:>6}{row['enables']:>5}{row['not_held']:>5}{row['load_fraction']:>7}{mark}"
              f"{row['load_upper']:>7}{row['saving_uw']:>8}{row['saving_calibrated_uw']:>8}"
              f"{row['gate_cost_uw']:>7}{row['gate_cost_calibrated_uw']:>7}{row['net_calibrated_uw']:>8}"
              f"{row['leaf_last_level_uw']:>7}")
    print("    uW; excl: behind a 1.x gate, on another clock or in an earlier group; cand: candidates above;")
    print("    enab: netlist enables that together hold the members; free: members that none of them holds;")
    print("    load: the load fraction of the one enable that holds the group (of each gate's own enable);")
    print("    * the largest share among the enables and the free members' change rates, a lower bound of")
    print("    the union, used for saved and calib; upper: the enables' loads added and shared over the gates;")
    print("    net: calib less the calibrated gate; leaf: the rough last-level figure below")
    high = [row["group"] for row in rows if float(row["load_fraction"]) >= LOAD_LIMIT]
    if high:
        print(f"    load fraction {LOAD_LIMIT} or more: {', '.join(high)}")
    if overlap:
        print("    registers in two groups: " + ", ".join(f"{group} {count}" for group, count in overlap.items()))
    saving, calibrated, cost, cost_calibrated, pessimistic, last_level, every_level = \
        [sum(row["values"][index] for row in rows) for index in range(7)]
    registers = sum(row["registers"] - row["excluded"] for row in rows)
    gates = sum(row["gates"] for row in rows)
    print(f"  planned saving, {len(rows)} groups, {registers} registers, {gates} gates:")
    print(f"    uncalibrated: {saving * 1e3:.3f} mW of flop clock pins less {cost * 1e3:.3f} mW of gates "
          f"= {(saving - cost) * 1e3:.3f} mW ({(saving - cost) / block_power:.2%} of {block_power * 1e3:.2f} mW)")
    net = calibrated - cost_calibrated
    print(f"    calibrated: {calibrated * 1e3:.3f} mW less {cost_calibrated * 1e3:.3f} mW = {net * 1e3:.3f} mW "
          f"({net / block_power:.2%}), block {(block_power - net) * 1e3:.2f} mW")
    print(f"    of which on free members: {unheld_saving[0] * 1e3:.3f} mW uncalibrated, "
          f"{unheld_saving[1] * 1e3:.3f} mW calibrated")
    print(f"    calibrated with each union at its upper bound: {pessimistic * 1e3:.3f} mW, "
          f"block {(block_power - pessimistic) * 1e3:.2f} mW")
    print(f"    rough, not in the figures above: clock buffers and wires below the gates, pro rata by sink count, "
          f"in closed cycles: {last_level * 1e3:.3f} mW at the last level, {every_level * 1e3:.3f} mW at every level")
    print("    left out: the leaf buffers and wires (only the rough figure), the enable logic the gates add, "
          "the hold muxes they make redundant, and glitches")

    if context["out"]:
        os.makedirs(context["out"], exist_ok=True)
        with open(os.path.join(context["out"], "gating_groups.csv"), "w", newline="") as target:
            writer = csv.DictWriter(target, fieldnames=[field for field in rows[0] if field != "values"],
                                    extrasaction="ignore")
            writer.writeheader()
            writer.writerows(rows)
        with open(os.path.join(context["out"], "gating_group_members.csv"), "w", newline="") as target:
            writer = csv.writer(target)
            writer.writerow(["register", "group", "held_by", "load_fraction", "change_rate"])
            writer.writerows(member_rows)


# reasons for the candidates left ungated

REASON_COLUMNS = ["pattern", "reason"]
NO_REASON = "no reason"


def read_reasons(path):
    try:
        with open(path, newline="") as source:
            rows = list(csv.reader(source))
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        raise CheckError(f"cannot read the reasons file {path}: {error}")
    if not rows or rows[0] != REASON_COLUMNS:
        raise CheckError(f"{path}: header is not {','.join(REASON_COLUMNS)}")
    reasons = []
    for number, row in enumerate(rows[1:], 2):
        if not row:
            continue
        if len(row) != len(REASON_COLUMNS):
            raise CheckError(f"{path}:{number}: {len(row)} columns, not {len(REASON_COLUMNS)}")
        pattern, reason = (field.strip() for field in row)
        if not pattern or not reason:
            raise CheckError(f"{path}:{number}: empty pattern or reason")
        if reason == NO_REASON:
            raise CheckError(f"{path}:{number}: '{NO_REASON}' is what the report calls a candidate without one")
        if any(other["text"] == pattern for other in reasons):
            raise CheckError(f"{path}:{number}: pattern {pattern} is given twice")
        try:
            compiled = re.compile(pattern)
        except re.error as error:
            raise CheckError(f"{path}:{number}: {error}")
        reasons.append({"line": number, "text": pattern, "pattern": compiled, "reason": reason})
    if not reasons:
        raise CheckError(f"{path}: no reasons")
    return reasons


def load_expression(conditions):
    """The load condition of a hold on one or two nets, as an expression of the nets."""
    return " | ".join(net if value == 0 else f"!{net}" for net, value in conditions)


def report_reasons(reasons, context):
    """Each remaining candidate with the reason of the first pattern that matches it. Returns the
    verdict line, a FAIL on a candidate without a reason or a row that takes no candidate."""
    candidates = sorted(context["candidates"])
    enables = context["enables"]
    clock_of = context["clock_of"]
    saving = context["saving"]
    functional = context["functional"]
    gated_by = context["gated_by"]

    row_of = {}
    for name in candidates:
        row_of[name] = next((entry for entry in reasons if entry["pattern"].search(name)), None)
    reason_of = {name: entry["reason"] if entry else NO_REASON for name, entry in row_of.items()}

    # rows that take nothing
    taken = collections.Counter(entry["line"] for entry in row_of.values() if entry)
    idle = []
    for entry in reasons:
        if taken[entry["line"]]:
            continue
        earlier = sorted({row_of[name]["line"] for name in candidates if entry["pattern"].search(name)})
        if earlier:
            idle.append(f"line {entry['line']}: {entry['text']} matches only candidates that line "
                        f"{', '.join(str(line) for line in earlier)} takes first")
        else:
            idle.append(f"line {entry['line']}: {entry['text']} matches no remaining candidate")

    gated = [name for name in functional if gated_by.get(name)]
    gate_count = len({gated_by[name] for name in gated})
    per_clock = collections.Counter(clock_of[name] for name in candidates)
    print(f"  remaining candidates by reason ({context['path']})")
    print(f"    registers behind clock gates: {len(gated)} of {len(functional)} functional, on {gate_count} gates")
    print(f"    remaining candidates: {len(candidates)} ("
          + ", ".join(f"{clock} {count}" for clock, count in sorted(per_clock.items())) + ")")
    rows = []
    for reason in dict.fromkeys([entry["reason"] for entry in reasons] + [NO_REASON]):
        members = [name for name in candidates if reason_of[name] == reason]
        if members:
            groups = {(clock_of[name], enables[name][0]) for name in members}
            clocks = ",".join(sorted({clock_of[name] for name in members}))
            rows.append((len(members), len(groups), microwatts(sum(saving[name] for name in members)), clocks, reason))
    width = max([len("clocks")] + [len(row[3]) for row in rows]) + 2
    print(f"    {'regs':>6}{'groups':>8}{'saved uW':>10}  {'clocks':<{width}}reason")
    for count, groups, saved, clocks, reason in rows:
        print(f"    {count:>6}{groups:>8}{saved:>10}  {clocks:<{width}}{reason}")
    print("    saved: flop clock pins in the cycles a gate per enable group would be closed, before the gates' cost")

    # candidates without a reason, by register word
    missing = [name for name in candidates if reason_of[name] == NO_REASON]
    words = collections.Counter(re.sub(r"\[\d+\]$", "", register_name(name)) for name in missing)
    for word, count in sorted(words.items())[:20]:
        print(f"    no reason: {word} ({count})")
    if len(words) > 20:
        print(f"    no reason: {len(words) - 20} more register words")
    for line in idle:
        print(f"    unused row, {line}")

    if context["out"]:
        os.makedirs(context["out"], exist_ok=True)
        with open(os.path.join(context["out"], "gating_remaining.csv"), "w", newline="") as target:
            writer = csv.writer(target)
            writer.writerow(["register", "unit", "clock", "enable", "load_fraction", "saving_uw", "reason"])
            for name in candidates:
                conditions, load, _ = enables[name]
                writer.writerow([name, unit_of(name), clock_of[name], load_expression(conditions), f"{load:.4f}",
                                 microwatts(saving[name]), reason_of[name]])

    if missing or idle:
        faults = []
        if missing:
            faults.append(f"{len(missing)} remaining candidates with no reason")
        if idle:
            faults.append(f"{len(idle)} reason rows that take no candidate")
        return "gating_candidates: FAIL, " + " and ".join(faults)
    return (f"gating_candidates: PASS, all {len(candidates)} remaining candidates have a reason, "
            f"and each of the {len(reasons)} reason rows takes some")


def run(args):
    started = time.time()
    for path in [args.netlist, args.sdc, args.activity, args.power] + args.liberty:
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")

    plan = read_groups(args.groups) if args.groups else None
    reasons = read_reasons(args.reasons) if args.reasons else None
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
    planned = match_groups(plan, functional) if plan else None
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
    verdict = None
    if reasons:
        verdict = report_reasons(reasons, {
            "candidates": candidates, "enables": enables, "clock_of": clock_of, "saving": saving,
            "functional": functional, "gated_by": gated_by, "path": args.reasons, "out": args.out})
    if plan:
        estimate_groups(plan, {
            "design": design, "cells": cells, "groups": groups, "activity": activity, "power": power,
            "power_path": args.power, "registers": registers, "functional": functional, "gates": gates,
            "gated_by": gated_by, "clock_of": clock_of, "frequency": frequency, "enables": enables,
            "candidates": candidates, "clock_pin": clock_pin, "voltage": voltage, "transition": transition,
            "gate_cell": gate_cell, "gate_group": gate_group, "block_power": block_power,
            "groups_path": args.groups, "members": planned, "out": args.out, "cone_depth": args.cone_depth})
    print(f"  run time {time.time() - started:.0f} s")
    if verdict:
        print(verdict)
        return 1 if verdict.startswith("gating_candidates: FAIL") else 0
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
    parser.add_argument("--groups", help="planned clock gates (group,unit,clock,gates,registers,enable) to estimate")
    parser.add_argument("--cone-depth", type=int, default=64,
                        help="logic levels searched behind D when an enable is tried on a planned group's member")
    parser.add_argument("--reasons", help="why each candidate left stays ungated (pattern,reason; the first "
                                          "pattern that matches the register name wins); writes "
                                          "gating_remaining.csv into --out")
    args = parser.parse_args()
    if args.reasons and not args.out:
        parser.error("--reasons needs --out")
    try:
        status = run(args)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"gating_candidates: FAIL (cannot run): {error}")
        status = 2
    sys.exit(status)


if __name__ == "__main__":
    main()
