"""Marker counts of the kit decks that scripts/kit_decks.sh runs."""

import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree


def fail(message):
    print(f"kit_decks: {message}", file=sys.stderr)
    sys.exit(1)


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
    counter = commands.add_parser("count")
    counter.add_argument("report")
    counter.add_argument("--values", action="store_true")
    arguments = parser.parse_args()

    count(arguments.report, arguments.values)


if __name__ == "__main__":
    main()
