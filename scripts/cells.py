"""Instance masters of a gate netlist or DEF, and the block's cell classes."""

import re

MACRO = re.compile(r"^RM_IHPSG13_")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")


def masters_of_netlist(path):
    """Master of each instance in a flat Verilog netlist."""
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    found = []
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                found.append(match.group(1))
    return found


def masters_of_def(path):
    """Master of each component in a DEF file."""
    found = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "-":
                    found.append(fields[2])
    return found


def masters(path):
    if path.endswith(".def"):
        return masters_of_def(path)
    return masters_of_netlist(path)


def classify(master):
    if MACRO.match(master):
        return "macro"
    if BUFFER.match(master):
        return "buffer"
    if TIE.match(master):
        return "tie"
    if PHYSICAL.match(master):
        return "physical"
    return "logic"


def lef_sizes(paths):
    """Width and height of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    name = fields[1]
                elif name and len(fields) >= 4 and fields[0] == "SIZE":
                    sizes[name] = (float(fields[1]), float(fields[3]))
    return sizes
