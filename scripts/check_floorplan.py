#!/usr/bin/env python3
"""Hold a placed soqpsk_demod DEF and the flow settings to the floorplan and scan rules."""

import argparse
import collections
import math
import os
import re
import sys

from cells import classify

HALO_UM = 20.0
GRID_UM = 0.005
UTILIZATION = 0.53
SURVIVOR_BANKS = [f"u_traceback.u_bank{index}.u_macro" for index in range(4)]
CAPTURE_BANKS = [f"u_capture.u_bank{index}.u_macro" for index in range(2)]
ROOT_MUXES = {"u_core_mux": "core_clk", "u_axi_mux": "axi_clk", "u_adc_mux": "adc_dclk"}
SOUTH_WEST_PORTS = ["core_clk", "scan_clk", "axi_clk", "core_rst_n", "axi_aresetn"]


class Lef:
    """Sizes and pin directions of the cells and macros."""

    def __init__(self, paths):
        self.sizes = {}
        self.directions = collections.defaultdict(dict)
        for path in paths:
            macro = pin = None
            with open(path) as handle:
                for line in handle:
                    fields = line.split()
                    if not fields:
                        continue
                    if fields[0] == "MACRO":
                        macro = fields[1]
                    elif macro and fields[0] == "SIZE":
                        self.sizes[macro] = (float(fields[1]), float(fields[3]))
                    elif macro and fields[0] == "PIN":
                        pin = fields[1]
                    elif macro and pin and fields[0] == "DIRECTION":
                        self.directions[macro][pin] = fields[1]


class Def:
    """Die, core rows, components, pins and nets of a DEF file."""

    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        section = None
        with open(path) as handle:
            text = handle.read()
        # section ends carry no semicolon
        text = re.sub(r"^(END \w+)\s*$", r"\1 ;", text, flags=re.M)
        for statement in re.split(r";\s*\n", text):
            words = statement.split()
            if not words:
                continue
            head = words[0]
            if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = head
                words = words[3:]
                if not words:
                    continue
            elif head == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = None
                words = words[2:]
                if not words:
                    continue
            if section is None:
                self.header(words)
            elif section == "COMPONENTS":
                self.component(words)
            elif section == "PINS":
                self.pin(words)
            elif section == "NETS":
                self.net(words)
            elif section == "SPECIALNETS":
                self.special_layers.update(w for w in words if re.match(r"^(Metal\d|TopMetal\d)$", w))

    def header(self, words):
        if words[0] == "UNITS":
            self.units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(w) for w in words if re.match(r"^-?\d+$", w)]
            self.die = [value / self.units for value in numbers[:4]]
        elif words[0] == "ROW":
            self.rows.append((float(words[3]) / self.units, float(words[4]) / self.units,
                              int(words[7]) if len(words) > 7 and words[6] == "BY" else 0))

    def component(self, words):
        if words[0] != "-":
            return
        name, master = words[1].replace("\\", ""), words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (float(words[index + 2]) / self.units, float(words[index + 3]) / self.units,
                         words[index + 5], word)
        self.components[name] = (master, place)

    def pin(self, words):
        if words[0] != "-":
            return
        name = words[1].replace("\\", "")
        layer = place = None
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
            if word in ("PLACED", "FIXED"):
                place = (float(words[index + 2]) / self.units, float(words[index + 3]) / self.units)
        self.pins[name] = (layer, place)

    def net(self, words):
        if words[0] != "-":
            return
        name = words[1].replace("\\", "")
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[2:]))
        self.nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in members
                           if not re.match(r"^-?\d+$", inst)]


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
            print(f"PASS  {name}")
        else:
            self.failed += 1
            print(f"FAIL  {name}: {detail}")


def read_settings(path):
    """Exported settings of a flow configuration, through the files it
    includes from the project; a later setting wins, as in make."""
    settings = {}
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    with open(path) as handle:
        for line in handle:
            included = re.match(r"^\s*include\s+\$\(PROJECT_DIR\)/(\S+)\s*$", line)
            if included:
                settings.update(read_settings(os.path.join(root, included.group(1))))
                continue
            match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def box(design, lef, name):
    master, place = design.components[name]
    width, height = lef.sizes[master]
    if place[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (place[0], place[1], place[0] + width, place[1] + height)


def gap(first, second):
    dx = max(first[0] - second[2], second[0] - first[2], 0.0)
    dy = max(first[1] - second[3], second[1] - first[3], 0.0)
    return math.hypot(dx, dy) if dx and dy else max(dx, dy)


def on_grid(value):
    return abs(value / GRID_UM - round(value / GRID_UM)) < 1e-6


def check_outline(checker, design, lef, settings, outline_text):
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    checker.check("die twice as wide as tall", abs(width / height - 2.0) < 0.01,
                  f"{width:.2f} x {height:.2f} um")
    match = re.search(r"utilization ([\d.]+)", outline_text)
    checker.check("outline at 53% of the synthesized netlist and macros",
                  match is not None and abs(float(match.group(1)) - UTILIZATION) < 0.01,
                  match.group(0) if match else "no utilization in the outline file")
    core = [float(value) for value in settings.get("CORE_AREA", "").split()] or None
    checker.check("core area set", core is not None and len(core) == 4, settings.get("CORE_AREA"))
    if core:
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        used = 0.0
        for name, (master, place) in design.components.items():
            if classify(master) == "physical":
                continue
            cell_width, cell_height = lef.sizes[master]
            used += cell_width * cell_height
        print(f"INFO  placed utilization {used / core_area:.3f} of {core_area:.0f} um2")
        checker.check("placed utilization under 75%", used / core_area < 0.75, f"{used / core_area:.3f}")


def check_macros(checker, design, lef):
    die = design.die
    macros = {name: box(design, lef, name) for name, (master, _) in design.components.items()
              if classify(master) == "macro"}
    checker.check("six macros", sorted(macros) == sorted(SURVIVOR_BANKS + CAPTURE_BANKS), sorted(macros))
    if sorted(macros) != sorted(SURVIVOR_BANKS + CAPTURE_BANKS):
        return macros
    orientation = {name: design.components[name][1][2] for name in macros}
    for name in macros:
        place = design.components[name][1]
        checker.check(f"{name} fixed on the manufacturing grid",
                      place[3] in ("FIXED", "FIRM", "PLACED") and on_grid(place[0]) and on_grid(place[1]),
                      f"{place}")
        inside = (macros[name][0] >= die[0] and macros[name][1] >= die[1]
                  and macros[name][2] <= die[2] and macros[name][3] <= die[3])
        checker.check(f"{name} inside the die", inside, macros[name])
    names = sorted(macros)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            checker.check(f"{first} clear of {second}", gap(macros[first], macros[second]) > 0.0,
                          "overlap")

    # survivor banks: two facing pairs in the northeast corner
    north = [SURVIVOR_BANKS[0], SURVIVOR_BANKS[1]]
    south = [SURVIVOR_BANKS[2], SURVIVOR_BANKS[3]]
    checker.check("north survivor pair faces south (R0)",
                  all(orientation[name] == "N" for name in north), [orientation[n] for n in north])
    checker.check("south survivor pair mirrored to face north (MX)",
                  all(orientation[name] == "FS" for name in south), [orientation[n] for n in south])
    middle_x = (die[0] + die[2]) / 2
    middle_y = (die[1] + die[3]) / 2
    checker.check("survivor banks in the northeast quadrant",
                  all(macros[n][0] > middle_x and macros[n][1] > middle_y for n in SURVIVOR_BANKS),
                  [macros[n][:2] for n in SURVIVOR_BANKS])
    channel = min(macros[n][1] for n in north) - max(macros[n][3] for n in south)
    checker.check("channel of about 80 um between the survivor pairs", 70.0 <= channel <= 90.0,
                  f"{channel:.2f} um")

    # capture banks: south edge, middle, pins up
    checker.check("capture banks mirrored to face north (MX)",
                  all(orientation[name] == "FS" for name in CAPTURE_BANKS),
                  [orientation[n] for n in CAPTURE_BANKS])
    centre = (min(macros[n][0] for n in CAPTURE_BANKS) + max(macros[n][2] for n in CAPTURE_BANKS)) / 2
    checker.check("capture banks in the middle of the south edge",
                  abs(centre - middle_x) < 0.05 * (die[2] - die[0])
                  and all(macros[n][1] - die[1] < 30.0 for n in CAPTURE_BANKS),
                  f"centre {centre:.1f}, bottoms {[macros[n][1] for n in CAPTURE_BANKS]}")
    return macros


def check_keepouts(checker, design, lef, macros):
    intruders = []
    for name, (master, place) in design.components.items():
        if classify(master) in ("macro",) or place is None:
            continue
        cell = box(design, lef, name)
        for macro_name, macro_box in macros.items():
            if gap(cell, macro_box) < HALO_UM - 1e-6:
                intruders.append(f"{name} near {macro_name}")
                break
    checker.check(f"no cell within the {HALO_UM:.0f} um keep-out of a macro", not intruders,
                  f"{len(intruders)} cells, such as {intruders[:3]}")
    unplaced = [name for name, (_, place) in design.components.items() if place is None]
    checker.check("every instance placed", not unplaced, f"{len(unplaced)}, such as {unplaced[:3]}")


def check_pins(checker, design, macros):
    die = design.die
    tolerance = 1.0

    def side(name):
        layer, place = design.pins[name]
        if place is None:
            return None
        x, y = place
        if abs(x - die[0]) < tolerance:
            return "west"
        if abs(x - die[2]) < tolerance:
            return "east"
        if abs(y - die[1]) < tolerance:
            return "south"
        if abs(y - die[3]) < tolerance:
            return "north"
        return "inside"

    groups = collections.defaultdict(list)
    for name in design.pins:
        if name in ("VDD", "VSS") or name.startswith(("VDD.", "VSS.")):
            continue
        groups[name.split("[")[0]].append(name)

    def ports(prefix):
        return [name for base, names in groups.items() if base.startswith(prefix) for name in names]

    for prefix, wanted in (("adc_", "west"), ("s_axi_", "south"), ("fs_", "east")):
        wrong = [name for name in ports(prefix) if side(name) != wanted]
        checker.check(f"{prefix} pins on the {wanted} edge", ports(prefix) and not wrong,
                      f"{wrong[:4]}")
    capture_west = min(macros[n][0] for n in CAPTURE_BANKS) if macros else 0.0
    late = [name for name in ports("s_axi_") if design.pins[name][1][0] >= capture_west]
    checker.check("s_axi_ pins west of the capture banks", not late, late[:4])
    clock_x = design.pins["core_clk"][1][0] - die[0]
    checker.check("core_clk at the southwest corner", side("core_clk") == "south" and clock_x < 50.0,
                  f"{side('core_clk')}, {clock_x:.1f} um from the corner")
    near = [name for name in SOUTH_WEST_PORTS
            if side(name) != "south" or design.pins[name][1][0] - die[0] > 100.0]
    checker.check("clocks and resets next to core_clk on the south edge", not near, near)
    high = [name for name, (layer, _) in design.pins.items() if layer == "TopMetal2"]
    checker.check("no pin on TopMetal2", not high, high[:4])


def check_layers(checker, design, settings):
    checker.check("signal routing up to TopMetal1", settings.get("MAX_ROUTING_LAYER") == "TopMetal1",
                  settings.get("MAX_ROUTING_LAYER"))
    checker.check("nothing on TopMetal2", "TopMetal2" not in design.special_layers,
                  sorted(design.special_layers))
    for layer in ("Metal1", "Metal5", "TopMetal1"):
        checker.check(f"power grid on {layer}", layer in design.special_layers,
                      sorted(design.special_layers))
    supply_pins = [name for name, (layer, _) in design.pins.items()
                   if name.split(".")[0] in ("VDD", "VSS") and layer == "TopMetal1"]
    checker.check("supply pins on TopMetal1", len(supply_pins) >= 2, supply_pins[:4])


def check_scan(checker, design, lef, settings):
    pins_of = collections.defaultdict(dict)
    for net, members in design.nets.items():
        for inst, pin in members:
            pins_of[inst][pin] = net

    def master(inst):
        return design.components[inst][0] if inst in design.components else ""

    def is_output(inst, pin):
        return lef.directions.get(master(inst), {}).get(pin) == "OUTPUT"

    def inverter(inst):
        return re.match(r"^sg13g2_inv_", master(inst)) is not None

    def through_buffers(net, pin_wanted):
        """Readers of a net, past the buffers and inverter pairs that repair put in."""
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, inverted = queue.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in design.nets.get(current, []):
                if inst == "PIN":
                    if not inverted:
                        found.append(("PIN", pin))
                elif classify(master(inst)) == "buffer" and pin == "A":
                    queue.append((pins_of[inst].get("X"), inverted))
                elif inverter(inst) and pin == "A":
                    queue.append((pins_of[inst].get("Y"), inverted ^ 1))
                elif pin == pin_wanted and not inverted:
                    found.append((inst, pin))
        return found

    def driver(net):
        for inst, pin in design.nets.get(net, []):
            if inst != "PIN" and is_output(inst, pin):
                return inst
        return None

    def domain(inst):
        net = pins_of[inst].get("CLK")
        for _ in range(32):
            source = driver(net) if net else None
            if source is None:
                return None
            for mux, clock in ROOT_MUXES.items():
                if f".{mux}." in source:
                    return clock
            pins = pins_of[source]
            net = pins.get("A", pins.get("CLK"))
        return None

    flops = {name for name, (m, _) in design.components.items() if m.startswith("sg13g2_sdf")}
    plain = [name for name, (m, _) in design.components.items() if re.match(r"sg13g2_df", m)]
    checker.check("every flop swapped for its scan twin", flops and not plain, plain[:3])

    count = int(settings.get("SCAN_CHAINS", "0"))
    checker.check("eight scan chains set", count == 8, count)
    chains = []
    stitched = set()
    for index in range(count):
        start = next((net for net, members in design.nets.items() if ("PIN", f"scan_in[{index}]") in members), None)
        chain = []
        net = start
        ended = False
        while net is not None and len(chain) <= len(flops):
            readers = through_buffers(net, "SCD")
            if ("PIN", f"scan_out[{index}]") in readers:
                ended = True
            following = [inst for inst, pin in readers if inst != "PIN"]
            if not following:
                break
            inst = following[0]
            if inst in stitched:
                break
            chain.append(inst)
            stitched.add(inst)
            net = pins_of[inst].get("Q")
        checker.check(f"chain {index} runs from scan_in[{index}] to scan_out[{index}]",
                      start is not None and ended and chain, f"{len(chain)} flops, ended {ended}")
        chains.append(chain)
    # Spare flops stay out of the chains, so that a later fix can use one.
    spares = {inst for inst in flops if inst.startswith("spare_")}
    missing = flops - stitched - spares
    checker.check("every scan flop in a chain", not missing, f"{len(missing)}, such as {sorted(missing)[:3]}")
    checker.check("no spare flop in a chain", not spares & stitched, f"{len(spares & stitched)} of {len(spares)}")

    by_domain = collections.defaultdict(list)
    for index, chain in enumerate(chains):
        domains = {domain(inst) for inst in chain}
        checker.check(f"chain {index} inside one clock domain", len(domains) == 1 and None not in domains,
                      sorted(str(d) for d in domains))
        if len(domains) == 1:
            by_domain[domains.pop()].append(len(chain))
        last = chain[-1] if chain else ""
        checker.check(f"chain {index} does not end on a synchronizer's first stage",
                      chain and ".meta" not in last, last)
    print(f"INFO  chain lengths by domain {dict(by_domain)}")
    checker.check("at least one chain for adc_dclk and one for axi_clk",
                  by_domain.get("adc_dclk") and by_domain.get("axi_clk"), dict(by_domain))
    checker.check("remaining chains on core_clk", len(by_domain.get("core_clk", [])) == count - 2,
                  dict(by_domain))
    for clock, lengths in by_domain.items():
        checker.check(f"{clock} chains balanced", max(lengths) - min(lengths) <= 1, lengths)

    enable_net = next((net for net, members in design.nets.items() if ("PIN", "scan_en") in members), None)
    direct = len(design.nets.get(enable_net, [])) - 1 if enable_net else 0
    checker.check("scan_en buffered", enable_net is not None and direct <= 8, f"{direct} loads on the port net")
    def from_scan_enable(net):
        inverted = 0
        for _ in range(64):
            if net is None:
                return False
            if ("PIN", "scan_en") in design.nets.get(net, []):
                return not inverted
            source = driver(net)
            if source is None:
                return False
            if inverter(source):
                inverted ^= 1
            elif classify(master(source)) != "buffer":
                return False
            net = pins_of[source].get("A")
        return False

    gates = [name for name, (m, _) in design.components.items() if "gcp" in m]
    wrong = [name for name in gates
             if master(name) != "sg13g2_slgcp_1" or not from_scan_enable(pins_of[name].get("SCE"))]
    checker.check("clock gates are sg13g2_slgcp_1 with SCE on scan_en", gates and not wrong, wrong[:3])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--outline", required=True, help="the outline settings the flow read")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    lef = Lef(args.lef)
    design = Def(args.def_file)
    if design.die is None or not design.components:
        sys.exit(f"{args.def_file}: no die or components")
    settings = read_settings(args.config)
    with open(args.outline) as handle:
        outline_text = handle.read()
    settings.update(read_settings(args.outline))

    checker = Checker()
    check_outline(checker, design, lef, settings, outline_text)
    macros = check_macros(checker, design, lef)
    check_keepouts(checker, design, lef, macros)
    check_pins(checker, design, macros)
    check_layers(checker, design, settings)
    check_scan(checker, design, lef, settings)
    print(f"{checker.passed} passed, {checker.failed} failed")
    sys.exit(1 if checker.failed else 0)


if __name__ == "__main__":
    main()
