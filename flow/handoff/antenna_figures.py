#!/usr/bin/env python3
"""Antenna figures of the block's abstract LEF against its final DEF."""
import argparse
import re
import sys

FIELDS = {
    "ANTENNAGATEAREA": "gate",
    "ANTENNADIFFAREA": "diff",
    "ANTENNAPARTIALMETALAREA": "metal",
    "ANTENNAPARTIALMETALSIDEAREA": "side",
    "ANTENNAPARTIALCUTAREA": "cut",
    "ANTENNAMAXAREACAR": "max_car",
    "ANTENNAMAXSIDEAREACAR": "max_side_car",
    "ANTENNAMAXCUTCAR": "max_cut_car",
}
MODEL_FIELDS = ("gate", "max_car", "max_side_car", "max_cut_car")
RATIO_FIELDS = ("max_car", "max_side_car", "max_cut_car")
ANTENNA_LINE = re.compile(r"^(ANTENNA[A-Z]+) (-?[0-9.]+(?:[eE][-+]?[0-9]+)?)(?: LAYER (\S+))? ;$")
RECT_LINE = re.compile(r"^RECT (?:MASK \d+ )?(-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) ;$")

# The abstract prints six decimals, and the database figures are exact on the
# half-nanometre grid, so areas (um2) and ratios must agree to this.
TOLERANCE = 1e-5

# LEF statements an abstract may hold that this check does not read
ABSTRACT_STATEMENTS = {
    "top": ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"),
    "macro": ("CLASS", "FOREIGN", "SYMMETRY", "SITE"),
    "pin": ("USE", "SHAPE"),
    "obs": ("LAYER", "RECT"),
    "UNITS": ("DATABASE",),
}


class Layer:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.thickness = None


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.fields = {field: [] for field in FIELDS.values()}
        self.shapes = []
        self.problems = []


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = (0.0, 0.0)
        self.origin = (0.0, 0.0)
        self.pins = {}


class Library:
    def __init__(self):
        self.layers = {}
        self.layer_order = []
        self.vias = {}
        self.macros = {}
        self.unparsed = []


# LEF

def lef_lines(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if text:
                yield number, " ".join(text.split())


def read_lef(path, library, strict=False):
    """Layers, vias and macro pins. With strict, every line must be one an
    abstract holds; the kit's files are read only for what is needed here."""
    stack = []
    for number, text in lef_lines(path):
        words = text.replace(";", " ;").split()
        keyword = words[0].upper()
        kind = stack[-1][0] if stack else "top"
        known = True

        if keyword == "END":
            if kind in ("port", "obs") and len(words) == 1:
                stack.pop()
            elif stack and words[1:2] == [stack[-1][1]]:
                stack.pop()
            elif kind == "skip":
                # a block nested in one that is skipped, such as a rule's layer
                known = not strict
            elif words[1:] != ["LIBRARY"] or stack:
                known = False
        elif kind == "skip":
            known = keyword in ABSTRACT_STATEMENTS.get(stack[-1][1], ())
        elif kind in ("port", "obs", "via"):
            if keyword == "LAYER":
                stack[-1][2] = words[1]
            elif keyword == "RECT" and RECT_LINE.match(text):
                rect = (stack[-1][2], *map(float, RECT_LINE.match(text).groups()))
                if kind == "port":
                    stack[-1][3].shapes.append(rect)
                elif kind == "via":
                    library.vias[stack[-1][1]].append(rect)
            elif kind == "port":
                stack[-1][3].problems.append(f"port shape not read: {text}")
            else:
                known = False
        elif kind == "top":
            if keyword == "LAYER" and words[-1] != ";":
                if words[1] not in library.layers:
                    library.layer_order.append(words[1])
                    library.layers[words[1]] = Layer(words[1])
                stack.append(["layer", words[1]])
            elif keyword == "VIA" and words[-1] != ";":
                library.vias[words[1]] = []
                stack.append(["via", words[1], None])
            elif keyword == "MACRO":
                library.macros[words[1]] = Macro(words[1])
                stack.append(["macro", words[1]])
            elif words[-1] != ";":
                stack.append(["skip", words[1] if len(words) > 1 else words[0]])
            else:
                known = keyword in ABSTRACT_STATEMENTS["top"]
        elif kind == "layer":
            layer = library.layers[stack[-1][1]]
            if keyword == "TYPE":
                layer.kind = words[1].upper()
            elif keyword in ("WIDTH", "THICKNESS") and len(words) == 3:
                setattr(layer, keyword.lower(), float(words[1]))
        elif kind == "macro":
            macro = library.macros[stack[-1][1]]
            if keyword == "PIN":
                macro.pins[words[1]] = Pin(words[1])
                stack.append(["pin", words[1], "OXIDE1", macro.pins[words[1]]])
            elif keyword == "OBS":
                stack.append(["obs", None, None])
            elif keyword == "SIZE" and len(words) == 5:
                macro.size = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN" and len(words) == 4:
                macro.origin = (float(words[1]), float(words[2]))
            elif words[-1] != ";":
                stack.append(["skip", words[1] if len(words) > 1 else words[0]])
            else:
                known = keyword in ABSTRACT_STATEMENTS["macro"]
        elif kind == "pin":
            pin = stack[-1][3]
            found = ANTENNA_LINE.match(text)
            if keyword == "DIRECTION":
                pin.direction = words[1].upper()
            elif keyword == "ANTENNAMODEL":
                stack[-1][2] = words[1].upper()
            elif found and found.group(1).upper() in FIELDS:
                field = FIELDS[found.group(1).upper()]
                # OpenROAD reads the gate figures of the default model only
                if field in MODEL_FIELDS and stack[-1][2] != "OXIDE1":
                    pin.problems.append(f"{found.group(1)} given for {stack[-1][2]}")
                else:
                    pin.fields[field].append((float(found.group(2)), found.group(3)))
            elif keyword == "PORT":
                stack.append(["port", pin.name, None, pin])
            else:
                known = keyword in ABSTRACT_STATEMENTS["pin"] or (not strict and not keyword.startswith("ANTENNA"))
        if not known and (strict or keyword == "END" or keyword.startswith("ANTENNA")):
            library.unparsed.append(f"{path}:{number}: {text}")
    if stack:
        library.unparsed.append(f"{path}: ends inside {stack[-1][0]} {stack[-1][1]}")


# DEF

class Design:
    def __init__(self):
        self.dbu = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.generated_vias = set()
        self.sections = set()
        self.unparsed = []


def def_statements(handle, header):
    words = []
    for line in handle:
        stripped = line.strip()
        if not words and stripped.startswith("END "):
            return
        if stripped.endswith(";"):
            words.extend(stripped[:-1].split())
            yield words
            words = []
        else:
            words.extend(stripped.split())
    raise ValueError(f"the DEF ends inside {header}")


def group(words, index):
    """The words inside '( ... )' at words[index], and the index after it."""
    if words[index] != "(":
        raise ValueError(f"expected '(' at '{' '.join(words[index:index + 4])}'")
    end = words.index(")", index)
    return words[index + 1:end], end + 1


def read_component(design, words):
    placement = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            (x, y), after = group(words, index + 1)
            placement = (int(x), int(y), words[after])
    design.components[words[1]] = (words[2], placement)


def read_pin(design, words):
    pin = {"net": None, "direction": None, "use": "SIGNAL", "ports": []}
    index = 2
    while index < len(words):
        word = words[index]
        if word in ("+", "SPECIAL"):
            index += 1
        elif word in ("NET", "DIRECTION", "USE"):
            pin[word.lower()] = words[index + 1]
            index += 2
        elif word == "PORT":
            pin["ports"].append({"shapes": [], "placement": None})
            index += 1
        elif word == "LAYER":
            if not pin["ports"]:
                pin["ports"].append({"shapes": [], "placement": None})
            layer = words[index + 1]
            low, index = group(words, index + 2)
            high, index = group(words, index)
            pin["ports"][-1]["shapes"].append((layer, *map(int, low + high)))
        elif word in ("PLACED", "FIXED", "COVER"):
            (x, y), index = group(words, index + 1)
            pin["ports"][-1]["placement"] = (int(x), int(y), words[index])
            index += 1
        else:
            raise ValueError(f"unexpected '{word}'")
    design.pins[words[1]] = pin


def read_net(design, words):
    connections = words[:words.index("+")] if "+" in words else words
    # only the nets of the block's ports are read in full
    if "PIN" not in connections:
        return
    net = {"port": None, "terms": [], "paths": []}
    index = 2
    while index < len(words) and words[index] == "(":
        inner, index = group(words, index)
        if inner[0] == "PIN":
            net["port"] = inner[1]
        else:
            net["terms"].append((inner[0], inner[1]))
    while index < len(words):
        if words[index] != "+":
            raise ValueError(f"unexpected '{words[index]}'")
        keyword = words[index + 1]
        index += 2
        if keyword in ("ROUTED", "FIXED", "COVER"):
            index = read_wiring(net, words, index)
        elif keyword in ("USE", "SOURCE", "WEIGHT"):
            index += 1
        else:
            raise ValueError(f"'+ {keyword}' is not read on a port net")
    design.nets[words[1]] = net


def read_wiring(net, words, index):
    path = None
    while index < len(words) and words[index] != "+":
        word = words[index]
        if word == "NEW" or path is None:
            index += word == "NEW"
            path = {"layer": words[index], "items": []}
            net["paths"].append(path)
            index += 1
        elif word == "(":
            point, index = group(words, index)
            path["items"].append(("point", point))
        elif word == "RECT":
            rect, index = group(words, index + 1)
            path["items"].append(("rect", [int(value) for value in rect]))
        elif word in ("TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL"):
            raise ValueError(f"'{word}' is not read on a port net")
        else:
            path["items"].append(("via", word))
            index += 1
    return index


SECTIONS = {
    "COMPONENTS": read_component,
    "PINS": read_pin,
    "NETS": read_net,
    "VIAS": lambda design, words: design.generated_vias.add(words[1]),
}


def read_def(path):
    design = Design()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["UNITS"]:
                design.dbu = int(words[3])
            if len(words) != 3 or words[0] not in SECTIONS:
                continue
            design.sections.add(words[0])
            count = 0
            statement = []
            try:
                for statement in def_statements(handle, words[0]):
                    count += 1
                    if statement[0] != "-":
                        raise ValueError("statement does not start with '-'")
                    SECTIONS[words[0]](design, statement)
            except (ValueError, IndexError) as error:
                design.unparsed.append(f"{path}: {words[0]} {' '.join(statement[:4])}: {error}")
            if count != int(words[1]):
                design.unparsed.append(f"{path}: {count} {words[0]} read, {words[1]} declared")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in design.sections:
            design.unparsed.append(f"{path}: no {section} section")
    return design


# geometry, in half database units so that half widths stay whole

CELL_ORIENTATIONS = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
}


def box(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def touch(a, b):
    dx = min(a[2], b[2]) - max(a[0], b[0])
    dy = min(a[3], b[3]) - max(a[1], b[1])
    return dx >= 0 and dy >= 0 and (dx > 0 or dy > 0)


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def region(added, removed=()):
    """Area and perimeter of the union of the added boxes less the removed."""
    if not added:
        return 0, 0
    removed = list(removed)
    xs = sorted({x for b in added + removed for x in (b[0], b[2])})
    ys = sorted({y for b in added + removed for y in (b[1], b[3])})
    column = {x: i for i, x in enumerate(xs)}
    row = {y: j for j, y in enumerate(ys)}
    # one spare row and column, so that the neighbours of edge cells (index -1
    # included) read as empty
    covered = [[False] * (len(ys) + 1) for _ in range(len(xs) + 1)]
    for boxes, value in ((added, True), (removed, False)):
        for b in boxes:
            for i in range(column[b[0]], column[b[2]]):
                for j in range(row[b[1]], row[b[3]]):
                    covered[i][j] = value
    area = perimeter = 0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            if covered[i][j]:
                width, height = xs[i + 1] - xs[i], ys[j + 1] - ys[j]
                area += width * height
                perimeter += height * ((not covered[i - 1][j]) + (not covered[i + 1][j]))
                perimeter += width * ((not covered[i][j - 1]) + (not covered[i][j + 1]))
    return area, perimeter


def valued_at(entries, level, levels):
    """A per-layer LEF figure as seen from a layer: the entry of the highest
    layer at or below it. An entry without a layer holds on every layer."""
    best = None
    for value, layer in entries:
        rank = levels[layer] if layer else -1
        if rank <= level and (best is None or rank >= best[0]):
            best = (rank, value)
    return best[1] if best else 0.0


class Net:
    """Every shape of one port net (wires, vias, RECT patches, the port's pin
    and the pins of its instances), joined layer by layer from Metal1 up."""

    def __init__(self, library, design, port, net):
        self.library = library
        self.unit = design.dbu * 2
        self.items = []
        self.problems = []
        self.terms = []
        names = [name for name in library.layer_order if library.layers[name].kind in ("ROUTING", "CUT")]
        first = next(i for i, name in enumerate(names) if library.layers[name].kind == "ROUTING")
        self.stack = names[first:]
        self.levels = {name: level for level, name in enumerate(self.stack)}

        for entry in port["ports"]:
            x, y, orientation = entry["placement"] or (0, 0, None)
            if orientation != "N":
                self.problems.append(f"port shape placed {orientation}, only N is read")
            for layer, x1, y1, x2, y2 in entry["shapes"]:
                self.add(layer, box(2 * (x + x1), 2 * (y + y1), 2 * (x + x2), 2 * (y + y2)), "port")
        for path in net["paths"]:
            self.add_path(path, design.generated_vias)
        for instance, pin_name in net["terms"]:
            self.add_term(design, instance, pin_name)

        self.parent = list(range(len(self.items)))
        self.by_level = [[] for _ in self.stack]
        for index, item in enumerate(self.items):
            self.by_level[self.levels[item[0]]].append(index)

    def microns(self, value):
        return round(value * self.unit)

    def add(self, layer, shape, role, owner=None):
        if layer not in self.levels:
            self.problems.append(f"layer {layer} is not a routing or cut layer of the technology LEF")
        else:
            self.items.append((layer, shape, role, owner))

    def add_path(self, path, generated_vias):
        layer = path["layer"]
        last = None
        for kind, value in path["items"]:
            width = self.microns(self.library.layers[layer].width)
            if kind == "point":
                x = 2 * int(value[0]) if value[0] != "*" else last[0]
                y = 2 * int(value[1]) if value[1] != "*" else last[1]
                extension = 2 * int(value[2]) if len(value) > 2 else width // 2
                if last:
                    self.add_segment(layer, width, last, (x, y, extension))
                last = (x, y, extension)
            elif kind == "rect":
                x1, y1, x2, y2 = (2 * v for v in value)
                self.add(layer, box(last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2), "metal")
            elif value not in self.library.vias:
                self.problems.append(f"via {value} is not in the LEF"
                                     + (" (a DEF generated via is not read)" if value in generated_vias else ""))
            else:
                metals = []
                for via_layer, x1, y1, x2, y2 in self.library.vias[value]:
                    role = "cut" if self.library.layers[via_layer].kind == "CUT" else "metal"
                    self.add(via_layer, box(last[0] + self.microns(x1), last[1] + self.microns(y1),
                                            last[0] + self.microns(x2), last[1] + self.microns(y2)), role)
                    if role == "metal":
                        metals.append(via_layer)
                if layer not in metals or len(metals) != 2:
                    self.problems.append(f"via {value} does not land on {layer}")
                    return
                layer = metals[1 - metals.index(layer)]
                last = (last[0], last[1], self.microns(self.library.layers[layer].width) // 2)

    def add_segment(self, layer, width, start, end):
        half = width // 2
        low, high = sorted((start, end))
        if start[1] == end[1]:
            self.add(layer, (low[0] - low[2], low[1] - half, high[0] + high[2], low[1] + half), "metal")
        elif start[0] == end[0]:
            low, high = sorted((start, end), key=lambda point: point[1])
            self.add(layer, (low[0] - half, low[1] - low[2], low[0] + half, high[1] + high[2]), "metal")
        else:
            self.problems.append(f"diagonal wire on {layer}")

    def add_term(self, design, instance, pin_name):
        master, placement = design.components.get(instance, (None, None))
        macro = self.library.macros.get(master)
        pin = macro.pins.get(pin_name) if macro else None
        if pin is None or placement is None or placement[2] not in CELL_ORIENTATIONS:
            self.problems.append(f"{instance}/{pin_name} ({master}): no LEF pin, placement or known orientation")
            return
        self.problems.extend(f"{instance}/{pin_name}: {problem}" for problem in pin.problems)
        unknown = {layer for entries in pin.fields.values() for _, layer in entries if layer and layer not in self.levels}
        if unknown:
            self.problems.append(f"{instance}/{pin_name}: antenna figures on unknown layers {' '.join(sorted(unknown))}")
            return
        self.terms.append(pin)
        x, y, orientation = placement
        place = CELL_ORIENTATIONS[orientation]
        for layer, x1, y1, x2, y2 in pin.shapes:
            corners = [place(px - macro.origin[0], py - macro.origin[1], *macro.size) for px, py in ((x1, y1), (x2, y2))]
            self.add(layer, box(*(2 * base + self.microns(c) for base, c in zip((x, y), corners[0])),
                                *(2 * base + self.microns(c) for base, c in zip((x, y), corners[1]))),
                     "term", len(self.terms) - 1)

    def find(self, index):
        while self.parent[index] != index:
            self.parent[index] = self.parent[self.parent[index]]
            index = self.parent[index]
        return index

    def join(self, level):
        """Connect the shapes of one more layer: touching shapes on it, and
        shapes overlapping the layer below."""
        here = self.by_level[level]
        for position, a in enumerate(here):
            for b in here[position + 1:]:
                if touch(self.items[a][1], self.items[b][1]):
                    self.parent[self.find(a)] = self.find(b)
            for b in self.by_level[level - 1] if level else ():
                if overlap(self.items[a][1], self.items[b][1]):
                    self.parent[self.find(a)] = self.find(b)

    def piece(self, seeds, level):
        """Shapes joined to the seeds once the layer at this level is made."""
        roots = {self.find(i) for i in seeds if self.levels[self.items[i][0]] <= level}
        return [i for lower in self.by_level[:level + 1] for i in lower if self.find(i) in roots]

    def reached(self, members, field, level):
        terms = {self.items[i][3] for i in members if self.items[i][2] == "term"}
        return sum(valued_at(self.terms[t].fields[field], level, self.levels) for t in terms)

    def layer_area(self, members, layer, metal_roles, removed_roles):
        on_layer = [self.items[i] for i in members if self.items[i][0] == layer]
        area, perimeter = region([item[1] for item in on_layer if item[2] in metal_roles],
                                 [item[1] for item in on_layer if item[2] in removed_roles])
        thickness = self.library.layers[layer].thickness or 0.0
        return area / self.unit ** 2, perimeter / self.unit * thickness


def port_figures(net):
    """Figures of one port, layer by layer. The partial areas are the metal and
    cuts on each layer in the piece joined to the port once that layer is
    made, less the port's pin shape. The ratios are those of each gate's own
    piece, summed from Metal1 up, with the cell pin shape counted as metal
    and no credit for diffusion; the largest over the gates is given."""
    figures = {field: {} for field in FIELDS.values()}
    ports = [i for i, item in enumerate(net.items) if item[2] == "port"]
    gates = {t: [i for i, item in enumerate(net.items) if item[2] == "term" and item[3] == t]
             for t, pin in enumerate(net.terms) if pin.direction == "INPUT" and pin.fields["gate"]}
    sums = {t: {"max_car": 0.0, "max_side_car": 0.0, "max_cut_car": 0.0} for t in gates}
    for level, layer in enumerate(net.stack):
        net.join(level)
        routing = net.library.layers[layer].kind == "ROUTING"

        # port piece
        members = net.piece(ports, level)
        if routing:
            area, side = net.layer_area(members, layer, ("metal",), ("port", "term"))
            if area:
                figures["metal"][layer], figures["side"][layer] = area, side
        else:
            area, _ = net.layer_area(members, layer, ("cut",), ())
            if area:
                figures["cut"][layer] = area
        for field in ("gate", "diff"):
            total = net.reached(members, field, level)
            if total:
                figures[field][layer] = total

        # gate pieces
        for term, seeds in gates.items():
            members = net.piece(seeds, level)
            gate = net.reached(members, "gate", level)
            if not gate:
                continue
            if routing:
                area, side = net.layer_area(members, layer, ("metal", "term"), ("port",))
                sums[term]["max_car"] += area / gate
                sums[term]["max_side_car"] += side / gate
            else:
                area, _ = net.layer_area(members, layer, ("cut",), ())
                sums[term]["max_cut_car"] += area / gate
            for field, value in sums[term].items():
                figures[field][layer] = max(figures[field].get(layer, 0.0), value)
    return figures


# comparison

def growth(figure, levels):
    """A figure that grows layer by layer, as (layer, value) where it grows."""
    result = []
    for layer in sorted(figure, key=lambda name: levels.get(name, -1)):
        if not result or abs(figure[layer] - result[-1][1]) > TOLERANCE:
            result.append((layer, figure[layer]))
    return result


def show(entries):
    return ",".join(f"{value:.4f}@{layer or 'any'}" for layer, value in entries) or "-"


def compare(figures, given, levels, library):
    problems = []
    for field, label in (("gate", "gate area"), ("diff", "diffusion area")):
        if figures[field] and not given[field]:
            problems.append(f"{label} missing from the abstract")
            continue
        for layer in levels:
            ours = figures[field].get(layer, 0.0)
            theirs = valued_at(given[field], levels[layer], levels)
            if library.layers[layer].kind == "ROUTING" and abs(ours - theirs) > TOLERANCE:
                problems.append(f"{label} from {layer} up: {ours:.6f} in the database, {theirs:.6f} in the abstract")
                break
    for field in RATIO_FIELDS:
        if figures["gate"] and not given[field]:
            problems.append(f"{field} missing from the abstract")
        for value, layer in given[field]:
            ours = figures[field].get(layer, 0.0)
            if abs(ours - value) > TOLERANCE:
                problems.append(f"{field} on {layer}: {ours:.6f} in the database, {value:.6f} in the abstract")
    for field in ("metal", "side", "cut"):
        theirs = {layer: value for value, layer in given[field]}
        for layer in sorted(set(figures[field]) | set(theirs), key=lambda name: levels.get(name, -1)):
            ours = figures[field].get(layer, 0.0)
            if abs(ours - theirs.get(layer, 0.0)) > TOLERANCE:
                problems.append(f"{field} area on {layer}: {ours:.6f} in the database, "
                                f"{theirs.get(layer, 0.0):.6f} in the abstract")
    return problems


def describe(figures, levels, car_layers):
    metal = " ".join(f"{layer or 'any'}:{figures['metal'][layer]:.4f}"
                     for layer in sorted(figures["metal"], key=lambda name: levels.get(name, -1)))
    car = " ".join(f"{layer}:{figures['max_car'].get(layer, 0.0):.2f}" for layer in car_layers)
    return (f"gate {show(growth(figures['gate'], levels))} diff {show(growth(figures['diff'], levels))} "
            f"metal {metal or '-'} car {car or '-'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block")
    parser.add_argument("--abstract", required=True, help="abstract LEF of the block")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology, cell and macro LEF files (repeat)")
    args = parser.parse_args()

    library = Library()
    for path in args.lef:
        read_lef(path, library)
    abstract = Library()
    read_lef(args.abstract, abstract, strict=True)
    design = read_def(args.def_file)

    if not design.dbu:
        print(f"antenna_figures: FAIL {args.def_file} has no UNITS DISTANCE MICRONS line")
        return 1
    if not any(layer.kind == "ROUTING" and layer.width for layer in library.layers.values()):
        print("antenna_figures: FAIL no routing layer with a width in the LEF files; give the technology LEF")
        return 1
    failures = [f"unparsed: {line}" for line in library.unparsed + abstract.unparsed + design.unparsed]
    if len(abstract.macros) != 1:
        failures.append(f"the abstract holds {len(abstract.macros)} macros, not one")
    block = next(iter(abstract.macros.values()), Macro(""))
    signals = {name for name, pin in design.pins.items() if pin["use"].upper() == "SIGNAL"}
    given_signals = {name for name in block.pins if name in signals or name not in design.pins}
    nets = {net["port"]: net for net in design.nets.values()}

    counts = {"gate": 0, "driver": 0, "wire": 0, "unused": 0}
    print("port direction | database | abstract | verdict")
    for name in sorted(signals | given_signals):
        if name not in given_signals or name not in signals:
            where = "DEF" if name in signals else "abstract"
            failures.append(f"{name}: only in the {where}")
            print(f"{name} | only in the {where} | FAIL")
            continue
        port, given = design.pins[name], block.pins[name]
        direction = (port["direction"] or "none").upper()
        problems = list(given.problems)
        if given.direction != direction:
            problems.append(f"direction {given.direction} in the abstract")
        net = nets.get(name)
        if net is None or not (net["terms"] or net["paths"]):
            kind = "unused"
            database = "no gate, driver or wire"
            listed = [field for field, entries in given.fields.items() if entries]
            abstract_text = "none" if not listed else " ".join(listed)
            if listed:
                problems.append("the abstract gives figures for an unused port")
        else:
            shapes = Net(library, design, port, net)
            figures = port_figures(shapes)
            problems.extend(shapes.problems)
            unknown = [layer for entries in given.fields.values() for _, layer in entries
                       if layer and layer not in shapes.levels]
            if unknown:
                problems.append(f"layers not in the technology LEF: {' '.join(sorted(set(unknown)))}")
            else:
                problems.extend(compare(figures, given.fields, shapes.levels, library))
            kind = "gate" if figures["gate"] else "driver" if figures["diff"] else "wire"
            car_layers = [layer for _, layer in given.fields["max_car"] if layer in shapes.levels]
            database = describe(figures, shapes.levels, car_layers)
            as_figures = {field: {layer: value for value, layer in entries} for field, entries in given.fields.items()}
            abstract_text = describe(as_figures, shapes.levels, car_layers) if not unknown else "unknown layers"
        counts[kind] += 1
        print(f"{name} {direction} | {database} | {abstract_text} | " + ("FAIL " + "; ".join(problems) if problems else "PASS"))
        failures.extend(f"{name}: {problem}" for problem in problems)

    for failure in failures:
        print(f"FAIL  {failure}")
    summary = (f"{len(signals)} signal ports: {counts['gate']} with gates, {counts['driver']} with a driver only, "
               f"{counts['wire']} with wire only, {counts['unused']} unused")
    if failures:
        print(f"antenna_figures: FAIL {len(failures)} fault{'s' if len(failures) > 1 else ''}; {summary}")
        return 1
    print(f"antenna_figures: PASS {summary}; every figure within {TOLERANCE:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
