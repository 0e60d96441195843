"""Activ fill of the streamed GDS, outside every cell, in the top cell alone.

    $PYTHON_EXE flow/fill/front_fill.py IN.gds OUT.gds --def FINAL.def [--report FILE]

The metal fill is in the database and comes with the stream. Front-end fill
cannot go there, because the database has no front-end layers outside its
cells, so it is added here to the design's top cell, as plain shapes on the
kit's Activ filler layer (1/22), in the room that no cell takes: the band
between the core and the die edge and the keep-outs around the macros.

Rules are the kit's (SG13G2 layout rules, 5.6 Activ:filler): width 1 to 5 um,
0.42 um between fillers, 0.42 um to Activ, 1.1 um to Cont and GatPoly, 1.0 um
to NWell and nBuLay, 1.0 um to TRANS. Every front-end shape of the block lies
inside a cell, so a filler that keeps CELL_SPACE from every cell's bounding
box keeps all of those spacings. Via cells, which hold no front-end layer,
are not cells in this sense. Fill keeps EDGE_SPACE from the die edge, so that
the chip's front-end fill outside keeps its spacing to ours.

The GDS is written without time stamps, so that the same database gives the
same file byte for byte.
"""
import argparse
import re
import sys

import klayout.db as db

ACTIV_FILL = (1, 22)
# layers that mark a cell as one with devices: Activ, GatPoly, Cont, pSD,
# NWell, nBuLay, ThickGateOx, SalBlock
FRONT_END = [(1, 0), (5, 0), (6, 0), (14, 0), (31, 0), (32, 0), (44, 0), (28, 0)]
SIZES = [5.0, 2.0, 1.0]      # square fillers, largest first (AFil.a, AFil.a1)
SPACE = 0.6                  # between fillers (AFil.b: 0.42)
CELL_SPACE = 1.1             # to any cell's bounding box (AFil.c: 1.1)
EDGE_SPACE = 1.0             # to the die edge


def front_end_cells(layout):
    """Indices of cells that hold a front-end shape, directly or below."""
    layers = [layout.find_layer(l, d) for l, d in FRONT_END]
    layers = [li for li in layers if li is not None]
    out = set()
    for cell in layout.each_cell():
        for li in layers:
            if not cell.begin_shapes_rec(li).at_end():
                out.add(cell.cell_index())
                break
    return out


def die_of(def_path):
    """The die area in um from the DEF's UNITS and DIEAREA lines."""
    units = die = None
    with open(def_path) as f:
        for line in f:
            m = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if m:
                units = int(m.group(1))
            m = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if m:
                die = [int(v) for v in m.groups()]
            if units and die:
                return [v / units for v in die]
    sys.exit(f"front_fill: no UNITS and rectangular DIEAREA in {def_path}")


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("gds_in")
    ap.add_argument("gds_out")
    ap.add_argument("--report")
    ap.add_argument("--def", dest="def_path", required=True, help="the final DEF, for the die area")
    a = ap.parse_args()
    die_um = die_of(a.def_path)

    layout = db.Layout()
    layout.read(a.gds_in)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"front_fill: {len(tops)} top cells in {a.gds_in}, expected one")
    top = tops[0]
    um = lambda v: int(round(v / layout.dbu))  # noqa: E731
    fill_layer = layout.layer(*ACTIV_FILL)
    if not top.begin_shapes_rec(fill_layer).at_end():
        sys.exit("front_fill: the GDS already holds Activ fill")

    devices = front_end_cells(layout)
    cells = db.Region()
    n_inst = 0
    for inst in top.each_inst():
        if inst.cell_index in devices:
            cells.insert(inst.bbox())
            n_inst += 1
    if n_inst == 0:
        sys.exit("front_fill: no cell with front-end layers in the top cell")
    die = db.Box(*[um(v) for v in die_um])
    room = db.Region(die).sized(-um(EDGE_SPACE)) - cells.sized(um(CELL_SPACE))
    room.merge()

    # Each size fills what the larger ones left, on its own grid; a filler's
    # footprint is the square and half the spacing all round, so that
    # neighbours keep SPACE and the footprint stays inside the room.
    left = room.dup()
    report = [f"front_fill: {n_inst} cells with devices, room {room.area() * layout.dbu ** 2:.0f} um2"]
    total = 0.0
    for size in SIZES:
        square = layout.create_cell(f"front_fill_{size:g}")
        square.shapes(fill_layer).insert(db.Box(0, 0, um(size), um(size)))
        half = um(SPACE / 2)
        footprint = db.Box(-half, -half, um(size) + half, um(size) + half)
        rest = db.Region()
        work = layout.create_cell(f"front_fill_work_{size:g}")
        work.fill_region(left, square.cell_index(), footprint, None, rest, db.Vector(), None)
        work.flatten(True)  # also deletes the square's cell, now unused
        n = work.shapes(fill_layer).size()
        top.shapes(fill_layer).insert(work.shapes(fill_layer))
        layout.delete_cell(work.cell_index())
        total += n * size * size
        report.append(f"front_fill: {size:g} um squares: {n}")
        left = rest
    report.append(f"front_fill: {total:.0f} um2 of Activ fill, "
                  f"{100 * total / (die.area() * layout.dbu ** 2):.2f}% of the die")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(a.gds_out, options)
    text = "\n".join(report)
    print(text)
    if a.report:
        with open(a.report, "w") as f:
            f.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
