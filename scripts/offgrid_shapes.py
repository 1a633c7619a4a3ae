#!/usr/bin/env python3
"""Count shapes of one GDS layer with a vertex off the drawing grid, by the
cell that holds them, and optionally place DRC markers on those shapes.

    $PYTHON_EXE scripts/offgrid_shapes.py GDS TOPCELL [--layer 8/2]
        [--grid-nm 5] [--markers REPORT.lyrdb]

The kit's rule 3.1 asks every feature on a 5 nm grid. The script walks the
layer through the whole hierarchy under TOPCELL, counts each shape whose
outline has a vertex off the grid under the cell that draws it and under
the first-level master that holds it, and, with --markers, counts how many
edge markers of a KLayout report touch one of those shapes. It measures and
reports; it judges nothing, and exits 1 only where it cannot read its
inputs.
"""
import argparse
import collections
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("--layer", default="8/2")
    parser.add_argument("--grid-nm", type=int, default=5)
    parser.add_argument("--markers")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.topcell)
    if top is None:
        sys.exit(f"offgrid_shapes: no cell {args.topcell} in {args.gds}")
    layer, datatype = (int(v) for v in args.layer.split("/"))
    index = layout.find_layer(layer, datatype)
    if index is None:
        sys.exit(f"offgrid_shapes: no layer {args.layer} in {args.gds}")
    grid = round(args.grid_nm * 1e-3 / layout.dbu)

    by_cell = collections.Counter()
    by_master = collections.Counter()
    total = 0
    offgrid = db.Region()
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        shape = shapes.shape()
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            total += 1
            polygon = shape.polygon.transformed(shapes.trans())
            if any(p.x % grid or p.y % grid for p in polygon.each_point_hull()):
                offgrid.insert(polygon)
                by_cell[shapes.cell().name] += 1
                path = [element.inst().cell.name for element in shapes.path()]
                by_master[path[0] if path else args.topcell] += 1
        shapes.next()

    print(f"offgrid_shapes: {args.topcell}, layer {args.layer}, {args.grid_nm} nm grid: "
          f"{sum(by_cell.values())} of {total} shapes off the grid")
    for name, count in sorted(by_cell.items()):
        print(f"  drawn in {name}: {count}")
    for name, count in sorted(by_master.items()):
        print(f"  under {name}: {count}")

    if args.markers:
        with open(args.markers, encoding="utf-8") as handle:
            report = handle.read()
        edges = re.findall(r"edge-pair: \(([-\d.]+),([-\d.]+);([-\d.]+),([-\d.]+)\)", report)
        if not edges:
            sys.exit(f"offgrid_shapes: no edge-pair marker in {args.markers}")
        grown = offgrid.sized(2)
        touching = 0
        for x1, y1, x2, y2 in edges:
            box = db.Box(db.Point(round(float(x1) / layout.dbu), round(float(y1) / layout.dbu)),
                         db.Point(round(float(x2) / layout.dbu), round(float(y2) / layout.dbu)))
            if not (grown & db.Region(box.enlarged(1, 1))).is_empty():
                touching += 1
        print(f"offgrid_shapes: {touching} of {len(edges)} markers lie on those shapes")


if __name__ == "__main__":
    main()
