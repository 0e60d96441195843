#!/usr/bin/env python3
"""Reset-domain check of a flat synthesized netlist, in two rules.

Registers: an asynchronously cleared register whose output reaches another clock domain's data
pins or an output port passes only into the first flop of a two-flop synchronizer (which takes a
change at any time) or when it is listed with a reason.

Reset pins: the asynchronous term of every input port that reaches a clear or set pin is followed
through logic, and through the clear or set pin of each register it reaches to that register's
output, because such a register can change at any moment. The term may clear or set registers
only in the clock domains listed for that pin with a reason, and may reach data and clock-gate
enable pins only in those domains or at a synchronizer's first flop. Any other clear, set, data,
enable or clock pin it reaches fails, with its path.
"""

import argparse
import collections
import fnmatch
import itertools
import re
import sys


class CheckError(Exception):
    pass


# Liberty reader

LIBERTY_WORD = re.compile(r"[A-Za-z_][\w.\-\[\]]*")
LIBERTY_SPACE = re.compile(r"(?:\s|\\\n|/\*.*?\*/)*", re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []


def read_liberty_text(path):
    text = open(path).read()
    root = Group("file", "")
    stack = [root]
    pos = 0
    while True:
        pos = LIBERTY_SPACE.match(text, pos).end()
        if pos >= len(text):
            break
        if text[pos] == "}":
            stack.pop()
            if not stack:
                raise CheckError(f"{path}: unmatched brace at line {text.count(chr(10), 0, pos) + 1}")
            pos += 1
            continue
        word = LIBERTY_WORD.match(text, pos)
        if not word:
            raise CheckError(f"{path}: cannot read line {text.count(chr(10), 0, pos) + 1}")
        name = word.group(0)
        pos = LIBERTY_SPACE.match(text, word.end()).end()
        if text.startswith(":", pos):
            end = pos + 1
            quoted = False
            while end < len(text) and (quoted or text[end] not in ";\n}"):
                if text[end] == '"':
                    quoted = not quoted
                end += 1
            stack[-1].attrs[name] = text[pos + 1:end].strip().strip('"')
            pos = end + 1 if end < len(text) and text[end] == ";" else end
        elif text.startswith("(", pos):
            end = pos + 1
            quoted = False
            while end < len(text) and (quoted or text[end] != ")"):
                if text[end] == '"':
                    quoted = not quoted
                end += 1
            args = text[pos + 1:end].strip().strip('"')
            pos = LIBERTY_SPACE.match(text, end + 1).end()
            if text.startswith("{", pos):
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                pos += 1
            elif text.startswith(";", pos):
                pos += 1
        else:
            raise CheckError(f"{path}: cannot read line {text.count(chr(10), 0, pos) + 1}")
    if len(stack) != 1:
        raise CheckError(f"{path}: file ends inside a group")
    return root


# Liberty boolean functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[()!'*&+|^])")


def parse_function(text):
    tokens = []
    pos = 0
    text = text.strip()
    while pos < len(text):
        match = FUNCTION_TOKEN.match(text, pos)
        if not match:
            raise CheckError(f"cannot read function '{text}'")
        tokens.append(match.group(1))
        pos = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                raise CheckError(f"unbalanced function '{text}'")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and token[0].isalpha() or token and token[0] == "_":
            node = ("pin", token)
        else:
            raise CheckError(f"cannot read function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")", "^"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if peek() is not None:
        raise CheckError(f"cannot read function '{text}'")
    return tree


def function_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(function_pins(child) for child in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# cell classes

class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.bus_bits = {}
        self.functions = {}
        self.kind = "logic"
        self.clock_pins = set()
        self.async_pins = {}
        self.gate_output = None
        self.gate_clock = None

    def inputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "output"]


def bus_range(group, types):
    bus_type = group.attrs.get("bus_type")
    if bus_type not in types:
        raise CheckError(f"bus {group.args} has no known bus_type")
    first, last = types[bus_type]
    step = -1 if first > last else 1
    return list(range(first, last + step, step))


def read_liberty(paths):
    cells = {}
    for path in paths:
        library = read_liberty_text(path)
        for top in library.groups:
            types = {}
            for group in top.groups:
                if group.kind == "type":
                    types[group.args] = (int(group.attrs["bit_from"]), int(group.attrs["bit_to"]))
            for group in top.groups:
                if group.kind == "cell":
                    cell = read_cell(group, types)
                    cells[cell.name] = cell
    return cells


def read_cell(group, types):
    cell = Cell(group.args)
    local_types = dict(types)
    for child in group.groups:
        if child.kind == "type":
            local_types[child.args] = (int(child.attrs["bit_from"]), int(child.attrs["bit_to"]))

    # pins and buses
    for child in group.groups:
        if child.kind == "pin":
            for name in child.args.split(","):
                read_pin(cell, name.strip(), child.attrs)
        elif child.kind == "bus":
            bits = bus_range(child, local_types)
            cell.bus_bits[child.args] = bits
            for bit in bits:
                read_pin(cell, f"{child.args}[{bit}]", child.attrs)
            for pin in child.groups:
                if pin.kind == "pin" and re.fullmatch(r"[\w]+\[\d+\]", pin.args):
                    read_pin(cell, pin.args, {**child.attrs, **pin.attrs})

    # storage
    for child in group.groups:
        if child.kind in ("ff", "latch"):
            cell.kind = "register"
            clock = child.attrs.get("clocked_on") or child.attrs.get("enable")
            if not clock:
                raise CheckError(f"{cell.name}: {child.kind} group without a clock")
            cell.clock_pins |= function_pins(parse_function(clock))
            for key in ("clear", "preset"):
                if key in child.attrs:
                    tree = parse_function(child.attrs[key])
                    for pin in function_pins(tree):
                        cell.async_pins[pin] = tree
        elif child.kind == "statetable" and "clock_gating_integrated_cell" not in group.attrs:
            raise CheckError(f"{cell.name}: state table outside a clock gate")
    if "clock_gating_integrated_cell" in group.attrs:
        cell.kind = "clock_gate"
        for child in group.groups:
            if child.kind != "pin":
                continue
            if child.attrs.get("clock_gate_clock_pin") == "true":
                cell.gate_clock = child.args
                cell.clock_pins.add(child.args)
            if child.attrs.get("clock_gate_out_pin") == "true":
                cell.gate_output = child.args
        if not cell.gate_clock or not cell.gate_output:
            raise CheckError(f"{cell.name}: clock gate without clock or output pin")
    elif any(child.kind == "memory" for child in group.groups):
        cell.kind = "macro"
        cell.clock_pins = {pin for pin, attrs in pin_attrs(group, local_types) if attrs.get("clock") == "true"}
        if not cell.clock_pins:
            raise CheckError(f"{cell.name}: macro without a clock pin")
    return cell


def pin_attrs(group, types):
    for child in group.groups:
        if child.kind == "pin":
            yield child.args, child.attrs
        elif child.kind == "bus":
            for bit in bus_range(child, types):
                yield f"{child.args}[{bit}]", child.attrs


def read_pin(cell, name, attrs):
    direction = attrs.get("direction")
    if direction not in ("input", "output", "inout", "internal"):
        raise CheckError(f"{cell.name}/{name}: no direction")
    if direction == "internal":
        return
    cell.direction[name] = direction
    if direction == "output" and "function" in attrs:
        cell.functions[name] = parse_function(attrs["function"])


# netlist reader

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|(\\\S+)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|([A-Za-z_][\w$]*)"
    r"|([()\[\]{}.,;:=#])",
    re.S,
)


def verilog_tokens(path):
    text = open(path).read()
    tokens = []
    pos = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != pos:
            line = text.count("\n", 0, pos) + 1
            raise CheckError(f"{path}: cannot read line {line}")
        pos = match.end()
        escaped, number, word, symbol = match.groups()
        if escaped:
            tokens.append(("name", escaped[1:]))
        elif number:
            tokens.append(("number", number))
        elif word:
            tokens.append(("name", word))
        elif symbol:
            tokens.append(("symbol", symbol))
    if pos != len(text):
        raise CheckError(f"{path}: cannot read line {text.count(chr(10), 0, pos) + 1}")
    return tokens


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        return [str((value >> bit) & 1) for bit in range(31, -1, -1)]
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        value = int(digits)
        bits = [str((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += ["x"] * per_digit
            else:
                bits += list(format(int(digit, 16), f"0{per_digit}b"))
        bits = (["0"] * width + bits)[-width:]
    return bits


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []
        tokens = verilog_tokens(path)
        self.tokens = tokens
        self.index = 0
        self.parse()
        del self.tokens

    def error(self, message):
        raise CheckError(f"{self.path}: {message} near token {self.index}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None)

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None:
            self.error("unexpected end of file")
        if expected is not None and token[1] != expected:
            self.error(f"expected '{expected}', found '{token[1]}'")
        self.index += 1
        return token[1]

    def parse(self):
        self.take("module")
        self.take()
        self.take("(")
        while self.peek()[1] != ")":
            name = self.take()
            if name in ("input", "output", "inout", "wire"):
                self.error("port declarations in the module header are not read")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            keyword = self.peek()[1]
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration()
            elif keyword == "assign":
                self.assignment()
            else:
                self.instance()
        self.take("endmodule")
        if self.peek()[0] is not None:
            self.error("more than one module; the check reads a flat netlist")

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def declaration(self):
        keyword = self.take()
        if self.peek()[1] in ("wire", "reg"):
            self.take()
        if self.peek()[1] == "signed":
            self.take()
        span = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if span:
                self.ranges[name] = span
            if keyword in ("input", "output", "inout"):
                self.ports[name] = keyword
            elif keyword in ("supply0", "supply1"):
                self.aliases.append(([name], ["const:" + keyword[-1]]))
            if self.take() == ";":
                break

    def bits(self, name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self):
        kind, text = self.peek()
        if text == "{":
            self.take()
            if self.tokens[self.index][0] == "number" and self.tokens[self.index + 1][1] == "{":
                count = int(self.take())
                inner = self.expression()
                self.take("}")
                return inner * count
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take()
                bits += self.expression()
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return ["const:" + bit for bit in constant_bits(text)]
        if kind != "name":
            self.error(f"cannot read connection '{text}'")
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take())
            self.take("]")
            return self.bits(name, high, low)
        if name in self.ranges:
            return self.bits(name, *self.ranges[name])
        return [name]

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            self.error("assignment widths differ")
        self.aliases.append((left, right))

    def instance(self):
        cell = self.take()
        if self.peek()[1] == "#":
            self.error(f"parameters on {cell} are not read")
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        if name in self.instances:
            self.error(f"instance {name} appears twice")
        self.instances[name] = (cell, connections)

    def port_bits(self, name):
        if name in self.ranges:
            return self.bits(name, *self.ranges[name])
        return [name]


# connectivity

class Design:
    def __init__(self, netlist, cells, clock_ports, case_values):
        self.clock_ports = clock_ports
        self.instances = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        self.output_ports = set()
        self.constant = {}
        self.alias = {}
        self.constant_cache = {}
        self.depends_cache = {}
        self.active_cache = {}

        # nets joined by assign statements
        for left, right in netlist.aliases:
            for target, source in zip(left, right):
                self.alias[target] = source

        for port, direction in netlist.ports.items():
            for bit in netlist.port_bits(port):
                bit = self.net(bit)
                if direction == "input":
                    self.set_driver(bit, ("port", port))
                elif direction == "output":
                    self.output_ports.add(bit)
                else:
                    raise CheckError(f"inout port {port} is not read")

        for name, (cell_name, connections) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                raise CheckError(f"unknown cell {cell_name} ({name})")
            self.instances[name] = cell
            pins = {}
            for pin, bits in connections.items():
                if not bits:
                    continue
                if pin in cell.bus_bits:
                    names = [f"{pin}[{bit}]" for bit in cell.bus_bits[pin]]
                else:
                    names = [pin]
                if len(names) != len(bits):
                    raise CheckError(f"{name}: {pin} takes {len(names)} bits, connected to {len(bits)}")
                for pin_bit, net in zip(names, bits):
                    if pin_bit not in cell.direction:
                        raise CheckError(f"{name}: {cell_name} has no pin {pin_bit}")
                    net = self.net(net)
                    pins[pin_bit] = net
                    if cell.direction[pin_bit] == "output":
                        self.set_driver(net, (name, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
            self.pins[name] = pins

        for port, value in case_values.items():
            if port not in netlist.ports:
                raise CheckError(f"case value for unknown port {port}")
            for bit in netlist.port_bits(port):
                self.constant[self.net(bit)] = value
        self.propagate_constants()

    def net(self, name):
        seen = set()
        while name in self.alias:
            if name in seen:
                raise CheckError(f"assign loop at {name}")
            seen.add(name)
            name = self.alias[name]
        return name

    def set_driver(self, net, driver):
        if net.startswith("const:"):
            raise CheckError(f"{driver[0]} {driver[1]} drives a constant")
        if net in self.driver:
            raise CheckError(f"net {net} has two drivers")
        self.driver[net] = driver

    def value(self, net):
        if net.startswith("const:"):
            bit = net[6:]
            return int(bit) if bit in "01" else None
        return self.constant.get(net)

    def input_values(self, instance):
        cell = self.instances[instance]
        values = {}
        for pin in cell.inputs():
            net = self.pins[instance].get(pin)
            if net is not None and self.value(net) is not None:
                values[pin] = self.value(net)
        return values

    # An output is constant when every value of its free inputs gives the same result.
    def output_constant(self, cell, output, values):
        key = (cell.name, output, tuple(sorted(values.items())))
        if key not in self.constant_cache:
            self.constant_cache[key] = self.output_constant_uncached(cell, output, values)
        return self.constant_cache[key]

    def output_constant_uncached(self, cell, output, values):
        tree = cell.functions[output]
        free = sorted(function_pins(tree) - set(values))
        results = set()
        for assignment in itertools.product((0, 1), repeat=len(free)):
            results.add(evaluate(tree, {**values, **dict(zip(free, assignment))}))
            if len(results) > 1:
                return None
        return results.pop()

    def depends(self, cell, output, pin, values):
        key = (cell.name, output, pin, tuple(sorted(values.items())))
        if key not in self.depends_cache:
            self.depends_cache[key] = self.depends_uncached(cell, output, pin, values)
        return self.depends_cache[key]

    def depends_uncached(self, cell, output, pin, values):
        tree = cell.functions[output]
        if pin not in function_pins(tree) or pin in values:
            return False
        free = sorted(function_pins(tree) - set(values) - {pin})
        for assignment in itertools.product((0, 1), repeat=len(free)):
            known = {**values, **dict(zip(free, assignment))}
            if evaluate(tree, {**known, pin: 0}) != evaluate(tree, {**known, pin: 1}):
                return True
        return False

    def propagate_constants(self):
        pending = list(self.instances)
        while pending:
            changed = []
            for instance in pending:
                cell = self.instances[instance]
                if cell.kind != "logic":
                    continue
                values = self.input_values(instance)
                for output in cell.outputs():
                    net = self.pins[instance].get(output)
                    if net is None or net in self.constant or output not in cell.functions:
                        continue
                    value = self.output_constant(cell, output, values)
                    if value is not None:
                        self.constant[net] = value
                        changed.append(net)
            pending = sorted({load for net in changed for load, _ in self.loads.get(net, [])})

    def active_inputs(self, instance, output):
        key = (instance, output)
        if key not in self.active_cache:
            cell = self.instances[instance]
            if output not in cell.functions:
                raise CheckError(f"{instance}: {cell.name}/{output} has no function")
            values = self.input_values(instance)
            self.active_cache[key] = [pin for pin in cell.inputs() if pin in self.pins[instance]
                                      and self.depends(cell, output, pin, values)]
        return self.active_cache[key]

    # clock domains

    def clock_of(self, net, cache, path=()):
        if net in cache:
            return cache[net]
        if self.value(net) is not None:
            return "constant"
        if net in path:
            raise CheckError(f"clock loop at net {net}")
        driver = self.driver.get(net)
        if driver is None:
            raise CheckError(f"clock net {net} has no driver")
        source, pin = driver
        if source == "port":
            if pin not in self.clock_ports:
                raise CheckError(f"clock net {net} comes from port {pin}, which is not a clock")
            domain = self.clock_ports[pin]
        else:
            cell = self.instances[source]
            if cell.kind == "clock_gate" and pin == cell.gate_output:
                domain = self.clock_of(self.pins[source][cell.gate_clock], cache, path + (net,))
            elif cell.kind == "logic":
                inputs = self.active_inputs(source, pin)
                if len(inputs) != 1:
                    raise CheckError(f"clock net {net} from {source} ({cell.name}) depends on "
                                     f"{len(inputs)} inputs in this mode")
                domain = self.clock_of(self.pins[source][inputs[0]], cache, path + (net,))
            else:
                raise CheckError(f"clock net {net} is driven by {source} ({cell.name}) pin {pin}")
        cache[net] = domain
        return domain

    def domains(self):
        cache = {}
        result = {}
        for instance, cell in self.instances.items():
            if cell.kind == "logic":
                continue
            found = set()
            for pin in sorted(cell.clock_pins):
                net = self.pins[instance].get(pin)
                if net is None:
                    raise CheckError(f"{instance}: clock pin {pin} is open")
                domain = self.clock_of(net, cache)
                if domain == "constant":
                    if cell.kind != "macro":
                        raise CheckError(f"{instance}: clock pin {pin} is tied")
                    continue
                found.add(domain)
            if len(found) != 1:
                raise CheckError(f"{instance}: clocked by {len(found)} domains ({', '.join(sorted(found))})")
            result[instance] = found.pop()
        return result


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


SYNCHRONIZER_STAGE = re.compile(r"(^|\.)u_\w+_sync\.meta(\[\d+\])?$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate-level netlist")
    parser.add_argument("--liberty", action="append", required=True, help="cell and macro Liberty")
    parser.add_argument("--sdc", required=True, help="functional-mode constraints (clocks and case values)")
    parser.add_argument("--allow", required=True, help="registers allowed to cross, with reasons")
    args = parser.parse_args()

    try:
        status = check(args)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"reset_domain: FAIL error: {error}")
        status = 1
    sys.exit(status)


def read_sdc(path):
    clock_ports = {}
    case_values = {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#")[0].strip()
        if line.startswith("create_clock"):
            match = re.fullmatch(r"create_clock\s+-name\s+(\S+)\s+-period\s+\S+\s+\[get_ports\s+(\w+)\]", line)
            if not match:
                raise CheckError(f"{path}:{number}: clock not read: {line}")
            clock_ports[match.group(2)] = match.group(1)
        elif line.startswith("set_case_analysis"):
            match = re.fullmatch(r"set_case_analysis\s+([01])\s+\[get_ports\s+(\w+)\]", line)
            if not match:
                raise CheckError(f"{path}:{number}: case value not read: {line}")
            case_values[match.group(2)] = int(match.group(1))
    if not clock_ports:
        raise CheckError(f"{path}: no clocks")
    return clock_ports, case_values


def read_allowed(path):
    entries = []
    pairs = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) < 2:
            raise CheckError(f"{path}:{number}: entry without a reason")
        if fields[0] == "reset":
            fields = line.split(None, 3)
            if len(fields) < 4:
                raise CheckError(f"{path}:{number}: reset entry needs a pin, a clock and a reason")
            pairs.append((fields[1], fields[2], fields[3], number))
            continue
        entries.append((fields[0], fields[1], number))
    return entries, pairs


def check(args):
    cells = read_liberty(args.liberty)
    clock_ports, case_values = read_sdc(args.sdc)
    allowed, pairs = read_allowed(args.allow)
    netlist = Netlist(args.netlist)
    design = Design(netlist, cells, clock_ports, case_values)
    domain_of = design.domains()

    # domains
    registers = [name for name, cell in design.instances.items() if cell.kind == "register"]
    counts = {}
    for instance in domain_of:
        counts[domain_of[instance]] = counts.get(domain_of[instance], 0) + 1
    print(f"reset_domain: {len(registers)} registers, "
          f"{sum(cell.kind == 'macro' for cell in design.instances.values())} macros, "
          f"{sum(cell.kind == 'clock_gate' for cell in design.instances.values())} clock gates; "
          + ", ".join(f"{domain} {count}" for domain, count in sorted(counts.items())))

    # registers with a live asynchronous clear or set
    sources = []
    for instance in registers:
        cell = design.instances[instance]
        live = False
        for pin, tree in cell.async_pins.items():
            values = {}
            for name in function_pins(tree):
                if name not in design.pins[instance]:
                    raise CheckError(f"{instance}: {name} is open")
                values[name] = design.value(design.pins[instance][name])
            if None in values.values():
                live = True
            elif evaluate(tree, values):
                raise CheckError(f"{instance}: {pin} holds the register in reset")
        if live:
            sources.append(instance)

    # reach of every net through logic, as endpoint classes
    reach = {}

    def endpoint_classes(net):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in reach and reach[current] is not None:
                continue
            if not expanded:
                if current in reach:
                    raise CheckError(f"combinational loop through net {current}")
                reach[current] = None
                stack.append((current, True))
                for next_net in logic_fanout(current):
                    if next_net not in reach:
                        stack.append((next_net, False))
                    elif reach[next_net] is None:
                        raise CheckError(f"combinational loop through net {next_net}")
                continue
            classes = set()
            if current in design.output_ports:
                classes.add(("port",))
            for instance, pin in design.loads.get(current, []):
                cell = design.instances[instance]
                if cell.kind != "logic":
                    classes.add((pin_class(cell, pin), domain_of[instance]))
            for next_net in logic_fanout(current):
                classes |= reach[next_net]
            reach[current] = frozenset(classes)
        return reach[net]

    fanout_cache = {}

    def logic_fanout(net):
        if net not in fanout_cache:
            nets = []
            for instance, pin in design.loads.get(net, []):
                cell = design.instances[instance]
                if cell.kind != "logic":
                    continue
                for output in cell.outputs():
                    out_net = design.pins[instance].get(output)
                    if out_net is not None and design.value(out_net) is None \
                            and pin in design.active_inputs(instance, output):
                        nets.append(out_net)
            fanout_cache[net] = nets
        return fanout_cache[net]

    def pin_class(cell, pin):
        if pin in cell.clock_pins:
            return "clock"
        if pin in cell.async_pins:
            return "async"
        return "data"

    def endpoints(instance):
        found = []
        seen = set()
        queue = [design.pins[instance][pin] for pin in design.instances[instance].outputs()
                 if pin in design.pins[instance]]
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in design.output_ports:
                found.append(("port", net, None))
            for load, pin in design.loads.get(net, []):
                cell = design.instances[load]
                if cell.kind != "logic":
                    found.append((pin_class(cell, pin), load, pin))
            queue += logic_fanout(net)
        return found

    def first_stage(instance):
        if not SYNCHRONIZER_STAGE.search(register_name(instance)):
            return False
        nets = [design.pins[instance][pin] for pin in design.instances[instance].outputs()
                if pin in design.pins[instance]]
        loads = [load for net in nets for load in design.loads.get(net, [])]
        return bool(loads) and not any(net in design.output_ports for net in nets) and all(
            design.instances[load].kind == "register" and pin_class(design.instances[load], pin) == "data"
            and domain_of[load] == domain_of[instance] for load, pin in loads)

    # crossings
    findings = []
    reset_crossings = []
    for instance in sorted(sources):
        domain = domain_of[instance]
        classes = set()
        for pin in design.instances[instance].outputs():
            if pin in design.pins[instance]:
                classes |= endpoint_classes(design.pins[instance][pin])
        if all(kind != "port" and rest[0] == domain for kind, *rest in classes):
            continue
        for kind, target, pin in endpoints(instance):
            if kind == "port":
                findings.append((instance, domain, "port", target, None))
            elif kind == "data" and domain_of[target] != domain:
                findings.append((instance, domain, domain_of[target], target, pin))
            elif kind == "async" and domain_of[target] != domain:
                reset_crossings.append((instance, target, pin))

    # verdicts
    used = set()
    failing = set()
    crossing = set()
    for instance, domain, target_domain, target, pin in findings:
        name = register_name(instance)
        crossing.add(name)
        if target_domain == "port":
            where = f"{domain} -> port {target}"
        else:
            where = f"{domain} -> {target_domain} {register_name(target)}/{pin}"
        if target_domain != "port" and first_stage(target):
            print(f"  sync    {name}  {where}")
            continue
        entry = next((entry for entry in allowed if fnmatch.fnmatchcase(name, entry[0])), None)
        if entry:
            used.add(entry[2])
            print(f"  listed  {name}  {where}  (entry at line {entry[2]})")
        else:
            failing.add(name)
            print(f"  FAIL    {name}  {where}")
    stale = [entry for entry in allowed if entry[2] not in used]
    for pattern, _, number in stale:
        print(f"  FAIL    entry {pattern} (line {number}) matches no crossing register")

    # reset pins
    input_bits = {design.net(bit): bit for port, direction in netlist.ports.items() if direction == "input"
                  and port not in clock_ports for bit in netlist.port_bits(port)}
    reset_pins = [bit for net, bit in sorted(input_bits.items(), key=lambda item: item[1])
                  if design.value(net) is None
                  and any(kind == "async" for kind, *_ in endpoint_classes(net))]
    if not reset_pins:
        raise CheckError("no input port reaches a clear or set pin")
    pair_line = {}
    for pin_name, domain, _, number in pairs:
        if pin_name not in input_bits.values():
            raise CheckError(f"{args.allow}:{number}: {pin_name} is not an input port")
        if domain not in clock_ports.values():
            raise CheckError(f"{args.allow}:{number}: {domain} is not a clock of {args.sdc}")
        if (pin_name, domain) in pair_line:
            raise CheckError(f"{args.allow}:{number}: {pin_name} {domain} is listed twice")
        pair_line[(pin_name, domain)] = number

    # Each state is a net with the domain of the last register passed on the way, None
    # while the term is still in logic straight from the pin.
    def trace(pin_name):
        start = (design.net(pin_name), None)
        parent = {start: None}
        queue = collections.deque([start])
        reached = []
        while queue:
            state = queue.popleft()
            net, domain = state
            if net in design.output_ports:
                reached.append(("port", state, net, None))
            for load, pin in design.loads.get(net, []):
                cell = design.instances[load]
                if cell.kind == "logic":
                    continue
                kind = pin_class(cell, pin)
                reached.append((kind, state, load, pin))
                if kind != "async":
                    continue
                for output in cell.outputs():
                    next_net = design.pins[load].get(output)
                    next_state = (next_net, domain_of[load])
                    if next_net is not None and next_state not in parent:
                        parent[next_state] = state
                        queue.append(next_state)
            for next_net in logic_fanout(net):
                next_state = (next_net, domain)
                if next_state not in parent:
                    parent[next_state] = state
                    queue.append(next_state)
        return reached, parent

    def hops(state, parent):
        nets = []
        while state is not None:
            nets.append(state[0])
            state = parent[state]
        nets.reverse()
        return [input_bits[nets[0]]] + [design.driver[net][0] for net in nets[1:]]

    def hop_name(instance):
        cell = design.instances[instance]
        return register_name(instance) if cell.kind != "logic" else f"{instance} ({cell.name})"

    used_pairs = set()
    term_failing = set()
    cleared_by_pin = set()
    lines = []
    for pin_name in reset_pins:
        reached, parent = trace(pin_name)
        cleared = {}
        sampling = {}
        for kind, state, target, pin in reached:
            net, domain = state
            if kind == "async":
                cleared.setdefault(domain_of[target], set()).add(target)
                cleared_by_pin.add(target)
            elif kind == "data" and domain is not None and domain == domain_of[target]:
                sampling.setdefault(domain, set()).add(target)
            if kind == "port":
                if domain is not None:
                    continue
                where = f"{pin_name} -> port {target}"
            else:
                target_domain = domain_of[target]
                if kind == "async" and target_domain == domain:
                    continue
                # Past a register, a data pin lies in that register's own domain or is a crossing
                # of the register rule above.
                if kind == "data" and domain is not None:
                    continue
                source = pin_name
                if domain is not None:
                    last = [hop for hop in hops(state, parent)[1:] if design.instances[hop].kind != "logic"][-1]
                    source = f"{pin_name} via {domain} {register_name(last)}"
                where = f"{source} -> {target_domain} {register_name(target)}/{pin}"
                if kind == "data" and first_stage(target):
                    lines.append(("sync", where, None))
                    continue
                number = pair_line.get((pin_name, target_domain))
                if kind != "clock" and number is not None:
                    used_pairs.add(number)
                    if kind == "async":
                        lines.append(("listed", where, f"  (entry at line {number})"))
                    continue
            term_failing.add((pin_name, where))
            route = hops(state, parent)
            path = ", ".join(route[:1] + [hop_name(hop) for hop in route[1:]] + [where.rsplit(" ", 1)[-1]])
            lines.append(("FAIL", where, f"\n          path  {path}"))
        print(f"  {pin_name} clears or sets " + ", ".join(
            f"{len(found)} {domain}" for domain, found in sorted(cleared.items())) + " registers")

        # registers in domains that the pin may not clear
        for domain, found in sorted(cleared.items()):
            if (pin_name, domain) in pair_line:
                continue
            names = sorted(register_name(instance) for instance in found)
            gates = sum(design.instances[load].kind == "clock_gate" for load in sampling.get(domain, ()))
            print(f"    {domain} not listed: clears " + ", ".join(names[:20]) + (", ..." if len(names) > 20 else "")
                  + f" ({len(names)} in all), whose outputs reach data or enable pins of "
                  f"{len(sampling.get(domain, ())) - gates} registers or macros and {gates} clock gates there")
    for verdict, where, note in dict.fromkeys(lines):
        print(f"  {verdict:<6}  {where}{note or ''}")
    stale_pairs = [(pin_name, domain, number) for pin_name, domain, _, number in pairs
                   if number not in used_pairs]
    for pin_name, domain, number in stale_pairs:
        print(f"  FAIL    entry reset {pin_name} {domain} (line {number}) matches no crossing")

    # Clear or set pins driven from a register that no reset pin clears are outside both rules.
    unchecked = sorted({register_name(instance) for instance, _, _ in reset_crossings
                        if instance not in cleared_by_pin})
    for instance, target, pin in reset_crossings:
        if instance not in cleared_by_pin:
            print(f"  reset   {register_name(instance)}  {domain_of[instance]} -> {domain_of[target]} "
                  f"{register_name(target)}/{pin}  (not checked)")

    summary = (f"{len(sources)} registers with an asynchronous clear or set, {len(crossing)} reach another "
               f"domain or a port, {len(failing)} failing, {len(stale)} stale entries; "
               f"{len(reset_pins)} reset pins ({', '.join(reset_pins)}), {len(term_failing)} failing crossings, "
               f"{len(stale_pairs)} stale reset entries; "
               f"{len(unchecked)} registers cleared by no reset pin reach a clear or set pin in another "
               f"domain (not checked)")
    if failing or stale or term_failing or stale_pairs:
        print(f"reset_domain: FAIL {summary}")
        return 1
    print(f"reset_domain: PASS {summary}")
    return 0


if __name__ == "__main__":
    main()
