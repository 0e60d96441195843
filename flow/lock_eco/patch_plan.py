#!/usr/bin/env python3
"""Functional patch of a release: registers whose next state changed, and their new cones for the start database."""

import argparse
import collections
import fnmatch
import hashlib
import itertools
import json
import os
import re
import subprocess
import sys

PATTERNS = 4096
DATA_PINS = {"D", "RESET_B", "SET_B", "GATE", "CLK"}


class PatchError(Exception):
    pass


# liberty

def liberty_cells(text):
    """{cell: (pins, sequential)} of a Liberty text, pins as {name: [direction, function]}."""
    cells = {}
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*);')
    stack = []
    cell = pin = None
    for match in token.finditer(text):
        if match.group(1):
            kind, name = match.group(1), match.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = name
                cells[cell] = ({}, False)
            elif kind in ("pin", "bus") and cell and len(stack) == 3:
                pin = name
                cells[cell][0][pin] = ["", ""]
            elif kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank") and cell:
                cells[cell] = (cells[cell][0], True)
        elif match.group(0) == "}":
            kind = stack.pop() if stack else None
            if kind == "cell" and len(stack) == 1:
                cell = None
            elif kind in ("pin", "bus") and len(stack) == 2:
                pin = None
        else:
            key, value = match.group(3), match.group(4).strip().strip('"')
            if cell and pin and len(stack) == 3 and key in ("direction", "function"):
                cells[cell][0][pin][0 if key == "direction" else 1] = value
            elif cell and len(stack) == 2 and key == "clock_gating_integrated_cell":
                cells[cell] = (cells[cell][0], True)
    return cells


def python_expression(function, inputs):
    """A Liberty function as a Python expression over bit vectors v[0..] with all-ones mask m."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(m ^ {primary()})"
        if token == "(":
            text = disjunction()
            if take() != ")":
                raise PatchError(f"unbalanced function {function}")
        elif token == "0":
            text = "0"
        elif token == "1":
            text = "m"
        else:
            text = f"v[{inputs.index(token)}]"
        while peek() == "'":
            take()
            text = f"(m ^ {text})"
        return text

    def conjunction():
        text = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            text = f"({text} & {primary()})"
        return text

    def exclusive():
        text = conjunction()
        while peek() == "^":
            take()
            text = f"({text} ^ {conjunction()})"
        return text

    def disjunction():
        text = exclusive()
        while peek() in ("+", "|"):
            take()
            text = f"({text} | {exclusive()})"
        return text

    return disjunction()


class Gate:
    """A single-output combinational cell: its inputs, output, function and symmetric input groups."""

    def __init__(self, master, inputs, output, function):
        self.master = master
        self.inputs = inputs
        self.output = output
        self.evaluate = eval(f"lambda v, m: {python_expression(function, inputs)}")
        self.table = [self.evaluate(bits, 1) for bits in itertools.product((0, 1), repeat=len(inputs))]
        self.buffer = len(inputs) == 1 and self.table == [0, 1]
        self.groups = self.symmetric_groups()

    def symmetric_groups(self):
        count = len(self.inputs)
        rows = list(itertools.product((0, 1), repeat=count))
        group = list(range(count))

        def root(index):
            while group[index] != index:
                index = group[index]
            return index

        for first, second in itertools.combinations(range(count), 2):
            if root(first) == root(second):
                continue
            swapped = []
            for bits in rows:
                moved = list(bits)
                moved[first], moved[second] = bits[second], bits[first]
                swapped.append(self.table[rows.index(tuple(moved))])
            if swapped == self.table:
                group[root(second)] = root(first)
        groups = collections.defaultdict(list)
        for index in range(count):
            groups[root(index)].append(index)
        return sorted(groups.values())


class Library:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            with open(path) as handle:
                text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
            self.cells.update(liberty_cells(text))
        self.gates = {}

    def pins(self, master):
        if master not in self.cells:
            raise PatchError(f"cell {master} is in no Liberty file")
        return self.cells[master][0]

    def outputs(self, master):
        return {pin for pin, (direction, _) in self.pins(master).items() if direction == "output"}

    def sequential(self, master):
        self.pins(master)
        return self.cells[master][1] or master.startswith("RM_")

    def physical(self, master):
        return not self.outputs(master) and not self.sequential(master)

    def gate(self, master):
        if master not in self.gates:
            pins = self.pins(master)
            inputs = sorted(pin for pin, (direction, _) in pins.items() if direction == "input")
            outputs = [(pin, function) for pin, (direction, function) in pins.items() if direction == "output"]
            if len(outputs) != 1 or not outputs[0][1]:
                raise PatchError(f"{master} is not a single-output gate")
            self.gates[master] = Gate(master, inputs, *outputs[0])
        return self.gates[master]


# netlists

def database_name(token):
    """The database's name for a Verilog identifier."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def register_key(name):
    """A register's name without the cell suffix that synthesis appends, such as $_DFFE_PN0P_."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def digest(*parts):
    return hashlib.sha1("|".join(parts).encode()).hexdigest()[:20]


class Netlist:
    """A flat gate netlist: instances with the nets on their pins, and the ports."""

    def __init__(self, path, library, instances=None, ports=None):
        self.path = path
        self.library = library
        if instances is None:
            self.instances, self.inputs, self.outputs, self.aliases = {}, [], [], {}
            self.read(path)
        else:
            self.instances = instances
            self.inputs, self.outputs, self.aliases = ports
        self.index()

    def read(self, path):
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        identifier = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if direction == "input" else self.outputs).extend(bits)
        for target, source in re.findall(rf"^\s*assign\s+({identifier})\s*=\s*({identifier})\s*;", text, re.M):
            self.aliases[database_name(target)] = database_name(source)
        instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^)]*?)\s*\)")
        keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
        for master, name, body in instance.findall(text):
            if master in keywords:
                continue
            pins = {}
            for pin, value in connection.findall(body):
                value = value.strip()
                if not value:
                    continue
                if value.startswith("{"):
                    bits = re.findall(identifier, value[1:-1])
                    for position, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - position}]"] = database_name(bit)
                else:
                    pins[pin] = database_name(value)
            self.instances[database_name(name)] = (master, pins)
        if not self.instances:
            raise PatchError(f"{path}: no instances read")

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(set)
        self.kinds = {}
        for name in self.inputs:
            self.driver[name] = ("port", name)
        for name in self.outputs:
            self.loads[self.aliases.get(name, name)].add(("port", name))
        for name, (master, pins) in self.instances.items():
            library = self.library
            if library.sequential(master):
                self.kinds[name] = "register"
            elif library.physical(master):
                self.kinds[name] = "physical"
                continue
            else:
                gate = library.gate(master)
                self.kinds[name] = "tie" if not gate.inputs else "buffer" if gate.buffer else "gate"
            outputs = library.outputs(master)
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs:
                    if net in self.driver:
                        raise PatchError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif net not in ("VDD", "VSS"):
                    self.loads[net].add((name, pin))
        self.registers = {register_key(name): name for name, kind in self.kinds.items() if kind == "register"}
        self.hashes = {}

    def leaf(self, net):
        """The key of a register output, input port or undriven net, or None for a gate's output."""
        source = self.driver.get(net)
        if source is None:
            return ("undriven", net)
        if source[0] == "port":
            return source
        if self.kinds[source[0]] == "register":
            return (register_key(source[0]), source[1])
        return None

    def endpoints(self):
        """{key: net} of every register and macro input and output port; keys are (register, pin) or ('port', name)."""
        found = {}
        for name, kind in self.kinds.items():
            if kind != "register":
                continue
            master, pins = self.instances[name]
            outputs = self.library.outputs(master)
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs or net in ("VDD", "VSS"):
                    continue
                if master.startswith("RM_") or pin in DATA_PINS:
                    found[(register_key(name), pin)] = net
        for name in self.outputs:
            found[("port", name)] = self.aliases.get(name, name)
        return found

    def fanin_order(self, nets, known=()):
        """Gate outputs that the nets depend on, each after those that drive its inputs.
        Nets in known count as leaves."""
        order, done = [], set()
        stack = [(net, False) for net in nets]
        while stack:
            net, ready = stack.pop()
            if net in done:
                continue
            if ready:
                done.add(net)
                order.append(net)
                continue
            if net in known or self.leaf(net) is not None:
                done.add(net)
                continue
            stack.append((net, True))
            name, _ = self.driver[net]
            master, pins = self.instances[name]
            for pin in self.library.gate(master).inputs:
                if pins.get(pin) is None:
                    raise PatchError(f"{self.path}: input {pin} of {name} is not connected")
                if pins[pin] not in done:
                    stack.append((pins[pin], False))
        return order

    def simulate(self, nets, width=PATTERNS):
        """Values of the nets over random patterns that depend only on the names of the leaves."""
        mask = (1 << width) - 1
        values = {}

        def value(net):
            if net in values:
                return values[net]
            key = self.leaf(net)
            if key[0] == "undriven":
                return 0
            seed = hashlib.shake_256(repr(key).encode()).digest(width // 8)
            return int.from_bytes(seed, "little")

        for net in self.fanin_order(nets):
            master, pins = self.instances[self.driver[net][0]]
            gate = self.library.gate(master)
            values[net] = gate.evaluate([value(pins[pin]) for pin in gate.inputs], mask)
        return {net: value(net) for net in nets}

    def net_hash(self, net):
        """A digest of the net's structure over registers and ports; buffers and drive strengths
        do not count, and symmetric gate pins are sorted."""
        if net not in self.hashes:
            for current in self.fanin_order([net], self.hashes) + [net]:
                if current in self.hashes:
                    continue
                key = self.leaf(current)
                if key is not None:
                    self.hashes[current] = digest("leaf", *key)
                    continue
                name = self.driver[current][0]
                master, pins = self.instances[name]
                gate = self.library.gate(master)
                for pin in gate.inputs:
                    if pins[pin] not in self.hashes:
                        self.hashes[pins[pin]] = digest("leaf", *self.leaf(pins[pin]))
                if self.kinds[name] == "tie":
                    self.hashes[current] = digest("tie", str(gate.table[0]), name)
                elif gate.buffer:
                    self.hashes[current] = self.hashes[pins[gate.inputs[0]]]
                else:
                    groups = [",".join(sorted(self.hashes[pins[gate.inputs[index]]] for index in group))
                              for group in gate.groups]
                    self.hashes[current] = digest(re.sub(r"_\d+$", "", master), *groups)
        return self.hashes[net]

    def write_blif(self, path, points, leaves):
        """The logic in front of points {name: net}, cut at the leaves {key: name}, as BLIF."""
        order = self.fanin_order(list(points.values()))
        gates = set(order)
        names = {}
        for net in gates | set(points.values()):
            nets = [net]
            if net in gates:
                master, pins = self.instances[self.driver[net][0]]
                nets += [pins[pin] for pin in self.library.gate(master).inputs]
            for item in nets:
                key = self.leaf(item)
                if key is not None and item not in names:
                    if key[0] == "undriven":
                        names[item] = f"undriven{len(names)}"
                    elif key in leaves:
                        names[item] = leaves[key]
                    else:
                        raise PatchError(f"{self.path}: {key} is not a leaf of both netlists")
        for index, net in enumerate(order):
            names[net] = f"n{index}"
        with open(path, "w") as handle:
            handle.write(".model patch\n.inputs " + " ".join(sorted(leaves.values())) + "\n")
            handle.write(".outputs " + " ".join(sorted(points)) + "\n")
            for net, name in names.items():
                if name.startswith("undriven"):
                    handle.write(f".names {name}\n")
            for net in order:
                master, pins = self.instances[self.driver[net][0]]
                gate = self.library.gate(master)
                handle.write(".names " + " ".join([names[pins[pin]] for pin in gate.inputs] + [names[net]]) + "\n")
                for bits, value in zip(itertools.product("01", repeat=len(gate.inputs)), gate.table):
                    if value:
                        handle.write("".join(bits) + " 1\n")
            for point, net in sorted(points.items()):
                handle.write(f".names {names[net]} {point}\n1 1\n")
            handle.write(".end\n")


# changed registers

def cec(first, second, log):
    """ABC's combinational equivalence check: (equal, labels of outputs seen to differ)."""
    result = subprocess.run(["yosys-abc", "-c", f"cec -T 600 -C 1000000 {first} {second}"],
                            capture_output=True, text=True)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if "Networks are equivalent" in result.stdout:
        return True, []
    failed = re.search(r"Verification failed for at least \d+ outputs:\s*(.*)", result.stdout)
    if "NOT EQUIVALENT" not in result.stdout or not failed:
        raise PatchError(f"a proof did not finish (see {log})")
    return False, [label for label in failed.group(1).split() if label != "..."]


def changed_endpoints(old, new, work):
    """Endpoints whose function differs: by random patterns first, then proved for the rest with ABC."""
    old_points, new_points = old.endpoints(), new.endpoints()
    added = sorted(set(new_points) - set(old_points))
    removed = sorted(set(old_points) - set(new_points))
    if added or removed:
        raise PatchError(f"registers differ, which this patch does not handle: added {added[:8]}, "
                         f"removed {removed[:8]}")
    keys = sorted(new_points)
    old_values = old.simulate([old_points[key] for key in keys])
    new_values = new.simulate([new_points[key] for key in keys])
    changed = {key for key in keys if old_values[old_points[key]] != new_values[new_points[key]]}

    leaves = {}
    for netlist in (old, new):
        for net in list(netlist.driver):
            key = netlist.leaf(net)
            if key is not None and key not in leaves:
                leaves[key] = f"i{len(leaves)}"
    labels = {key: f"o{index}" for index, key in enumerate(keys)}
    for attempt in range(16):
        rest = [key for key in keys if key not in changed]
        old.write_blif(f"{work}/old.blif", {labels[key]: old_points[key] for key in rest}, leaves)
        new.write_blif(f"{work}/new.blif", {labels[key]: new_points[key] for key in rest}, leaves)
        equal, failed = cec(f"{work}/old.blif", f"{work}/new.blif", f"{work}/cec_{attempt}.log")
        if equal:
            return sorted(changed), len(rest), attempt + 1
        by_label = {label: key for key, label in labels.items()}
        changed.update(by_label[label] for label in failed if label in by_label)
    raise PatchError("the proof of the unchanged registers kept failing after 16 rounds")


# patch

def placements(path):
    """{instance: (x, y)} of the placed components of a DEF file."""
    found = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                found[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if not found:
        raise PatchError(f"{path}: no placed components")
    return found


class Candidates:
    """Start nets that can stand for a net of the new netlist: those of equal structure, which are
    equal by construction, and those of equal values over the random patterns, which the proof
    must confirm. Of several, the one driven nearest the changed registers and below the fanout
    limit is taken."""

    FANOUT = 8

    def __init__(self, start, places, changed):
        self.start = start
        self.by_hash = collections.defaultdict(list)
        self.by_value = collections.defaultdict(list)
        nets = [net for net in start.driver if start.kinds.get(start.driver[net][0]) != "tie"]
        values = start.simulate(nets)
        for net in nets:
            self.by_hash[start.net_hash(net)].append(net)
            self.by_value[values[net]].append(net)
        self.places = places
        points = [places[start.registers[register]] for register, _ in changed if start.registers[register] in places]
        if not points:
            raise PatchError("no changed register is placed in the start database")
        self.centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def rank(self, net):
        source = self.start.driver[net][0]
        place = self.places.get(source)
        distance = abs(place[0] - self.centre[0]) + abs(place[1] - self.centre[1]) if place else float("inf")
        return (len(self.start.loads[net]) >= self.FANOUT, distance, net)

    def choose(self, nets):
        return min(nets, key=self.rank)


def plan(new, start, changed, candidates, refused):
    """Cells and connections that bring the new cones of the changed endpoints into the start netlist.
    Returns them with the start nets taken on equal patterns alone, which still need a proof."""
    for key in changed:
        if key[1] == "CLK":
            raise PatchError(f"the clock of {key[0]} changed")
        if key[0] == "port":
            raise PatchError(f"output port {key[1]} changed, which this patch does not handle")
        if key[0] not in start.registers:
            raise PatchError(f"register {key[0]} is missing from the start netlist")

    cells = []
    built = {}
    unproved = {}
    used = set(start.instances) | set(start.driver) | set(start.loads)
    new_points = new.endpoints()
    cones = new.fanin_order([new_points[key] for key in changed])
    values = new.simulate(cones + [new_points[key] for key in changed])

    def fresh(stem):
        base = "lock_patch_" + re.sub(r"[^A-Za-z0-9]+", "_", stem).strip("_")
        name = base
        for count in itertools.count(1):
            if name not in used:
                break
            name = f"{base}_{count}"
        used.add(name)
        return name

    def reuse(net):
        """A start net for the net of the new netlist, or None."""
        same = candidates.by_hash.get(new.net_hash(net))
        if same:
            return candidates.choose(same)
        # Nets that are nearly constant over the patterns match too many others to be worth a proof.
        value = values.get(net)
        ones = bin(value).count("1") if value is not None else 0
        if net in refused or not PATTERNS // 32 < ones < PATTERNS - PATTERNS // 32:
            return None
        equal = candidates.by_value.get(value)
        if equal:
            chosen = candidates.choose(equal)
            unproved[net] = chosen
            return chosen
        return None

    def build(net):
        found = reuse(net)
        if found is not None:
            return found
        key = new.leaf(net)
        if key is not None and key[0] == "undriven":
            raise PatchError(f"{new.path}: net {net} in a changed cone has no driver")
        if key is not None:
            raise PatchError(f"{key} is missing from the start netlist")
        name, pin = new.driver[net]
        master, pins = new.instances[name]
        net_name = fresh("net_" + net)
        cell = {"name": fresh(name), "master": master, "pins": {pin: net_name}}
        for input_pin in new.library.gate(master).inputs:
            cell["pins"][input_pin] = built[pins[input_pin]]
        cells.append(cell)
        return net_name

    def resolve(net):
        stack = [(net, False)]
        while stack:
            current, ready = stack.pop()
            if current in built:
                continue
            if ready:
                built[current] = build(current)
                continue
            stack.append((current, True))
            if new.leaf(current) is not None or reuse(current) is not None:
                continue
            master, pins = new.instances[new.driver[current][0]]
            stack.extend((pins[pin], False) for pin in new.library.gate(master).inputs if pins[pin] not in built)
        return built[net]

    connections = []
    for key in changed:
        net = resolve(new_points[key])
        instance = start.registers[key[0]]
        connections.append({"instance": instance, "pin": key[1], "net": net,
                            "old_net": start.instances[instance][1].get(key[1])})
    return cells, connections, {net: chosen for net, chosen in unproved.items() if built.get(net) == chosen}


def prove_reuse(new, start, unproved, work, attempt):
    """New nets whose start net, taken on equal patterns, ABC finds unequal."""
    if not unproved:
        return set()
    leaves = {}
    for netlist in (new, start):
        for net in list(netlist.driver):
            key = netlist.leaf(net)
            if key is not None and key not in leaves:
                leaves[key] = f"i{len(leaves)}"
    # one proof a pair, since ABC names only the first few outputs that differ
    unequal = set()
    for net, chosen in sorted(unproved.items()):
        new.write_blif(f"{work}/reuse_new.blif", {"o": net}, leaves)
        start.write_blif(f"{work}/reuse_start.blif", {"o": chosen}, leaves)
        equal, _ = cec(f"{work}/reuse_new.blif", f"{work}/reuse_start.blif", f"{work}/reuse_{attempt}.log")
        if not equal:
            unequal.add(net)
    return unequal


def sweep(start, connections, cells):
    """Start cells that drive nothing once the endpoints take their new nets."""
    loads = collections.defaultdict(set, {net: set(pins) for net, pins in start.loads.items()})
    for connection in connections:
        loads[connection["old_net"]].discard((connection["instance"], connection["pin"]))
        loads[connection["net"]].add((connection["instance"], connection["pin"]))
    for cell in cells:
        outputs = start.library.outputs(cell["master"])
        for pin, net in cell["pins"].items():
            if pin not in outputs:
                loads[net].add((cell["name"], pin))
    removed = []
    queue = [connection["old_net"] for connection in connections]
    while queue:
        net = queue.pop()
        if loads[net] or net not in start.driver:
            continue
        name = start.driver[net][0]
        if name == "port" or name in removed or start.kinds[name] == "register":
            continue
        master, pins = start.instances[name]
        outputs = start.library.outputs(master)
        if any(loads[other] for pin, other in pins.items() if pin in outputs):
            continue
        removed.append(name)
        for pin, other in pins.items():
            if pin not in outputs and other not in ("VDD", "VSS"):
                loads[other].discard((name, pin))
                queue.append(other)
    return removed


def patched(start, connections, cells, removed):
    """The start netlist with the patch applied."""
    gone = set(removed)
    instances = {name: (master, dict(pins)) for name, (master, pins) in start.instances.items() if name not in gone}
    for connection in connections:
        instances[connection["instance"]][1][connection["pin"]] = connection["net"]
    for cell in cells:
        instances[cell["name"]] = (cell["master"], dict(cell["pins"]))
    return Netlist(start.path + " with the patch", start.library, instances,
                   (start.inputs, start.outputs, start.aliases))


def net_changes(start, result):
    """Nets added, nets removed, and start nets whose pins changed."""
    def pins(netlist, net):
        source = netlist.driver.get(net)
        return ({source} if source else set()) | netlist.loads.get(net, set())

    before = set(start.driver) | {net for net, loads in start.loads.items() if loads}
    after = set(result.driver) | {net for net, loads in result.loads.items() if loads}
    changed = sorted(net for net in before & after if pins(start, net) != pins(result, net))
    return sorted(after - before), sorted(before - after), changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="synthesized netlist of the start release")
    parser.add_argument("new", help="synthesized netlist of the new release")
    parser.add_argument("start", help="netlist written from the start database")
    parser.add_argument("start_def", help="DEF of the start database, for the places of its cells")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--inserted-port", action="append", default=[],
                        help="pattern of output ports that the layout rewires, such as scan outputs")
    parser.add_argument("--out", required=True, help="folder for plan.txt, count.json, patch.txt and the proofs")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    try:
        library = Library(args.liberty)
        old, new, start = (Netlist(path, library) for path in (args.old, args.new, args.start))
        changed, unchanged, rounds = changed_endpoints(old, new, args.out)
        candidates = Candidates(start, placements(args.start_def), changed)
        refused = set()
        for attempt in range(16):
            cells, connections, unproved = plan(new, start, changed, candidates, refused)
            unequal = prove_reuse(new, start, unproved, args.out, attempt)
            if not unequal:
                break
            refused |= unequal
        else:
            raise PatchError("nets taken from the start database kept failing their proof after 16 rounds")
        removed = sweep(start, connections, cells)
        result = patched(start, connections, cells, removed)
        added_nets, removed_nets, changed_nets = net_changes(start, result)

        # The patched start netlist must now agree with the new netlist at every endpoint,
        # over the same random patterns.
        result_points, new_points = result.endpoints(), new.endpoints()
        keys = sorted(key for key in set(new_points) & set(result_points)
                      if not (key[0] == "port" and any(fnmatch.fnmatch(key[1], pattern)
                                                       for pattern in args.inserted_port)))
        result_values = result.simulate([result_points[key] for key in keys])
        new_values = new.simulate([new_points[key] for key in keys])
        wrong = [key for key in keys if result_values[result_points[key]] != new_values[new_points[key]]]
        missing = sorted(set(new_points) - set(result_points))
    except PatchError as error:
        print(f"patch: FAIL {error}")
        return 1

    registers = sorted({register for register, _ in changed})
    count = {
        "registers_changed": len(registers),
        "endpoints_changed": len(changed),
        "cells_added": len(cells),
        "cells_removed": len(removed),
        "nets_added": len(added_nets),
        "nets_removed": len(removed_nets),
        "nets_changed": len(changed_nets),
        "nets_rerouted": len(added_nets) + len(removed_nets) + len(changed_nets),
        "nets_reused_on_proof": len(unproved),
        "proof_rounds": rounds,
    }
    with open(f"{args.out}/plan.txt", "w") as handle:
        handle.write("# generated by flow/lock_eco/patch_plan.py\n")
        for cell in cells:
            pins = " ".join(f"{pin} {net}" for pin, net in sorted(cell["pins"].items()))
            handle.write(f"cell {cell['name']} {cell['master']} {pins}\n")
        for connection in connections:
            handle.write(f"connect {connection['instance']} {connection['pin']} {connection['net']}\n")
        for name in removed:
            handle.write(f"remove {name}\n")
        for net in added_nets + changed_nets:
            handle.write(f"route {net}\n")
    with open(f"{args.out}/count.json", "w") as handle:
        json.dump(count, handle, indent=1)
    with open(f"{args.out}/patch.txt", "w") as handle:
        sections = [
            ("changed endpoints", [f"{register}/{pin}" for register, pin in changed]),
            ("cells added", [f"{cell['name']} {cell['master']}" for cell in cells]),
            ("cells removed", [f"{name} {start.instances[name][0]}" for name in removed]),
            ("nets added", added_nets),
            ("nets removed", removed_nets),
            ("nets with changed pins", changed_nets),
        ]
        for title, lines in sections:
            handle.write(f"{title} ({len(lines)})\n")
            handle.writelines(f"  {line}\n" for line in lines)
    for key, value in count.items():
        print(f"{key:18s} {value:6d}")
    if wrong or missing:
        shown = [f"{register}/{pin}" for register, pin in (wrong + missing)[:10]]
        print(f"patch: FAIL the patched start netlist differs from the new netlist at {', '.join(shown)}")
        return 1
    print(f"patch: PASS {len(registers)} registers take their new cones, {unchanged} endpoints proved unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
