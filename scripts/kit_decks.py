"""Fill frame and clean-up, fill room and marker counts for scripts/kit_decks.sh."""

import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

EDGE_SEAL = (39, 0)
TOP_METAL2_FILL = (134, 22)
TOP_METAL2_NOFILL = (134, 23)
FRAME_WIDTH_UM = 10.0


def fail(message):
    print(f"kit_decks: {message}", file=sys.stderr)
    sys.exit(1)


def read_top(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path}: expected one top cell, found {len(tops)}")
    return layout, tops[0]


def fill_prepare(source, target):
    layout, top = read_top(source)
    die = top.bbox()
    if die.empty():
        fail(f"{source}: empty top cell")

    # The kit's filler fills only the hole of an EdgeSeal ring, so the die
    # gets a temporary ring around it, and a TopMetal2 no-fill box keeps
    # TopMetal2 for the chip.
    frame = int(round(FRAME_WIDTH_UM / layout.dbu))
    ring = db.Region(die.enlarged(frame, frame)) - db.Region(die)
    top.shapes(layout.layer(*EDGE_SEAL)).insert(ring)
    top.shapes(layout.layer(*TOP_METAL2_NOFILL)).insert(die)
    layout.write(target)
    print(f"fill region {die.to_dtype(layout.dbu)} um, ring {FRAME_WIDTH_UM} um wide")


def fill_finish(source, target):
    layout, top = read_top(source)

    # Temporary shapes out again
    for layer in (EDGE_SEAL, TOP_METAL2_NOFILL):
        index = layout.find_layer(*layer)
        if index is None:
            fail(f"{source}: temporary layer {layer} missing, the fill input was not used")
        layout.clear_layer(index)

    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == 22:
            shapes = top.begin_shapes_rec(index)
            counts[(info.layer, info.datatype)] = sum(1 for _ in shapes)
    if counts.get(TOP_METAL2_FILL):
        fail(f"{source}: TopMetal2 fill was drawn")
    if not counts:
        fail(f"{source}: no fill shapes at all")
    for (number, datatype), count in sorted(counts.items()):
        print(f"fill {number}/{datatype}: {count} shapes")
    layout.write(target)


# Layer, and the filler's keep-out from drawn metal in um
FILL_LAYERS = [
    ("Activ", 1, None),
    ("GatPoly", 5, None),
    ("Metal1", 8, 0.42),
    ("Metal2", 10, 0.42),
    ("Metal3", 30, 0.42),
    ("Metal4", 50, 0.42),
    ("Metal5", 67, 0.42),
    ("TopMetal1", 126, 3.0),
]


def fill_room(filled):
    layout, top = read_top(filled)
    chip = db.Region(top.bbox())
    chip_area = chip.area()
    macros = db.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith("RM_IHPSG13_"):
            macros.insert(instance.bbox())

    def layer_region(number, datatype):
        index = layout.find_layer(number, datatype)
        if index is None:
            return db.Region()
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        return region

    # Room is the die outside the SRAMs and outside the filler's keep-out
    print(f"{'layer':10s} {'drawn %':>8s} {'fill %':>8s} {'room %':>8s} {'fill/room %':>12s} {'over SRAMs':>11s}")
    for name, number, keep_out in FILL_LAYERS:
        drawn = layer_region(number, 0)
        fill = layer_region(number, 22)
        line = f"{name:10s} {100 * drawn.area() / chip_area:8.2f} {100 * fill.area() / chip_area:8.2f}"
        if keep_out is not None:
            room = chip - drawn.sized(int(round(keep_out / layout.dbu))) - macros
            share = 100 * fill.area() / room.area() if room.area() else 0.0
            over_macros = fill.interacting(macros).count()
            line += f" {100 * room.area() / chip_area:8.2f} {share:12.2f} {over_macros:11d}"
        print(line, flush=True)


def category_names(element, prefix=""):
    names = []
    for category in element.findall("category"):
        name = category.findtext("name", "").strip("'")
        full = f"{prefix}{name}"
        names.append(full)
        inner = category.find("categories")
        if inner is not None:
            names += category_names(inner, full + ".")
    return names


# Ratio property that decides each antenna rule
ANTENNA_RATIO = {
    "Ant.b_Metal1": "m1_ratio",
    "Ant.b_Metal2": "sum_m1_m2",
    "Ant.b_Metal3": "sum_m1_m3",
    "Ant.b_Metal4": "sum_m1_m4",
    "Ant.b_Metal5": "sum_m1_m5",
    "Ant.b_TopMetal1": "sum_m1_tm1",
    "Ant.b_TopMetal2": "sum_m1_tm2",
    "Ant.d_Via1": "sum_v1",
    "Ant.d_Via2": "sum_v1_v2",
    "Ant.d_Via3": "sum_v1_v3",
    "Ant.d_Via4": "sum_v1_v4",
    "Ant.d_TopVia1": "sum_v1_tv1",
    "Ant.d_TopVia2": "sum_v1_tv2",
}


def marker_detail(rule, item):
    shape = ""
    properties = {}
    notes = []
    for value in item.iter("value"):
        text = (value.text or "").strip()
        if text.startswith("[#"):
            key, _, number = text[2:].partition("] float: ")
            properties[key] = number
        elif text.startswith(("polygon:", "box:", "edge-pair:", "edge:")):
            shape = text
        else:
            notes.append(text)
    if rule in ANTENNA_RATIO:
        key = ANTENNA_RATIO[rule]
        if key not in properties:
            fail(f"{rule}: marker without its ratio {key}")
        notes.append(f"ratio {float(properties[key]):.2f}")
    cell = item.findtext("cell") or ""
    return f"{cell} {shape} {' '.join(notes)}".strip()


def count(report, show_values):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"{report}: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if root.tag != "report-database" or categories is None or items is None:
        fail(f"{report}: not a complete marker database")

    markers = collections.Counter()
    details = collections.defaultdict(list)
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        if not rule:
            fail(f"{report}: marker without a rule")
        markers[rule] += 1
        if show_values:
            details[rule].append(marker_detail(rule, item))

    rules = category_names(categories)
    if not rules:
        fail(f"{report}: no rule was run")
    print(f"{report}: {len(rules)} rules, {sum(markers.values())} markers")
    for rule in sorted(markers):
        print(f"  {rule:24s} {markers[rule]:8d}")
        for detail in details[rule]:
            print(f"      {detail}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    prepare = commands.add_parser("fill-prepare")
    prepare.add_argument("source")
    prepare.add_argument("target")
    finish = commands.add_parser("fill-finish")
    finish.add_argument("source")
    finish.add_argument("target")
    room = commands.add_parser("fill-room")
    room.add_argument("filled")
    counter = commands.add_parser("count")
    counter.add_argument("report")
    counter.add_argument("--values", action="store_true")
    arguments = parser.parse_args()

    if arguments.command == "fill-prepare":
        fill_prepare(arguments.source, arguments.target)
    elif arguments.command == "fill-finish":
        fill_finish(arguments.source, arguments.target)
    elif arguments.command == "fill-room":
        fill_room(arguments.filled)
    else:
        count(arguments.report, arguments.values)


if __name__ == "__main__":
    main()
